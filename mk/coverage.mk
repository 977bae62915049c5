# Line coverage of the RTL: top-level testbench and unit testbenches in Verilator

FULL_RUNS += coverage

.PHONY: coverage

COVERAGE := $(BUILD)/coverage
COVERAGE_MINIMUM := 90
COVERAGE_VERILATOR := verilator --binary --timing -j 4 --coverage-line -Wno-fatal -Wno-lint -Wno-style \
                      -Wno-MULTIDRIVEN
# The top-level testbench is built in two steps, so that its largest files
# are compiled at -O0 as in run-top-long
COVERAGE_TOP_VERILATOR := verilator --cc --exe --main --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style \
                          -Wno-MULTIDRIVEN

# Unit runs as name:bench:group:parameters:plusargs, lists comma-separated.
# These are the runs of each unit target that must pass, at their CI sizes.
COVERAGE_UNITS := \
  core-bypass-fifo:tb_bypass_fifo:core:: \
  core-engine-select:tb_engine_select:core:: \
  core-completion-merge:tb_completion_merge:core:: \
  core-frame-builder:tb_frame_builder:core:: \
  core-dispatcher:tb_dispatcher:core:: \
  core-arbiter:tb_arbiter:core:: \
  engine-fifo:tb_engine_fifo:engine_unit:: \
  engine-linked-list:tb_linked_list:engine_unit:: \
  engine-match-window:tb_match_window:engine_unit:: \
  engine-queue-manager:tb_queue_manager:engine_unit:: \
  engine-secded:tb_secded:engine_unit:: \
  link-crc16:tb_crc16_ccitt:link:: \
  link-models:tb_ecp5_models:link:: \
  link-fifo-fast-writer:tb_async_fifo:link:: \
  link-fifo-fast-reader:tb_async_fifo:link:WR_PERIOD=13.3,RD_PERIOD=5.1,SEED=7: \
  link-tx-seed1:tb_link_tx:link:: \
  link-tx-seed2:tb_link_tx:link:SEED=2: \
  link-rx-seed1-phase0:tb_link_rx:link:: \
  link-rx-seed2-phase3:tb_link_rx:link:SEED=2,PHASE=3: \
  link-rx-seed3-phase5:tb_link_rx:link:SEED=3,PHASE=5: \
  link-rx-seed4-phase6:tb_link_rx:link:SEED=4,PHASE=6: \
  regs-default:tb_registers:regs:: \
  regs-wrap:tb_registers:regs:LOG_PERIOD_LOG2=10:+wrap \
  sram-slow-seed1:tb_sram:sram:CORNER=0,SEED=1,SCALE=3: \
  sram-fast-seed2:tb_sram:sram:CORNER=1,SEED=2,SCALE=3:

COVERAGE_ENGINE_PLUSARGS := +seed=2 +random_events=20000 +batch_rounds=95 \
  +tests=all,rate_alternating,rate_same_key,rate_stale +rate_matches=4000

coverage_data = +verilator+coverage+file+$(COVERAGE)/data/$(1).dat

# Top-level runs at the sizes of test-top
coverage_top_runs = \
  $(foreach s,$(TOPTB_SCENARIOS),'top-$(s)=pass=$(COVERAGE)/top/Vtb_top +scenario=$(s) +events=$(TOPTB_EVENTS) $(call coverage_data,top-$(s))') \
  $(foreach c,$(TOPTB_CASES),'top-$(subst /,-,$(c:tests/cases/%=%))=pass=$(COVERAGE)/top/Vtb_top +scenario=case +case=$(c) +timeout_us=800 $(call coverage_data,top-$(subst /,-,$(c:tests/cases/%=%)))')

