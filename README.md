# perthite-tm

perthite-tm is the FPGA image of a tag-matching unit for an HPC network adapter, on a Lattice LFE5U-85F, speed grade 8, in the CABGA756 package. The adapter ASIC sends every message header and every posted or cancelled receive over a 20-lane inbound LVDS link. The unit keeps the MPI posted-receive and unexpected-message lists in four match engines, selected by a hash of the communicator context, and returns a 64-bit completion for each match over a 6-lane outbound link. Its assignments equal those of a plain sequential matcher that reads the inbound link in order.

The design is described in [the specification](doc/specification.rst), and what the ASIC and the board controller see is in [the interface document](doc/interface.rst). The pin and bank plan, the clock and reset plan and the floorplan are in `doc/pins.rst`, `doc/clocks.rst` and `doc/floorplan.rst`, and the timing budgets of the external interfaces in `doc/sram_timing.rst` and `doc/link_timing.rst`. The review of the plan and the test or run that covers each of its findings are in `doc/design_review.rst`, and the test plan is in `doc/test_plan.rst`.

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
| `make run-engine-spill` | one engine in Verilator, the spill cases of R6, R7 and S5 at full size through the event port, with planted runs |
| `make run-top-long` | the top-level testbench in Verilator at the rated load, the spill capacity and rate, and the long spill scenarios |
| `make run-spill-full` | the stale-chip cases R7 and S5 at full size at the pins, about two hours |
| `make coverage` | line coverage of the RTL over the top-level and unit testbenches |
| `make gate-smoke` | two scripted cases on the synthesized netlist and on the RTL, compared |
| `make ooc-engine`, `ooc-link`, `ooc-core`, `ooc-regs`, `ooc-sram` | each unit placed and routed alone, a third above its clock |
| `make pnr SEED=n`, `make pnr-seeds` | the whole device, one seed or four side by side |
| `make crossings-link` | routed delay of every clock crossing of a full-device run |

`build/` holds every generated file. Each stage keeps a hash of its inputs and is redone only when their content changes.

## Status

Figures name the commit of the run record or the result that produced them. Every run is recorded in `runs/`.

