# Seventh full-device place and route

The sixth record left the rx clock to the seed: the rx reset synchronizer and the receiver's copy of the gearing reset were placed wherever their other loads pulled them, once at the far edge of the die, where the ctrl to rx crossing took 7.01 ns against 6.67 ns. These runs lock the rx reset flops beside bank 6 with a pre-place script (`flow/place_resets.py`, commits 8fb9fde and c578617) on the RTL of cf2e497, which drives the receiver from a local copy of the rx reset. The netlist is the one synthesized from cf2e497; the later changes on main (streaming transmitter, spill path) were not in it. nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8`, `--placer static`, seeds side by side.

## Locks in one tile fail the check after placement

The first lock put the four flops into slices A to C of one tile (X3/Y62). On seeds 1 and 2 nextpnr reported, after 864 s of placement, and then went on routing:

```
Info: SA placement time 864.22s
ERROR: post-placement validity check failed for Bel 'X3/Y62/SLICEA.K0' (no cell)
```

The three groups have two clocks (ctrl and rx) and three different set/reset nets, and the placer added cells to the same tile that its shared clock and set/reset lines could not take. The runs were stopped. The fix puts the two synchronizer stages in one slice, which share their clock and set, and the other flops in tiles of their own (X3/Y60, X3/Y62, X3/Y64). Placement then passed the check on both seeds. A constraint by region instead (X2 to X5, Y60 to Y64) was tried on seed 1 as well and left one flop at X6/Y59, outside the region, so locks were kept. Because nextpnr goes on after such an error and a log could look complete, `flow/report.py` now refuses any error line other than a missed clock, and test-flow plants one to show it.

## Routed figures

| Clock | Target (MHz) | Seed 2 (router1, 8,883 s) | Seed 1 (router1) |
|---|---|---|---|
| core | 90.00 | 65.38 | not routed |
| rx | 150.01 | 91.30 | not routed |
| tx | 150.01 | 192.16 | not routed |
| ctrl | 50.00 | 100.46 | not routed |
| sram | 125.00 | 389.41 | not routed |

Seed 1 still had 9,089 arcs to route after 11,809 s of router1, with the count barely moving for the last hour, and it was stopped when this work was landed.

The lock holds: the rx reset flops sit at X3/Y60 to X3/Y64 beside the inbound pins. It did not close rx, and it moved the crossing failure. The ctrl to rx crossing is now the rx soft reset from the register block at the right edge to the synchronizer at the left edge:

```
FAIL posedge $glbnet$clk_ctrl -> posedge $glbnet$clk_rx: 6.85 ns exceeds bound 6.67 ns
Info:   clk-to-q  0.40  0.40 Source registers.soft_reset_rx_TRELLIS_FF_Q.Q
Info:    routing  4.76  5.16 Net soft_reset_rx (122,42) -> (3,42)
Info:      setup  0.29  6.85 Source rx_reset.stages_TRELLIS_FF_Q.LSR
```

So the rx soft reset now takes one more ctrl flop, `soft_reset_rx_local`, locked at X3/Y58 (6ab9c95, not yet placed and routed). The rx clock is held by the inbound FIFO's write side, which the placer puts in the middle of the die next to the dispatcher that reads its RAM directly, so the path from the local rx reset at the bank runs across the die and then through the FIFO's full and pointer logic (10.95 ns, 9.10 ns of it routing):

```
Info:   clk-to-q  0.40  0.40 Source rst_rx_local_TRELLIS_FF_Q.Q
Info:    routing  3.59  3.98 Net rst_rx_local (3,64) -> (56,41)
Info:    routing  1.55  6.06 Net inbound_fifo.full_LUT4_C_Z[1] (56,41) -> (57,62)
Info:    routing  1.60  7.84 Net inbound_fifo.wr_binary_next_LUT4_Z_3_C[3] (57,62) -> (57,36)
```

The FIFO's write side must therefore be kept beside the receiver, with its RAM or with a register between the RAM and the dispatcher, which is the next change for rx. The core clock is again held inside an engine, from a counting-filter block RAM read without its output register to the post decision (15.30 ns, 9.47 ns routing), as on the earlier records; that is the engine rework's to remove.

The crossing check gives 15 of 20 pairs passing on seed 2. Besides ctrl to rx, the four pairs between core, sram and the SRAM capture clock have no report, because the netlist of cf2e497 has no SRAM controller yet; the table already lists them for the design with the spill path.

## Router2

Seed 1 was routed with router2 beside router1 on both placements. On the first placement its overuse fell from 134,023 to 26,840 wires in eight iterations and then rose every iteration to 51,128 at the twentieth (about 70 minutes); on the second it did the same (27,949 at iteration 8, 51,570 at iteration 19, 42 minutes). Both runs were stopped, so router2 gave no routed figure on this design and router1 is kept.

## Not checked

nextpnr-ecp5 prints no hold analysis for this device. Seeds 3 and 4 were not run, for lack of time with other work on the machine. The routed netlists were not simulated.
