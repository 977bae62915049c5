# Link receiver and transmitter, clock-crossing cells, ECP5 simulation models

CI_TESTS += test-link lint-link
FULL_RUNS += ooc-link

LINK_BUILD := $(BUILD)/link
LINK_RTL := $(sort $(wildcard rtl/link/*.v)) rtl/common/sync_bit.v rtl/common/pulse_sync.v \
  rtl/common/reset_sync.v rtl/common/async_fifo.v rtl/common/crc16_ccitt.v
LINK_MODELS := $(sort $(wildcard sim/ecp5/*.v))
LINK_UNITS := link_rx link_tx rx_clock_monitor link_rx_phy link_tx_phy \
  sync_bit pulse_sync reset_sync async_fifo crc16_ccitt
LINK_BENCHES := tb_link_rx tb_link_tx tb_async_fifo tb_ecp5_models tb_crc16_ccitt

# Each run is bench:name:iverilog parameters
LINK_RUNS := \
  tb_crc16_ccitt:crc16: \
  tb_ecp5_models:models: \
  tb_async_fifo:fifo_fast_writer: \
  tb_async_fifo:fifo_fast_reader:-Ptb_async_fifo.WR_PERIOD=13.3,-Ptb_async_fifo.RD_PERIOD=5.1,-Ptb_async_fifo.SEED=7 \
  tb_link_tx:tx_seed1: \
  tb_link_tx:tx_seed2:-Ptb_link_tx.SEED=2 \
  tb_link_rx:rx_seed1_phase0: \
  tb_link_rx:rx_seed2_phase3:-Ptb_link_rx.SEED=2,-Ptb_link_rx.PHASE=3 \
  tb_link_rx:rx_seed3_phase5:-Ptb_link_rx.SEED=3,-Ptb_link_rx.PHASE=5 \
  tb_link_rx:rx_seed4_phase6:-Ptb_link_rx.SEED=4,-Ptb_link_rx.PHASE=6

.PHONY: test-link lint-link ooc-link

# A run counts as failed when it does not compile, prints FAIL, or ends
# without its summary line.
test-link:
	@mkdir -p $(LINK_BUILD) $(RESULTS)
	@rm -f $(RESULTS)/test-link.txt
	@passed=0; failed=0; \
	for run in $(LINK_RUNS); do \
	  bench=$${run%%:*}; rest=$${run#*:}; name=$${rest%%:*}; options=$${rest#*:}; \
	  log=$(LINK_BUILD)/$$name.log; \
	  if iverilog -g2012 $${options//,/ } -o $(LINK_BUILD)/$$name.vvp tb/link/$$bench.v \
	       $(LINK_RTL) $(LINK_MODELS) > $$log 2>&1 \
	     && timeout 900 vvp -n $(LINK_BUILD)/$$name.vvp >> $$log 2>&1; then :; fi; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); \
	  if [ -z "$$summary" ]; then \
	    echo "FAIL $$name: no summary line, see $$log" >> $(RESULTS)/test-link.txt; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  run_passed=$${summary%% passed*}; run_failed=$${summary#*, }; run_failed=$${run_failed%% failed}; \
	  if [ $$run_failed -eq 0 ] && grep -q '^FAIL' $$log; then run_failed=1; fi; \
	  passed=$$((passed + run_passed)); failed=$$((failed + run_failed)); \
	  if [ $$run_failed -eq 0 ]; then \
	    echo "$$name: $$summary" >> $(RESULTS)/test-link.txt; \
	  else \
	    echo "FAIL $$name: $$summary, see $$log" >> $(RESULTS)/test-link.txt; \
	    grep '^FAIL' $$log | head -5 >> $(RESULTS)/test-link.txt || true; \
	  fi; \
	done; \
	echo "test-link: $$passed passed, $$failed failed" | tee -a $(RESULTS)/test-link.txt; \
	[ $$failed -eq 0 ]

# RTL with every Verilator warning and a Yosys read that must be free of
# warnings, then the testbenches with Verilator's timing support. The
# testbenches leave width and computed-delay warnings on purpose.
lint-link:
	@mkdir -p $(LINK_BUILD) $(RESULTS)
	@rm -f $(RESULTS)/lint-link.txt
	@test -f $(ECP5_CELLS) || { echo "lint-link: ECP5 cell library not found" | tee $(RESULTS)/lint-link.txt; exit 1; }
	@passed=0; failed=0; \
	for top in $(LINK_UNITS); do \
	  if verilator --lint-only -Wall --top-module $$top tb/link/lint.vlt $(LINK_RTL) $(ECP5_CELLS) \
	       > $(LINK_BUILD)/lint_$$top.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$top: verilator clean" >> $(RESULTS)/lint-link.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$top: verilator, see $(LINK_BUILD)/lint_$$top.log" >> $(RESULTS)/lint-link.txt; \
	  fi; \
	  if yosys -q -l $(LINK_BUILD)/read_$$top.log -p "read_verilog -lib $(ECP5_CELLS); read_verilog $(LINK_RTL); hierarchy -check -top $$top; proc; check -assert" > /dev/null 2>&1 \
	     && ! grep -qi 'warning' $(LINK_BUILD)/read_$$top.log; then \
	    passed=$$((passed + 1)); echo "$$top: yosys clean" >> $(RESULTS)/lint-link.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$top: yosys, see $(LINK_BUILD)/read_$$top.log" >> $(RESULTS)/lint-link.txt; \
	  fi; \
	done; \
	for bench in $(LINK_BENCHES); do \
	  if verilator --lint-only --timing -Wno-WIDTH -Wno-INITIALDLY -Wno-ZERODLY --top-module $$bench \
	       tb/link/$$bench.v $(LINK_RTL) $(LINK_MODELS) > $(LINK_BUILD)/lint_$$bench.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$bench: verilator clean" >> $(RESULTS)/lint-link.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$bench: verilator, see $(LINK_BUILD)/lint_$$bench.log" >> $(RESULTS)/lint-link.txt; \
	  fi; \
	done; \
	echo "lint-link: $$passed passed, $$failed failed" | tee -a $(RESULTS)/lint-link.txt; \
	[ $$failed -eq 0 ]

# Each unit alone at 200 MHz, a third above its 150 MHz clock
ooc-link:
	@mkdir -p $(LINK_BUILD)/ooc
	@status=0; \
	for unit in link_rx link_tx; do \
	  yosys -q -l $(LINK_BUILD)/ooc/$$unit.synth.log -p "read_verilog rtl/link/$$unit.v rtl/common/crc16_ccitt.v; \
	    synth_ecp5 -top $$unit -json $(LINK_BUILD)/ooc/$$unit.json" || { status=1; continue; }; \
	  nextpnr-ecp5 $(DEVICE) --json $(LINK_BUILD)/ooc/$$unit.json --out-of-context --freq 200 \
	    --placer static --report $(LINK_BUILD)/ooc/$$unit.report.json \
	    --log $(LINK_BUILD)/ooc/$$unit.pnr.log -q || status=1; \
	  grep -E "Max frequency|Total LUT4s|TRELLIS_FF:" $(LINK_BUILD)/ooc/$$unit.pnr.log | tail -3 || status=1; \
	done; \
	exit $$status
