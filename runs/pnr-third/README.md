# Third full-device place and route

The whole design at commit f5e18d6 (the RTL of ae66a51), synthesized and packed by `make pack`, then placed and routed by hand with the same netlist and constraints as `make pnr-seed-N`. We ran three configurations side by side, then studied one engine alone to find out why none of them routed.

## Utilization after packing

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB (logic cells) | 79,870 | 83,640 (95.5%) |
| LUT4 | 73,473 | 83,640 (87.8%) |
| TRELLIS_FF | 30,913 | 83,640 (37%) |
| DP16KD | 152 | 208 |
| EHXPLLL | 3 | 4 |
| TRELLIS_IO | 102 ports on 132 pins | 365 |

## Placement

Every configuration placed and legalised the design. The figures are nextpnr's estimates after placement, in MHz.

| Run | Placer | Placement time | core (90) | rx (150) | tx (150) | ctrl (50) | sram (125) |
|---|---|---|---|---|---|---|---|
| A, seed 1 | static, then simulated-annealing refinement | 1,404 s of refinement after about 10 min of global placement | 41.7 | 119.1 | 136.8 | 103.8 | 366.7 |
| B, seed 2 | HeAP with `--parallel-refine` | 872 s HeAP, 590 s refinement | 38.8 | 89.9 | 151.2 | 122.8 | 896.9 |
| C, seed 3 | static | about 25 min | not read | | | | |
| D, seed 1 | HeAP with `--parallel-refine`, `--no-route` | about 25 min | 38.8 | 132.4 | 158.3 | 122.8 | 896.9 |

`--parallel-refine` is used only after HeAP. After the static placer nextpnr still runs the single-threaded annealer. `placement-heap-seed1.png` shows run D. The four engines (red, green, blue, orange) fill the die and run into each other, and the receiver (purple) sits at the left edge next to its pins.

## Routing did not converge

router2 was used in A, B and C. Its count of overused wires fell for three or four iterations and then rose again:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| A, overused wires | 149,338 | 116,505 | 101,766 | 100,302 | 105,324 | 111,217 | 120,032 | 129,637 |
| B | 165,044 | 139,152 | 132,773 | 139,548 | | | | |
| C | 150,485 | 117,876 | 104,819 | 104,330 | | | | |

Each iteration took five to eight minutes. We stopped the three runs once the counts were rising. Run D was then routed from its placed netlist with router1 (`--no-pack --no-place`). It had 360,791 arcs to route, and after 89 minutes 327,046 were still unrouted while the last thousand arc routes had taken 125 s, so we stopped it.

## Cause: the compare array does not route at the density it is placed at

To separate the engine from the rest of the device, we placed one engine alone with `--out-of-context` (static placer, seed 1, 58.6 MHz estimated) and routed it with router2 and `--router2-heatmap`. The engine had the whole die to itself and still did not route:

| Iteration | 1 | 3 | 5 | 8 | 11 | 15 | 20 | 24 |
|---|---|---|---|---|---|---|---|---|
| overused wires | 29,197 | 12,917 | 7,749 | 5,643 | 5,213 | 6,218 | 7,231 | 9,101 |

router1 does better on the same engine. The out-of-context run of `make ooc-engine` (seed 1, static placer, router1) still had 10,588 arcs left after 40 minutes but finished after 58 minutes, at 61.0 MHz against 120. It needed 312,512 arc routes for 78,572 arcs.

The heatmap gives the reasons:

- In iteration 2, 46% of the overused wires are the tile-local wires that feed slice inputs (nextpnr's wire type NONE) and 25% are V02. The compare array packs two LUTs of a carry cell into each slice, and all eight of their inputs are different signals (two key bits from the slot and two from the batch per LUT). A tile full of such slices needs more distinct inputs than its input multiplexers can bring in.
- After 11 iterations the most congested nets are all `batch_key` bits, with 33 to 36 congested wires each. Each of the 288 batch-key bits drives one compare in each of the 32 slots.
- In iteration 2 the most congested single net was nextpnr's ground net, `$PACKER_GND_NET`, with 392 wires. In the full design it had 11,984 sinks: 6,048 distributed-RAM read-address inputs, 1,512 distributed-RAM write inputs and 4,240 carry-cell inputs. nextpnr folds constant inputs of plain LUTs into their INIT, but it routes every low input of a carry cell or a distributed RAM from one driver.

Before the area work (runs/engine-ooc), the compares were LUTs followed by AND trees, and the engine routed alone in about 7 minutes. The carry chains saved about 800 logic cells per engine, but they removed the AND-tree LUTs that spread the compare LUTs out.

## Fixes tried

| Change | One engine alone, fewest overused wires | Kept |
|---|---|---|
| none | 5,213 (iteration 11), then rising | |
| low inputs of carry cells and distributed RAMs tied high (`flow/tie_constants.py`, 2,843 carry-cell and 756 RAM pins per engine) | 7,036 (iteration 9), then rising | yes |
| the tie, plus four copies of the batch-key registers, each feeding eight slots | 10,593 (iteration 8), then rising | no |
| HeAP with `--placer-heap-beta` 0.5 and 0.7 | 13,937 (iteration 5) on both, so the option had no effect | no |
| compares as LUTs and AND trees (the simulation form of `tm_compare_chain` synthesized, the tie kept) | 953 (iteration 21), then rising to 1,600 by iteration 39 | no |

The LUT form of the compares routes far better, but it costs about 3,550 logic cells more per engine in this synthesis (16,999 LUT4 and 829 carry cells against 7,290 and 3,901), which four engines cannot afford, and router2 still did not converge. Its placement estimate was 66.9 MHz against 58.6 MHz for the chains.

The tie removes the ground net (proved equal cell by cell in `test-flow`) and is kept because the net serves no purpose. It did not make the engine routable. The key copies make the nets shorter, but they add 864 flip-flops per engine and give the router more to do, so they made things worse and were taken out again.

## What follows

router2 does not route the engine even when it is alone on the die, and router1 needs an hour for it.

Four engines at 95% of the logic cells are far harder, so we do not expect any setting of the flow to route the present design within a working day. The committed flow (`make pnr-seed-N`: static placer, router1, on commit d135d26, which is the RTL of f5e18d6 with the tie) was started again on seeds 1 and 2 to find out. Placement estimates were 44.8 and 36.9 MHz for core, 137.4 and 67.1 MHz for rx, 131.2 and 125.0 MHz for tx. After 55 minutes of routing, seed 1 still had 221,164 of 357,699 arcs unrouted and seed 2 276,288, and both were losing about 900 unrouted arcs a minute, so neither would finish within the working session. They were still running when this record was written.

The array itself is fixed by the requirement, which has each engine compare four headers against 32 entries at once, so its 4,992 two-bit compares per engine stay. What can change is the cell structure around them and the room the placer has. The compares on LUTs with AND trees routed alone in 7 minutes, and they cost about 800 logic cells per engine more than the chains. The next step is therefore to put the compares back on LUTs and take at least 4,000 logic cells per engine out of the rest, where the loop and searches (5,659 cells) and the pick and handle reads are the largest parts beside the array. That is engine design work and has not been started.

## Not checked

No clock of the full device has a routed figure. Hold, the routed crossing delays (`make crossings-link`) and the bitstream were not reached. Run C's placement estimates were not read before the run was stopped.
