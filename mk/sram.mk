# SRAM controller: testbench, lint, I/O register placement, out-of-context timing

SRAM_BUILD := $(BUILD)/sram
SRAM_RTL := rtl/sram/tm_sram_controller.v rtl/sram/tm_sram_output_pin.v rtl/sram/tm_sram_data_pin.v \
  rtl/common/async_fifo.v rtl/common/sync_bit.v rtl/common/pulse_sync.v
SRAM_UNITS := tm_sram_controller tm_sram_output_pin tm_sram_data_pin

CI_TESTS += test-sram lint-sram pins-sram
FULL_RUNS += ooc-sram

.PHONY: test-sram lint-sram pins-sram ooc-sram

test-sram:
	tb/sram/run_tests.sh $(RESULTS)/test-sram.txt

# Each tool on each unit is one check, and a tool that cannot run is a failure.
lint-sram:
	@mkdir -p $(RESULTS) $(SRAM_BUILD)/lint
	@rm -f $(RESULTS)/lint-sram.txt
	@if [ ! -f $(ECP5_CELLS) ]; then \
	  echo "FAIL ECP5 cell library not found" > $(RESULTS)/lint-sram.txt; \
	  echo "lint-sram: 0 passed, 1 failed" | tee -a $(RESULTS)/lint-sram.txt; exit 1; \
	fi
	@passed=0; failed=0; \
	for top in $(SRAM_UNITS); do \
	  if verilator --lint-only -Wall --top-module $$top tb/sram/lint.vlt $(SRAM_RTL) $(ECP5_CELLS) \
	       > $(SRAM_BUILD)/lint/verilator_$$top.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$top: verilator clean" >> $(RESULTS)/lint-sram.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$top: verilator, see $(SRAM_BUILD)/lint/verilator_$$top.log" >> $(RESULTS)/lint-sram.txt; \
	  fi; \
	  if yosys -q -l $(SRAM_BUILD)/lint/yosys_$$top.log -p "read_verilog -lib $(ECP5_CELLS); read_verilog $(SRAM_RTL); \
	       hierarchy -check -top $$top; proc; check -assert" > /dev/null 2>&1 \
	     && ! grep -qi 'warning' $(SRAM_BUILD)/lint/yosys_$$top.log; then \
	    passed=$$((passed + 1)); echo "$$top: yosys clean" >> $(RESULTS)/lint-sram.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$top: yosys, see $(SRAM_BUILD)/lint/yosys_$$top.log" >> $(RESULTS)/lint-sram.txt; \
	  fi; \
	done; \
	if verilator --lint-only --timing -Wno-WIDTH -Wno-INITIALDLY -Wno-ZERODLY -Wno-STMTDLY --top-module tb_sram \
	     tb/sram/lint.vlt tb/sram/tb_sram.v tb/sram/tb_sram_model.v $(SRAM_RTL) sim/ecp5/ODDRX1F.v \
	     > $(SRAM_BUILD)/lint/verilator_tb_sram.log 2>&1; then \
	  passed=$$((passed + 1)); echo "tb_sram: verilator reads the testbench" >> $(RESULTS)/lint-sram.txt; \
	else \
	  failed=$$((failed + 1)); echo "FAIL tb_sram: verilator, see $(SRAM_BUILD)/lint/verilator_tb_sram.log" >> $(RESULTS)/lint-sram.txt; \
	fi; \
	echo "lint-sram: $$passed passed, $$failed failed" | tee -a $(RESULTS)/lint-sram.txt; \
	[ $$failed -eq 0 ]

# The controller with its pads, PLL C and the committed SRAM pins, placed and
# routed at 125 MHz, then every pin register is looked up in its I/O cell.
# The checker is first run on a netlist without the I/O register attribute,
# where it must fail.
SRAM_PINS := $(SRAM_BUILD)/pins
SRAM_PINS_RTL := tb/sram/sram_pin_harness.v rtl/top/tm_clocks.v rtl/common/reset_sync.v $(SRAM_RTL)

