# perthite-tm

perthite-tm is the FPGA image of a tag-matching unit for an HPC network adapter, on a Lattice LFE5U-85F, speed grade 8, in the CABGA756 package. The adapter ASIC sends every message header and every posted or cancelled receive over a 20-lane inbound LVDS link. The unit keeps the MPI posted-receive and unexpected-message lists in four match engines, selected by a hash of the communicator context, and returns a 64-bit completion for each match over a 6-lane outbound link. Its assignments equal those of a plain sequential matcher that reads the inbound link in order.

The design is described in [the specification](doc/specification.rst), and what the ASIC and the board controller see is in [the interface document](doc/interface.rst). The pin and bank plan, the clock and reset plan and the floorplan are in `doc/pins.rst`, `doc/clocks.rst` and `doc/floorplan.rst`. The review of the plan and the test or run that covers each of its findings are in `doc/design_review.rst`, and the test plan is in `doc/test_plan.rst`.

## Test command

```
make ci
```

This is what `.ci/run` calls on a clean checkout. It lints the whole RTL with Verilator, runs every unit testbench, the engine testbench against the sequential reference model, the top-level testbench at the pins, the planted-fault runs, the document and constraint checks, and synthesizes the whole design with `synth_ecp5` and packs it with `nextpnr-ecp5 --pack-only`. It closes with one line `N passed, N failed`. A failure passes only when its check is listed in `flow/known_misses.txt`, and each listed check is also in the known issues below. Yosys, nextpnr-ecp5, ecppack, Icarus Verilog, Verilator and the Trellis database come with the machine image; `.ci/run` installs the rest with apt-get.

Full-size runs are make targets outside CI, and `make full` runs all of them:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models and their planted faults (rumur, apt package) |
| `make rate-engine` | one engine in Verilator, one million matches per traffic pattern |
| `make run-top-long` | the top-level testbench in Verilator at the rated load |
| `make ooc-engine`, `ooc-link`, `ooc-core`, `ooc-regs`, `ooc-sram` | each unit placed and routed alone, a third above its clock |
| `make pnr SEED=n`, `make pnr-seeds` | the whole device, one seed or four side by side |
| `make crossings-link` | routed delay of every clock crossing of a full-device run |

`build/` holds every generated file. Each stage keeps a hash of its inputs and is redone only when their content changes.

## Status

Figures name the commit of the run record or the result that produced them. Every run is recorded in `runs/`.

| Target | Figure | Source | State |
|---|---|---|---|
| Assignments equal a sequential matcher | engine testbench, 12,835 checks on all four engines; top-level testbench, 33 of 36 runs, the other three failing only on latency | `test-engine` at cd50180, `test-top` at ae66a51 | met |
| Protocols model-checked before their RTL | link 6.4 M states in 43 s, engine 39.8 M states in 145 s, 13 planted faults each give a counterexample | `make model`, runs/model, efdfd36 | met |
| 32 M matches/s, one context on one engine | 41.2 M/s alternating, 44.8 M/s same key, 38.4 M/s with stale headers (R10) | `make rate-engine`, runs/engine-rate, cd50180 | met for one engine |
| 32 M matches/s at the pins, spread over four engines | not run | `make run-top-long` | open |
| 400 ns pin to pin for a first-window header | 314 to 326 ns idle; a burst of 16 reaches 540.6 ns | `test-top`, doc/spec/latency.rst, c812adf | open |
| Engine with queue manager at 120 MHz alone | best 75.2 MHz routed (before the area work), not routed after it | `make ooc-engine`, runs/engine-ooc, 648ea57 and cd50180 | open |
| Link receiver and transmitter at 200 MHz alone | 225.8 and 216.4 MHz | `make ooc-link`, runs/link-ooc, 28fef47 | met |
| Dispatcher and arbiter at 120 MHz alone | 139.1 and 139.8 MHz (worst seed 130.0) | `make ooc-core`, runs/core-ooc, 0b800e5 | met |
| Register block at 67 MHz alone | 125.5 to 129.3 MHz | `make ooc-regs`, runs/regs-ooc, 6022319 | met |
| SRAM controller at 167 MHz alone | 193.5 MHz, I/O registers in the I/O cells | `make ooc-sram pins-sram`, runs/sram-ooc, 02c65c1 | met |
| Every clock met in the full device, hold too, on four seeds | placed on three seeds, not yet routed | `make pnr-seeds`, runs/pnr-second | open |
| Design fits the device | 88,624 logic cells of 83,640 before the area work; 79,730 (95.3%) and 73,333 LUT4 (87.7%) after it | runs/pnr-first, runs/pnr-second, `test-pack` at 14711ed | met: packs and places |
| Every port has its pin and I/O standard | 102 ports on 132 pins, checked against the device database | `test-constraints`, doc/pins.rst, d8f2216 | met |
| Every clock crossing listed, synchronized and bounded in routed delays | listed in doc/clocks.rst; checker ready, no full-device routing yet | `flow/check_crossings.py` | open |
| External interfaces have timing budgets | SRAM budget with assumed figures; link figures assumed in the interface document | doc/sram_timing.rst, doc/interface.rst | SRAM met, links open |
| No unknown control output after reset | four-state run passes | `test-top-x`, c812adf | met |
| Line coverage of 90%, gate-level smoke test | not built | | open |
| CI on a clean clone within 20 minutes | 156,397 checks passed, 0 failed, 3 known misses, 7 min 6 s wall | `.ci/run` at ae66a51 | met |
| Planted faults caught by CI | 4 of 4 (one in the constraints) | `test-mutation`, mutation/table.csv | met |

