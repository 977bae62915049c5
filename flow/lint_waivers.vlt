`verilator_config

// The ECP5 cell library is the synthesis tool's own black-box list. It is read
// only so that primitive instances resolve, and its style is not ours to fix.
lint_off -file "*/ecp5/cells_bb.v"

// Unused outputs of the PLL primitives (spare dividers, internal lock and
// feedback taps) are left open rather than tied to dummy wires.
lint_off -rule PINMISSING -file "*rtl/top/tm_clocks.v"

// Outputs of other units that nothing reads yet. The read capture clock and
// the spill requests wait for the SRAM controller, which is not built. The
// register map has no field for the receiver's lane alignment, overrun and
// CRC flags (a lost or failed frame is counted by the dispatcher instead),
// for the transmitter's word error, for the dispatcher's buffer level and
// accepted count, for the arbiter's unacknowledged count, or for the
// engines' overflow and post-reject flags, which show in the completions and
// in IRQ_STATUS.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tm_top.v" -match "*'clk_sram_capture'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tm_top.v" -match "*'spill_request_*'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tm_top.v" -match "*'rx_lane_aligned'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tm_top.v" -match "*'rx_crc_error'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tm_top.v" -match "*'rx_overrun'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tm_top.v" -match "*'tx_word_error'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tm_top.v" -match "*'buffer_level'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tm_top.v" -match "*'core_accepted'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tm_top.v" -match "*'unacknowledged'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tm_top.v" -match "*'engine_overflow'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tm_top.v" -match "*'engine_post_reject_flag'"
