# Ninth full-device place and route: the default placer

The eighth runs (static placer, 97% of the logic cells) placed on four seeds and did not finish routing in about 4 h, and their placements split engines 0 and 1 into two parts each. We ran the same netlist with the analytic placer (`--placer heap`, nextpnr's default) on seeds 1 and 2, to see whether a placement that spreads cells by area before legalisation leaves the router less congestion. Everything else was as in `make pnr-seeds`: nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8`, the committed constraints and the pre-place script, router1. The netlist is that of dcecda2 (81,829 of 83,640 logic cells, 97.8%, 160 of 208 block RAMs).

## Placement

The analytic placer took 1,543 s on seed 1 and 2,416 s on seed 2, against 1,078 to 1,165 s for the static placer, and its legalised wirelength stayed far above the spread solution all the way (seed 1, last iteration of the global placement: 2,315,736 legal against 847,729 spread). After the annealing refinement the wirelength metric ended at 815,495 (seed 1) and 917,575 (seed 2), where the static placer's seed 1 of the eighth runs ended at 548,144.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Static placer, eighth runs |
|---|---|---|---|---|
| core | 90.00 | 49.26 | 44.93 | 42.70 to 47.47 |
| rx | 150.01 | 135.65 | 131.34 | 100.69 to 140.15 |
| tx | 150.01 | 108.25 | 109.72 | 85.34 to 122.17 |
| sram | 125.00 | 136.11 | 110.10 | 83.49 to 107.89 |
| ctrl | 50.00 | 79.57 | 85.79 | 87.70 to 98.35 |

These are nextpnr's estimates after placement, not routed figures.

## Routing

router1 was far slower on these placements. After about 1,100 s of routing, seed 1 of the analytic placer had 324,640 arcs left at iteration 157,000, where seed 1 of the static placer had 162,495 left at iteration 399,000:

```
heap, seed 1:    157000 |    30798     126201 |  214   786 |    324640|       5.18    1096.42|
static, seed 1:  399000 |    82261     314566 |  399   597 |    162495|       3.90    1090.23|
```

Since the static placement itself had not routed in about 14,900 s, both runs were stopped at that point, and no routed figure exists. The picture `placement-dcecda2-heap-seed1.png` comes from a run of seed 1 with `--no-route`, which gave the same estimates. Every engine lies in three to five separate patches spread over the die (engine 0 red, 1 green, 2 blue, 3 orange), so the nets of one engine's loop cross the patches of the others, where the static placer kept engines 2 and 3 whole.

## Outcome

The placer is not what keeps the design from routing. The analytic placer gives a little more core and sram estimate, but half again as much wire and a router that got through 157,000 iterations where the static placement allowed 399,000 in the same time, so the static placer stays in the flow. The design has to shrink, or its engines have to become shorter in wire, before any placer can route it. The queue manager's full check taken from registers (runs/engine-ooc, run 10, a72ea88) came after these runs and saves about 380 TRELLIS_COMB in one engine synthesized alone, but the whole design packs into 81,721 TRELLIS_COMB (97.7%, `test-pack` at 2d88757), only 108 fewer, and it has not been placed in the device.
