# Sequential reference and match engine testbenches

CI_TESTS += test-reference test-engine test-engine-verilator
FULL_RUNS += rate-engine run-engine-spill

.PHONY: test-reference test-engine test-engine-verilator rate-engine run-engine-spill enginetb-cases

ENGINETB := $(BUILD)/enginetb
ENGINETB_RESULT := $(PYTHON) tb/engine/result.py
ENGINETB_BENCH := tb/engine/tb_engine.v tb/ref/tm_reference.v tb/engine_unit/tb_spill_sram.v
ENGINETB_RTL = $(sort $(wildcard rtl/engine/*.v))
ENGINETB_LIBRARIES := -y rtl/engine -y rtl/common -y sim/ecp5 -Irtl/engine -Irtl/common
ENGINETB_FAULTS := wildcard_ignored last_match_wins reject_not_persistent hash_drops_group status_dropped \
  header_status_dropped lost_header_kept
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

# Engine testbench in Icarus. The tests are shared out over the four engine
# numbers, and every run replays the event lists.

ENGINETB_TESTS_0 := random,single_context,reset_mid_traffic,cancels,conflicts,batch_posts,posted_full
ENGINETB_TESTS_0 := $(ENGINETB_TESTS_0),deep_search,r8_latency,cancel_during_search
ENGINETB_TESTS_0 := $(ENGINETB_TESTS_0),same_key,ecc,replay
ENGINETB_TESTS_1 := waiting_latency,refill_during_search,store_race,post_burst_latency,lone_search
ENGINETB_TESTS_1 := $(ENGINETB_TESTS_1),unexpected_corrected,unexpected_lost,replay
# unexpected_full and overflow_resume fill the chip and the spill ring (33,792
# headers), once and five times, and a post then scans the whole ring, which
# takes Icarus 7 to 40 minutes, so they run in test-engine-verilator only.
# pass_near_unexpected_full and resume_waits_in_overflow fill them once
# without that scan, which still costs Icarus 90 and 60 s, so they are kept
# out of these runs too. overflow_batch_posts fills them once as well (about
# 80 s) and runs on engine 2.
ENGINETB_TESTS_2 := age_slots,miss_post_batch,reset_store,tail_append,spill_r6
ENGINETB_TESTS_2 := $(ENGINETB_TESTS_2),slow_path_room,deferred_post_in_batch,post_lands_behind_walker
ENGINETB_TESTS_2 := $(ENGINETB_TESTS_2),overflow_batch_posts,replay
ENGINETB_TESTS_3 := full_spacing,slow_path_full,lost_full,pass_near_posted_full,append_during_removal,replay
# Cases 2 and 6 of waiting_latency wait for 960 and 300 headers to be stored,
# each after a walk of the RAM list, about 650,000 and 360,000 cycles over
# both spacings, so they run beside the four engine runs, case 2 with each
# spacing alone.
ENGINETB_WAITING_SHORT := 0134578
ENGINETB_WAITING_LONG := 2:0 2:40 6
enginetb_waiting_log = $(ENGINETB)/icarus1-waiting$(subst :,-,$(1)).log

test-engine:
	@mkdir -p $(ENGINETB) $(RESULTS)
	find tests/cases -name '*.evt' | sort > $(ENGINETB)/evt_icarus.txt
	for engine in 0 1 2 3; do \
	  rm -f $(ENGINETB)/engine$$engine.vvp; \
	  iverilog -g2012 -P tb_engine.ENGINE=$$engine -o $(ENGINETB)/engine$$engine.vvp \
	    $(ENGINETB_LIBRARIES) $(ENGINETB_BENCH) $(ENGINETB_RTL) > $(ENGINETB)/icarus$$engine.log 2>&1 || true; \
	done
	rm -f $(ENGINETB)/icarus1-waiting*.log
	$(foreach engine,0 1 2 3,timeout 1500 vvp -n $(ENGINETB)/engine$(engine).vvp +seed=1 \
	  +tests=$(ENGINETB_TESTS_$(engine)) +evt_list=$(ENGINETB)/evt_icarus.txt \
	  $(if $(filter 1,$(engine)),+waiting_kinds=$(ENGINETB_WAITING_SHORT)) \
	  >> $(ENGINETB)/icarus$(engine).log 2>&1 &) \
	$(foreach long,$(ENGINETB_WAITING_LONG),timeout 1500 vvp -n $(ENGINETB)/engine1.vvp +seed=1 \
	  +tests=waiting_latency +waiting_kinds=$(word 1,$(subst :, ,$(long))) \
	  $(if $(word 2,$(subst :, ,$(long))),+waiting_spacing=$(word 2,$(subst :, ,$(long)))) \
	  > $(call enginetb_waiting_log,$(long)) 2>&1 &) \
	wait
	$(ENGINETB_RESULT) test-engine $(RESULTS)/test-engine.txt $(ENGINETB)/icarus0.log \
	  $(ENGINETB)/icarus1.log $(ENGINETB)/icarus2.log $(ENGINETB)/icarus3.log \
	  $(foreach long,$(ENGINETB_WAITING_LONG),$(call enginetb_waiting_log,$(long)))

# Rates with each receive posted 2 to 64 events ahead of its header

ENGINETB_RATE_LEADS := rate_lead_2,rate_lead_3,rate_lead_4,rate_lead_5,rate_lead_6,rate_lead_8
ENGINETB_RATE_LEADS := $(ENGINETB_RATE_LEADS),rate_lead_32,rate_lead_64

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
	  +tests=all,rate_alternating,rate_same_key,rate_stale,$(ENGINETB_RATE_LEADS) +rate_matches=4000 \
	  +evt_list=$(ENGINETB)/evt_verilator.txt > $(ENGINETB)/verilator.log 2>&1 || true
	$(ENGINETB_RESULT) test-engine-verilator $(RESULTS)/test-engine-verilator.txt $(ENGINETB)/verilator.log

# Full-length rates, outside CI

rate-engine:
	@mkdir -p $(ENGINETB) $(RESULTS)
	rm -f $(ENGINETB)/rate.log
	$(MAKE) --no-print-directory $(ENGINETB_BINARY) || tail -20 $(ENGINETB)/verilator-build.log
	[ ! -x $(ENGINETB_BINARY) ] || timeout 1500 $(ENGINETB_BINARY) +seed=3 \
	  +tests=rate_alternating,rate_same_key,rate_stale,rate_standing,$(ENGINETB_RATE_LEADS) \
	  +rate_matches=1000000 \
	  > $(ENGINETB)/rate.log 2>&1 || true
	$(ENGINETB_RESULT) rate-engine $(RESULTS)/rate-engine.txt $(ENGINETB)/rate.log

# Spill-path cases at full size, outside CI. spill_r7 takes about 130 s and
# spill_s5 about 80 s. The tests and their planted runs go side by side, and
# every planted run must fail.

ENGINETB_SPILL := $(ENGINETB)/spill
ENGINETB_SPILL_TESTS := spill_r6 spill_r7 spill_s5
ENGINETB_SPILL_PLANTS := spill_r6:inverted spill_r6:copied_record spill_r6:early_release \
                         spill_r7:inverted spill_s5:inverted
enginetb_plant_log = $(ENGINETB_SPILL)/$(subst :,-,$(1)).log

run-engine-spill:
	@mkdir -p $(ENGINETB_SPILL) $(RESULTS)
	rm -f $(ENGINETB_SPILL)/*.log
	$(MAKE) --no-print-directory $(ENGINETB_BINARY) || tail -20 $(ENGINETB)/verilator-build.log
	[ ! -x $(ENGINETB_BINARY) ] || { \
	  $(foreach test,$(ENGINETB_SPILL_TESTS),timeout 3000 $(ENGINETB_BINARY) +seed=4 +tests=$(test) \
	    > $(ENGINETB_SPILL)/$(test).log 2>&1 &) \
	  $(foreach plant,$(ENGINETB_SPILL_PLANTS),timeout 3000 $(ENGINETB_BINARY) +seed=4 \
	    +tests=$(word 1,$(subst :, ,$(plant))) +plant=$(word 2,$(subst :, ,$(plant))) \
	    > $(call enginetb_plant_log,$(plant)) 2>&1 &) \
	  wait; }
	$(ENGINETB_RESULT) run-engine-spill $(RESULTS)/run-engine-spill.txt \
	  $(foreach test,$(ENGINETB_SPILL_TESTS),$(ENGINETB_SPILL)/$(test).log) \
	  --killed $(foreach plant,$(ENGINETB_SPILL_PLANTS),$(call enginetb_plant_log,$(plant)))
