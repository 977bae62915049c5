# Gate-level smoke run of the synthesized netlist in the top-level testbench

FULL_RUNS += gate-smoke

.PHONY: gate-smoke

GATE ?= $(BUILD)/gate
GATE_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
GATE_CASES := tests/cases/gate/smoke.scn tests/cases/gate/deep.scn
GATE_TIMEOUT ?= 1800

# The cases need 36 and 54 us of simulated time. The testbench watchdog is cut
# from 400 to 100 us, so that a netlist run that hangs ends with its own FAIL
# line (about 20 minutes) before the 30-minute time-out stops it. The deep
# case fills every engine's window, so that the compares of every slot decide.
GATE_SIMULATED_US ?= 100
GATE_BUILD_TIMEOUT ?= 1200
GATE_RESULT ?= $(RESULTS)/gate-smoke.txt

# Both builds leave out the testbench's probes of tm_top internals, because
# the flattened netlist has no such names, and the two logs must be equal.
GATE_IVERILOG := iverilog -g2012 -DTOPTB_NETLIST -I tb/top -s tb_top

# The netlist is flattened as nextpnr sees it and cleaned of internal names.
# rst_ctrl is kept because the ctrl reset scenario of the testbench names it.
# A planted fault is run by pointing GATE_SOURCE at an edited copy.
GATE_SOURCE ?= $(GATE)/tm_top_synth.v

# The netlist runs on the Yosys ECP5 cell models, the project's models of the
# clocking and gearing primitives and our own DP16KD model, because cells_sim.v
# declares DP16KD as an empty black box. That declaration is cut from a copy.
# cells_sim.v and common_sim.vh both include the flip-flop and I/O wrapper
# files, so NO_INCLUDES keeps the second copy out. The netlist uses none of
# those wrappers, and a missing module fails the build. The TOPTB lists come
# from toptb.mk, which is read after this file, so these two expand late.
GATE_TESTBENCH = tb/top/tb_top.v $(TOPTB_MODELS) $(TOPTB_REFERENCE)
GATE_MODELS = $(TOPTB_ECP5) flow/gate_dp16kd.v $(GATE)/cells_sim.v $(GATE_DATDIR)/simcells.v \
              $(GATE)/trellis_ff_copies.v

# The DP16KD model is checked against the RTL block RAM in the three modes of
# the netlist (36 bits one write and one read port, 18 and 9 bits read before write)
GATE_RAMS := 36:9 18:10 9:11

gate-smoke: synth
	@mkdir -p $(GATE)/rams $(dir $(GATE_RESULT))
	@rm -f $(GATE_RESULT) $(GATE)/tb_netlist.vvp $(GATE)/tb_rtl.vvp $(GATE)/rams/check.vvp
	@reason=""; \
	if [ "$(GATE_SOURCE)" = "$(GATE)/tm_top_synth.v" ]; then \
	  rm -f $(GATE)/tm_top_synth.v $(GATE)/tm_top_open.json; \
	  $(PYTHON) flow/tie_constants.py --readable $(FLOW_DIR)/tm_top.json -o $(GATE)/tm_top_open.json > /dev/null \
	    || reason="open carry pins not given nets"; \
	  [ -n "$$reason" ] || yosys -q -l $(GATE)/netlist.log -p "read_json $(GATE)/tm_top_open.json; hierarchy -top tm_top; flatten; \
	    delete t:\$$scopeinfo; setattr -set keep 1 w:rst_ctrl; opt_clean -purge; splitnets; \
	    write_verilog -noattr $(GATE)/tm_top_synth.v" > /dev/null 2>&1 \
	    || reason="write_verilog failed, see $(GATE)/netlist.log"; \
	fi; \
	[ -n "$$reason" ] || $(PYTHON) flow/gate_netlist.py $(GATE_SOURCE) --models $(GATE_DATDIR)/ecp5/common_sim.vh \
	  --output $(GATE)/tm_top_netlist.v --copies $(GATE)/trellis_ff_copies.v \
	  || reason="flip-flop model copies not made"; \
	if [ -z "$$reason" ]; then \
	  test "$$(grep -c '^module DP16KD' $(GATE_DATDIR)/ecp5/cells_sim.v)" = 1 \
	    && sed '/^(\* blackbox \*)$$/,/^endmodule/d' $(GATE_DATDIR)/ecp5/cells_sim.v > $(GATE)/cells_sim.v \
	    && ! grep -q '^module DP16KD' $(GATE)/cells_sim.v \
	    || reason="DP16KD declaration not cut from cells_sim.v"; \
	fi; \
	for ram in $(GATE_RAMS); do \
	  [ -n "$$reason" ] || yosys -q -l $(GATE)/rams/ram$${ram%%:*}.log -p "read_verilog rtl/engine/tm_engine_ram.v; \
	    chparam -set WIDTH $${ram%%:*} -set ADDR_WIDTH $${ram##*:} tm_engine_ram; synth_ecp5 -top tm_engine_ram; \
	    rename tm_engine_ram gate_ram_$${ram%%:*}; write_verilog -noattr $(GATE)/rams/gate_ram_$${ram%%:*}.v" \
	    > /dev/null 2>&1 || reason="block RAM synthesis failed, see $(GATE)/rams/ram$${ram%%:*}.log"; \
	done; \
	[ -n "$$reason" ] || iverilog -g2012 -DNO_INCLUDES -I $(GATE_DATDIR)/ecp5 -s tb_gate_dp16kd -o $(GATE)/rams/check.vvp \
	  flow/gate_dp16kd_check.v rtl/engine/tm_engine_ram.v $(foreach ram,$(GATE_RAMS),$(GATE)/rams/gate_ram_$(firstword $(subst :, ,$(ram))).v) \
	  flow/gate_dp16kd.v $(GATE)/cells_sim.v > $(GATE)/rams/check.build.log 2>&1 \
	  || reason="DP16KD model check build failed, see $(GATE)/rams/check.build.log"; \
	if [ -z "$$reason" ]; then \
	  timeout $(GATE_BUILD_TIMEOUT) $(GATE_IVERILOG) -DNO_INCLUDES -I $(GATE_DATDIR)/ecp5 -o $(GATE)/tb_netlist.vvp \
	    $(GATE_TESTBENCH) $(GATE_MODELS) $(GATE)/tm_top_netlist.v > $(GATE)/tb_netlist.build.log 2>&1 \
	    || reason="netlist testbench build failed or timed out, see $(GATE)/tb_netlist.build.log"; \
	fi; \
	if [ -z "$$reason" ]; then \
	  $(GATE_IVERILOG) $(addprefix -I,$(RTL_DIRS)) -o $(GATE)/tb_rtl.vvp $(GATE_TESTBENCH) $(TOPTB_DUT) \
	    > $(GATE)/tb_rtl.build.log 2>&1 || reason="RTL testbench build failed, see $(GATE)/tb_rtl.build.log"; \
	fi; \
	$(PYTHON) flow/gate_smoke.py --target gate-smoke --result $(GATE_RESULT) --work $(GATE)/runs \
	  --model-check $(GATE)/rams/check.vvp --rtl $(GATE)/tb_rtl.vvp --netlist $(GATE)/tb_netlist.vvp --timeout $(GATE_TIMEOUT) \
	  --build-failed "$$reason" $(addprefix --case ,$(GATE_CASES)) +scenario=case +timeout_us=$(GATE_SIMULATED_US)
