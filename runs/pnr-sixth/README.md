# Sixth full-device place and route

The fifth record left two open points in the routed device: whether the receiver's copy of the gearing reset (7dd25c9) clears the one failing clock crossing, and the worst paths of rx, tx and core. This record covers the runs of 7dd25c9 and of the two changes that followed from the fifth record's reports, 134ea21 (crossing FIFO flags from flops, receiver status copies for the register block) and 34ebde2 (a completion queue per engine in the arbiter, with a registered ready). Every run used nextpnr-ecp5 0.11.1 with `--85k --package CABGA756 --speed 8`, the committed constraints, `--placer static` and router1, four seeds side by side with `make pnr-seeds`.

## Runs

| Design | Logic cells | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 7dd25c9 | 67,262 (80.4%) | 9,580 arcs left at 16,193 s | core 71.56, rx 142.57, tx 170.71 (10,193 s) | 9,480 arcs left at 16,278 s | core 67.39, rx 122.38, tx 139.51 (14,733 s) |
| 134ea21 | 67,326 (80.5%) | 8,594 arcs left at 10,819 s | core 65.62, rx 137.38, tx 140.25 (9,013 s) | core 67.23, rx 91.50, tx 165.54 (9,488 s) | core 65.07, rx 115.11, tx 178.35 (9,112 s) |
| 34ebde2 | 67,642 (80.9%) | core 68.57, rx 133.03, tx 181.26 (7,376 s) | 10,485 arcs left at 7,659 s | 7,115 arcs left at 7,511 s | 12,337 arcs left at 7,696 s |

Figures are in MHz against 90 (core) and 150 (rx and tx), with the router's time in brackets. The runs that had not finished were stopped when this work was landed. ctrl (50 MHz) and sram (125 MHz) pass on every routed seed. Five of the six routed seeds pass all 16 clock pairs of `flow/check_crossings.py`, and seed 1 of 34ebde2 fails ctrl to rx (see below).

## Gearing reset (7dd25c9, seed 2)

`flow/check_crossings.py` on the routed log of seed 2 passes all 16 clock pairs. The ctrl to rx pair, which failed on every seed of 8f7cdc9 at 7.48 to 7.73 ns, is now 3.48 ns against its bound of 6.67 ns, because the copy of the gearing reset was placed beside the inbound bank. Seed 4 of 7dd25c9 and seeds 2 to 4 of 134ea21 pass as well, but seed 1 of 34ebde2 does not (see below):

```
PASS posedge $glbnet$clk_ctrl -> posedge $glbnet$clk_rx: 3.48 ns, bound 6.67 ns (rx soft reset and gearing reset into the rx reset synchronizer, snapshot request; destination period)
16 passed, 0 failed
```

| Clock | Target (MHz) | 8f7cdc9, seed 2 | 7dd25c9, seed 2 |
|---|---|---|---|
| core | 90.00 | 68.32 | 71.56 |
| rx | 150.01 | 143.64 | 142.57 |
| tx | 150.01 | 143.04 | 170.71 |
| ctrl | 50.00 | 111.45 | 99.79 |
| sram | 125.00 | 773.40 | 384.17 |

The rx path of this seed is again the inbound FIFO's full and busy logic into the write enable of its distributed RAM, and the core path now lies inside engine 0, from a counting-filter block RAM of the queue manager (4.26 ns from clock to output without the output register) through the filter zero tests to the post's decision flops (13.98 ns, 8.44 ns of it routing):

```
Info: Critical path report for clock '$glbnet$clk_rx' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source inbound_fifo.rd_gray_sync2_TRELLIS_FF_Q_2.Q
Info:    routing  1.85  6.75 Net inbound_fifo.write (58,54) -> (37,67)
Info:      setup  0.27  7.01 Source inbound_fifo.memory.0.15$DPRAM_COMB3.WRE
Info: 1.57 ns logic, 5.44 ns routing
Info: Critical path report for clock '$glbnet$clk_core' (posedge -> posedge):
Info:   clk-to-q  4.26  4.26 Source engines[0].match_engine.queue_manager.filters.filter[3].counter_ram.slice[0].memory.0.0.DOB12
Info: 5.54 ns logic, 8.44 ns routing
```

The placement is `placement-7dd25c9-seed2.png` (engines 0 to 3 in red, green, blue and orange, receiver purple at the left, register block cyan and transmitter magenta at the right).

## Crossing FIFO flags and receiver status (134ea21)

The rx paths of the fifth record ran from the inbound FIFO's Gray pointers and handshake flops through four levels of logic to the write enable of the FIFO's 36 RAM cells, or from the rx reset synchronizer, which the placer had pulled next to the register block at the right edge, across the die into the receiver. The tx paths ran from the outbound FIFO's handshake flops through its busy logic into the transmitter's load decision. 134ea21 makes each FIFO side's busy flag a flop ORed with the reset and the two synchronized handshake bits, and the write side's full flag a flop computed from the next write pointer (one cycle pessimistic after a read, as the link section says). The register block's rx flags now take copies of the receiver status one rx cycle late, so that the reset synchronizer has only the receiver and the inbound FIFO to sit beside. Before the change went in, a simulation of the old and the new FIFO side by side (343,000 clock edges, random resets on both sides, both read modes), with the new full flag replaced by the old compare, gave identical ports, and it found a planted difference in the busy logic. The test-link, test-top and the other CI checks pass.

