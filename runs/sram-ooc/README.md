# SRAM controller out of context

`make ooc-sram` synthesizes `tm_sram_controller` alone and places and routes it out of context with nextpnr-ecp5 (`--placer static`, seed 1) at 167 MHz for `clk_sram` and `clk_sram_capture` and 120 MHz for `clk_core`, a third above their clocks. The I/O register attribute is removed and the ODDRX1F is left out, because both need pads. `make pins-sram` places them with the committed pins.

## First run and fix

The first run missed `clk_sram` at 140.6 MHz. The critical path went from the response FIFO's full and flush logic through the read start condition, the issue decision and the FIFO pop to the clock enables of the 163-bit FIFO output register (1.68 ns logic, 5.43 ns routing). We registered the response-room flag and computed the pop from the word counter and the FIFO valid alone, which is the same condition in the last word of a record.

Before that, synthesis had built the core-side request multiplexer as 498 L6MUX21, 707 PFUMX and about 1,300 LUT4s, because the combinational grant was folded into each of its 163 bits. A `keep` on the grant did not help. Registering the grant one cycle ahead made the select two bits wide.

| Figure | First run | After both fixes |
|---|---|---|
| clk_sram | 140.61 MHz (FAIL at 167) | 193.50 MHz (PASS) |
| clk_sram_capture | 354.86 MHz | 348.43 MHz (PASS) |
| clk_core | 141.04 MHz | 133.42 MHz (PASS at 120) |
| LUT4 | 1,577 | 776 |
| TRELLIS_DPR16X4 | 82 | 82 |
| TRELLIS_FF | 951 | 954 |

Report lines of the final run:

```
Max frequency for clock         'clk_sram': 193.50 MHz (PASS at 167.00 MHz)
Max delay posedge clk_sram         -> posedge clk_sram_capture: 1.02 ns
Max delay negedge clk_sram_capture -> posedge clk_sram        : 1.13 ns
```

The 82 distributed RAM blocks of the two crossing FIFOs hold 328 RAM LUTs and 164 write LUTs, so the controller takes about 1,270 LUT positions against the estimate of 1,200, and no block RAM.

## In context

`make pins-sram` places the controller with PLL C and the committed SRAM pins at 125 MHz. Every one of the 26 output pins and 36 data pins has its registers in the I/O cell, and `sram_clk` its ODDRX1F. `clk_sram` reached 162.63 MHz there, `clk_sram_capture` 374.53 MHz and `clk_core` 133.33 MHz. The phase crossings routed at 2.67 ns and 0.94 ns against bounds of 5.0 ns.

## Not checked

Only seed 1 was run. The full device, with the controller in the top level, was not placed, because the top level does not instantiate it yet.
