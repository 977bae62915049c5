`verilator_config

// The ECP5 cell library is the synthesis tool's own black-box list. It is read
// only so that primitive instances resolve, and its style is not ours to fix.
lint_off -file "*/ecp5/cells_bb.v"

// Unused outputs of the PLL primitives (spare dividers, internal lock and
// feedback taps) are left open rather than tied to dummy wires.
lint_off -rule PINMISSING -file "*rtl/top/tm_clocks.v"