Seeds 2, 3 and 4 of 134ea21 routed, in 9,013, 9,488 and 9,112 s of router1, and all three pass the 16 clock pairs of the crossing check.

| Clock | Target (MHz) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core | 90.00 | 65.62 | 67.23 | 65.07 |
| rx | 150.01 | 137.38 | 91.50 | 115.11 |
| tx | 150.01 | 140.25 | 165.54 | 178.35 |
| ctrl | 50.00 | 123.26 | 116.16 | 104.72 |
| sram | 125.00 | 383.00 | 475.51 | 526.04 |

rx did not improve (91.50 to 137.38 MHz, against 122.38 and 142.57 MHz on the routed seeds of 7dd25c9), and tx moved both ways (140.25 to 178.35 MHz, against 139.51 and 170.71). The FIFO's own logic is off the rx paths now, but the rx reset synchronizer still sat at the right edge (X109/Y33 on seed 4), beside its inputs from the register block and the core's clock monitor, while 110 of its 111 loads are in the receiver and the inbound FIFO at the left edge. The net alone took 4.68 ns on seed 4, and on seed 3 the path reached 10.93 ns with 9.31 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source crc_burst_sync.rst_src_TRELLIS_FF_Q.Q
Info:    routing  4.68  5.07 Net rst_rx (109,33) -> (39,65)
Info:      setup  0.00  8.69 Source inbound_fifo.full_TRELLIS_FF_Q.M
Info: 1.61 ns logic, 7.07 ns routing
```

So the copies for the register block were not enough, and cf2e497 adds a plain rx flop behind the synchronizer that drives the receiver, the inbound FIFO's write side and the rx side of the CRC-burst synchronizer, one rx cycle later. It has not been placed and routed. The tx path of seed 2 runs from the transmitter's reset through the outbound FIFO's read valid into the beat register (7.13 ns), and that of seed 4 from the FIFO's read register into the CRC (5.61 ns). The core paths lie inside the engines: on seed 2 from the queue manager's count to the posted list's pointer RAM (3.39 ns logic, 11.85 ns routing), on seed 4 from the core reset into an engine's post decision (2.02 ns logic, 13.35 ns routing). The placement of seed 4 is `placement-134ea21-seed4.png`.

## Completion queue per engine (34ebde2)

On seeds 1 and 2 of 8f7cdc9 the worst core path was the completion handshake: an engine's output FIFO valid crossed the die to the arbiter's round-robin pick, whose ready went back into the same engine's output FIFO and its count (2.65 ns logic, 12 to 14 ns routing). 34ebde2 gives every engine a 16-entry queue in the arbiter with a ready that comes from a flop, so that path ends at the arbiter. The latency at the pins is unchanged in every top-level scenario (single 419.0 ns, mixed and stall 393.9 ns), because a completion that arrives still counts for a frame started in the same cycle. The arbiter alone reaches 127.2 and 129.4 MHz out of context on seeds 1 and 2 (target 120 MHz, `make ooc-core`), with 1,412 logic cells. Its worst path is now local, from a queue level through the round-robin pick to the queue's ready flop (7.86 ns).

Seed 1 of 34ebde2 routed in 7,376 s, the quickest router run so far, with core at 68.57 MHz, rx at 133.03 MHz, tx at 181.26 MHz, ctrl at 118.60 MHz and sram at 426.26 MHz. Its worst core path lies inside engine 3, from the search state to the posted list's pointer RAM (2.81 ns logic, 11.78 ns routing), and no path between an engine and the arbiter is among the worst. One seed shows that the loop is gone, not yet what the change gains across seeds. The placement is `placement-34ebde2-seed1.png`.

This seed fails the ctrl to rx pair of the crossing check, on the same path as the fifth record, because the placer put the receiver's copy of the gearing reset at the right edge this time:

```
FAIL posedge $glbnet$clk_ctrl -> posedge $glbnet$clk_rx: 7.01 ns exceeds bound 6.67 ns
Info:   clk-to-q  0.40  0.40 Source rst_gearing_rx_TRELLIS_FF_Q.Q
Info:    routing  6.51  6.91 Net rst_gearing_rx (111,33) -> (0,77)
Info:                          Sink rx_data[19]$tr_io$IOL.LSR
```

The copy's only input is the gearing reset from the register block's side, and its loads are the 21 input gearing cells, the receiver's divider and the rx reset synchronizer, so nothing but the seed keeps it near the bank. The fix that 7dd25c9 made therefore holds on five seeds of six and is not yet robust. The next step is to lock that flop to a slice beside bank 6.

## Not checked

nextpnr-ecp5 0.11.1 prints no hold analysis for this device, so no hold figure exists for any run. Seeds 1 and 3 of 7dd25c9, seed 1 of 134ea21 and seeds 2 to 4 of 34ebde2 were stopped unrouted, and cf2e497 was not placed. The routed netlists were not simulated.