coverage:
	@rm -rf $(COVERAGE)/data $(COVERAGE)/runs $(COVERAGE)/annotated
	@mkdir -p $(COVERAGE)/data $(COVERAGE)/runs $(COVERAGE)/units $(RESULTS)
	@rm -f $(RESULTS)/coverage.txt $(COVERAGE)/merged.dat $(COVERAGE)/merged.info
	@start=$$(date +%s); \
	top_reason=""; \
	{ $(COVERAGE_TOP_VERILATOR) -Itb/top $(addprefix -I,$(RTL_DIRS)) $(TOPTB_PROBES) --top-module tb_top \
	    -Mdir $(COVERAGE)/top tb/top/tb_top.v $(TOPTB_MODELS) $(TOPTB_REFERENCE) $(TOPTB_DUT) > $(COVERAGE)/top.build.log 2>&1 \
	  && $(call toptb_large_cpp_rules,$(COVERAGE)/top) \
	  && $(MAKE) -C $(COVERAGE)/top -f Vtb_top.mk -f large_files.mk -j 8 Vtb_top >> $(COVERAGE)/top.build.log 2>&1; } \
	  || top_reason="MISSING:build failed, see $(COVERAGE)/top.build.log"; \
	runs=(); names=(); \
	for run in $(coverage_top_runs); do \
	  name=$${run%%=*}; names+=("$$name"); \
	  if [ -n "$$top_reason" ]; then runs+=("$$name=pass=$$top_reason"); else runs+=("$$run"); fi; \
	done; \
	for unit in $(COVERAGE_UNITS); do \
	  IFS=: read -r name bench group parameters plusargs <<< "$$unit"; \
	  case $$group in \
	    core) sources="-Itb/core tb/core/$$bench.v $(sort $(wildcard rtl/core/*.v))";; \
	    engine_unit) sources="tb/engine_unit/$$bench.v rtl/common/secded_encode.v rtl/common/secded_decode.v \
	                          $(sort $(wildcard rtl/engine/*.v))";; \
	    link) sources="tb/link/$$bench.v $(sort $(wildcard rtl/link/*.v)) rtl/common/sync_bit.v rtl/common/pulse_sync.v \
	                   rtl/common/reset_sync.v rtl/common/async_fifo.v rtl/common/crc16_ccitt.v $(sort $(wildcard sim/ecp5/*.v))";; \
	    regs) sources="tb/regs/$$bench.v rtl/regs/tm_registers.v rtl/regs/tm_spi_slave.v rtl/regs/tm_snapshot_crossing.v \
	                   rtl/regs/tm_core_statistics.v rtl/regs/tm_error_log.v rtl/common/sync_bit.v rtl/common/pulse_sync.v \
	                   rtl/common/reset_sync.v";; \
	    sram) sources="tb/sram/lint.vlt tb/sram/$$bench.v tb/sram/tb_sram_model.v $(sort $(wildcard rtl/sram/*.v)) \
	                   rtl/common/async_fifo.v rtl/common/sync_bit.v rtl/common/pulse_sync.v sim/ecp5/ODDRX1F.v";; \
	  esac; \
	  overrides=""; for parameter in $${parameters//,/ }; do overrides="$$overrides -G$$parameter"; done; \
	  names+=("$$name"); \
	  if $(COVERAGE_VERILATOR) --top-module $$bench $$overrides -Mdir $(COVERAGE)/units/$$name $$sources \
	       > $(COVERAGE)/units/$$name.build.log 2>&1; then \
	    runs+=("$$name=pass=$(COVERAGE)/units/$$name/V$$bench $${plusargs//,/ } $(call coverage_data,$$name)"); \
	  else \
	    runs+=("$$name=pass=MISSING:build failed, see $(COVERAGE)/units/$$name.build.log"); \
	  fi; \
	done; \
	find tests/cases -name '*.evt' | sort > $(COVERAGE)/evt_list.txt; \
	names+=(engine); \
	if $(COVERAGE_VERILATOR) -Wno-WIDTH --top-module tb_engine -Mdir $(COVERAGE)/units/engine \
	     $(ENGINETB_LIBRARIES) $(ENGINETB_BENCH) $(ENGINETB_RTL) > $(COVERAGE)/units/engine.build.log 2>&1; then \
	  runs+=("engine=pass=$(COVERAGE)/units/engine/Vtb_engine $(COVERAGE_ENGINE_PLUSARGS) \
	          +evt_list=$(COVERAGE)/evt_list.txt $(call coverage_data,engine)"); \
	else \
	  runs+=("engine=pass=MISSING:build failed, see $(COVERAGE)/units/engine.build.log"); \
	fi; \
	built=$$(date +%s); \
	$(PYTHON) tb/top/run_top.py --jobs 4 --timeout 1200 --target coverage-runs --result $(COVERAGE)/runs.txt \
	  --work $(COVERAGE)/runs "$${runs[@]}" > /dev/null || true; \
	: > $(COVERAGE)/runs.list; \
	for name in "$${names[@]}"; do \
	  printf '%s\t%s\t%s\n' "$$name" "$(COVERAGE)/data/$$name.dat" "$(COVERAGE)/runs/$$name.log" >> $(COVERAGE)/runs.list; \
	done; \
	verilator_coverage --write $(COVERAGE)/merged.dat $(COVERAGE)/data/*.dat > $(COVERAGE)/merge.log 2>&1 || true; \
	verilator_coverage --write-info $(COVERAGE)/merged.info $(COVERAGE)/merged.dat >> $(COVERAGE)/merge.log 2>&1 || true; \
	verilator_coverage --annotate $(COVERAGE)/annotated --annotate-min 1 $(COVERAGE)/merged.dat \
	  >> $(COVERAGE)/merge.log 2>&1 || true; \
	status=0; \
	$(PYTHON) flow/coverage_report.py $(COVERAGE)/merged.info --runs $(COVERAGE)/runs.list \
	  --built $(COVERAGE)/top/Vtb_top__verFiles.dat $(COVERAGE)/units/*/V*__verFiles.dat \
	  --minimum $(COVERAGE_MINIMUM) --rtl $(RTL) > $(COVERAGE)/report.txt 2>&1 || status=1; \
	grep '^top-' $(COVERAGE)/runs.list > $(COVERAGE)/top_runs.list; \
	verilator_coverage --write $(COVERAGE)/top_merged.dat $(COVERAGE)/data/top-*.dat > $(COVERAGE)/top_merge.log 2>&1 || true; \
	verilator_coverage --write-info $(COVERAGE)/top_merged.info $(COVERAGE)/top_merged.dat >> $(COVERAGE)/top_merge.log 2>&1 || true; \
	$(PYTHON) flow/coverage_report.py $(COVERAGE)/top_merged.info --runs $(COVERAGE)/top_runs.list \
	  --built $(COVERAGE)/top/Vtb_top__verFiles.dat --target coverage-top-alone \
	  --minimum $(COVERAGE_MINIMUM) --rtl $(RTL) > $(COVERAGE)/top_report.txt 2>&1 || status=1; \
	{ echo "Builds $$((built - start)) s, runs and report $$(( $$(date +%s) - built )) s"; \
	  cat $(COVERAGE)/report.txt; echo; echo "Top-level testbench alone"; \
	  grep -v '^  top-' $(COVERAGE)/top_report.txt; } > $(RESULTS)/coverage.txt; \
	cat $(RESULTS)/coverage.txt; \
	exit $$status
