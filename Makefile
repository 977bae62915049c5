# perthite-tm build and test entry point

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

BUILD := build
RESULTS := $(BUILD)/results
FLOW_DIR := $(BUILD)/flow
PYTHON ?= python3

CI_TESTS :=
FULL_RUNS :=

RTL_DIRS := $(sort $(dir $(wildcard rtl/*/*.v)))
RTL := $(sort $(wildcard rtl/*/*.v))
LPF := constraints/tm_top.lpf
ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

DEVICE := --85k --package CABGA756 --speed 8
SEED ?= 1

include $(sort $(wildcard mk/*.mk))

.PHONY: ci lint test synth pack pnr pnr-seeds bit full

# Synthesis is listed first so that it takes a job slot before the tests fill them.
ci: lint test

# Lint

lint:
	@mkdir -p $(FLOW_DIR)
	test -f $(ECP5_CELLS) || { echo "lint: ECP5 cell library not found (yosys-config --datdir)"; exit 1; }
	verilator --lint-only -Wall --top-module tm_top $(addprefix -I,$(RTL_DIRS)) \
	  flow/lint_waivers.vlt $(ECP5_CELLS) $(RTL) 2>&1 | tee $(FLOW_DIR)/lint.log

# Tests
# Stale result files are removed first so that a test which no longer runs
# cannot be counted from an earlier pass.

test:
	@mkdir -p $(RESULTS)
	rm -f $(foreach t,$(CI_TESTS),$(RESULTS)/$(t).txt)
	$(MAKE) --no-print-directory -k $(CI_TESTS) || true
	$(PYTHON) flow/test_summary.py $(RESULTS) $(CI_TESTS) --known-misses flow/known_misses.txt

full:
	$(MAKE) --no-print-directory -k $(FULL_RUNS)

# Synthesis
# The four engines are synthesized on their own, side by side, while the rest
# of tm_top is synthesized with tm_engine as a black box. One run of the
# whole design takes about 16 minutes on one core, and this takes about five.
# flow/merge_netlist.py then joins the netlists and nextpnr flattens them.
# flow/tie_constants.py ties the low inputs of carry cells high and the
# constant address bits of distributed RAMs to their varying ones, because
# nextpnr routes those constants from one supply net, and it leaves open the
# chain ends that nothing reads, because nextpnr adds a carry cell at each
# tied carry input and each carry output with a net.

ENGINE_FILE := rtl/engine/tm_engine.v
ENGINE_RTL := $(filter-out rtl/top/%,$(RTL))
TOP_RTL := $(filter-out $(ENGINE_FILE),$(RTL))
ENGINES := 0 1 2 3
SYNTH_OPTIONS := synth_ecp5
SYNTH_HASH = flow/input_hash.sh "$$(yosys -V) $(SYNTH_OPTIONS) engines $(ENGINES)" $(RTL) flow/merge_netlist.py \
  flow/tie_constants.py

synth:
	@mkdir -p $(FLOW_DIR)/synth
	@hash=$$($(SYNTH_HASH)); \
	if flow/stage_current.sh $(FLOW_DIR)/tm_top.json "$$hash"; then \
	  echo "synth: inputs unchanged, kept $(FLOW_DIR)/tm_top.json"; \
	else \
	  rm -f $(FLOW_DIR)/tm_top.json $(FLOW_DIR)/tm_top.json.sha256 $(FLOW_DIR)/synth/*; \
	  for engine in $(ENGINES); do \
	    ( yosys -q -l $(FLOW_DIR)/synth/engine$$engine.log \
	        -p "read_verilog $(ENGINE_RTL); chparam -set ENGINE $$engine tm_engine; $(SYNTH_OPTIONS) -top tm_engine -json $(FLOW_DIR)/synth/engine$$engine.json" \
	        > /dev/null; echo $$? > $(FLOW_DIR)/synth/engine$$engine.status ) & \
	  done; \
	  yosys -q -l $(FLOW_DIR)/synth/top.log \
	    -p "read_verilog $(TOP_RTL); read_verilog -lib $(ENGINE_FILE); $(SYNTH_OPTIONS) -top tm_top -json $(FLOW_DIR)/synth/top.json"; \
	  wait; \
	  for engine in $(ENGINES); do \
	    [ "$$(cat $(FLOW_DIR)/synth/engine$$engine.status)" = 0 ] || \
	      { echo "synth: engine $$engine failed, see $(FLOW_DIR)/synth/engine$$engine.log"; exit 1; }; \
	  done; \
	  $(PYTHON) flow/merge_netlist.py $(FLOW_DIR)/synth/top.json \
	    $(foreach engine,$(ENGINES),$(FLOW_DIR)/synth/engine$(engine).json) \
	    -o $(FLOW_DIR)/tm_top.json --utilization $(FLOW_DIR)/utilization.txt; \
	  $(PYTHON) flow/tie_constants.py $(FLOW_DIR)/tm_top.json; \
	  echo "$$hash" > $(FLOW_DIR)/tm_top.json.sha256; \
	fi

# Pack

PACK_HASH = flow/input_hash.sh "$$(nextpnr-ecp5 --version 2>&1) $(DEVICE) pack" \
  $(FLOW_DIR)/tm_top.json $(LPF) flow/check_constraints_used.sh flow/check_fit.py flow/report.py

pack: synth
	@hash=$$($(PACK_HASH)); \
	if flow/stage_current.sh $(FLOW_DIR)/pack.log "$$hash"; then \
	  echo "pack: inputs unchanged, kept $(FLOW_DIR)/pack.log"; \
	else \
	  rm -f $(FLOW_DIR)/pack.log.sha256; \
	  nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(FLOW_DIR)/tm_top.json \
	    --pack-only --log $(FLOW_DIR)/pack.log -q; \
	  flow/check_constraints_used.sh $(FLOW_DIR)/pack.log; \
	  $(PYTHON) flow/check_fit.py $(FLOW_DIR)/pack.log; \
	  echo "$$hash" > $(FLOW_DIR)/pack.log.sha256; \
	fi

# Place and route
# --placer static is used because it is quicker than the default on this
# device and gives less wire. Its global placement does not see regions, but
# its legaliser and the annealing after it keep every engine in its region
# of the pre-place script (see the Floorplan document), where the analytic
# placer could not legalise the design with regions. Place and route starts
# only after the pack check has shown that the design fits, because the
# placer never converges on an oversized design. A failed run still writes
# its time and summary so that the run record can be made from it. The reset
# flops of the receiver are locked beside bank 6 by the same pre-place step.
# Seed 1 is also routed with router2, into a folder of its own, so that the
# two routers can be compared on one placement. router2 also writes its
# congestion map after every iteration, which shows where the wires run out.

ROUTER ?= router1
PNR_OPTIONS = --placer static --router $(ROUTER) --pre-place flow/pre_place.py \
  $(if $(filter router2,$(ROUTER)),--router2-heatmap $(PNR_RUN)/congestion)
PNR_INPUTS := flow/pre_place.py flow/place_resets.py flow/place_regions.py flow/check_regions.py
PNR_RUN = $(FLOW_DIR)/seed$*$(if $(filter router1,$(ROUTER)),,-$(ROUTER))

pnr: pnr-seed-$(SEED)

pnr-seeds: pack
	rc=0; $(MAKE) --no-print-directory pnr-seed-1 ROUTER=router2 & router2=$$!; \
	$(MAKE) --no-print-directory -j4 -k pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4 || rc=1; \
	wait $$router2 || rc=1; exit $$rc

pnr-seed-%: pack
	@mkdir -p $(PNR_RUN)
	@hash=$$(flow/input_hash.sh "$$(nextpnr-ecp5 --version 2>&1) $(DEVICE) $(PNR_OPTIONS) --seed $*" \
	  $(FLOW_DIR)/tm_top.json $(LPF) flow/check_constraints_used.sh $(PNR_INPUTS)); \
	if flow/stage_current.sh $(PNR_RUN)/routed.json "$$hash"; then \
	  echo "pnr seed $* $(ROUTER): inputs unchanged, kept $(PNR_RUN)"; \
	else \
	  rm -f $(addprefix $(PNR_RUN)/,routed.json routed.json.sha256 report.json tm_top.config \
	    summary.txt placement.png placement.txt); \
	  start=$$(date +%s); rc=0; \
	  nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(FLOW_DIR)/tm_top.json $(PNR_OPTIONS) --seed $* \
	    --write $(PNR_RUN)/routed.json --textcfg $(PNR_RUN)/tm_top.config \
	    --report $(PNR_RUN)/report.json --log $(PNR_RUN)/nextpnr.log -q || rc=$$?; \
	  echo "wall time $$(( $$(date +%s) - start )) s, exit status $$rc" > $(PNR_RUN)/time.txt; \
	  flow/check_constraints_used.sh $(PNR_RUN)/nextpnr.log || rc=1; \
	  $(PYTHON) flow/report.py $(PNR_RUN)/nextpnr.log > $(PNR_RUN)/summary.txt || rc=1; \
	  if [ -s $(PNR_RUN)/routed.json ]; then \
	    $(PYTHON) flow/placement_png.py $(PNR_RUN)/routed.json $(PNR_RUN)/placement.png || rc=1; \
	    $(PYTHON) flow/check_regions.py $(PNR_RUN)/routed.json >> $(PNR_RUN)/summary.txt || rc=1; \
	  fi; \
	  cat $(PNR_RUN)/time.txt $(PNR_RUN)/summary.txt; \
	  [ $$rc -eq 0 ] || exit $$rc; \
	  echo "$$hash" > $(PNR_RUN)/routed.json.sha256; \
	fi

# Bitstream, never committed

bit: pnr
	ecppack --compress $(FLOW_DIR)/seed$(SEED)/tm_top.config $(FLOW_DIR)/seed$(SEED)/tm_top.bit
