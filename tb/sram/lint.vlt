`verilator_config
// The Yosys ECP5 black-box library is not ours to fix
lint_off -file "*/ecp5/cells_bb.v"
