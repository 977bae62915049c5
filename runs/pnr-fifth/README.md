# Fifth full-device place and route

The fourth run left the device unrouted at 93.7% of its logic cells, with the overuse worst over the four compare arrays (runs/pnr-fourth). This record covers the measurements that located the cause, the engine change that followed (commit 8f7cdc9), and the first full-device run that finished routing. Every run used nextpnr-ecp5 0.11.1 with `--85k --package CABGA756 --speed 8`, the committed constraints and `--placer static`.

## Cause

We routed a design with three engines, the fourth replaced by an empty module with the same ports, to see whether the count of logic cells alone decides. The netlist was that of 792f292 (60,724 logic cells, 72.6%). router2 came down to 2,557 overused wires at iteration 24 and then rose again to 5,110 at iteration 46, and router1 still had 54,562 arcs left after 1,039 s, so even this design was hard to route. The router2 congestion map of the four-engine design (ee80f19, iteration 8) gave the share of overused wires by net:

| Nets | Share of overused wires |
|---|---|
| batch keys (`batch_key`, four times 72 bits, each to 32 compares) | 24.3% |
| window slots into the compares | 18.1% |
| queue manager | 8.3% |
| compare trees (`window.row`) | 7.8% |
| select logic (`any_first`, `any_second`) | 5.6% |

So half of the overuse was the compare array's own wiring, 128 compares per engine fed by 288 broadcast key bits. Two other ideas were measured and not kept. Placing seed 1 without timing (`--no-tmdriv`) gave 489,606 on the static placer's own wire estimate against 532,830 with timing, but seed 4 with timing gives 473,470, so the difference lies within the spread of seeds, and that placement was not routed. An area-oriented ABC script saved 367 LUT4 of 14,498 in one engine, too little to matter. The router1 run of the fourth record on seed 4 of 792f292 was also carried on from this session's start and still had 17,632 arcs left after 7,022 s, when it was stopped.

## Fix

Commit 8f7cdc9 keeps a match row per event queue entry. Each event is compared with window slots 0 to 30 in the cycle after it enters the queue, its row moves with compaction, and slot 31 is compared live (design review row T2, Compare array in the engine section of the specification). An engine has 43 compares instead of 128.

| Design | Logic cells | Share | Flip-flops |
|---|---|---|---|
| 792f292 | 78,410 | 93.7% | 31,068 |
| 8f7cdc9 | 67,242 | 80.4% | 35,608 |

## Runs on 8f7cdc9

`make pnr-seeds` placed and routed seeds 1 to 4 side by side with router1, and two more runs placed seed 1 and routed it with router2, with the default and the alternate weights. Seeds 1, 4 and 2 finished routing, in that order. The router of seed 1 took 5,437 s and the whole run 7,041 s (placement about 1,600 s), that of seed 4 took 9,246 s of 10,816 s and that of seed 2 12,183 s of 13,586 s.

| Run | Outcome |
|---|---|
| seed 1, router1 | routed: 74,644 arcs left after 1,047 s, 35,051 after 2,059 s, 9,110 after 4,260 s, done at 5,437 s |
| seed 2, router1 | routed: 16,485 arcs left after 6,177 s, 5,320 after 11,848 s, done at 12,183 s |
| seed 3, router1 | 46,461 arcs left after 6,068 s, 12,305 after 14,430 s, stopped when this work was landed |
| seed 4, router1 | routed: 10,857 arcs left after 6,015 s, 5,081 after 9,167 s, done at 9,246 s |
| seed 1, router2 | fewest overused wires 16,289 at iteration 11, 41,059 at iteration 26, stopped |
| seed 1, router2 alternate weights | fewest 13,818 at iteration 68, 14,205 at iteration 78, stopped |

A third router2 run with the alternate weights wrote the congestion map. At iteration 35 (15,881 overused wires) the window slots held 19.3% of the overuse, the arrival key and the arrival compares 15.8%, the queue managers 9.0% and the batch keys 6.1%, so the arrival compare is now the densest part.

## Seed 1

Utilization after packing:

| Resource | Used | Of | Share |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 67,242 | 83,640 | 80.4% |
| LUT4 | 66,719 | 83,640 | 79.8% |
| flip-flops | 35,608 | 83,640 | 42.6% |
| DP16KD | 152 | 208 | 73.1% |
| EHXPLLL | 3 | 4 | 75.0% |
| I/O | 102 | 365 | 27.9% |
| IOLOGIC | 30 | 224 | 13.4% |
| MULT18X18D | 0 | 156 | 0% |