## Known issues

Each item is a missed target, a failing test or a part not yet built, with its reason.

1. **The full device has not been routed.** The first run did not fit: four engines of about 19,700 logic cells each put the design at 88,624 of 83,640 cells (runs/pnr-first). The engine was then brought to 16,047 cells, and the design now packs at 95.3% of the logic cells and places on three seeds (runs/pnr-second). Routing was still running when this was written. So no clock of the full device has a routed frequency, no hold figure exists, no crossing delay has been checked in the routed design and there is no placement picture of the whole unit. At 95% of the logic cells there is no room left for the field upgrade.
2. **The engine misses its 120 MHz out-of-context target**, and even the 90 MHz core clock. The best routed figure is 75.2 MHz (runs/engine-ooc, run 4). Every loop stage still holds ten to fourteen levels of logic over nets that span the window, and about three quarters of each path is routing. The area work on the compare array did not help timing. Closing it needs either a fifth cycle in each iteration (by construction 36 M matches/s, above the 32 M/s target) or a deeper restructuring of the commit stage; both change the loop that the engine model checked and need the design review first.
3. **The engine is larger than the plan** (R13): 16,047 logic cells with its queue manager against 11,500 to 13,500 planned, and 36 EBRs against 33 (the free lists have block RAMs of their own). Nothing was cut to meet the estimate. The remaining candidates are listed in runs/engine-ooc.
4. **The 400 ns limit is missed for a burst of 16 first-window headers** (test-top scenarios mixed, single and stall; known misses). A lone header takes 314 to 326 ns at the pins against the plan's 294 ns, because the engine takes eleven core cycles and the receiver's CRC takes one rx cycle more since it was split for timing. During a burst the first outbound frames carry one or two completions, so each completion costs up to 27 ns of link time instead of 20 ns. The details are in the specification's Latency section.
5. **Headers queued behind a search are outside the 400 ns limit.** A window hit commits while a search is pending, but a header queued behind a window miss, a scanning post, a cancel that misses the window or a resume waits for the search, which takes one cycle per entry. The interface document states this limit on the envelope.
6. **The spill path is not built** (R6, R7, S5). The SRAM controller is built and tested alone (test-sram, pins-sram), but the queue managers' ring, deleted map, compaction and in-transit buffers are not, and the controller is not wired into the top level. Until then each engine stores 1,024 unexpected headers, the SRAM pins are held idle and the unexpected capacity is not the required 1K on chip plus 32K spilled per engine.
7. **Rates at the pins are not measured.** `make run-top-long` (Verilator, rated load in one context and spread over four engines) was not run on the RTL; the 32 M matches/s figures above are from one engine driven at its event port.
8. **Release runs are not built or not run**: line coverage of the testbenches (target 90%), the gate-level smoke test on the synthesized netlist, place and route on four seeds, and the routed crossing check on the full device.
9. **The engine's rules beyond the model**: headers 2 and 3 of a batch are not in the engine model (its batch holds two events), so their conflict replay is covered by the engine testbench only. The link model holds one link-control frame in flight. The refill wait of a miss (see the engine section's Loop stages) was added after the model was checked, so that it always ends is argued from the refill rules and covered by the testbenches, not model-checked.
10. **Floorplan regions are not used**, and no room is reserved yet for the field upgrade (a tenth more engine and queue-manager logic), because the design has not been placed once.
11. **Register map gaps**: the transmitter's word error, the receiver's overrun and lane status, the dispatcher's buffer level, the arbiter's unacknowledged count and the engines' overflow and post-reject flags reach no register (doc/clocks.rst and the lint waivers list them).
12. **Assumed figures**: the link timing relies on ASIC figures that are assumed in the interface document (clock centring, skew, ppm, replay timer, board delay), and the SRAM budget on assumed SRAM and board figures. None has been checked against a data sheet or a board.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | synthesizable Verilog: `top`, `link`, `core` (dispatcher, arbiter), `engine`, `sram`, `regs`, `common` |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `tb/` | testbenches and the sequential reference model (`tb/ref`) |
| `model/` | Murphi models of the inbound link and the engine loop |
| `constraints/` | pin, I/O standard and clock constraints |
| `flow/` | synthesis, place-and-route and report scripts, and the CI checks |
| `mutation/` | the planted-fault table and the script that draws and runs it |
| `tests/cases/` | test inputs written here |
| `runs/` | records of the runs that decided something |
| `doc/` | specification, interface, pins, clocks, floorplan, review and test plan |