pins-sram:
	@mkdir -p $(RESULTS) $(SRAM_PINS)
	@rm -f $(RESULTS)/pins-sram.txt
	@status=0; \
	grep -E '^BANK|"(clk_25m|reset_n|irq_n|sram_[a-z_]+(\[[0-9]+\])?)"|^FREQUENCY NET "clk_(core|sram|sram_capture)"' $(LPF) \
	  > $(SRAM_PINS)/harness.lpf || status=1; \
	yosys -q -l $(SRAM_PINS)/synth.log -p "read_verilog -lib $(ECP5_CELLS); read_verilog $(sort $(SRAM_PINS_RTL)); \
	  synth_ecp5 -top sram_pin_harness; write_json $(SRAM_PINS)/harness.json; \
	  setattr -unset syn_useioff t:TRELLIS_FF; write_json $(SRAM_PINS)/stripped.json" > /dev/null 2>&1 || status=1; \
	for variant in stripped harness; do \
	  [ $$status -eq 0 ] || break; \
	  nextpnr-ecp5 $(DEVICE) --lpf $(SRAM_PINS)/harness.lpf --json $(SRAM_PINS)/$$variant.json --placer static \
	    --seed $(SEED) --write $(SRAM_PINS)/$$variant.routed.json -l $(SRAM_PINS)/$$variant.log -q > /dev/null 2>&1 || true; \
	done; \
	if [ $$status -ne 0 ]; then \
	  echo "FAIL harness synthesis or constraints, see $(SRAM_PINS)/synth.log" > $(RESULTS)/pins-sram.txt; \
	  echo "pins-sram: 0 passed, 1 failed" | tee -a $(RESULTS)/pins-sram.txt; exit 1; \
	fi; \
	passed=0; failed=0; \
	if $(PYTHON) tb/sram/check_io_registers.py $(SRAM_PINS)/stripped.routed.json $(SRAM_PINS)/stripped.log \
	     > $(SRAM_PINS)/stripped.check.txt 2>&1; then \
	  failed=$$((failed + 1)); echo "FAIL checker passed a netlist without I/O registers" >> $(RESULTS)/pins-sram.txt; \
	elif grep -q '^FAIL sram_address\[0\]' $(SRAM_PINS)/stripped.check.txt; then \
	  passed=$$((passed + 1)); echo "checker fails without I/O registers: $$(grep -c '^FAIL' $(SRAM_PINS)/stripped.check.txt) FAIL lines" >> $(RESULTS)/pins-sram.txt; \
	else \
	  failed=$$((failed + 1)); echo "FAIL checker did not run on the stripped netlist, see $(SRAM_PINS)/stripped.check.txt" >> $(RESULTS)/pins-sram.txt; \
	fi; \
	$(PYTHON) tb/sram/check_io_registers.py $(SRAM_PINS)/harness.routed.json $(SRAM_PINS)/harness.log \
	  > $(SRAM_PINS)/harness.check.txt 2>&1 || true; \
	grep -E '^FAIL|(MHz|ns, bound)' $(SRAM_PINS)/harness.check.txt >> $(RESULTS)/pins-sram.txt || true; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SRAM_PINS)/harness.check.txt | tail -n 1); \
	if [ -z "$$summary" ]; then \
	  failed=$$((failed + 1)); echo "FAIL no checker summary, see $(SRAM_PINS)/harness.check.txt" >> $(RESULTS)/pins-sram.txt; \
	else \
	  run_passed=$${summary%% passed*}; run_failed=$${summary#*, }; run_failed=$${run_failed%% failed}; \
	  passed=$$((passed + run_passed)); failed=$$((failed + run_failed)); \
	fi; \
	echo "pins-sram: $$passed passed, $$failed failed" | tee -a $(RESULTS)/pins-sram.txt; \
	[ $$failed -eq 0 ]

# Out of context at 167 MHz sram and 120 MHz core, a third above the clocks.
# There are no pads out of context, so the I/O register attribute is removed
# and the clock forwarding cell, which needs a pad, is left out. pins-sram
# places both.
SRAM_OOC := $(SRAM_BUILD)/ooc
SRAM_OOC_SRAM_MHZ := 167
SRAM_OOC_CORE_MHZ := 120

ooc-sram:
	@mkdir -p $(RESULTS) $(SRAM_OOC)
	@rm -f $(RESULTS)/ooc-sram.txt $(SRAM_OOC)/nextpnr.log
	@printf 'ctx.addClock("clk_core", $(SRAM_OOC_CORE_MHZ))\nctx.addClock("clk_sram", $(SRAM_OOC_SRAM_MHZ))\nctx.addClock("clk_sram_capture", $(SRAM_OOC_SRAM_MHZ))\n' \
	  > $(SRAM_OOC)/clocks.py
	@status=0; \
	yosys -q -l $(SRAM_OOC)/yosys.log -p "read_verilog -lib $(ECP5_CELLS); read_verilog $(SRAM_RTL); \
	  synth_ecp5 -top tm_sram_controller; setattr -unset syn_useioff t:TRELLIS_FF; delete t:ODDRX1F; \
	  write_json $(SRAM_OOC)/tm_sram_controller.json; tee -q -o $(SRAM_OOC)/utilization.txt stat" > /dev/null 2>&1 || status=1; \
	[ $$status -ne 0 ] || nextpnr-ecp5 $(DEVICE) --out-of-context --json $(SRAM_OOC)/tm_sram_controller.json \
	  --pre-pack $(SRAM_OOC)/clocks.py --placer static --seed $(SEED) \
	  --report $(SRAM_OOC)/report.json -l $(SRAM_OOC)/nextpnr.log > /dev/null 2>&1 || status=1; \
	grep -E "Max frequency for clock|Max delay (posedge|negedge)" $(SRAM_OOC)/nextpnr.log 2>/dev/null \
	  | sed 's/^Info: //' > $(SRAM_OOC)/figures.txt || true; \
	passed=0; failed=0; \
	for clock in clk_core clk_sram clk_sram_capture; do \
	  line=$$(grep -E "clock +'$$clock': " $(SRAM_OOC)/figures.txt | tail -n 1); \
	  if echo "$$line" | grep -q PASS; then \
	    passed=$$((passed + 1)); echo "$$line" >> $(RESULTS)/ooc-sram.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$clock: $${line:-no frequency line}" >> $(RESULTS)/ooc-sram.txt; \
	  fi; \
	done; \
	[ $$status -eq 0 ] || { failed=$$((failed + 1)); echo "FAIL synthesis or nextpnr, see $(SRAM_OOC)" >> $(RESULTS)/ooc-sram.txt; }; \
	grep -E "Max delay" $(SRAM_OOC)/figures.txt >> $(RESULTS)/ooc-sram.txt || true; \
	grep -E "^\s+Number of cells|TRELLIS_(COMB|FF|DPR16X4)|CCU2C" $(SRAM_OOC)/utilization.txt | tail -n 5 >> $(RESULTS)/ooc-sram.txt || true; \
	echo "ooc-sram: $$passed passed, $$failed failed" | tee -a $(RESULTS)/ooc-sram.txt; \
	[ $$failed -eq 0 ]

# Spill path of the queue managers against an SRAM model at its spill port,
# in Verilator, with planted faults. CI runs the short cases and the full
# capacity, in about seven minutes. The two cases of 32,768 header and post
# pairs take two to three minutes each and run with the full runs.
CI_TESTS += test-spill
FULL_RUNS += run-spill

.PHONY: test-spill run-spill

test-spill:
	tb/engine_unit/run_spill.sh $(RESULTS)/test-spill.txt $(BUILD)/spill/short short

run-spill:
	tb/engine_unit/run_spill.sh $(RESULTS)/run-spill.txt $(BUILD)/spill/full full