Clocks after routing:

| Clock | Target (MHz) | Reached (MHz) | Result |
|---|---|---|---|
| core | 90.00 | 60.63 | fail |
| rx | 150.01 | 127.88 | fail |
| tx | 150.01 | 147.32 | fail |
| ctrl | 50.00 | 117.00 | pass |
| sram | 125.00 | 838.93 | pass, but the SRAM controller is not in the top level yet |

The worst core path is the completion handshake between engine 0 and the arbiter. The ready that the arbiter's round-robin pick returns to the engine's output FIFO is combinational, and the two sit at opposite ends of the die:

```
Info:   clk-to-q  0.40  0.40 Source engines[0].match_engine.output_fifo.out_valid_TRELLIS_FF_Q.Q
  ... completion_valid[0], arbiter.merge.last_served, arbiter.merge.pick, arbiter.completion_ready ...
Info:                          Sink engines[0].match_engine.output_fifo.ram_count_TRELLIS_FF_Q_9.DI
Info: 2.65 ns logic, 13.84 ns routing
```

The rx path runs from the inbound FIFO's Gray write pointer to the write enable of its distributed RAM (7.82 ns, 6.25 ns of it routing), and the tx path from the outbound FIFO's read reset through the transmitter's beat counter (6.79 ns, 5.12 ns routing). The placement is `placement-static-seed1.png`: engines 0 to 3 in red, green, blue and orange, the receiver (purple) at the left edge, the register block (cyan) and the transmitter (magenta) at the right.

`flow/check_crossings.py` on the routed log passes 15 of the 16 clock pairs and fails one:

```
FAIL posedge $glbnet$clk_ctrl -> posedge $glbnet$clk_rx: 7.48 ns exceeds bound 6.67 ns
Info:   clk-to-q  0.40  0.40 Source gearing_reset.rst_out_TRELLIS_FF_Q.Q
Info:    routing  6.99  7.38 Net rst_gearing (112,26) -> (0,77)
Info:                          Sink rx_data[19]$tr_io$IOL.LSR
```

That path is the gearing reset from the register block at the right edge to the reset of an input gearing cell at the left edge. The clock plan gives it no bound of its own, because the link domains are released two cycles after it, but nextpnr reports only the worst path of each pair of clocks, so it hides the rx soft reset and snapshot request behind it, which do need the rx period. Commit 7dd25c9 gives the receiver a copy of the gearing reset, asserted with the original and released one ctrl cycle later, so that the flop that drives the inbound gearing cells can sit beside their bank. `make pnr-seeds` on 7dd25c9 (67,262 logic cells) had not finished routing on any seed when this work was landed, with 39,748, 12,335, 28,052 and 28,840 arcs left on seeds 1 to 4 after about 5,700 s of routing, so the fix is not yet shown in a routed design.

Seed 4 routed as well, with core at 66.05 MHz, rx at 125.39 MHz, tx at 154.80 MHz (the only run that meets tx), ctrl at 108.24 MHz and sram at 391.24 MHz. Its worst core path stays inside engine 1, from the posted list's free FIFO through the allocation, the posted count and the pop back into the free FIFO's count (3.13 ns logic, 12.01 ns routing), the loop that the engine's out-of-context runs also end in. Its crossing check fails the same pair in the same way (`rst_gearing` to `rx_data[18]`, 7.73 ns).

Seed 2 reached core 68.32 MHz, rx 143.64 MHz, tx 143.04 MHz, ctrl 111.45 MHz and sram 773.40 MHz. Its worst core path is the completion handshake again, from engine 3 (2.65 ns logic, 11.98 ns routing), and its crossing check fails the same pair (7.54 ns).

`ecppack --compress` packs the routed configuration into a bitstream of 1,728,968 bytes (not committed).

## Not checked

nextpnr-ecp5 0.11.1 prints no hold analysis for this device, so no hold figure exists for any run. Seed 3 of 8f7cdc9 and the four seeds of 7dd25c9 were stopped unrouted when this work was landed. The routed netlist was not simulated, and `make gate-smoke` runs on the synthesized one.
