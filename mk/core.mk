# Core domain: dispatcher and completion arbiter

CI_TESTS += test-core lint-core
FULL_RUNS += ooc-core

CORE_BUILD := $(BUILD)/core
CORE_RTL := $(sort $(wildcard rtl/core/*.v))
CORE_UNITS := tm_dispatcher tm_arbiter
CORE_BENCHES := bypass_fifo engine_select completion_merge frame_builder dispatcher arbiter

.PHONY: test-core lint-core ooc-core

test-core:
	tb/core/run_benches.sh $(RESULTS)/test-core.txt test-core $(CORE_BENCHES)

# Verilator with every warning, then Yosys, which must read the units without a warning
lint-core:
	@mkdir -p $(CORE_BUILD) $(RESULTS)
	@rm -f $(RESULTS)/lint-core.txt
	@passed=0; failed=0; \
	for top in $(CORE_UNITS); do \
	  if verilator --lint-only -Wall --top-module $$top $(CORE_RTL) > $(CORE_BUILD)/lint_$$top.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$top: verilator clean" >> $(RESULTS)/lint-core.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$top: verilator, see $(CORE_BUILD)/lint_$$top.log" >> $(RESULTS)/lint-core.txt; \
	  fi; \
	  if yosys -q -l $(CORE_BUILD)/read_$$top.log -p "read_verilog $(CORE_RTL); hierarchy -check -top $$top; proc; check -assert" > /dev/null 2>&1 \
	     && ! grep -qi 'warning' $(CORE_BUILD)/read_$$top.log; then \
	    passed=$$((passed + 1)); echo "$$top: yosys clean" >> $(RESULTS)/lint-core.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$top: yosys, see $(CORE_BUILD)/read_$$top.log" >> $(RESULTS)/lint-core.txt; \
	  fi; \
	done; \
	echo "lint-core: $$passed passed, $$failed failed" | tee -a $(RESULTS)/lint-core.txt; \
	[ $$failed -eq 0 ]

# Each unit placed and routed alone, a third above the 90 MHz core clock
CORE_OOC_MHZ := 120

ooc-core:
	@mkdir -p $(CORE_BUILD)/ooc $(RESULTS)
	@rm -f $(RESULTS)/ooc-core.txt
	@passed=0; failed=0; \
	for top in $(CORE_UNITS); do \
	  out=$(CORE_BUILD)/ooc/$$top; rm -f $$out.json $$out.report.json; \
	  yosys -q -l $$out.synth.log -p "read_verilog $(CORE_RTL); synth_ecp5 -top $$top -json $$out.json" > /dev/null 2>&1; \
	  nextpnr-ecp5 $(DEVICE) --out-of-context --freq $(CORE_OOC_MHZ) --placer static --seed $(SEED) \
	    --json $$out.json --report $$out.report.json --log $$out.pnr.log -q > /dev/null 2>&1; \
	  if $(PYTHON) tb/core/ooc_report.py $$top $$out.report.json $(CORE_OOC_MHZ) >> $(RESULTS)/ooc-core.txt; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ooc-core: $$passed passed, $$failed failed" >> $(RESULTS)/ooc-core.txt; \
	cat $(RESULTS)/ooc-core.txt; \
	[ $$failed -eq 0 ]