| Target | Figure | Source | State |
|---|---|---|---|
| Assignments equal a sequential matcher | engine testbench, 39,202 checks on all four engines in Icarus and 95,197 in Verilator (be41be5), every completion equal to the reference, with the slow-path queue's cases, posts appended while a search removes an entry behind a passed one or truncates at a bad pointer (append_during_removal), the status of a type 2 whose header had a corrected error, in the ring or on chip (unexpected_corrected), a stored header lost to a double-bit error while the side entry is full (unexpected_lost), posts around a header in overflow (overflow_batch_posts), the spill ring at 33,792 headers and a post at a full list with one lost entry; R6, R7 and S5 at full size through one engine's event port, 49,368 checks (1f0087a); top-level testbench, 85 scenario and case runs passing, among them the event list of append_during_removal (be41be5); at the pins capacity with 33,792 headers per engine and the long spill scenarios under resets, link loss, request order and compaction in Verilator | `test-engine`, `test-engine-verilator` and `test-top` in `.ci/run` at be41be5, `make run-engine-spill` at 1f0087a, at ed08d88 (49,371 passed, 0 failed) and at e2b9f1c (49,377 passed, 0 failed), `make run-top-long` at ed08d88 | met; latency cases of the engine testbench are listed misses (known issue 5) |
| Protocols model-checked before their RTL | link 6.4 M states in 39 s; engine with the slow-path queue of the present engine (`POLICY` 1), its searches walking the RAM list with the lone-search landing and posts passing a searching header, in two runs, 14.5 M states in 69 s and 5.2 M states in 32 s, with 18 planted faults of its rules each giving a counterexample; the plan's fixed-slot loop in two runs, 10.0 M and 4.4 M states, with its 18 planted faults; 47 runs in all, every one as expected. The slow-path model was written alongside its RTL, not before it, and it found a fault of the RTL, a post that passed a searching header in post reject, which is fixed | `make model` at 6b7c3ad, runs/model (`model: 47 passed, 0 failed`) | met, with the order noted |
| 32 M matches/s, one context on one engine | one million matches each: 41.2 M/s alternating, 44.8 M/s same key, 37.0 M/s with stale headers (R10); each receive posted 2 to 6 events ahead 36.0 M/s, 8 ahead 39.4 M/s (41.2 at ed08d88), 32 or 64 ahead 41.2 M/s (review row E20); 19.3 M/s with 32 receives for a tag that is never sent standing in the window (review row E4) | `make rate-engine` at 4963a97 and again at 81cc079 with the same figures, runs/engine-rate | met for alternating, same key, stale and every lead; open for row E4 (known issue 13) |
| 32 M matches/s at the pins, one context and spread over four engines | 32.00 M/s in both, 100,000 matches each, every header within 400 ns (max 314.3 ns in both); with each receive posted 2 to 6, 8, 32 or 64 events ahead 32.00 M/s, max 334.4 ns (lead 6, 327.0 ns at ed08d88); a 22 us search in one engine under that load (scenario longsearch, review row E3): every engine keeps 8.00 M matches/s, longest pause 180.0 ns, worst header 314.3 ns (the searching engine took no event for 18.3 us before 3db11e5) | `make run-top-long` at 4963a97 and at e2b9f1c with the same figures (44 passed, 0 failed), runs/top-rate | met |
| 1K headers on chip and 32K spilled per engine, about 10 M spilled headers/s | at the pins one engine stores 33,792 headers, returns the next two with overflow, resumes and matches every stored header in order; 10.34 M spilled headers/s over four engines with the SRAM bus busy 70.3% (9.64 and 9.92 M/s on two commits of the slow-path queue before the lone scan went straight to the search unit); R7 and S5 at full size at the pins, 32,768 pairs that wrap the ring and leave it empty, and 16,800 pairs behind a live ring head that start compaction once more than half the ring is deleted, both passing (390 and 247 ms simulated); scenario spillsmall in CI returns headers from all four rings | `make run-top-long` capacity and spillrate at 5d974f5 and again at e2b9f1c (10.34 M/s, 70.3%), `make run-spill-full` with the testbench of 2a36645, `test-top` spillsmall, runs/spill-pins | met, with a margin of 3.4% on the rate (known issue 6) |
| 400 ns pin to pin for a first-window header | 212.4 to 226.7 ns idle, by construction from the measured 205.7 to 220.0 ns and one more tx cycle; 16 back-to-back headers into one engine 394.2 ns at worst over 15 phases (240 headers); the envelope edge, 13 back to back then one per 25 ns, 393.4 ns in one engine and 373.3 ns over four; rated load 314.3 ns at worst; behind waiting misses, scans, cancels and resumes 312.4 ns at worst (scenario searchwait, ed08d88); behind a 2,000-entry search, with its receive becoming the 32nd live entry, 373.7 ns in scenario refillsearch (22.3 us before 3db11e5); in the engine testbench over the 11-cycle bound, in core cycles at the 90 MHz clock it models: behind a post that must scan while 960 headers, each after its own deep search, are still being stored, 260,821 cycles in Icarus and in Verilator (2.9 ms, about 7,000 times the 400 ns limit); 44 to 284 events behind a waiting post or resume, 6,432 to 7,727 cycles (71 to 86 us); behind a miss that waits for refill, 54 cycles (600 ns); behind 4, 8 and 16 posts into RAM, 12, 16 and 24 cycles (133 to 267 ns); behind five misses, 18 cycles (200 ns); behind a post that waits behind a post that scans, 14 cycles (156 ns); right behind the hit that frees a slot during a lone search, 14 to 17 cycles | `test-top` scenarios burst16, edge, edgespread, searchwait in `.ci/run` at 28b83a5, refillsearch at ed08d88, `make run-top-long` at 5d974f5, `make test-engine` and `make test-engine-verilator` at 81cc079, doc/spec/latency.rst | met in idle, burst, rated traffic and behind one waiting event; open in the cases of known issue 5 |
| Engine with queue manager at 120 MHz alone | with the append hold and the type 2 status: 82.91, 84.02, 84.98 and 83.92 MHz, 18,026 TRELLIS_COMB (run 41, 20503ed); the engine split into modules, logic equal to 5d021e3: 85.81, 72.62, 82.80 and 76.17 MHz, 17,951 TRELLIS_COMB and 46 DP16KD (run 40, 3dd4b48); 86.14, 83.60, 86.30 and 82.50 MHz, 17,922 TRELLIS_COMB (run 37, 5d021e3), with 3 to 126 endpoints per seed over 11.1 ns and 2,400 to 3,500 over 8.33 ns; 76.65, 82.27, 87.47 and 84.18 MHz (run 36, 81e8f58); 75.64, 68.83, 71.84 and 70.91 MHz with about 300 endpoints per seed over 11.1 ns (run 35, d7c553d); 83.05, 86.54, 70.86 and 80.41 MHz (run 34, 4eb21f9); 79.27, 74.95, 76.18 and 73.87 MHz (run 33, ed08d88); third fixed-slot engine 75.7 to 84.9 MHz, 22,129 TRELLIS_COMB (run 11, not merged and no longer in the repository) | `make ooc-engine`, runs/engine-ooc, runs 7 to 41 | not met after three attempts, best 87.47 MHz on one seed and a mean of 84.6 MHz (known issue 2) |
| Link receiver and transmitter at 200 MHz alone | 218.9 and 211.5 MHz, seed 1, with the lane windows as delayed turns and the carried CRC term in the receiver | `make ooc-link`, 66d8d33 | met |
| Dispatcher and arbiter at 120 MHz alone | 148.5 and 133.7 MHz, seed 1, the arbiter with one word from each engine offered to the completion merge (1,774 logic cells) | `make ooc-core`, 66d8d33 | met |
| Register block at 67 MHz alone | 127.1 MHz on seed 1 (125.5 to 129.3 MHz on four seeds at 6022319) | `make ooc-regs`, runs/regs-ooc, 66d8d33 | met |
| SRAM controller at 167 MHz alone | 194.4 MHz sram, 167.1 MHz core side (target 120), capture 359.7 MHz, with the spill data FIFOs in block RAM and the I/O registers in the I/O cells, as wired in the top level | `make ooc-sram`, 66d8d33; `pins-sram` in `.ci/run` at 83732ab | met |
| Every clock met in the full device, hold too, on four seeds | seven seeds routed before the spill path; the last, seed 2 of cf2e497: core 65.38, rx 91.30, tx 192.16 MHz against 90, 150, 150, ctrl and sram pass; over all seven core 65.07 to 71.56, rx 91.30 to 142.57, tx 139.51 to 192.16 MHz; with the spill path no seed has routed: without regions (68b79ed, 94.8%) router1 left 20,800 to 55,176 arcs after about 13,300 s, and with a region for each engine (ac55e27, 93.4%) core estimates after placement of 57.7 to 60.1 MHz and router1 left 28,318 to 43,419 arcs after about 10,350 s and was stopped; router2 diverged in both; the netlist of 6821fda at 96.7% placed with core estimates of 50.2 to 55.9 MHz and router1 left 116,725 to 132,467 arcs after about 6,500 s, router2 diverged again, and all were stopped; no hold figure (known issue 1) | `make pnr-seeds`, runs/pnr-sixth, runs/pnr-seventh, runs/pnr-tenth, runs/pnr-eleventh, runs/pnr-twelfth | open |
| Design fits the device | 80,653 of 83,640 logic cells (96.4%) and 200 of 208 EBR after packing at 81cc079, 80,293 (96.0%) at 15f8e7f, 80,576 (96.3%) at 4963a97, 80,840 (96.7%) at 4eb21f9, 81,116 (97.0%) at ed08d88 and 80,304 at 59a082b (the spread of mapping), with the lone-search landing; 78,084 (93.4%) at ac55e27, 78,220 (93.5%) at f6d210a, 78,164 at ea5280b, 79,252 (94.8%) at 68b79ed, against 86,136 (103.0%) and 176 EBR at b5957cb; the field upgrade (about 7,000 cells more) does not fit | `test-pack` in `.ci/run` at 81cc079, 15f8e7f, 4963a97, 4eb21f9, ed08d88, f6d210a and 28b83a5, `make pack` at 68b79ed, runs/area | met for the shipping image, open for the upgrade (known issues 3 and 6) |
| Every port has its pin and I/O standard | 102 ports on 132 pins, checked against the device database | `test-constraints`, doc/pins.rst, d8f2216 | met |
| Every clock crossing listed, synchronized and bounded in routed delays | listed in doc/clocks.rst, with the spill path's crossings; on seed 2 of cf2e497 15 of 20 pairs pass, ctrl to rx 6.85 ns against 6.67 ns (rx soft reset, copy added in 6ab9c95) and the four spill-path pairs absent from that netlist (known issue 8) | `flow/check_crossings.py`, runs/pnr-seventh | open |
| External interfaces have timing budgets | SRAM and both links, with assumed figures marked; the inbound sample point is not shown, because the delay lines sit at a fixed tap | doc/sram_timing.rst, doc/link_timing.rst, b096ed8 | SRAM and outbound met, inbound open |
| No unknown control output after reset | four-state run passes | `test-top-x`, `.ci/run` at 832c074 | met |
| Line coverage of 90% | 93.26% (2,558 of 2,743 lines) over the top-level and unit testbenches; the top-level testbench alone 90.73% (2,476 of 2,729), checked by the same target (93.15% and 90.72% at 27f4a7c) | `make coverage`, runs/coverage, e2b9f1c (RTL of 81cc079) | met |
| Smoke test on the synthesized netlist | two scripted cases, one of them with every window full, 27 checks each on netlist and RTL, logs equal; an inverted compare gate in engine 1's window caught | `make gate-smoke`, runs/gate-smoke, 21e8aef with the testbench repair, again 9 passed on 0ec0c34, on 27f4a7c and on e2b9f1c (RTL of 81cc079) | met |
| CI on a clean clone within 20 minutes | 1,033,669 checks passed, 0 failed, and 34 failing checks on the 6 listed latency lines of the engine tests in Icarus and Verilator (known issue 5), 8 min 57 s wall alone; 13 min 50 s at 81cc079 beside `make rate-engine`, 18 min 58 s at 15f8e7f beside an engine place-and-route run on four cores | `.ci/run` at be41be5 | met, with listed misses |
| Planted faults caught by CI | 4 of 4 active rows (one in the constraints); rows 2 and 3 left with their lines, row 5 does not build, rows 6 and 7 are equivalent | `test-mutation`, mutation/table.csv, 0f7ebdc | met |

