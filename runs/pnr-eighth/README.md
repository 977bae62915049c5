# Eighth full-device place and route

These runs are the first with the spill path in the netlist: the queue managers with their SRAM rings, the SRAM controller in the top level and its pins in the I/O cells. They also carry the rx changes of 54b5c92 (the inbound FIFO's write side with a reset flop of its own and a shallower full flag) and the locked copy of the rx soft reset. The netlist is synthesized from the RTL of 54b5c92, before the queue manager's return groups (9c4fa7f) and the change to the deleted map's walk (4fe6d80). nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8`, `--placer static`, router1 on seeds 1 to 4 side by side and router2 on seed 1 beside them.

## A lock on a row without slices aborts the placer

The first launch aborted on every seed, router2 included, 25 to 34 s in, before placement had started:

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: bel != BelId() (/.in/nextpnr/ecp5/arch.h:663)
```

The pre-place script of 6ab9c95 had locked `soft_reset_rx_local` to X3/Y58/SLICEA.FF0, and row 58 beside bank 6 has no slices (the Trellis tile grid has no tile at R58C3). The same run without that lock got past the placer's set-up. The lock moved to X3/Y59, and `flow/place_resets.py` now checks that every site has a slice before it locks anything; with row 58 it stops with `place_resets: no slice at X3/Y58/SLICEA.FF0 for soft_reset_rx_local_TRELLIS_FF_Q` (54b5c92).

## Placement

The design packs into 81,193 of 83,640 logic cells (97%), 39,891 flip-flops, 1,364 LUT RAM cells and 160 of 208 block RAMs. The static placer and its annealing took 1,078 to 1,165 s per seed. nextpnr's estimates after placement:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 90.00 | 45.11 | 42.70 | 45.07 | 47.47 |
| rx | 150.01 | 100.69 | 131.44 | 116.36 | 140.15 |
| tx | 150.01 | 122.17 | 85.34 | 108.25 | 105.42 |
| sram | 125.00 | 99.26 | 83.49 | 107.89 | 103.06 |
| sram capture | 125.00 | 309.41 | 287.36 | 287.36 | 229.99 |
| ctrl | 50.00 | 87.70 | 98.35 | 93.77 | 98.35 |

The core estimate sits where the present engine with its spill queue manager ends alone (56.5 MHz routed out of context, runs/engine-ooc), held by the occupancy sum and compare in front of the posted count, and the sram clock, 179.7 MHz alone, misses 125 MHz on every seed in a die this full. The placement of seed 3 (`placement-54b5c92-seed3.png`, from a run of the same seed with `--no-route`, which gave the same estimates) shows the four engines over the whole die, with engines 0 (red) and 1 (green) each split into two parts, at the top and the bottom and at the upper and lower left. The inbound FIFO (maroon) sits beside the dispatcher (navy) left of the middle, about 30 columns from the receiver at the left edge.

## Routing

router1 did not finish on any seed. The runs were stopped after 16,758 s of wall time, about 14,900 s of it routing, when the number of arcs still to route had nearly stopped falling (seed 3 went from 14,830 to 14,472 in the last ten minutes, at 45 to 70 s per thousand arcs rerouted):

| Seed | Arcs to route at the start | Left when stopped |
|---|---|---|
| 1 | 374,557 | 29,648 |
| 2 | 374,455 | 21,829 |
| 3 | 374,714 | 14,472 |
| 4 | 374,669 | 28,332 |

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:    1609000 |   649510     949108 |  612   388 |     14472|      45.45   14893.23|
```

The seventh record routed its seed 2 in 8,883 s with about 81% of the logic cells in use; here, at 97%, no seed came close after nearly twice that.

router2 on seed 1 diverged again, as on the seventh record. Its overuse fell to 54,854 wires at iteration 6 and then rose with every iteration, to 87,800 at iteration 15 after about an hour of routing, and it was stopped there:

```
Info:     iter=6 wires=1620578 overused=53281 overuse=54854 archfail=NA
Info:     iter=15 wires=1737567 overused=85325 overuse=87800 archfail=NA
```

## What follows

The design must shrink before it can route. At 97% to 98% of the logic cells the router cannot clear its last tens of thousands of arcs, and the field upgrade needs about 7,000 cells more. The queue managers grew by about 2,500 LUT4 each with the spill path, and the engine with its queue manager is 17,818 cells alone against 15,000 for the plan's share. No crossing check, hold figure or bitstream exists for these runs, because none was routed. The rx changes of 54b5c92 are therefore not shown in routed delays either; the rx estimate after placement is 100.69 to 140.15 MHz against 91.30 routed on the seventh record.
