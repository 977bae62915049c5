# Top-level testbench at the pins: link scenarios, four-state check, rated run

CI_TESTS += test-top test-top-x test-top-self
FULL_RUNS += run-top-long

.PHONY: test-top test-top-x test-top-self run-top-long

TOPTB := $(BUILD)/toptb
TOPTB_TIMEOUT ?= 900
TOPTB_EVENTS ?= 400
TOPTB_LONG_EVENTS ?= 200000
TOPTB_MODELS := tb/top/toptb_asic.v tb/top/toptb_matcher.v tb/top/toptb_spi.v tb/top/toptb_sram.v
TOPTB_REFERENCE := tb/ref/tm_reference.v
TOPTB_ECP5 := $(sort $(wildcard sim/ecp5/*.v))
TOPTB_DUT := $(RTL) $(TOPTB_ECP5)
TOPTB_IVERILOG := iverilog -g2012 -I tb/top $(addprefix -I,$(RTL_DIRS))

# Stage stamps need the two crossing FIFOs of tm_top under these names
TOPTB_PROBES := $(if $(shell grep -l 'inbound_fifo' rtl/top/tm_top.v 2>/dev/null | xargs -r grep -l 'outbound_fifo'),-DTOPTB_PROBES)
TOPTB_RUN := $(PYTHON) tb/top/run_top.py --timeout $(TOPTB_TIMEOUT)

# spillsmall and spillreset are the longest, about 150 s each in Icarus
TOPTB_SCENARIOS := mixed single stall burst16 edge edgespread crc window clockloss frameloss rxreset txreset sramreset ctrlreset corereset \
                   spillsmall spillreset

# First-window headers behind searches, against the RTL only. The unit model
# holds its engine for the whole of each search, so it must fail both.
TOPTB_SEARCH_SCENARIOS := searchwait refillsearch
TOPTB_SCENARIOS += $(TOPTB_SEARCH_SCENARIOS)

# Every event list in tests/cases and every scripted link case of our own
TOPTB_CASES := $(sort $(shell find tests/cases -name '*.evt' 2>/dev/null)) \
               $(sort $(wildcard tests/cases/toptb/*.scn))

# Each link-model counterexample needs a scripted case of the same name
TOPTB_COUNTEREXAMPLES := $(sort $(wildcard tests/cases/models/link-*.txt))
TOPTB_UNSCRIPTED := $(filter-out $(patsubst tests/cases/toptb/%.scn,%,$(wildcard tests/cases/toptb/link-*.scn)), \
                      $(patsubst tests/cases/models/%.txt,%,$(TOPTB_COUNTEREXAMPLES)))

# spillreset needs more than the default 400 us of simulated time
toptb_scenario_runs = $(foreach s,$(2),'$(s)=pass=vvp -n $(1) +scenario=$(s) +events=$(TOPTB_EVENTS)$(if $(filter spillreset,$(s)), +timeout_us=1000)')
# The wrap-around link cases need more than the default 400 us of simulated time
toptb_case_runs = $(foreach c,$(TOPTB_CASES),'$(c)=pass=vvp -n $(1) +scenario=case +case=$(c) +timeout_us=800') \
                  $(foreach u,$(TOPTB_UNSCRIPTED),'$(u)=pass=MISSING:no scripted case tests/cases/toptb/$(u).scn')

# The plant run keeps only the miss case of searchwait, which the present
# engine meets, and lowers its limit to 150 ns, so it must fail.
test-top:
	@mkdir -p $(TOPTB) $(RESULTS)
	@reason=""; \
	$(TOPTB_IVERILOG) $(TOPTB_PROBES) -s tb_top -o $(TOPTB)/tb_top.vvp tb/top/tb_top.v $(TOPTB_MODELS) $(TOPTB_REFERENCE) \
	  $(TOPTB_DUT) > $(TOPTB)/tb_top.build.log 2>&1 || reason="testbench build failed, see $(TOPTB)/tb_top.build.log"; \
	$(TOPTB_RUN) --target $@ --result $(RESULTS)/$@.txt --work $(TOPTB)/top --build-failed "$$reason" \
	  $(call toptb_scenario_runs,$(TOPTB)/tb_top.vvp,$(TOPTB_SCENARIOS)) $(call toptb_case_runs,$(TOPTB)/tb_top.vvp) \
	  'plant-limit:searchwait=fail=vvp -n $(TOPTB)/tb_top.vvp +scenario=searchwait +only=miss +plant=limit'

test-top-x:
	@mkdir -p $(TOPTB) $(RESULTS)
	@reason=""; \
	$(TOPTB_IVERILOG) -s tb_top_x -o $(TOPTB)/tb_top_x.vvp tb/top/tb_top_x.v $(TOPTB_MODELS) \
	  $(TOPTB_DUT) > $(TOPTB)/tb_top_x.build.log 2>&1 || reason="testbench build failed, see $(TOPTB)/tb_top_x.build.log"; \
	$(TOPTB_RUN) --target $@ --result $(RESULTS)/$@.txt --work $(TOPTB)/x --build-failed "$$reason" \
	  'four-state=pass=vvp -n $(TOPTB)/tb_top_x.vvp'

# The testbench against its behavioural unit model, clean and with planted faults.
# Faults: 1 wrong handle, 2 lost completion, 3 300 ns late, 4 no link interrupt,
# 5 no inbound CRC check, 6 completion sent twice, 7 unknown IRQ_N, 8 MISO driven
# 30 ns after CS_N falls, 9 one acknowledge 40 frames back, 10 posted occupancy one high,
# 11 idle frames of four beats with a CRC, as before the one-beat idle frame.
TOPTB_FAULT_RUNS := 1:mixed 2:mixed 3:mixed 4:clockloss 5:crc 6:single 9:mixed 11:mixed

test-top-self:
	@mkdir -p $(TOPTB)/self $(RESULTS)
	@reason=""; \
	for fault in 0 1 2 3 4 5 6 9 10 11; do \
	  $(TOPTB_IVERILOG) -s tb_top -DTOPTB_MODEL=$$fault -o $(TOPTB)/self/model$$fault.vvp tb/top/tb_top.v \
	    tb/top/toptb_unit_model.v $(TOPTB_MODELS) $(TOPTB_REFERENCE) > $(TOPTB)/self/model$$fault.build.log 2>&1 \
	    || reason="model build failed, see $(TOPTB)/self/model$$fault.build.log"; \
	done; \
	for fault in 0 7 8; do \
	  $(TOPTB_IVERILOG) -s tb_top_x -DTOPTB_MODEL=$$fault -o $(TOPTB)/self/x$$fault.vvp tb/top/tb_top_x.v \
	    tb/top/toptb_unit_model.v $(TOPTB_MODELS) > $(TOPTB)/self/x$$fault.build.log 2>&1 \
	    || reason="model build failed, see $(TOPTB)/self/x$$fault.build.log"; \
	done; \
	printf 'P 1 2 3 4 0 0\n! jump 10\n' > $(TOPTB)/self/unknown-directive.evt; \
	printf 'H 1 2 3\n' > $(TOPTB)/self/short-header.evt; \
	printf 'P 1 2 3 4 0 0\n! request\n' > $(TOPTB)/self/no-request.scn; \
	printf 'P 1 2 3 4 0 0\n! duplicates 1\n' > $(TOPTB)/self/no-duplicates.scn; \
	printf 'P 1 2 3 4 0 0\n! full\n' > $(TOPTB)/self/window-not-full.scn; \
	printf '! repeat 2\nC 1 4\n' > $(TOPTB)/self/repeated-cancel.scn; \
	$(TOPTB_RUN) --target $@ --result $(RESULTS)/$@.txt --work $(TOPTB)/self/runs --build-failed "$$reason" \
	  $(call toptb_scenario_runs,$(TOPTB)/self/model0.vvp,$(filter-out $(TOPTB_SEARCH_SCENARIOS),$(TOPTB_SCENARIOS))) \
	  $(call toptb_case_runs,$(TOPTB)/self/model0.vvp) \
	  $(foreach s,$(TOPTB_SEARCH_SCENARIOS),'blocking-model:$(s)=fail=vvp -n $(TOPTB)/self/model0.vvp +scenario=$(s)') \
	  $(foreach r,$(TOPTB_FAULT_RUNS),'fault-$(r)=fail=vvp -n $(TOPTB)/self/model$(word 1,$(subst :, ,$(r))).vvp +scenario=$(word 2,$(subst :, ,$(r))) +events=$(TOPTB_EVENTS)') \
	  'four-state=pass=vvp -n $(TOPTB)/self/x0.vvp' 'fault-7:four-state=fail=vvp -n $(TOPTB)/self/x7.vvp' \
	  'fault-8:four-state=fail=vvp -n $(TOPTB)/self/x8.vvp' \
	  'fault-10:occupancy=fail=vvp -n $(TOPTB)/self/model10.vvp +scenario=case +case=tests/cases/toptb/link-r2-tail-loss.scn' \
	  'no-envelope:mixed=fail=vvp -n $(TOPTB)/self/model0.vvp +scenario=mixed +events=$(TOPTB_EVENTS) +no_envelope' \
	  'no-request=fail=vvp -n $(TOPTB)/self/model0.vvp +scenario=case +case=$(TOPTB)/self/no-request.scn' \
	  'no-duplicates=fail=vvp -n $(TOPTB)/self/model0.vvp +scenario=case +case=$(TOPTB)/self/no-duplicates.scn' \
	  'window-not-full=fail=vvp -n $(TOPTB)/self/model0.vvp +scenario=case +case=$(TOPTB)/self/window-not-full.scn' \
	  'repeated-cancel=fail=vvp -n $(TOPTB)/self/model0.vvp +scenario=case +case=$(TOPTB)/self/repeated-cancel.scn' \
	  'rated=pass=vvp -n $(TOPTB)/self/model0.vvp +scenario=spread +events=2000' \
	  'overload:rated=fail=vvp -n $(TOPTB)/self/model0.vvp +scenario=spread +events=2000 +rate=40' \
	  'bad-directive=fail=vvp -n $(TOPTB)/self/model0.vvp +scenario=case +case=$(TOPTB)/self/unknown-directive.evt' \
	  'bad-line=fail=vvp -n $(TOPTB)/self/model0.vvp +scenario=case +case=$(TOPTB)/self/short-header.evt' \
	  'missing-case=fail=vvp -n $(TOPTB)/self/model0.vvp +scenario=case +case=$(TOPTB)/self/absent.evt' \
	  'unknown-scenario=fail=vvp -n $(TOPTB)/self/model0.vvp +scenario=nonesuch'

# Rated load in Verilator, one context and spread over the four engines, then
# the spill path: one engine filled to capacity and emptied, and the spill rate
# of all four, and a 22 us search in one engine under the rated load over all
# four. The plant runs must fail: a reference one place short, a spill rate
# target of 1,000 M headers/s, a latency limit of 150 ns and a target of
# 80 M matches/s per engine. The spill runs under resets, link loss, request
# order and stale chips follow, and their plants must fail: a reference
# that holds one header the unit never saw, one that keeps its lists through
# a core reset, transfers counted out of reset instead of in it, no time
# allowed for the lone header's read and one deleted record expected to stay.
TOPTB_LONG_JOBS ?= 3
TOPTB_VERILATOR := verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                   -Itb/top $(addprefix -I,$(RTL_DIRS))

# The testbench's initial block becomes one coroutine of about a million
# lines, and gcc at Verilator's -Os did not finish that file in 2 h 45 min.
# Files over 20 MB are compiled at -O0 and the rest at -Os, so the design
# keeps its speed. They skip the precompiled header, which is built at -Os
# and which gcc refuses at another level.
TOPTB_LARGE_CPP := 20000000
toptb_large_cpp_rules = find $(1) -name '*.cpp' -size +$(TOPTB_LARGE_CPP)c -printf '%f\n' | sed 's/\.cpp$$//' \
                        | awk '{ print $$0 ".o: OPT_FAST := -O0"; print $$0 ".o: VK_PCH_I_FAST :=" }' > $(1)/large_files.mk

# Build of the testbench in Verilator into folder $(1), kept while its
# inputs are unchanged. Sets reason when it fails.
TOPTB_LONG_INPUTS := $(sort $(wildcard tb/top/*.v tb/top/*.vh)) $(TOPTB_REFERENCE) $(TOPTB_DUT)
toptb_long_build = hash=$$(flow/input_hash.sh "$$(verilator --version) $(TOPTB_VERILATOR) $(TOPTB_PROBES) $(TOPTB_LARGE_CPP)" \
                     $(TOPTB_LONG_INPUTS)); \
  if flow/stage_current.sh $(1)/obj/Vtb_top "$$hash"; then \
    echo "$@: testbench unchanged, kept $(1)/obj/Vtb_top"; \
  else \
    rm -rf $(1)/obj; \
    { $(TOPTB_VERILATOR) $(TOPTB_PROBES) --top-module tb_top -Mdir $(1)/obj tb/top/tb_top.v $(TOPTB_MODELS) \
        $(TOPTB_REFERENCE) $(TOPTB_DUT) > $(1)/build.log 2>&1 \
      && $(call toptb_large_cpp_rules,$(1)/obj) \
      && $(MAKE) -C $(1)/obj -f Vtb_top.mk -f large_files.mk -j 8 Vtb_top >> $(1)/build.log 2>&1 \
      && echo "$$hash" > $(1)/obj/Vtb_top.sha256; } \
    || reason="Verilator build failed, see $(1)/build.log"; \
  fi

# Receives posted ahead of their headers in one context, the rated load with
# the leads of the engine's rate_lead tests. Each lead must also fail on 20,000
# events paced at 30 M pairs/s and with a latency limit of 150 ns.
TOPTB_LEADS := 2 3 4 5 6 8 32 64
toptb_lead_runs = $(foreach l,$(TOPTB_LEADS), \
  'lead$(l)=pass=$(1) +scenario=lead +lead=$(l) +events=$(TOPTB_LONG_EVENTS) +timeout_us=20000' \
  'slow:lead$(l)=fail=$(1) +scenario=lead +lead=$(l) +events=20000 +rate=30 +timeout_us=20000' \
  'plant-limit:lead$(l)=fail=$(1) +scenario=lead +lead=$(l) +events=20000 +plant=limit +timeout_us=20000')

run-top-long:
	@mkdir -p $(TOPTB)/long $(RESULTS)
	@reason=""; \
	$(call toptb_long_build,$(TOPTB)/long); \
	$(TOPTB_RUN) --timeout 3600 --jobs $(TOPTB_LONG_JOBS) --target $@ --result $(RESULTS)/$@.txt --work $(TOPTB)/long \
	  --build-failed "$$reason" \
	  'rated=pass=$(TOPTB)/long/obj/Vtb_top +scenario=rated +events=$(TOPTB_LONG_EVENTS) +timeout_us=20000' \
	  'spread=pass=$(TOPTB)/long/obj/Vtb_top +scenario=spread +events=$(TOPTB_LONG_EVENTS) +timeout_us=20000' \
	  $(call toptb_lead_runs,$(TOPTB)/long/obj/Vtb_top) \
	  'capacity=pass=$(TOPTB)/long/obj/Vtb_top +scenario=capacity +timeout_us=60000' \
	  'spillrate=pass=$(TOPTB)/long/obj/Vtb_top +scenario=spillrate +timeout_us=60000' \
	  'plant-capacity:capacity=fail=$(TOPTB)/long/obj/Vtb_top +scenario=capacity +plant=capacity +timeout_us=60000' \
	  'plant-rate:spillrate=fail=$(TOPTB)/long/obj/Vtb_top +scenario=spillrate +plant=rate +timeout_us=60000' \
	  'longsearch=pass=$(TOPTB)/long/obj/Vtb_top +scenario=longsearch +timeout_us=2000' \
	  'plant-limit:longsearch=fail=$(TOPTB)/long/obj/Vtb_top +scenario=longsearch +plant=limit +timeout_us=2000' \
	  'plant-rate:longsearch=fail=$(TOPTB)/long/obj/Vtb_top +scenario=longsearch +plant=rate +timeout_us=2000' \
	  'spillresetfull=pass=$(TOPTB)/long/obj/Vtb_top +scenario=spillresetfull +timeout_us=4000' \
	  'spillcore=pass=$(TOPTB)/long/obj/Vtb_top +scenario=spillcore +timeout_us=4000' \
	  'spillorder=pass=$(TOPTB)/long/obj/Vtb_top +scenario=spillorder +spill_pairs=64 +timeout_us=8000' \
	  'spillcompact=pass=$(TOPTB)/long/obj/Vtb_top +scenario=spillcompact +timeout_us=30000' \
	  'plant-reference:spillreset=fail=$(TOPTB)/long/obj/Vtb_top +scenario=spillreset +plant=reference +timeout_us=2000' \
	  'plant-resetport:spillreset=fail=$(TOPTB)/long/obj/Vtb_top +scenario=spillreset +plant=resetport +timeout_us=2000' \
	  'plant-hold:spillreset=fail=$(TOPTB)/long/obj/Vtb_top +scenario=spillreset +plant=hold +timeout_us=2000' \
	  'plant-keepstate:spillcore=fail=$(TOPTB)/long/obj/Vtb_top +scenario=spillcore +plant=keepstate +timeout_us=4000' \
	  'plant-ring:spillorder=fail=$(TOPTB)/long/obj/Vtb_top +scenario=spillorder +plant=ring +timeout_us=8000' \
	  'plant-half:spillorder=fail=$(TOPTB)/long/obj/Vtb_top +scenario=spillorder +spill_part=s5 +spill_pairs=40 +plant=half +timeout_us=8000' \
	  'plant-reference:spillcompact=fail=$(TOPTB)/long/obj/Vtb_top +scenario=spillcompact +plant=reference +timeout_us=30000'

# The stale-chip cases of the review at full size, about 11.5 us of
# simulated time a pair: R7 with 32,768 pairs, so the ring wraps, and S5
# with a live ring head and 16,800 pairs, past the half-ring trigger of
# compaction. They take about two hours and one hour side by side.
FULL_RUNS += run-spill-full
.PHONY: run-spill-full

run-spill-full:
	@mkdir -p $(TOPTB)/spill $(RESULTS)
	@reason=""; \
	$(call toptb_long_build,$(TOPTB)/spill); \
	$(TOPTB_RUN) --timeout 14400 --jobs 2 --target $@ --result $(RESULTS)/$@.txt --work $(TOPTB)/spill \
	  --build-failed "$$reason" \
	  'spillorder-r7=pass=$(TOPTB)/spill/obj/Vtb_top +scenario=spillorder +spill_part=r7 +spill_pairs=32768 +timeout_us=520000' \
	  'spillorder-s5=pass=$(TOPTB)/spill/obj/Vtb_top +scenario=spillorder +spill_part=s5 +spill_pairs=16800 +timeout_us=300000'
