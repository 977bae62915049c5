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

router1 started with 368,178 arcs on each seed. Arcs left to route, from the router's progress lines:

| Routing time | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 3,600 s | 118,599 | 84,875 | 77,529 | 90,091 |
| 7,200 s | 81,030 | 54,601 | 41,356 | 61,755 |
| 10,800 s | 62,465 | 34,873 | 27,153 | 44,146 |
| about 13,300 s, stopped | 55,176 | 27,720 | 20,800 | 34,324 |

```
seed 3: Info:    2227000 |   971425    1245972 |  612   388 |     20800|      13.06   13203.13|
```

In the last 2,400 s seed 3 went from 27,153 to 20,800 arcs, under 160 arcs a minute and falling, so no seed would have finished within the time left, and all four were stopped without a routed figure. This is the behaviour of the eighth runs at 97% of the logic cells (14,472 to 29,648 arcs left after about 14,900 s), a little further on. router2 on seed 1 brought its overuse down to 69,412 wires at its fifth iteration and then let it rise at every iteration, to 116,875 at the thirteenth (6,005 s), as it did in the seventh and eighth runs, and it was stopped there.

## Outcome

Fitting at 94.8% was not enough to route. The core estimate after placement (44 to 50 MHz) is about where it was at 97%, and far below the engine alone (74 to 80 MHz in runs 24 to 26 of the engine record), because every engine's loop nets reach across an area the size of its own quarter of the die and two engines are split. The crossing check, a hold figure and a bitstream need a routed run, so none exists for this netlist. Changes merged after 68b79ed (ea5280b, 3f9b598) were not placed in the device.

What we would try next, in order: engine regions as bands across the die with the default placer, which as we read nextpnr's source is the one that honours regions (runs/pnr-ninth had it slower and with more wire, but without regions); and an engine whose loop reaches fewer places, since the out-of-context runs show the same paths of about 10 ns of routing on every seed.
