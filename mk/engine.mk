# Match engine and queue manager

CI_TESTS += test-engine-unit lint-engine test-engine-chains
FULL_RUNS += ooc-engine

ENGINE_BUILD := $(BUILD)/engine
ENGINE_SOURCES := rtl/common/secded_encode.v rtl/common/secded_decode.v $(sort $(wildcard rtl/engine/*.v))
ENGINE_BENCHES := secded engine_fifo linked_list match_window queue_manager queue_spill
ENGINE_LINT_TOPS := tm_engine tm_queue_manager
ENGINE_SEEDS := 1 2 3 4
ENGINE_FREQ := 120
# the ECP5 cell models, of which the Yosys lint takes the carry cell
ENGINE_CELL_DIR := $(shell yosys-config --datdir 2>/dev/null)/ecp5
ENGINE_CELLS := $(ENGINE_CELL_DIR)/cells_sim.v
# hand-built compares and chains in the shapes the window uses, as module:parameter=value,...
ENGINE_CHAIN_DIR ?= rtl/engine
ENGINE_CHAINS := tm_key_compare:CANCEL=0 tm_key_compare:CANCEL=1 tm_select_chain:WIDTH=32

.PHONY: test-engine-unit lint-engine test-engine-chains ooc-engine

test-engine-unit:
	tb/engine_unit/run_units.sh $(RESULTS)/test-engine-unit.txt test-engine-unit $(ENGINE_BENCHES)

# Verilator with every warning, then Yosys, which must read the units without
# a warning. Yosys sees the cells of the compares and chains, Verilator the
# expressions they stand for.
lint-engine:
	@mkdir -p $(ENGINE_BUILD) $(RESULTS)
	@rm -f $(RESULTS)/lint-engine.txt
	@passed=0; failed=0; \
	for top in $(ENGINE_LINT_TOPS); do \
	  if verilator --lint-only -Wall --top-module $$top $(ENGINE_SOURCES) > $(ENGINE_BUILD)/lint_$$top.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$top: verilator clean" >> $(RESULTS)/lint-engine.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$top: verilator, see $(ENGINE_BUILD)/lint_$$top.log" >> $(RESULTS)/lint-engine.txt; \
	  fi; \
	  if yosys -q -l $(ENGINE_BUILD)/read_$$top.log -p "read_verilog -lib $(ENGINE_CELLS); read_verilog $(ENGINE_SOURCES); hierarchy -check -top $$top; proc; check -assert" > /dev/null 2>&1 \
	     && ! grep -qi 'warning' $(ENGINE_BUILD)/read_$$top.log; then \
	    passed=$$((passed + 1)); echo "$$top: yosys clean" >> $(RESULTS)/lint-engine.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$top: yosys, see $(ENGINE_BUILD)/read_$$top.log" >> $(RESULTS)/lint-engine.txt; \
	  fi; \
	done; \
	echo "lint-engine: $$passed passed, $$failed failed" | tee -a $(RESULTS)/lint-engine.txt; \
	[ $$failed -eq 0 ]

# The key compares and the select chains are built from LUT4 and carry cells
# for synthesis and simulated as the expressions they stand for. Yosys proves
# the two equal, with the vendor cell models, for every shape in use.
test-engine-chains:
	@mkdir -p $(ENGINE_BUILD)/chains $(RESULTS)
	@rm -f $(RESULTS)/test-engine-chains.txt
	@printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > $(ENGINE_BUILD)/chains/cells.v
	@passed=0; failed=0; \
	for shape in $(ENGINE_CHAINS); do \
	  module=$${shape%%:*}; settings=$${shape#*:}; \
	  parameters=$$(echo "$$settings" | sed -E 's/([A-Z_]+)=([0-9]+)/-set \1 \2/g; s/,/ /g'); \
	  source=$(ENGINE_CHAIN_DIR)/$$module.v; log=$(ENGINE_BUILD)/chains/$$module-$$(echo "$$settings" | tr ',=' '-_').log; \
	  if timeout 600 yosys -q -l $$log -p "read_verilog -I$(ENGINE_CELL_DIR) $(ENGINE_BUILD)/chains/cells.v; \
	       read_verilog $$source; chparam $$parameters $$module; \
	       hierarchy -top $$module; proc; flatten; rename $$module gold; \
	       read_verilog -nosynthesis $$source; chparam $$parameters $$module; \
	       rename $$module gate; proc; miter -equiv -flatten -make_assert gold gate miter; \
	       hierarchy -top miter; sat -verify -prove-asserts -show-inputs" > /dev/null 2>&1 \
	     && grep -q "SAT proof finished - no model found: SUCCESS" $$log; then \
	    passed=$$((passed + 1)); echo "$$shape: cells equal the expression" >> $(RESULTS)/test-engine-chains.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$shape: see $$log" >> $(RESULTS)/test-engine-chains.txt; \
	  fi; \
	done; \
	echo "test-engine-chains: $$passed passed, $$failed failed" | tee -a $(RESULTS)/test-engine-chains.txt; \
	[ $$failed -eq 0 ]

# Out-of-context place and route of one engine. The seeds run side by side
# because nextpnr uses one core. A seed passes when nextpnr meets the clock
# without any allow-fail option.
ooc-engine:
	@mkdir -p $(ENGINE_BUILD)/ooc $(RESULTS)
	@rm -f $(RESULTS)/ooc-engine.txt
	yosys -q -l $(ENGINE_BUILD)/ooc/synth.log \
	  -p "read_verilog $(ENGINE_SOURCES); synth_ecp5 -top tm_engine -json $(ENGINE_BUILD)/ooc/tm_engine.json; stat"
	$(PYTHON) flow/tie_constants.py $(ENGINE_BUILD)/ooc/tm_engine.json
	@rm -f $(ENGINE_BUILD)/ooc/status_* $(ENGINE_BUILD)/ooc/pnr_*.log
	@for seed in $(ENGINE_SEEDS); do \
	  ( rc=0; nextpnr-ecp5 $(DEVICE) --out-of-context --freq $(ENGINE_FREQ) --placer static --seed $$seed \
	      --json $(ENGINE_BUILD)/ooc/tm_engine.json --write $(ENGINE_BUILD)/ooc/routed_$$seed.json \
	      --report $(ENGINE_BUILD)/ooc/report_$$seed.json --sdf $(ENGINE_BUILD)/ooc/routed_$$seed.sdf \
	      --log $(ENGINE_BUILD)/ooc/pnr_$$seed.log -q || rc=$$?; \
	    echo $$rc > $(ENGINE_BUILD)/ooc/status_$$seed ) & \
	done; wait
	@passed=0; failed=0; \
	for seed in $(ENGINE_SEEDS); do \
	  status=$$(cat $(ENGINE_BUILD)/ooc/status_$$seed 2>/dev/null || echo missing); \
	  fmax=$$(grep -E "Max frequency for clock '[^']*clk" $(ENGINE_BUILD)/ooc/pnr_$$seed.log 2>/dev/null | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/'); \
	  if [ "$$status" = 0 ] && [ -n "$$fmax" ] && awk "BEGIN { exit !($$fmax >= $(ENGINE_FREQ)) }"; then \
	    passed=$$((passed + 1)); echo "seed $$seed: $$fmax MHz" >> $(RESULTS)/ooc-engine.txt; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL seed $$seed: $${fmax:-no figure} MHz, exit status $$status" >> $(RESULTS)/ooc-engine.txt; \
	  fi; \
	done; \
	grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):" $(ENGINE_BUILD)/ooc/pnr_1.log >> $(RESULTS)/ooc-engine.txt || true; \
	for seed in $(ENGINE_SEEDS); do \
	  $(PYTHON) flow/sdf_slack.py $(ENGINE_BUILD)/ooc/routed_$$seed.sdf --period $$(awk 'BEGIN { print 1000 / $(ENGINE_FREQ) }') \
	    --groups 20 > $(ENGINE_BUILD)/ooc/slack_$$seed.txt || { failed=$$((failed + 1)); echo "FAIL seed $$seed: no slack report" >> $(RESULTS)/ooc-engine.txt; }; \
	done; \
	echo "ooc-engine: $$passed passed, $$failed failed" | tee -a $(RESULTS)/ooc-engine.txt; \
	[ $$failed -eq 0 ]