## Known issues

Each item is a missed target, a failing test or a part not yet built, with its reason.

1. **The full device misses its clocks.** Seven runs have routed (router1, 7,376 to 14,733 s, runs/pnr-sixth and runs/pnr-seventh), the last on seed 2 of cf2e497 with the rx reset flops locked beside bank 6: core 65.38, rx 91.30 and tx 192.16 MHz against 90, 150 and 150, ctrl and sram passing. Over the seven, core reaches 65.07 to 71.56 MHz, rx 91.30 to 142.57 MHz and tx 139.51 to 192.16 MHz (met on five). The core clock is held by paths inside the engines, each with 2 to 6 ns of logic and 8 to 13 ns of routing across an engine's quarter of the die: a counting-filter block RAM read without its output register into the post decision, the queue manager's count into the posted list's pointer RAM, and the core reset into an engine's decision logic, with the engine's own loop behind them (item 2). The filter's zero test is now registered (7dfcc2c) and each engine takes the core reset through a flop of its own (2101c9c), which no routed run has shown yet. rx was held on that run by the inbound FIFO's write side, which the placer puts in the middle of the die beside the dispatcher that reads its RAM directly, so the path from the rx reset at the bank crossed the die into the FIFO's full and pointer logic (10.95 ns, 9.10 ns routing); 54b5c92 gives that side a reset flop of its own and selects full among compares made from registers, which no routed run has shown yet. None of the seven had the spill path. The eighth runs (runs/pnr-eighth, netlist of 54b5c92, 97% of the logic cells) placed on four seeds with estimates of 42.7 to 47.5 MHz for core, 100.7 to 140.2 for rx, 85.3 to 122.2 for tx and 83.5 to 107.9 MHz for sram, and router1 had 14,472 to 29,648 arcs left on every seed after about 14,900 s of routing, with the count nearly still, so they were stopped without a routed figure. The tenth runs (runs/pnr-tenth, netlist of 68b79ed, 94.8% of the logic cells after the area cuts) placed on four seeds with estimates of 44.0 to 50.3 MHz for core, 128.9 to 159.3 for rx, 137.8 to 156.5 for tx and 96.0 to 114.6 MHz for sram, and router1 had 20,800 to 55,176 arcs left after about 13,300 s, slowing to under 160 arcs a minute, so they too were stopped without a routed figure. Fitting was not enough: the engines' loop nets are too long for the router at this density, and two of the four engines were split by the placer. The eleventh runs (runs/pnr-eleventh, RTL of ac55e27, 93.4%) held each engine to a region of its own (item 10). They placed with core estimates of 57.7 to 60.1 MHz, and router1 had fewer arcs left than the tenth runs on three seeds of four at the same times (43,087 to 56,026 against 41,356 to 81,030 after 7,200 s), but still left 28,318 to 43,419 arcs after about 10,350 s, falling by about 5 a second, and were stopped, so they too give no routed figure. nextpnr-ecp5 reports no hold analysis, so no hold figure exists. router2 diverged on seed 1 in the seventh, eighth, tenth and eleventh runs (overuse falling to about 27,000, 54,854, 69,412 and 65,265 wires and then rising to over 51,000, 87,800, 116,875 and 121,863) and gave no routed figure, so router1 is kept. The twelfth runs (runs/pnr-twelfth, netlist of 6821fda with the lone-search landing, 96.7% of the logic cells) placed on four seeds with core estimates of 50.2 to 55.9 MHz, about 5 MHz under the eleventh, and router1 still had 116,725 to 132,467 arcs left after about 6,500 s of routing, two to three times as many as the eleventh runs at that time, so they were stopped. router2 diverged again after its fifth iteration, and its congestion map shows the overused wires spread over all four engine regions, with no single hot spot.
2. **The engine misses its 120 MHz out-of-context target after three attempts**, and the 90 MHz core clock is not shown either. The best figures are those of 5d021e3: 86.14, 83.60, 86.30 and 82.50 MHz on seeds 1 to 4 (runs/engine-ooc, run 37, mean 84.6 MHz, 17,922 logic cells), and the best single seed is 87.47 MHz (run 36, 81e8f58). The same logic split into modules (3dd4b48, 76 more cells after synthesis) gives 72.62 to 85.81 MHz, a mean of 79.4 MHz (run 40), so mapping alone moves the mean by about 5 MHz. The plan's loop with fixed window slots and an age matrix, built three times, reached at best 75.7 to 84.9 MHz with 21,301 logic cells (run 11) and was not merged, because four of it do not fit the device (item 3), so main keeps the shifting window with the plan's slow-path queue but without the shared stream (item 5). Until run 34 every run showed one worst path per seed, each with 2.5 to 4 ns of logic and 8 to 12 ns of routing, and each local fix moved it to another of the same length (runs 12 to 33, means of 71.9 to 78.5 MHz). Since run 35 `make ooc-engine` times every endpoint from the routed SDF (`flow/sdf_slack.py`). In run 35 about 300 endpoints per seed were over 11.1 ns and 2,300 to 3,500 over 8.33 ns, in 230 to 350 register groups. Most of those over 11.1 ns lay behind the removal of an entry from the RAM list, which read the window's 32-input room test and the queue manager's lost request in the same cycle. 81e8f58 and 5d021e3 take these and three more late decisions off those paths, and run 37 has 3 to 126 endpoints per seed over 11.1 ns. Still 2,400 to 3,500 endpoints per seed are over 8.33 ns, across every unit of the engine and in the loop's own C1 select, so 120 MHz would need registered interfaces between the window, the search unit, the list and the queue manager nearly everywhere. Registering the queue manager's full flags for a deep search's store test (run 39) failed the seed-2 random test and was dropped without its cause being found. The routed device gave the core clock 65.07 to 71.56 MHz before the spill path, and no netlist since has routed (item 1).
3. **The engine is larger than the plan and the field upgrade does not fit** (R13). One engine with its queue manager is 17,391 logic cells and 46 EBR alone (run 26, 3f9b598) against 11,500 to 13,500 cells and 33 EBR planned. Of its 13,873 LUT4 in the synthesis of the whole design (f6d210a), the window with its compare rows on LUT4 trees, the slow-path queue (about 800 LUT4 and 4 EBR) and the spill queue manager with its return groups (3,994 LUT4 alone against 2,500 planned) are the largest parts. The lone-search landing (ed08d88) adds 738 logic cells per engine alone (run 33), mostly the four compares of the batch posts with the searching header and the full entry in the walk's judged stage, and the whole design then packs into 81,116 logic cells (97.0%). One compare per post on its arrival into the event queue, kept as a flag until the next search starts, would save about three of the four compares, which was not tried. Nothing was cut to meet the estimate. A change that would have shared one context compare per slot was rejected (design review row T1), because it costs rate and latency when contexts interleave. The whole design packs into 78,220 of 83,640 logic cells (93.5%, f6d210a) and 200 of 208 EBR after the cuts of runs/area, so the field upgrade, a tenth more engine and queue-manager logic or about 7,000 cells, would need about 85,200 and does not fit, and only 8 EBR are left. With the lone-search landing (81,116 cells at ed08d88) it would need about 88,400. The third fixed-slot engine was 21,301 cells with the same queue manager, so the plan's loop cannot replace the present one until both shrink.
4. **The arrival envelope is narrower than the plan's.** A burst of 16 back-to-back first-window headers into one engine meets 400 ns (394.2 ns at worst over 15 phases, scenario burst16), but headers that follow a burst at one per 20 ns do not: a burst of 15 or 16 followed by that rate reached 407.7 ns before the registered outbound valid, and a burst of 12 over four engines followed by it 440.9 ns after 128 headers, because not every outbound frame is full. The interface document therefore states 13 back to back and then one per 25 ns (40 M headers/s) as the ASIC's envelope, against the plan's 16 and one per 20 ns. The transmitter's load now starts at registers, which costs one tx cycle, so the margin at the edge is 6.6 ns in one engine (393.4 ns), and an engine iteration one core cycle longer would break the envelope (doc/spec/latency.rst). Since ea5280b an iteration takes five cycles when a batch puts two posts into the window while at most four entries are posted, and since 3780330 while at most five are. The scenarios burst16, edge and edgespread still pass in CI (28b83a5), but the envelope has not been derived again for that case.
5. **Some first-window headers behind waiting events still miss the 400 ns limit.** The engine defers misses, scanning posts, cancels that miss the window and resumes to a slow-path queue, and window hits commit past them: scenario searchwait passes at the pins with 312.4 ns at worst behind every kind of waiting event (ed08d88), and the engine testbench gives 9 to 10 cycles behind one of them against the bound of 11. Since 3db11e5, in its present form since ed08d88, entries that the search of the only waiting header or cancel has passed land in the window during its walk, and posts that a searching header cannot take are appended at once while the RAM list holds 16 entries or more (doc/spec/engine.rst, Landing during a lone search), so scenario refillsearch passes at 373.7 ns (22.3 us before) and longsearch of make run-top-long passes with every engine at 8.00 M matches/s and 314.3 ns at worst (review rows E2 and E3). What remains is listed as a known miss on the latency line of three engine tests, with these figures against the bound of 11 cycles (at 81cc079, in Icarus and Verilator, core cycles at 90 MHz):

   * waiting_latency: a hit right behind a post that must scan the unexpected list while 960 headers of another context are still being stored takes 260,821 cycles in Icarus and in Verilator (2.9 ms, about 7,000 times the 400 ns limit), because each of those headers misses and is stored only after its own walk of the RAM list, every waiting miss searching alone (review row E4). A hit behind a post that waits behind such a scan, with 300 headers being stored, takes 14 cycles, and a hit behind five misses 18 cycles, because one event is deferred per iteration (review row E10).
   * slow_path_room: a hit 44 to 284 events behind a waiting post or resume is not seen in the event queue and waits for the 8,000-cycle search, 6,432 to 7,727 cycles (review row E13).
   * post_burst_latency: a hit behind 4, 8 or 16 posts into a non-empty RAM list takes 12, 16 and 24 cycles, and one behind a miss that waits for refill to fill the window from 8 entries 54 cycles (review row E21).

   Refill is still held while a second header or cancel waits, so a header whose receive becomes one of the first 32 live entries then waits for the searches, and so does one behind a walker that waits for a post's scan (review row E23); no scenario measures that at the pins. A header whose entry lands during a lone search takes 14 to 17 cycles right behind the hit that freed the slot, over the engine's bound of 11, although 373.7 ns at the pins. Under a steady stream of window hits the walk of a lone search stops to land entries, so the 1,968-entry search of longsearch took about 65 us instead of 22 us, and misses behind it wait that long. Window hits also stop behind waiting events while a waiting header could overflow the unexpected list or the posted list with its waiting posts is within eight of full, as the sequential rules need. The plan's shared stream pass, which offers each streamed entry to every waiting miss, is not built.
