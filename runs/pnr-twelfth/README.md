# Twelfth full-device place and route: the lone-search landing at 96.7%

No full-device run had been made since the eleventh (RTL of ac55e27, 93.4% of the logic cells). These runs place and route the netlist synthesized from 6821fda, whose engines have the lone-search landing and the posts that pass a searching header (RTL of 4eb21f9), with `make pnr-seeds`: nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8`, `--placer static`, the committed constraints and `flow/pre_place.py` with the reset sites and the engine regions, router1 on seeds 1 to 4 side by side and router2 on seed 1 beside them, which now also writes its congestion map after every iteration (b8d9968). The pack gives 80,840 of 83,640 logic cells (96.7%) and 200 of 208 block RAMs.

## Placement

The static placer took 1,940 to 2,811 s per seed, against about 840 s in the eleventh runs. These are nextpnr's estimates after placement:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Eleventh runs |
|---|---|---|---|---|---|---|
| core | 90.00 | 55.91 | 50.17 | 51.83 | 54.99 | 57.72 to 60.05 |
| rx | 150.01 | 121.20 | 140.15 | 152.58 | 115.53 | 123.49 to 158.00 |
| tx | 150.01 | 168.04 | 140.13 | 150.85 | 145.18 | 143.88 to 157.98 |
| sram | 125.00 | 82.84 | 93.98 | 95.08 | 84.81 | 83.70 to 86.85 |
| ctrl | 50.00 | 89.79 | 104.64 | 99.69 | 105.46 | 85.51 to 107.79 |

`placement-6821fda-seed2.png` is a `--no-route` placement of seed 2 with the same options, which gave the same estimates. Every engine is whole and inside its region (`flow/check_regions.py` on that placement: 26,940 cells each, none outside), and the die has no free area left.

## Routing

router1 started with about 373,800 arcs per seed. Arcs left to route, from the router's progress lines:

| Routing time | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Eleventh runs |
|---|---|---|---|---|---|
| 3,600 s | 163,437 | 150,702 | 158,842 | 163,480 | 69,550 to 80,865 |
| last line, 5,800 to 6,700 s | 117,898 | 116,725 | 118,721 | 132,467 | 43,087 to 56,026 at 7,200 s |

```
seed 2: Info:     936000 |   298474     632900 |  484   514 |    116725|      11.59    6679.84|
```

Two to three times as many arcs were left as in the eleventh runs at the same time, so all four seeds were stopped at about 9,400 s of wall time without a routed figure. router2 on seed 1 brought its overuse down to 72,405 wires at its fifth iteration and then let it rise at every iteration, to 92,456 at the tenth, as on every earlier netlist, and it was stopped after 4,836 s.

```
Info:     iter=5 wires=1635826 overused=72405 overuse=75272 archfail=NA
Info:     iter=10 wires=1721589 overused=89150 overuse=92456 archfail=NA
```

The congestion map of its eighth iteration, summed over an 8 by 8 grid of the die, shows no single hot spot. The overused wires lie across all four engine regions, most in the upper and lower thirds of the die, where the engines' compare arrays and queue managers sit, and least in the middle band, where the regions overlap and the smaller units lie.

## Outcome

At 96.7% of the logic cells the design places in half an hour and does not route in a session with either router. The core estimate fell by about 5 MHz against the eleventh runs, although the engine alone was no slower (runs/engine-ooc, runs 33 and 34). No routed figure, crossing check, hold figure or bitstream exists for this netlist. What the device needs first is fewer logic cells: the engines alone grew by about 740 cells each with the lone-search landing, and the field upgrade needs about 7,000 more.
