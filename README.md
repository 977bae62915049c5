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
| `make gate-smoke` | a scripted case on the synthesized netlist and on the RTL, compared |
| `make ooc-engine`, `ooc-link`, `ooc-core`, `ooc-regs`, `ooc-sram` | each unit placed and routed alone, a third above its clock |
| `make pnr SEED=n`, `make pnr-seeds` | the whole device, one seed or four side by side |
| `make crossings-link` | routed delay of every clock crossing of a full-device run |

`build/` holds every generated file. Each stage keeps a hash of its inputs and is redone only when their content changes.

## Status

Figures name the commit of the run record or the result that produced them. Every run is recorded in `runs/`.

| Target | Figure | Source | State |
|---|---|---|---|
| Assignments equal a sequential matcher | engine testbench, 19,615 checks on all four engines in Icarus and 46,145 in Verilator, with the spill ring at 33,792 headers, the queue manager's full check compared with the exact sum at every decision and a post at a full list with one lost entry (lost_full); R6, R7 and S5 at full size through one engine's event port, 49,368 checks; top-level testbench, 63 scenario and case runs passing (spillreset with sram and rx resets and a frame-lane loss while headers are in the ring) and the two search-latency scenarios listed; at the pins capacity with 33,792 headers per engine and the long spill scenarios under resets, link loss, request order and compaction in Verilator | `test-engine`, `test-engine-verilator`, `test-top`, `.ci/run` at 628cf04, `make run-engine-spill` at 1f0087a, `make run-top-long` at b19d80b | met; latency cases of the engine testbench are listed misses (known issue 5) |
| Protocols model-checked before their RTL | link 6.4 M states in 39 s; engine with fixed window slots in two runs, 10.0 M states in 146 s and 4.4 M states in 124 s, 23 planted faults (18 in the engine) each give a counterexample; the fixed-slot engine is not built, and the present engine was checked by the earlier model (39.8 M states) | `make model`, runs/model, c364097 | met for the link, open for the engine (known issue 9) |
| 32 M matches/s, one context on one engine | one million matches each: 41.2 M/s alternating, 44.8 M/s same key, 38.4 M/s with stale headers (R10); 19.3 M/s with 32 receives for a tag that is never sent standing in the window (review row E4) | `make rate-engine`, runs/engine-rate, 1f0087a | met for the rated patterns, open for row E4 (known issue 13) |
| 32 M matches/s at the pins, one context and spread over four engines | 32.00 M/s in both, 100,000 matches each, every header within 400 ns (max 307.7 ns in both); a 22 us search in one engine under that load (scenario longsearch, review row E3) stops its engine for 22.2 us and fails | `make run-top-long`, runs/top-rate, b19d80b | met for the rated load, open for row E3 (known issue 5) |
| 1K headers on chip and 32K spilled per engine, about 10 M spilled headers/s | at the pins one engine stores 33,792 headers, returns the next two with overflow, resumes and matches every stored header in order; 10.34 M spilled headers/s over four engines with the SRAM bus busy 70.3%; R7 and S5 at full size at the pins, 32,768 pairs that wrap the ring and leave it empty, and 16,800 pairs behind a live ring head that start compaction once more than half the ring is deleted, both passing (390 and 247 ms simulated); scenario spillsmall in CI returns headers from all four rings | `make run-top-long` capacity and spillrate at b19d80b, `make run-spill-full` with the testbench of 2a36645, `test-top` spillsmall, runs/spill-pins | met, with a margin of 3.4% on the rate (known issue 6) |
| 400 ns pin to pin for a first-window header | 205.7 to 220.0 ns idle; 16 back-to-back headers into one engine 387.5 ns at worst over 15 phases (240 headers), 16 over four engines 360.6 ns; the envelope edge, 13 back to back then one per 25 ns, 386.7 ns in one engine and 366.6 ns over four; rated load 307.7 ns at worst (b19d80b); headers behind waiting searches miss it (scenarios searchwait and refillsearch, up to 22.3 us) | `test-top` scenarios burst16, mixed, edge, edgespread, searchwait, refillsearch, doc/spec/latency.rst, 67d36e3, 71df424 | met in idle, burst and rated traffic, open behind searches (known issue 5) |
| Engine with queue manager at 120 MHz alone | present engine with the purge walk 72.6 to 76.7 MHz on four seeds, 17,900 TRELLIS_COMB (run 12, 1f0087a), and 77.8 to 82.2 MHz without it (run 10, a72ea88); third fixed-slot engine 75.7 to 84.9 MHz on four seeds, 22,129 TRELLIS_COMB (run 11, 67c3fbf, not merged and no longer in the repository); before them: shifting window 72.6 to 79.7 MHz on four seeds before the spill path (8f7cdc9), 56.5 MHz on two seeds with it (99d1308, 17,818 logic cells); first fixed-slot engine 46.26 MHz with 34,314 logic cells; second fixed-slot engine 60.0 to 61.1 MHz on four seeds with 21,244 logic cells, 64.1 and 66.8 MHz with the spill map of 4fe6d80 | `make ooc-engine`, runs/engine-ooc, runs 7 to 12 | not met after three attempts, best 84.93 MHz (known issue 2) |
| Link receiver and transmitter at 200 MHz alone | 213.7 and 211.5 MHz, seed 1, with the crossing word written a cycle after beat 1 and the streaming transmitter | `make ooc-link`, 67d36e3 | met |
| Dispatcher and arbiter at 120 MHz alone | 148.5 and 127.6 MHz, seed 1, the arbiter with the first slot in its start word and the merge bypass (1,948 LUT4 against 1,316 before) | `make ooc-core`, 67d36e3 | met |
| Register block at 67 MHz alone | 127.1 MHz on seed 1 with the new status registers (125.5 to 129.3 MHz on four seeds at 6022319) | `make ooc-regs`, runs/regs-ooc, ee80f19 | met |
| SRAM controller at 167 MHz alone | 179.7 MHz sram, 138.5 MHz core side (target 120), capture 417.7 MHz, I/O registers in the I/O cells, as wired in the top level | `make ooc-sram pins-sram`, 58d0370 | met |
| Every clock met in the full device, hold too, on four seeds | seven seeds routed; the last, seed 2 of cf2e497 with the rx reset locked: core 65.38, rx 91.30, tx 192.16 MHz against 90, 150, 150, ctrl and sram pass; over all seven core 65.07 to 71.56, rx 91.30 to 142.57, tx 139.51 to 192.16 MHz; with the spill path (54b5c92, 97% of the logic cells) four seeds placed and none finished routing in about 4 h; no hold figure (known issue 1) | `make pnr-seeds`, runs/pnr-sixth, runs/pnr-seventh, runs/pnr-eighth | open |
| Design fits the device | with the spill path 81,353 of 83,640 logic cells (97.3%) and 160 of 208 EBR after packing (628cf04; 81,721 at 2d88757, 82,269 at 9c4fa7f before the change to the deleted map's walk); 81,193 (97%) on 54b5c92, which placed on four seeds and did not finish routing in about 4 h (runs/pnr-eighth) | `test-pack`, runs/pnr-eighth | packs, no room for the field upgrade (known issue 6) |
| Every port has its pin and I/O standard | 102 ports on 132 pins, checked against the device database | `test-constraints`, doc/pins.rst, d8f2216 | met |
| Every clock crossing listed, synchronized and bounded in routed delays | listed in doc/clocks.rst, with the spill path's crossings; on seed 2 of cf2e497 15 of 20 pairs pass, ctrl to rx 6.85 ns against 6.67 ns (rx soft reset, copy added in 6ab9c95) and the four spill-path pairs absent from that netlist (known issue 8) | `flow/check_crossings.py`, runs/pnr-seventh | open |
| External interfaces have timing budgets | SRAM and both links, with assumed figures marked; the inbound sample point is not shown, because the delay lines sit at a fixed tap | doc/sram_timing.rst, doc/link_timing.rst, b096ed8 | SRAM and outbound met, inbound open |
| No unknown control output after reset | four-state run passes | `test-top-x`, `.ci/run` at 628cf04 | met |
| Line coverage of 90% | 92.36% (2,260 of 2,447 lines) over the top-level and unit testbenches; the top-level testbench alone 90.09% (2,201 of 2,443), checked by the same target | `make coverage`, runs/coverage, b19d80b | met |
| Smoke test on the synthesized netlist | 25 checks on netlist and RTL, logs equal | `make gate-smoke`, runs/gate-smoke, 8f7cdc9 | met |
| CI on a clean clone within 20 minutes | 231,379 checks passed, 0 failed, and 52 failing checks in the eight listed misses (three engine tests in Icarus and in Verilator, two top-level scenarios, known issue 5), 6 min 42 s wall | `.ci/run` at 628cf04 | met, with listed misses |
| Planted faults caught by CI | 4 of 4 active rows (one in the constraints); rows 2 and 3 left with their lines, row 5 does not build, rows 6 and 7 are equivalent | `test-mutation`, mutation/table.csv, 0f7ebdc | met |

## Known issues

Each item is a missed target, a failing test or a part not yet built, with its reason.

1. **The full device misses its clocks.** Seven runs have routed (router1, 7,376 to 14,733 s, runs/pnr-sixth and runs/pnr-seventh), the last on seed 2 of cf2e497 with the rx reset flops locked beside bank 6: core 65.38, rx 91.30 and tx 192.16 MHz against 90, 150 and 150, ctrl and sram passing. Over the seven, core reaches 65.07 to 71.56 MHz, rx 91.30 to 142.57 MHz and tx 139.51 to 192.16 MHz (met on five). The core clock is held by paths inside the engines, each with 2 to 6 ns of logic and 8 to 13 ns of routing across an engine's quarter of the die: a counting-filter block RAM read without its output register into the post decision, the queue manager's count into the posted list's pointer RAM, and the core reset into an engine's decision logic, with the engine's own loop behind them (item 2). rx was held on that run by the inbound FIFO's write side, which the placer puts in the middle of the die beside the dispatcher that reads its RAM directly, so the path from the rx reset at the bank crossed the die into the FIFO's full and pointer logic (10.95 ns, 9.10 ns routing); 54b5c92 gives that side a reset flop of its own and selects full among compares made from registers, which no routed run has shown yet. None of the seven had the spill path. The eighth runs (runs/pnr-eighth, netlist of 54b5c92, 97% of the logic cells) placed on four seeds with estimates of 42.7 to 47.5 MHz for core, 100.7 to 140.2 for rx, 85.3 to 122.2 for tx and 83.5 to 107.9 MHz for sram, and router1 had 14,472 to 29,648 arcs left on every seed after about 14,900 s of routing, with the count nearly still, so they were stopped without a routed figure. The design must shrink before it can route (item 6). nextpnr-ecp5 reports no hold analysis, so no hold figure exists. router2 diverged on seed 1 in the seventh and the eighth runs (overuse falling to about 27,000 and 54,854 wires and then rising to over 51,000 and 87,800) and gave no routed figure, so router1 is kept.
2. **The engine misses its 120 MHz out-of-context target after three attempts**, and even the 90 MHz core clock. The best figure is 84.93 MHz (runs/engine-ooc, run 11, seed 4), from the third engine with fixed window slots and an age matrix, the plan's loop, which reaches 75.7 to 84.9 MHz on four seeds with 21,301 logic cells. Its worst path, on three seeds, takes an entry of the list stream from the list buffer through the 16 offer compares of the slow-path queue into the offer register, with about four fifths of the delay in routing, because the entry fans out across the queue. Cutting it needs an offer stage in the stream with the take a cycle later. That engine was not merged, because four of it do not fit the device (item 3), and the branch that held it (d611c88) is not in this repository any more, so only its run record remains. The first fixed-slot engine reached 46.26 MHz with 34,314 logic cells (run 8) and the second 60.0 to 61.1 MHz with 21,244 (run 9, also not merged and no longer in the repository). Main keeps the shifting window, which with the queue manager's full check taken from registers reaches 77.8 to 82.2 MHz on four seeds (run 10, a72ea88), against 57.8 to 62.4 MHz before, and 72.6 to 76.7 MHz with the purge walk at a full list (run 12, 1f0087a), which costs 219 LUT4 and moves the placement. Its worst paths run from a window valid bit through the list test and the refill decision into the posted list's pointer RAM, through the queue manager's job choice behind the free list's pointer decode, and from a filter block RAM read without its output register into the event queue. The routed device gives the core clock 65.07 to 71.56 MHz (item 1). The third fixed-slot engine passes every rate (37.5, 35.9, 33.6 and 37.5 M matches/s) and, at d611c88, refill_during_search, but keeps six failures of waiting_latency (item 5), and its top-level scenarios were not run.
3. **The engine is larger than the plan** (R13). With the full check from registers the present engine and its queue manager are 16,893 logic cells in a flat synthesis (run 10, a72ea88), and the third fixed-slot engine 21,301 (run 11). The purge walk at a full list (review row E11) adds 219 LUT4 per engine (1f0087a). Before that: 14,808 logic cells with its queue manager against 11,500 to 13,500 planned (8f7cdc9), and 36 EBRs against 33 (the free lists have block RAMs of their own). The match rows brought it down from 17,536 (design review row T2), and its compares on LUT4 trees still cost more than carry chains would, which do not route. Nothing was cut to meet the estimate. A change that would have shared one context compare per slot was reviewed and rejected (design review row T1), because it costs rate and latency when contexts interleave. With the spill path the engine and its queue manager are 17,818 logic cells alone (99d1308), the whole design packs at 98.4% of the logic cells (9c4fa7f), and the field upgrade (a tenth more engine and queue-manager logic, about 7,000 cells) no longer fits. The second fixed-slot engine is 21,244 cells with the same queue manager, so it cannot replace the present one until both shrink.
4. **The arrival envelope is narrower than the plan's.** A burst of 16 back-to-back first-window headers into one engine now meets 400 ns (387.5 ns at worst over 15 phases, scenario burst16), but headers that follow a burst at one per 20 ns do not: a burst of 15 or 16 followed by that rate reached 407.7 ns, and a burst of 12 over four engines followed by it 440.9 ns after 128 headers, because not every outbound frame is full. The interface document therefore states 13 back to back and then one per 25 ns (40 M headers/s) as the ASIC's envelope, against the plan's 16 and one per 20 ns. Its margin is 13.3 ns in one engine, so an engine iteration one core cycle longer would leave about 2 ns, and the envelope must be measured again after any change on the path (doc/spec/latency.rst).
5. **Headers queued behind a search are outside the 400 ns limit.** A window hit commits while a search is pending, but a header queued behind a window miss, a scanning post, a cancel that misses the window or a resume waits for the search, which takes one cycle per entry, and refill is held while a deep search runs. The engine testbench checks the plan's rule that such headers commit within six idle cycles and one iteration (11 cycles): test r8_latency gives 14 cycles behind a scan, test waiting_latency up to about 590 cycles behind a second miss, a waiting post, a resume or several misses, and test refill_during_search about 1,950 cycles for a header whose receive becomes the 32nd live entry during a 2,000-entry search (review row E2). All three are listed misses of test-engine and test-engine-verilator. At the pins the same holds: in scenario searchwait first-window headers behind a second miss, a post behind a scan or a miss, a cancel behind a miss or a resume behind a miss take 1.5 to 3.4 us (worst 3,380.5 ns), and in scenario refillsearch the header whose receive becomes entry 33 during a 2,000-entry search takes 22.3 us (review row E2); both are listed misses of test-top. Scenario longsearch of make run-top-long (review row E3) shows a 22 us search stopping its engine for 22.2 us, and the completions it then releases push headers of the other three engines to 512 to 539 ns. The fixed-slot engine that lets window hits pass waiting events is not on main (item 2), and the interface document states the limit on the envelope. The second and third ones pass r8_latency and refill_during_search but keep six failures of waiting_latency (12 and 13 cycles behind a post behind a waiting cancel and behind five misses, and four cases in which 300 or 960 headers that each need a deep search are still being stored), and the top-level scenarios were not run on them.
6. **The spill path fills the device, clears its rate by 3.4% only and can stop the link for 10.7 ms.** Each queue manager keeps 1,024 headers on chip and 32,768 in its SRAM ring, with the deleted map, compaction, the request log, scans that go on into the ring and returns in groups of eight, and the SRAM controller is wired into the top level with its pins in the I/O cells. At the pins (make run-top-long at b19d80b, runs/spill-pins) one engine stores 33,792 headers, returns the next two with overflow, resumes and matches every stored header in order, and four engines spill at 10.34 M headers/s with the SRAM bus busy 70.3%. The rate needed the return groups (8.15 M/s with one return per SRAM round trip), and its margin over 10 M/s is small: about 7 of the roughly 18 cycles that a post costs its queue manager are spent waiting for the engine's next scan. With the return groups a queue manager is 3,994 LUT4 alone (1,478 before the spill path, 2,500 planned), and the design packs into 81,353 of 83,640 logic cells (97.3%, 628cf04), which leaves no room for the field upgrade and did not route in about 4 h on any of four seeds (item 1). The spill scenarios under resets (spillresetfull, spillcore), spillorder with 64 pairs, spillcompact and their plants pass in Verilator (make run-top-long at b19d80b), and the stale-chip cases run at full size in the spill unit bench, through one engine's event port (make run-engine-spill) and at the pins (make run-spill-full, both passing with the testbench of 2a36645). A ring that is full with one deleted record near its head is costly: the next header waits until compaction has moved every record behind the hole, one SRAM round trip each, and in scenario spillcompact that took 10.7 ms (the header arrived at 1,942 us and was stored at 12,661 us), during which its engine took no event, its input FIFO filled and the link stopped for all four engines. Even at the SRAM's bandwidth such a move would take about 2 ms, so only compaction started before the ring is full, or a ring that needs no compaction to take a header, would remove the stop. The SRAM pin model's slow and fast corners were run by hand only, and no ECC error is injected at the pins while headers are spilled. With the ring full of headers of different keys, nearly every counter of a filter is above zero, so a post without wildcards that matches nothing scans the whole list and ring, about 99,000 cycles (1.1 ms), while its engine waits.
7. **Top-level coverage is only just above 90%.** The top-level testbench alone covers 2,201 of 2,443 lines (90.09%, b19d80b), and with the unit testbenches 92.36%. Among the coverage runs, the queue manager's compaction and its handling of ring records lost to double-bit errors are reached only by the spill unit bench, and the error log's ECC and overflow entries only by the register testbench. The long scenarios that compact the ring at the pins take more than two hours and are not part of the coverage run.
8. **Release runs not met**: no seed meets every clock (item 1), and no seed of the design with the spill path has routed, so no crossing check, hold figure or bitstream exists for it. With the rx reset flops locked beside bank 6 (c578617), the ctrl to rx crossing moved to the rx soft reset from the register block at the far edge, 6.85 ns against 6.67 ns on seed 2 of cf2e497; a locked local copy of it (6ab9c95, moved to a row with slices in 54b5c92, where row 58 had aborted the placer) was placed in the eighth runs but not routed. The crossing table lists the core, sram and capture pairs of the spill path, which no routed run has yet. The gate-level smoke test runs one scripted case only, and an inverted gate in an engine's compare row was not caught by it.
9. **The engine model describes the fixed-slot loop, which is not on main.** The engine Murphi model was changed to fixed slots, the slow-path queue and the shared stream (c364097). The present engine was checked by the earlier model of the shifting window (39.8 M states, runs/model), whose counterexamples still run as test cases, and headers 2 and 3 of a batch are in neither model (the batch of the new model holds three events with one post). The link model holds one link-control frame in flight.
10. **Floorplan regions are not used.** The static placer gave each engine about a quarter of the die at 81% of the logic cells (runs/pnr-fifth), but at 97% it split engines 0 and 1 into two parts each (runs/pnr-eighth), and no region constraint has been tried for the engines. A region for the four rx reset flops (X2 to X5, Y60 to Y64) was tried on one seed with the static placer and left one flop at X6/Y59, outside it, so those flops are locked to sites instead (runs/pnr-seventh). As far as we read nextpnr's source, the static placer's global placement does not take region constraints, so engine regions would need the slower default placer.
11. **Assumed figures and the inbound sample point**: the link and SRAM budgets rely on ASIC, board and SRAM figures that are assumed and marked in `doc/link_timing.rst`, `doc/sram_timing.rst` and the interface document. None has been checked against a data sheet or a board. The inbound budget is open, because every lane's delay line sits at one fixed tap without calibration, and the edge clock's insertion delay that decides the sample point is not known.
12. **The inbound and outbound crossing FIFOs are read straight from their distributed RAM.** Inbound data is written in the rx domain at least two core cycles before the synchronized pointer lets the dispatcher read it, and outbound data in the core domain at least two tx cycles (13.3 ns) before the transmitter takes it into its frame image. nextpnr does not time the path from a distributed RAM's write to its read, so both margins are argued in the link section and not checked by the tools. The outbound read went this way with the streaming transmitter (67d36e3).
13. **With 32 receives standing in the window for a tag that is never sent, one engine takes 19.3 M matches/s in that context** (make rate-engine at 1f0087a, test rate_standing, review row E4), against the rated 32 M. Every header then misses the window and deep-searches the list alone, because the present engine has no shared streaming pass for waiting misses. The interface document states this limit on the rated load.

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