6. **The spill rate has a margin of 3.4% only and a full ring can stop the link for 10.7 ms.** Each queue manager keeps 1,024 headers on chip and 32,768 in its SRAM ring, with the deleted map, compaction, the request log, scans that go on into the ring and returns in groups of eight, and the SRAM controller is wired into the top level with its pins in the I/O cells. At the pins one engine stores 33,792 headers, returns the next two with overflow, resumes and matches every stored header in order, and four engines spill at 10.34 M headers/s with the SRAM bus busy 70.3% (make run-top-long at 5d974f5, runs/spill-pins). The rate needed the return groups (8.15 M/s with one return per SRAM round trip), and its margin over 10 M/s is small: about 7 of the roughly 18 cycles that a post costs its queue manager are spent waiting for the engine's next scan. The spill scenarios under resets (spillresetfull, spillcore), spillorder with 64 pairs, spillcompact and their plants pass in Verilator, and the stale-chip cases run at full size in the spill unit bench, through one engine's event port (make run-engine-spill) and at the pins (make run-spill-full, both passing with the testbench of 2a36645). A ring that is full with one deleted record near its head is costly: the next header waits until compaction has moved every record behind the hole, one SRAM round trip each, and in scenario spillcompact that took 10.7 ms (the header arrived at 1,942 us and was stored at 12,661 us), during which its engine took no event, its input FIFO filled and the link stopped for all four engines. Even at the SRAM's bandwidth such a move would take about 2 ms, so only compaction started before the ring is full, or a ring that needs no compaction to take a header, would remove the stop. The SRAM pin model's slow and fast corners were run by hand only, and no ECC error is injected at the pins while headers are spilled. With the ring full of headers of different keys, nearly every counter of a filter is above zero, so a post without wildcards that matches nothing scans the whole list and ring, about 99,000 cycles (1.1 ms), while its engine waits.
7. **Top-level coverage is only just above 90%.** The top-level testbench alone covers 2,423 of 2,671 lines (90.72%, 27f4a7c), and with the unit testbenches 93.15%. Among the coverage runs, the queue manager's compaction and its handling of ring records lost to double-bit errors are reached only by the spill unit bench, and the error log's ECC and overflow entries only by the register testbench. The long scenarios that compact the ring at the pins take more than two hours and are not part of the coverage run.
8. **Release runs not met**: no seed meets every clock (item 1), and no seed of the design with the spill path has routed (runs/pnr-eighth, runs/pnr-tenth and runs/pnr-eleventh), so no crossing check, hold figure or bitstream exists for it. With the rx reset flops locked beside bank 6 (c578617), the ctrl to rx crossing moved to the rx soft reset from the register block at the far edge, 6.85 ns against 6.67 ns on seed 2 of cf2e497; a locked local copy of it (6ab9c95, moved to a row with slices in 54b5c92, where row 58 had aborted the placer) was placed in the eighth runs but not routed. The crossing table lists the core, sram and capture pairs of the spill path, which no routed run has yet. The gate-level smoke test runs two scripted cases only. The second fills every window and caught one inverted compare gate, where the first had missed another, so it is no proof that every gate is seen. The spill log's block RAM drives the spill request data and its FIFO without an output register (bfdb31d). It feeds no decision, but no routed run has shown its delay.
9. **The engine model was written beside the slow-path RTL, not before it.** The engine Murphi model checks the present engine's slow-path queue (`POLICY` 1) and the plan's fixed-slot loop with the shared stream. The slow-path runs were made while the RTL was written, and they found the near-full rule (review row E14) before the RTL testbench did. The RTL's second RAM place, the direct hand-over of a lone deferral and the rule that a waiting post defers only with a hit behind it are not in the model, nor are headers 2 and 3 of a batch (the batch of the model holds three events with one post). The link model holds one link-control frame in flight. The slow-path model walks the RAM list one entry per step and contains the landing during a lone search and the posts that pass a searching header (ed08d88), with six planted faults of their rules. It leaves out the design's stops and resumes of the walk and the lost entries of review row E24, which rest on the engine testbench (test lone_search). It found one fault in the RTL: a post passing a searching header in post reject returned type 5 ahead of that header's type 6, and the RTL now holds such a post (4eb21f9). Its counterexample needs a full posted list and 33,792 stored headers, so its event list replays only the deferral path at full size, and no RTL test reaches the fixed case.
10. **Engine regions shorten the core paths but have not made the design route.** Since 90adb36 each engine with its queue manager is held to a quarter of the die, grown so that neighbours overlap (doc/floorplan.rst). The analytic placer, which the regions were planned for, stopped in its first legalisation with them, so the static placer is used, whose global placement ignores regions and whose legaliser and annealing keep them. On a placement of seed 1 one block RAM of engine 1 sat one column outside its region, which `flow/check_regions.py` reports, and we have not found why. With the regions every engine stays whole and the core estimate after placement rose from 44.0 to 50.3 MHz to 57.7 to 60.1 MHz, but the sram estimate fell from 96.0 to 114.6 MHz to 83.7 to 86.9 MHz, because the SRAM controller, free, gathers in the middle of the die with the other units (runs/pnr-eleventh). Regions for the SRAM controller and both links met every estimate but core, which fell to 46.7 MHz, and were not kept. One engine alone in a plain quarter routes at 71.4 to 82.2 MHz, the range of the unconstrained engine (runs/engine-ooc, run 28). The rx reset flops are locked to sites rather than held in a region, because a region for them left one flop outside it (runs/pnr-seventh).
11. **Assumed figures and the inbound sample point**: the link and SRAM budgets rely on ASIC, board and SRAM figures that are assumed and marked in `doc/link_timing.rst`, `doc/sram_timing.rst` and the interface document. None has been checked against a data sheet or a board. The inbound budget is open, because every lane's delay line sits at one fixed tap without calibration, and the edge clock's insertion delay that decides the sample point is not known.
12. **The inbound and outbound crossing FIFOs are read straight from their distributed RAM.** Inbound data is written in the rx domain at least two core cycles before the synchronized pointer lets the dispatcher read it, and outbound data in the core domain at least three tx cycles (20.0 ns) before the transmitter takes it into its frame image. nextpnr does not time the path from a distributed RAM's write to its read, so both margins are argued in the link section and not checked by the tools. The outbound read went this way with the streaming transmitter (67d36e3).
13. **Standing receives hold one context below 32 M matches/s.** With 32 receives standing in the window for a tag that is never sent, one engine takes 19.3 M matches/s in that context (test rate_standing, review row E4), because every header misses the window and deep-searches the list alone (make rate-engine at ea5280b and 3780330). The interface document states this limit on the rated load. Receives posted ahead of their headers meet the rate in the engine testbench and at the pins for leads of 2 to 6, 8, 32 and 64 (runs/engine-rate, runs/top-rate at 3780330). At the pins a lead of five failed at 31.50 M/s, with headers reaching 16.0 us, until 3780330 let both staying posts of a batch land in the window while at most five entries are posted, because paced batches that begin with a header see five posted there. That change costs a lead of six its 37.5 M/s in the engine testbench (now 36.0). It was not placed and routed, alone or in the device.
14. **A pointer error can leave RAM slots out of use below a full list** (review row E22). An uncorrectable error in a next pointer loses the entries behind it, and their slots stay out of use until a core reset, so the list can run out of slots while fewer than 2,048 entries are posted, and no outcome is specified for a post then. The loss is reported on the engine's error output and in the error log. Posts appended after a walk has read such a pointer, and before it truncates the list there a few cycles later, are lost with those entries and get no completion (test append_during_removal checks that only those are lost).
15. **A stored header lost in a ring return group is not reached by any engine test.** Test unexpected_lost flips two bits of a stored header, on chip or in the ring, and a post's scan then reports it lost while the search unit's side entry holds another completion, so the header waits in the search unit's register until the entry is free and each completion arrives once. A header that the queue manager finds lost while it returns a group from the ring to the chip is reached only by the queue manager's spill testbench, which has no search unit behind it.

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
