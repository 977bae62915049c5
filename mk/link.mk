# Link receiver and transmitter, clock-crossing cells, ECP5 simulation models

CI_TESTS += test-link lint-link test-link-crossings
FULL_RUNS += ooc-link crossings-link

LINK_BUILD := $(BUILD)/link
LINK_RTL := $(sort $(wildcard rtl/link/*.v)) rtl/common/sync_bit.v rtl/common/pulse_sync.v \
  rtl/common/reset_sync.v rtl/common/async_fifo.v rtl/common/crc16_ccitt.v
LINK_MODELS := $(sort $(wildcard sim/ecp5/*.v))
LINK_UNITS := link_rx link_tx rx_clock_monitor link_rx_phy link_tx_phy \
  sync_bit pulse_sync reset_sync async_fifo crc16_ccitt
LINK_BENCHES := tb_link_rx tb_link_tx tb_async_fifo tb_ecp5_models tb_crc16_ccitt

# Each run is bench:name:iverilog parameters, with a fourth field for a run
# that must fail: text that one of its FAIL lines must contain (underscores
# for spaces).
LINK_RUNS := \
  tb_crc16_ccitt:crc16: \
  tb_ecp5_models:models: \
  tb_async_fifo:fifo_fast_writer: \
  tb_async_fifo:fifo_fast_reader:-Ptb_async_fifo.WR_PERIOD=13.3,-Ptb_async_fifo.RD_PERIOD=5.1,-Ptb_async_fifo.SEED=7 \
  tb_link_tx:tx_seed1: \
  tb_link_tx:tx_seed2:-Ptb_link_tx.SEED=2 \
  tb_link_tx:tx_split_frames:-Ptb_link_tx.SPLIT_PERCENT=30:started_frame_ran_out_of_data \
  tb_link_rx:rx_seed1_phase0: \
  tb_link_rx:rx_seed2_phase3:-Ptb_link_rx.SEED=2,-Ptb_link_rx.PHASE=3 \
  tb_link_rx:rx_seed3_phase5:-Ptb_link_rx.SEED=3,-Ptb_link_rx.PHASE=5 \
  tb_link_rx:rx_seed4_phase6:-Ptb_link_rx.SEED=4,-Ptb_link_rx.PHASE=6 \
  tb_link_rx:rx_late_word:-Ptb_link_rx.LATENCY_LIMIT=31.0:latency_limit

.PHONY: test-link lint-link ooc-link test-link-crossings crossings-link

# A run counts as failed when it does not compile, prints FAIL, or ends
# without its summary line.
test-link:
	@mkdir -p $(LINK_BUILD) $(RESULTS)
	@rm -f $(RESULTS)/test-link.txt
	@passed=0; failed=0; \
	for run in $(LINK_RUNS); do \
	  bench=$${run%%:*}; rest=$${run#*:}; name=$${rest%%:*}; rest=$${rest#*:}; options=$${rest%%:*}; \
	  expected=; [ "$$rest" = "$$options" ] || expected=$${rest#*:}; \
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
	  if [ -n "$$expected" ]; then \
	    if [ $$run_failed -gt 0 ] && grep '^FAIL' $$log | grep -qF "$${expected//_/ }"; then \
	      passed=$$((passed + 1)); echo "$$name: failed as expected ($${expected//_/ })" >> $(RESULTS)/test-link.txt; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$name: no FAIL line with '$${expected//_/ }', see $$log" >> $(RESULTS)/test-link.txt; \
	    fi; \
	    continue; \
	  fi; \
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

# Crossing check on cases under tests/cases/linkfix. Each case is
# log:table:expected, where the table "top" is the script's own and expected
# is "pass" or text that a FAIL line must contain (underscores for spaces).
LINK_CROSSING_CASES := \
  routed:two_clocks:pass \
  raised_delay:two_clocks:exceeds_bound \
  missing_report:two_clocks:no_report \
  routed:unlisted:not_in_the_table \
  unparsed_line:two_clocks:cannot_parse \
  truncated:two_clocks:ends_without \
  unrouted:two_clocks:no_routed_delays \
  absent:two_clocks:No_such_file \
  tm_top_routed:tm_top_early:pass \
  tm_top_routed:top:no_report

# The cases, then the two-clock design placed and routed afresh, whose log
# must pass.
test-link-crossings:
	@mkdir -p $(LINK_BUILD)/crossings $(RESULTS)
	@rm -f $(RESULTS)/test-link-crossings.txt
	@cases=tests/cases/linkfix; work=$(LINK_BUILD)/crossings; passed=0; failed=0; \
	for case in $(LINK_CROSSING_CASES); do \
	  log=$${case%%:*}; rest=$${case#*:}; table=$${rest%%:*}; expected=$${rest#*:}; \
	  name=$$log-$$table; output=$$work/$$name.txt; \
	  if [ $$table = top ]; then option=; else option="--table $$cases/$$table.table"; fi; \
	  if $(PYTHON) flow/check_crossings.py $$cases/$$log.log $$option > $$output 2>&1; then status=0; else status=1; fi; \
	  if ! tail -1 $$output | grep -qE '^[0-9]+ passed, [0-9]+ failed$$'; then \
	    result="FAIL $$name: no closing line, see $$output"; \
	  elif [ $$expected = pass ]; then \
	    if [ $$status -eq 0 ] && ! grep -q '^FAIL' $$output; then result="$$name: passed as expected"; \
	    else result="FAIL $$name: check failed on a good log, see $$output"; fi; \
	  elif [ $$status -ne 0 ] && grep '^FAIL' $$output | grep -qF "$${expected//_/ }"; then \
	    result="$$name: failed as expected ($${expected//_/ })"; \
	  else \
	    result="FAIL $$name: no FAIL line with '$${expected//_/ }', see $$output"; \
	  fi; \
	  case $$result in FAIL*) failed=$$((failed + 1));; *) passed=$$((passed + 1));; esac; \
	  echo "$$result" >> $(RESULTS)/test-link-crossings.txt; \
	done; \
	if yosys -q -l $$work/two_clocks.synth.log -p "read_verilog $$cases/two_clocks.v rtl/common/async_fifo.v \
	       rtl/common/reset_sync.v rtl/common/sync_bit.v rtl/common/pulse_sync.v; \
	       synth_ecp5 -top two_clocks -json $$work/two_clocks.json" \
	   && nextpnr-ecp5 $(DEVICE) --lpf $$cases/two_clocks.lpf --json $$work/two_clocks.json --placer static \
	       --log $$work/two_clocks.pnr.log -q \
	   && $(PYTHON) flow/check_crossings.py $$work/two_clocks.pnr.log --table $$cases/two_clocks.table \
	       > $$work/two_clocks.txt 2>&1; then \
	  passed=$$((passed + 1)); echo "two_clocks routed: passed" >> $(RESULTS)/test-link-crossings.txt; \
	else \
	  failed=$$((failed + 1)); echo "FAIL two_clocks routed, see $$work" >> $(RESULTS)/test-link-crossings.txt; \
	fi; \
	echo "test-link-crossings: $$passed passed, $$failed failed" | tee -a $(RESULTS)/test-link-crossings.txt; \
	[ $$failed -eq 0 ]

# Routed crossing delays of the full device against the script's table
crossings-link: pnr
	@mkdir -p $(LINK_BUILD) $(RESULTS)
	@rm -f $(RESULTS)/crossings-link.txt
	@status=0; $(PYTHON) flow/check_crossings.py $(FLOW_DIR)/seed$(SEED)/nextpnr.log \
	  > $(RESULTS)/crossings-link.txt 2>&1 || status=1; \
	cat $(RESULTS)/crossings-link.txt; \
	summary=$$(tail -1 $(RESULTS)/crossings-link.txt | grep -E '^[0-9]+ passed, [0-9]+ failed$$' \
	  || echo "0 passed, 1 failed"); \
	echo "crossings-link: $$summary" | tee -a $(RESULTS)/crossings-link.txt; \
	[ $$status -eq 0 ]
