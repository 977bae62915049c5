# Eleventh full-device place and route: engine regions

The tenth runs (94.8% of the logic cells, no regions) placed on four seeds with core estimates of 44.0 to 50.3 MHz and did not finish routing in about 13,300 s, and the static placer split engines 1 and 3 across the die. These runs hold each engine with its queue manager to a region of its own (doc/floorplan.rst, Engine regions). The netlist is synthesized from the RTL of ac55e27, which packs into 78,084 of 83,640 logic cells (93.4%) and 200 of 208 block RAMs. Everything else is as in `make pnr-seeds` at 90adb36: nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8`, `--placer static`, the committed constraints, `flow/pre_place.py` with the reset sites and the regions, router1 on seeds 1 to 4 side by side and router2 on seed 1 beside them. The runs were started with a copy of `flow/place_regions.py` whose regions are those committed and whose comment was reworded afterwards.

## The reset sites had been dropped

nextpnr-ecp5 runs only the last `--pre-place` script of its command line. With `--pre-place flow/place_resets.py --pre-place flow/place_regions.py` the log printed the regions' line and not the reset sites' line, so the rx reset flops were not locked. `flow/pre_place.py` now runs both scripts, and both lines are in every log of these runs. No earlier run had two scripts, so the earlier locks were in force.

## The analytic placer with regions

The analytic placer is the one that the regions were planned for. With the engines in plain quarters of the die (an engine at 87% of its quarter's logic cells) and again with the overlapping regions now committed (about 62%), it stopped in its first legalisation on seed 1, a few seconds after its initial placement:

```
Info: Creating initial analytic placement for 84071 cells, random placement wirelen = 9493768.
Info: Running main analytical placer, max placement attempts per cell = 218060552.
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

One engine alone in a quarter placed and routed with it (runs/engine-ooc, run 28), so the regions themselves are legal. As we read nextpnr's source, that legaliser searches around each cell's solved position within a radius clamped to half its region, and gives up once it has made eight attempts per cell in all, which the design at 93% reaches. The static placer's legaliser takes only sites inside a cell's region and searches outward without that clamp, so it is used instead. Its global placement does not see the regions.

## Placement

The static placer with the regions finished in about 14 minutes per seed. `flow/check_regions.py` is run on the routed netlist, so it has not run on these seeds. On a placement of the same regions from the netlist of e7ecdd1 (seed 1, `--no-route`), it found every cell of engines 0, 2 and 3 inside its region and one cell of engine 1 outside it, a block RAM of the input FIFO at X53/Y46, one column left of the region. We have not found why the legaliser allowed it.

These are nextpnr's estimates after placement, not routed figures:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Tenth runs, no regions |
|---|---|---|---|---|---|---|
| core | 90.00 | 60.05 | 58.52 | 59.85 | 57.72 | 43.98 to 50.28 |
| rx | 150.01 | 142.27 | 123.49 | 158.00 | 128.65 | 128.85 to 159.26 |
| tx | 150.01 | 154.94 | 149.34 | 157.98 | 143.88 | 137.84 to 156.45 |
| sram | 125.00 | 83.70 | 86.85 | 85.47 | 84.13 | 96.01 to 114.56 |
| ctrl | 50.00 | 101.57 | 85.51 | 107.79 | 104.20 | 85.51 to 98.35 |

The core estimate gains about 10 MHz on every seed. The picture `placement-e7ecdd1-seed1.png` is the `--no-route` placement named above: every engine is whole and in its quarter (engine 0 red at the upper left, 1 green at the upper right, 2 blue at the lower left, 3 orange at the lower right), and the units outside them gather in the middle of the die, where the regions overlap. The register block (purple) and the transmitter (magenta) lie there too, away from their pins at the top and right edges. The SRAM estimate falls by 10 to 30 MHz, because the SRAM controller (lime) sits in that middle group, away from its pins at the bottom-right corner. The runs use `-q`, so the logs hold no path report before routing.

## Regions for the units at the pins, one placement only

To bring the SRAM controller back to its pins, one more placement of seed 1 (`--no-route`, not committed) added regions for the SRAM controller (columns 96 to 126, rows 68 to 95), the link transmitter (100 to 126, rows 4 to 44) and the link receiver (0 to 30, rows 40 to 86) to the engine regions. Its estimates were sram 128.30, tx 156.45, rx 160.15 and ctrl 102.98 MHz, every one above its target, but core fell to 46.72 MHz from 60.05. The log of a run without routing has no path report, so the core path was not seen. The likely cause is that the SRAM controller also holds the core side of its request and response FIFOs, which the four queue managers drive, so the corner pulls those core paths across the die. The change was not kept. A region for the sram half of the controller alone would need the controller's core side to be a module of its own, which it is not.

## Routing

router1 started with about 368,000 arcs on each seed. Arcs left to route, from the router's progress lines, against the tenth runs at the same routing time:

| Routing time | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Tenth runs |
|---|---|---|---|---|---|
| 3,600 s | 78,615 | 69,550 | 80,865 | 74,436 | 77,529 to 118,599 |
| 7,200 s | 48,551 | 43,087 | 56,026 | 46,345 | 41,356 to 81,030 |
| about 10,350 s, stopped | 32,128 | 28,318 | 43,419 | 33,382 | 27,153 to 62,465 at 10,800 s |

```
seed 2: Info:    2106000 |   896785    1200356 |  611   389 |     28304|      29.55   10293.38|
```

The regions leave fewer arcs at each time on three seeds of four, but the count falls by only about 5 arcs a second at the end, so no seed would have finished within the session, and all four were stopped without a routed figure. router2 on seed 1 brought its overuse down to 65,265 wires at its sixth iteration and then let it rise at every iteration, to 121,863 at the eighteenth (2,628 s), as in the seventh, eighth and tenth runs, and it was stopped there.

## Outcome

The regions keep every engine whole and raise the core estimate by about 10 MHz, but at 93.4% of the logic cells the design still does not route in a session, and the core estimate (about 60 MHz) is below both the 90 MHz clock and the engine alone (71 to 84 MHz). No routed figure, crossing check, hold figure, region check of a routed netlist or bitstream exists for this netlist. The SRAM controller needs a place near its pins that does not pull the queue managers' core paths, which means splitting its core side from its sram side, and the engines need fewer cells or fewer long loop nets before the device can route.
