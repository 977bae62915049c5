# Flow checks: pin plan, report parser, test summary

CI_TESTS += test-pack test-flow test-constraints test-docs
FULL_RUNS += pnr-seeds

.PHONY: test-flow test-pack test-constraints test-docs

# Documents parse without warnings; a table with text in its column margin must fail

test-docs:
	@mkdir -p $(RESULTS) $(FLOW_DIR)
	@out=$(RESULTS)/test-docs.txt; rm -f $$out; failed=0; \
	$(PYTHON) flow/check_docs.py > $(FLOW_DIR)/check_docs.out 2>&1 || failed=1; cat $(FLOW_DIR)/check_docs.out >> $$out; \
	printf 'Bad\n===\n\n====  ====\nA     B\n====  ====\nlonger text  x\n====  ====\n' > $(FLOW_DIR)/bad_table.rst; \
	if $(PYTHON) flow/check_docs.py $(FLOW_DIR)/bad_table.rst > /dev/null 2>&1; then \
	  echo "FAIL a malformed table was accepted" >> $$out; echo "bad input: 0 passed, 1 failed" >> $$out; failed=1; \
	else echo "bad input: 1 passed, 0 failed" >> $$out; fi; \
	passed=$$(grep -E '^[a-z ]+: [0-9]+ passed' $$out | awk '{s += $$(NF-3)} END {print s + 0}'); \
	fails=$$(grep -E '^[a-z ]+: [0-9]+ passed' $$out | awk '{s += $$(NF-1)} END {print s + 0}'); \
	echo "test-docs: $$passed passed, $$fails failed" >> $$out; tail -3 $$out; [ $$failed -eq 0 ]


# Pins against the device database and clock constraints against the
# specification's clock table. The clock check must also fail on a copy of
# the constraints with the core clock halved.

test-constraints:
	@mkdir -p $(RESULTS) $(FLOW_DIR)
	@out=$(RESULTS)/test-constraints.txt; rm -f $$out; failed=0; \
	if $(PYTHON) flow/check_pins.py > $(FLOW_DIR)/check_pins.out 2>&1; then echo "pins: 1 passed, 0 failed" >> $$out; \
	else cat $(FLOW_DIR)/check_pins.out >> $$out; echo "pins: 0 passed, 1 failed" >> $$out; failed=1; fi; \
	$(PYTHON) flow/check_clocks.py --lpf $(LPF) >> $$out 2>&1 || failed=1; \
	sed 's/"clk_core" 90 MHz/"clk_core" 45 MHz/' $(LPF) > $(FLOW_DIR)/halved_core.lpf; \
	if $(PYTHON) flow/check_clocks.py --lpf $(FLOW_DIR)/halved_core.lpf > /dev/null 2>&1; then \
	  echo "FAIL clock check passed a halved core clock" >> $$out; echo "bad input: 0 passed, 1 failed" >> $$out; failed=1; \
	else echo "bad input: 1 passed, 0 failed" >> $$out; fi; \
	passed=$$(grep -E '^[a-z ]+: [0-9]+ passed' $$out | awk '{s += $$(NF-3)} END {print s + 0}'); \
	fails=$$(grep -E '^[a-z ]+: [0-9]+ passed' $$out | awk '{s += $$(NF-1)} END {print s + 0}'); \
	echo "test-constraints: $$passed passed, $$fails failed" >> $$out; cat $$out; [ $$failed -eq 0 ]


# Synthesis and pack of the whole design as a CI test. Each step is reported
# on its own line, so a known miss can name the fit check alone.

test-pack:
	@mkdir -p $(RESULTS) $(FLOW_DIR)
	@out=$(RESULTS)/test-pack.txt; rm -f $$out; passed=0; failed=0; \
	step() { if [ "$$2" -eq 0 ]; then echo "$$1: 1 passed, 0 failed" >> $$out; passed=$$((passed + 1)); \
	         else echo "FAIL $$1" >> $$out; echo "$$1: 0 passed, 1 failed" >> $$out; failed=$$((failed + 1)); fi; }; \
	rc=0; $(MAKE) --no-print-directory synth > $(FLOW_DIR)/test-pack-synth.out 2>&1 || rc=$$?; step synth $$rc; \
	if [ $$rc -eq 0 ]; then \
	  rc=0; nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(FLOW_DIR)/tm_top.json --pack-only \
	    --log $(FLOW_DIR)/test-pack.log -q > /dev/null 2>&1 || rc=$$?; step pack $$rc; \
	  rc=0; flow/check_constraints_used.sh $(FLOW_DIR)/test-pack.log >> $$out 2>&1 || rc=$$?; step constraints $$rc; \
	  rc=0; $(PYTHON) flow/check_fit.py $(FLOW_DIR)/test-pack.log >> $$out 2>&1 || rc=$$?; step fit $$rc; \
	fi; \
	echo "test-pack: $$passed passed, $$failed failed" >> $$out; cat $$out; [ $$failed -eq 0 ]


test-flow:
	@mkdir -p $(RESULTS) $(BUILD)/flow/test
	$(PYTHON) flow/test_flow.py $(RESULTS)/test-flow.txt $(BUILD)/flow/test
