# Link receiver and transmitter, each alone at 200 MHz

`make ooc-link` synthesizes `link_rx` and `link_tx` alone with `synth_ecp5` and places and routes each with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 200 --placer static`. The target is 200 MHz, a third above the 150 MHz rx and tx clocks.

| Unit | First run | Final run | LUT4 | FF |
|---|---|---|---|---|
| link_tx | 123.3 MHz | 216.4 MHz, pass | 1,023 | 618 |
| link_rx | 105.3 MHz | 183.0 MHz, fail | 2,563 | 1,330 |

## link_tx

The first run was limited by the slot CRC, 64 bits per cycle from the frame image CRC back into itself. The CRC cell was written as a bit-serial loop, and ABC turned it into a chain about ten levels deep. The cell now works out, at elaboration, which input bits feed each output bit and builds one XOR tree per bit. The transmitter then closed at 216 MHz.

## link_rx

The first run (105 MHz) had two long paths: the frame-lane window fanned out to all 200 alignment compares, and the CRC compare, the CRC error window and the retrain condition reset the frame state in the same cycle. The fixes were a flat XOR-tree CRC, a registered CRC compare, a retrain that acts one cycle after its cause, a decision step after alignment, and a frame-lane window compared one cycle late against bit histories that are four bits longer. That gave 191, then 216 MHz before the last functional fixes, and 183 MHz on the final netlist:

```
Info: Max frequency for clock 'clk': 183.02 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source beat_TRELLIS_FF_Q_64.Q
Info:      logic  0.18  5.35 Source crc_first_LUT4_Z_9.F
Info:      setup  0.00  5.46 Source crc_partial_TRELLIS_FF_Q_4.DI
```

The path left is the CRC over beat 0, 80 data bits in four LUT levels and about 3.5 ns of routing. It still meets 150 MHz with 22% margin but misses the 200 MHz target. The intended fix is to split the beat-0 CRC over two cycles. Frames arrive only every two cycles, so the cost is one cycle of latency and a copy of beat 1. That change was not made, so the 200 MHz target for `link_rx` is a known miss.

Not run: the gearing modules (`link_rx_phy`, `link_tx_phy`) alone, because their primitives need pins, and any seed other than the default.
