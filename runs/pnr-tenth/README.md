# Tenth full-device place and route: the design after the area cuts

These are the first full-device runs since the design fits again. The netlist is synthesized from the RTL of 68b79ed, which packs into 79,252 of 83,640 logic cells (94.8%), 200 of 208 block RAMs and 1,012 TRELLIS_DPR16X4 (runs/area). Everything else is as in `make pnr-seeds`: nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8`, `--placer static`, the committed constraints and the pre-place script, router1 on seeds 1 to 4 side by side and router2 on seed 1 beside them.

## Placement

The static placer finished on every seed in 12 to 18 minutes on a loaded machine. These are nextpnr's estimates after placement, not routed figures:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Eighth runs (97%) |
|---|---|---|---|---|---|---|
| core | 90.00 | 43.98 | 46.06 | 50.28 | 49.65 | 42.70 to 47.47 |
| rx | 150.01 | 159.26 | 158.58 | 128.85 | 147.60 | 100.69 to 140.15 |
| tx | 150.01 | 138.93 | 156.45 | 137.84 | 140.13 | 85.34 to 122.17 |
| sram | 125.00 | 96.01 | 97.87 | 114.56 | 96.99 | 83.49 to 107.89 |
| ctrl | 50.00 | 90.72 | 96.01 | 85.51 | 98.35 | 87.70 to 98.35 |

The core estimates are 30 MHz below the engine alone (runs/engine-ooc, run 24), which placed one engine over more than half of the die height. `placement-68b79ed-seed3.png` is seed 3, placed again with `--no-route` (the same estimates). The static placer again splits engines 1 (green) and 3 (orange) into two parts each, one of them across the middle of the die, while engines 0 (red) and 2 (blue) stay whole, so the loop nets of engines 1 and 3 cross the other engines' regions.

## Routing

