# Link receiver and transmitter, each alone at 200 MHz

`make ooc-link` synthesizes `link_rx` and `link_tx` alone with `synth_ecp5` and places and routes each with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 200 --placer static`. The target is 200 MHz, a third above the 150 MHz rx and tx clocks.

| Unit | First run | Final run | LUT4 | FF |
|---|---|---|---|---|
| link_tx | 123.3 MHz | 216.4 MHz, pass | 1,023 | 618 |
| link_rx | 105.3 MHz | 225.8 MHz, pass | 2,416 | 1,653 |

## link_tx

The first run was limited by the slot CRC, 64 bits per cycle from the frame image CRC back into itself. The CRC cell was written as a bit-serial loop, and ABC turned it into a chain about ten levels deep. The cell now works out, at elaboration, which input bits feed each output bit and builds one XOR tree per bit. The transmitter then closed at 216 MHz.

## link_rx

The first run (105 MHz) had two long paths: the frame-lane window fanned out to all 200 alignment compares, and the CRC compare, the CRC error window and the retrain condition reset the frame state in the same cycle. The fixes were a flat XOR-tree CRC, a registered CRC compare, a retrain that acts one cycle after its cause, a decision step after alignment, and a frame-lane window compared one cycle late against bit histories that are four bits longer. That gave 191, then 216 MHz before the last functional fixes, and 183 MHz on the netlist that was first committed.

Four more attempts brought it to 226 MHz. The second met the target, and the last two were made because its margin was thin on other seeds and in the full device.

| Run | Fmax, seed 1 | Seeds 2 and 3 | Critical path | LUT4 | FF |
|---|---|---|---|---|---|
| committed receiver | 183.0 MHz, fail | not run | beat register to the beat-0 CRC, 5.46 ns | 2,563 | 1,330 |
| 1. CRC in parts | 192.9 MHz, fail | not run | hunt compare to the state enable, 5.18 ns | 2,545 | 1,565 |
| 2. hunt result registered | 212.1 MHz, pass | 203.6, 208.9 MHz | align count to the alignment masks, 4.72 ns | 2,547 | 1,569 |
| 3. count compares a cycle ahead | 213.0 MHz, pass | 205.0, 192.5 MHz | alignment masks to lane_single, 4.69 ns | 2,590 | 1,572 |
| 4. lane decision in three steps | 225.8 MHz, pass | 224.8, 213.6 MHz | state to the frame assembly enables, 4.43 ns | 2,416 | 1,653 |

### CRC in parts

The committed receiver failed on the CRC over beat 0:

```
Info: Max frequency for clock 'clk': 183.02 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source beat_TRELLIS_FF_Q_64.Q
Info:      logic  0.18  5.35 Source crc_first_LUT4_Z_9.F
Info:      setup  0.00  5.46 Source crc_partial_TRELLIS_FF_Q_4.DI
Info: 1.29 ns logic, 4.17 ns routing
```

Each CRC bit is the parity of 31 to 44 of the 80 bits of beat 0. ABC shared terms between the beat-0 and the beat-1 trees, and the path ran through five LUTs, three of them in the beat-1 tree, with 4.2 ns of routing across the 80 beat flops. We now use the linearity of the CRC. The 144 covered bits are split into nine 16-bit parts, each part's contribution is a 16-input tree from the beat register into flops, and the sums are taken in the next two cycles. No tree has more than 16 inputs and the enables on the old partial CRC are gone. The crossing word is one rx cycle later (see below), and the receiver gained 235 flops. The CRC path left the top of the report and the hunt logic took its place:

```
Info: Max frequency for clock 'clk': 192.90 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source hunt_previous_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.18 Source state_TRELLIS_FF_Q.CE
Info: 1.97 ns logic, 3.21 ns routing
```

### Hunt result registered

During training, the frame-lane hunt compares each phase's window with the previous one, checks its count, and moves the state to alignment in the same cycle. ABC merged this with the rest of the next-state logic into a chain of nine LUT and wide-multiplexer stages ending at the state enable. The hunt result is now registered and moves the state one cycle later, which costs one cycle of training and nothing in frame latency.

```
Info: Max frequency for clock 'clk': 212.09 MHz (PASS at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source align_count_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  4.72 Source align_mask_TRELLIS_FF_Q_87.M
Info: 1.25 ns logic, 3.46 ns routing
```

The path left was the first-cycle test of the alignment count, which selects between loading and narrowing all 200 alignment mask flops, with 1.7 ns of routing in one net. The same netlist reached 203.6 MHz with `--seed 2`, and the rx clock reached 157.9 MHz against 150 MHz in the full device (seed 1), so the margin was thin.

### Count compares a cycle ahead

The alignment count is now compared on its value before the increment, and the three results (first cycle, last align cycle, decision cycle) are flops. The count no longer reaches the mask load or the state enable through a compare. Out of context this changed little, because the next path was already as long:

```
Info: Max frequency for clock 'clk': 213.04 MHz (PASS at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source align_mask_TRELLIS_FF_Q_130.Q
Info:      setup  0.00  4.69 Source lane_single_TRELLIS_FF_Q_12.M
Info: 1.60 ns logic, 3.10 ns routing
```

Seed 3 failed at 192.5 MHz on the same path. In the full device the rx clock went from 157.9 to 166.1 MHz (seed 1), with the path from `lane_single` through the 20-lane AND to the `trained` enable.

### Lane decision in three steps

The check that each lane kept exactly one window used a 10-bit subtract on a carry chain per lane, and its 20 results were ANDed straight into the state and `trained` enables. The decision now runs in three registered steps: any and one-hot for each 5-bit half of a lane's mask, then the lane result, then the AND over the lanes. The decision waits two more cycles for them, which only lengthens training. The path left is the ordinary frame assembly enable:

```
Info: Max frequency for clock 'clk': 225.84 MHz (PASS at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source state_TRELLIS_FF_Q.Q
Info:      setup  0.00  4.43 Source first_beat_TRELLIS_FF_Q_74.CE
Info: 0.94 ns logic, 3.49 ns routing
```

In the full device (`tm_top` as it stands, with the links, crossing FIFOs and register block) the rx clock reached 205.1 MHz with seed 1 and 215.1 MHz with seed 2, against 150 MHz.

### Latency

The rx testbench now measures, for every crossing word, the time from the end of the frame on the frame lane at the pins to the rx clock edge at which the FIFO takes the word. It was 45.8 to 47.5 ns on the committed receiver and is 52.5 to 54.2 ns now, exactly one rx cycle (6.7 ns) more, on every seed and phase of `make test-link`. The testbench fails a word later than 55 ns.

Not run: the gearing modules (`link_rx_phy`, `link_tx_phy`) alone, because their primitives need pins, and the full device on seeds 3 and 4. The full-device figures come from runs made outside `make pnr`, on the RTL of the other units as it stood at the time, and will change as the core units are added.

## CRC compare merged into the sum stage

The receiver now registers the difference between the summed frame CRC and the received one in the stage that sums the CRC terms, and writes the crossing word one cycle later, so the separate compare stage is gone. Each difference bit is an XOR of six inputs, well under the 16 of the split trees. The word is taken 45.8 to 47.5 ns after the end of the frame again, and the testbench limit is now 48.5 ns (the `rx_late_word` run, which must fail, uses 44 ns). `make ooc-link` on this RTL:

| Unit | Placed estimate | Routed |
|---|---|---|
| link_rx | 157.83 MHz | 224.06 MHz (225.84 before) |
| link_tx, with the one-beat idle frame of the outbound latency work | 171.61 MHz | 210.61 MHz (216.40 before) |

Both still meet 200 MHz on seed 1. Other seeds were not run.
