# Sequential reference and match engine testbenches

CI_TESTS += test-reference test-engine test-engine-verilator
FULL_RUNS += rate-engine

.PHONY: test-reference test-engine test-engine-verilator rate-engine enginetb-cases

ENGINETB := $(BUILD)/enginetb
ENGINETB_RESULT := $(PYTHON) tb/engine/result.py
ENGINETB_BENCH := tb/engine/tb_engine.v tb/ref/tm_reference.v
ENGINETB_RTL = $(sort $(wildcard rtl/engine/*.v))
ENGINETB_LIBRARIES := -y rtl/engine -y rtl/common -y sim/ecp5 -Irtl/engine -Irtl/common
ENGINETB_FAULTS := wildcard_ignored last_match_wins reject_not_persistent hash_drops_group status_dropped
ENGINETB_BINARY := $(ENGINETB)/verilator/Vtb_engine

# Reference self-test, then one copy of the reference per planted fault

test-reference:
	@mkdir -p $(ENGINETB)/faults $(RESULTS)
	rm -rf $(ENGINETB)/faults/* $(ENGINETB)/reference.vvp
	iverilog -g2012 -o $(ENGINETB)/reference.vvp tb/ref/tb_reference.v tb/ref/tm_reference.v \
	  > $(ENGINETB)/reference.log 2>&1 || true
	vvp -n $(ENGINETB)/reference.vvp >> $(ENGINETB)/reference.log 2>&1 || true
	$(PYTHON) tb/ref/plant_faults.py tb/ref/tm_reference.v $(ENGINETB)/faults $(ENGINETB_FAULTS) || true
	for fault in $(ENGINETB_FAULTS); do \
	  if [ -f $(ENGINETB)/faults/$$fault/tm_reference.v ]; then \
	    iverilog -g2012 -o $(ENGINETB)/faults/$$fault/reference.vvp tb/ref/tb_reference.v \
	      $(ENGINETB)/faults/$$fault/tm_reference.v > $(ENGINETB)/faults/$$fault.log 2>&1 || true; \
	    vvp -n $(ENGINETB)/faults/$$fault/reference.vvp >> $(ENGINETB)/faults/$$fault.log 2>&1 || true; \
	  fi; \
	done
	$(ENGINETB_RESULT) test-reference $(RESULTS)/test-reference.txt $(ENGINETB)/reference.log \
	  --killed $(addprefix $(ENGINETB)/faults/,$(addsuffix .log,$(ENGINETB_FAULTS)))

# Event-list cases written by the generator

enginetb-cases:
	$(PYTHON) tb/engine/make_cases.py

# Engine testbench in Icarus: every test on engine 0, the event lists on
# engines 1 to 3 as well

test-engine:
	@mkdir -p $(ENGINETB) $(RESULTS)
	find tests/cases -name '*.evt' | sort > $(ENGINETB)/evt_icarus.txt
	for engine in 0 1 2 3; do \
	  rm -f $(ENGINETB)/engine$$engine.vvp; \
	  iverilog -g2012 -P tb_engine.ENGINE=$$engine -o $(ENGINETB)/engine$$engine.vvp \
	    $(ENGINETB_LIBRARIES) $(ENGINETB_BENCH) $(ENGINETB_RTL) > $(ENGINETB)/icarus$$engine.log 2>&1 || true; \
	done
	timeout 1500 vvp -n $(ENGINETB)/engine0.vvp +seed=1 +evt_list=$(ENGINETB)/evt_icarus.txt \
	  >> $(ENGINETB)/icarus0.log 2>&1 & \
	for engine in 1 2 3; do \
	  timeout 1500 vvp -n $(ENGINETB)/engine$$engine.vvp +tests=replay +evt_list=$(ENGINETB)/evt_icarus.txt \
	    >> $(ENGINETB)/icarus$$engine.log 2>&1 & \
	done; \
	wait
	$(ENGINETB_RESULT) test-engine $(RESULTS)/test-engine.txt $(ENGINETB)/icarus0.log \
	  $(ENGINETB)/icarus1.log $(ENGINETB)/icarus2.log $(ENGINETB)/icarus3.log

# Engine testbench in Verilator, with short rate runs

$(ENGINETB_BINARY): $(ENGINETB_BENCH) $(ENGINETB_RTL)
	@mkdir -p $(ENGINETB)/verilator
	verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --top-module tb_engine \
	  -Mdir $(ENGINETB)/verilator $(ENGINETB_LIBRARIES) $(ENGINETB_BENCH) $(ENGINETB_RTL) \
	  > $(ENGINETB)/verilator-build.log 2>&1

test-engine-verilator:
	@mkdir -p $(ENGINETB) $(RESULTS)
	find tests/cases -name '*.evt' | sort > $(ENGINETB)/evt_verilator.txt
	rm -f $(ENGINETB)/verilator.log
	$(MAKE) --no-print-directory $(ENGINETB_BINARY) || tail -20 $(ENGINETB)/verilator-build.log
	[ ! -x $(ENGINETB_BINARY) ] || timeout 1200 $(ENGINETB_BINARY) +seed=2 +random_events=20000 +batch_rounds=95 \
	  +tests=all,rate_alternating,rate_same_key,rate_stale +rate_matches=4000 \
	  +evt_list=$(ENGINETB)/evt_verilator.txt > $(ENGINETB)/verilator.log 2>&1 || true
	$(ENGINETB_RESULT) test-engine-verilator $(RESULTS)/test-engine-verilator.txt $(ENGINETB)/verilator.log

# Full-length rates, outside CI

rate-engine:
	@mkdir -p $(ENGINETB) $(RESULTS)
	rm -f $(ENGINETB)/rate.log
	$(MAKE) --no-print-directory $(ENGINETB_BINARY) || tail -20 $(ENGINETB)/verilator-build.log
	[ ! -x $(ENGINETB_BINARY) ] || timeout 1500 $(ENGINETB_BINARY) +seed=3 \
	  +tests=rate_alternating,rate_same_key,rate_stale +rate_matches=1000000 \
	  > $(ENGINETB)/rate.log 2>&1 || true
	$(ENGINETB_RESULT) rate-engine $(RESULTS)/rate-engine.txt $(ENGINETB)/rate.log
