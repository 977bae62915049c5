# Line coverage of the RTL

`make coverage` builds the top-level testbench with tm_top in Verilator with `--coverage-line` and runs every scenario and case of test-top at the CI sizes (12 scenarios with 400 events, 24 event lists and scripted link cases). It also builds the unit testbenches of the core, engine, link, register and SRAM units and the engine testbench, each with the settings of its own CI target, and runs them the same way. verilator_coverage merges the 62 data files, and `flow/coverage_report.py` reads the merged lcov file and counts the lines of `rtl/` only. The simulation models in `sim/`, the testbenches and the reference model are left out. The check fails below 90%, when a run writes no coverage data, when a file of `rtl/` is in no build, and when a file with procedural code has no data. The result is `build/results/coverage.txt`.

## How a line is counted

Verilator puts a line coverage point on every block of procedural code. That is the body of each `always` and `initial` block, each arm of an `if` or `case`, and the statements of a function, and it adds branch points for the two ways of an `if`. verilator_coverage writes one lcov `DA` record for every source line that carries a point, with the count of the points on it. We count those lines, and a line is covered when its count is at least one, so at least one statement on it was executed. A line whose statements ran but one of whose branches was never taken still counts as covered. Those lines are listed separately as "Branch missed".

Continuous assignments and module instances carry no point. Five files hold nothing else, so they have no lines to count and are listed as such: tm_compare_chain (tm_key_compare since 841588c), tm_select_chain, link_rx_phy, link_tx_phy and tm_clocks. The report checks that each of them is read by a build and has no `always`, `initial`, `function` or `task`. Their logic is exercised through the modules that read their outputs, but line coverage cannot show it.

## Results

Merged over every run, 1,732 of 1,812 lines are covered (95.6%), and the check passes (`coverage: 63 passed, 0 failed`). These figures are from commit f5e18d6, before the fixes described at the end. The run was repeated on commit e3e6361, with the compares on LUT4 cells (`tm_key_compare` has no line points, like the chain it replaced) and the new status registers: 1,811 of 1,893 lines (95.67%), `coverage: 63 passed, 0 failed`, 17 min 27 s on a machine busy with four place-and-route runs. On commit 8f7cdc9, whose engines keep a match row per queued event, it gave 1,837 of 1,919 lines (95.73%), `coverage: 63 passed, 0 failed`.

| File | Lines | Covered | Coverage | Branch missed |
|---|---|---|---|---|
| rtl/common/async_fifo.v | 65 | 65 | 100.0% | 1 |
| rtl/common/crc16_ccitt.v | 18 | 0 | 0.0% | 0 |
| rtl/common/pulse_sync.v | 10 | 10 | 100.0% | 0 |
| rtl/common/reset_sync.v | 5 | 5 | 100.0% | 0 |
| rtl/common/secded_decode.v | 17 | 0 | 0.0% | 0 |
| rtl/common/secded_encode.v | 27 | 0 | 0.0% | 0 |
| rtl/common/sync_bit.v | 7 | 7 | 100.0% | 3 |
| rtl/core/tm_arbiter.v | 75 | 75 | 100.0% | 5 |
| rtl/core/tm_bypass_fifo.v | 30 | 29 | 96.7% | 1 |
| rtl/core/tm_completion_merge.v | 20 | 20 | 100.0% | 1 |
| rtl/core/tm_core_ram.v | 6 | 6 | 100.0% | 0 |
| rtl/core/tm_dispatcher.v | 43 | 43 | 100.0% | 0 |
| rtl/core/tm_engine_select.v | 1 | 1 | 100.0% | 0 |
| rtl/core/tm_frame_builder.v | 42 | 42 | 100.0% | 0 |
| rtl/engine/tm_compare_chain.v | none | | | |
| rtl/engine/tm_counting_filters.v | 27 | 27 | 100.0% | 0 |
| rtl/engine/tm_engine.v | 567 | 558 | 98.4% | 64 |
| rtl/engine/tm_engine_fifo.v | 20 | 20 | 100.0% | 2 |
| rtl/engine/tm_engine_ram.v | 6 | 6 | 100.0% | 0 |
| rtl/engine/tm_filter_hash.v | 8 | 8 | 100.0% | 0 |
| rtl/engine/tm_linked_list.v | 88 | 87 | 98.9% | 11 |
| rtl/engine/tm_match_window.v | 16 | 16 | 100.0% | 0 |
| rtl/engine/tm_queue_manager.v | 87 | 87 | 100.0% | 2 |
| rtl/engine/tm_select_chain.v | none | | | |
| rtl/link/link_rx.v | 154 | 152 | 98.7% | 2 |
| rtl/link/link_rx_phy.v | none | | | |
| rtl/link/link_tx.v | 80 | 76 | 95.0% | 7 |
| rtl/link/link_tx_phy.v | none | | | |
| rtl/link/rx_clock_monitor.v | 20 | 20 | 100.0% | 0 |
| rtl/regs/tm_core_statistics.v | 58 | 58 | 100.0% | 0 |
| rtl/regs/tm_error_log.v | 63 | 62 | 98.4% | 20 |
| rtl/regs/tm_registers.v | 74 | 74 | 100.0% | 4 |
| rtl/regs/tm_snapshot_crossing.v | 22 | 22 | 100.0% | 0 |
| rtl/regs/tm_spi_slave.v | 34 | 34 | 100.0% | 2 |
| rtl/sram/tm_sram_controller.v | 106 | 106 | 100.0% | 0 |
| rtl/sram/tm_sram_data_pin.v | 9 | 9 | 100.0% | 0 |
| rtl/sram/tm_sram_output_pin.v | 4 | 4 | 100.0% | 0 |
| rtl/top/tm_clocks.v | none | | | |
| rtl/top/tm_top.v | 3 | 3 | 100.0% | 0 |
| total | 1,812 | 1,732 | 95.6% | |

From a clean build folder the target took 14 min 54 s. The Verilator builds took 848 s, about 8 minutes of it for the top level with four jobs, and the 62 simulations, four at a time, and the report took 45 s. Verilator skips unchanged builds, so a second run takes about a minute.

## Least-covered files

| File | Coverage | Why |
|---|---|---|
| crc16_ccitt, secded_encode, secded_decode | 0% | Every counted line is inside a function that only computes a `localparam` mask during elaboration. Verilator still gives those statements points, but no simulation can execute them. The CRC and ECC logic itself is continuous assignments, which line coverage does not see. These 62 lines are counted as missed. Without them the figure would be 99.0%. |
| link_tx | 95.0% | The four missed lines flag a malformed word from the outbound crossing FIFO (reserved bits set, a head word inside a frame or without slots, more slots than the head announced). The arbiter never writes one, and no testbench forces one. |
| tm_bypass_fifo | 96.7% | A word arriving in the cycle that pops the first of two staged words. |
| tm_engine | 98.4% | Truncation of the posted list and the entry-lost completion after an uncorrectable ECC error, which nothing injects into the engine's RAM, a post rejected by its scan, a scan request held while the queue manager is busy, and one `case` default. |

## Runs that fail their own checks

The coverage check does not judge the testbenches, but their verdicts are listed in the result file. Seven runs report failures in Verilator.

| Runs | Failure | Cause |
|---|---|---|
| top-mixed, top-single, top-stall | first-window header latency over 400 ns | the known miss of test-top, seen in Icarus as well |
| link-tx-seed1, link-tx-seed2 | 166 and 210 of about 20,500 checks, `frame head differs` | not traced. The same runs pass in Icarus (test-link), so we suspect an ordering difference between the simulators in the testbench. |
| sram-slow-seed1, sram-fast-seed2 | about 8,600 checks, `read does not return the last data written` | not traced. The same runs pass in Icarus (test-sram). We suspect the SRAM model, which drives its outputs through several pending intra-assignment delays. |

Their coverage is merged all the same, because the stimulus and the RTL's response to it are real. Note that the SRAM controller is not yet wired into tm_top, so the two SRAM runs are the only ones that reach it. Without them, and without the two link-tx runs, the total is 1,611 of 1,812 lines (88.9%) and the check would fail. The top-level testbench alone covers 1,573 of 1,812 lines (86.8%), short mainly because of the SRAM controller and its pins (119 lines) and the error log (69.8%), whose ECC and overflow entries and wrap-around are reached only by the register testbench.

## Checks of the checker

`flow/coverage_report.py` was run on four bad inputs, and each run failed with exit status 1 and a final `coverage: 0 passed, 1 failed` line: a missing lcov file, a file with one `DA` record made unparsable, a file cut off inside a source record and an empty file. On the merged data of the run above it failed with `--minimum 96` (`FAIL line coverage 95.58% is below 96%`), and with a run list that names a run without a data file (`FAIL run ghost wrote no coverage data`). The first version of the report also failed on the five structural files, which it took for files without data. It now tells them apart by their source, as described above.

## Fixes made for this run

The event lists and scripted link cases failed every line in Verilator with `case line parses`. `$sscanf` in Verilator returns -1 rather than the number of fields read when a line ends before the format does, so the testbench now counts the fields of the line itself when `$sscanf` returns -1. Icarus never returns -1 for a line with text, so its runs are unchanged. All 24 cases then passed in Verilator.

## Not done

Toggle and expression coverage were not collected. The engine testbench ran on engine 0 only, and the link receiver and the SRAM controller only with the seeds, phases and corners of their CI targets. The netlist smoke test is not part of this target.

## After the Verilator fixes

The four unit runs that failed only in Verilator were traced to the testbenches, not the RTL:

| Runs | Cause | Fix |
|---|---|---|
| link-tx-seed1, link-tx-seed2 | The word source wrote its outputs with nonblocking assignments right after `@(posedge clk)`, and Verilator lets the clocked logic see such a write at the same edge, so the FIFO took words one edge early and lost some. | Inputs change 1 ns after the edge with blocking writes. |
| link-tx, sram | `integer seed = SEED;` lost its initial value in Verilator, so every seed ran the same stimulus. | The seed is set as the first statement of the process. |
| sram-slow-seed1, sram-fast-seed2 | The capture clock was made by a 6 ns transport delay of an 8 ns clock, which Verilator delivers with the latest value, so the capture clock came out 2 ns late instead of 6. | The capture clock has its own generator with the same phase parameter. |
| sram (planted faults) | The model's hold checks read a time stamp written by another process in the same time step, so Verilator missed changes exactly at the edge. | Hold is judged a hold time after each edge. |

With those fixes (testbench files only) all four runs pass in Verilator (13,876, 13,805, 8,654 and 8,670 checks), `make test-link` and `make test-sram` still pass in Icarus with the same counts, and the planted SRAM faults still fail in both simulators. A fault planted in a copy of `link_tx` and one in `tm_sram_controller` each made the fixed testbench fail in both simulators.

`make coverage` on the RTL of commit 89bfe44 with these testbenches gives 1,780 of 1,862 lines (95.6%), `coverage: 63 passed, 0 failed`, and every run passes its own checks except top-single, whose only failure is the 400 ns check of its burst (a listed known miss, run to its end). link_tx is now at 94.1% after its rewrite for the one-beat idle frame, and the remaining misses are still the malformed-word flags.

Still open: the resets of the SRAM testbench are driven just after a clock edge, so in Verilator they land one cycle earlier than in Icarus (no check fails). Verilator is two-state, so the unknown-value checks of the SRAM testbench run only in Icarus. Icarus and Verilator draw different random stimulus from the same seed.

## With the spill path in the top level

The engine run of `make coverage` had not been built since the engine testbench was rewritten, because the coverage build lacked the define that selects the engine's probes; the check failed on its missing data (99d1308 fixes it). On 4fe6d80, with scenario spillsmall returning headers from the SRAM ring at the pins, `make coverage` gives 2,204 of 2,381 lines (92.57%), `coverage: 90 passed, 0 failed`. The top-level testbench alone, merged from its 63 runs with the same report script, covers 2,145 of 2,377 lines (90.24%), against 2,069 of 2,326 (88.95%) on 5729ac1 before spillsmall. The queue manager is the least covered file (75.1% from the top level alone), and its missed lines are the compaction, the handling of ring records lost to double-bit errors and a few branches of the return, which only the unit bench of the spill path reaches. The engine testbench's own verdict in this run still carries its listed latency misses.

## Top-level figure in the target, on b19d80b

The build of the top-level testbench with `--coverage-line` has the same very large file as `run-top-long`, so b19d80b compiles it at `-O0` in the same way, and the whole target took 8 minutes (409 s of builds). The target now also merges the top-level runs alone and checks them with the same report script and the same 90% minimum, which had been done by hand before.

| Runs | Lines | Covered | Coverage |
|---|---|---|---|
| top-level and unit testbenches | 2,447 | 2,260 | 92.36% |
| top-level testbench alone | 2,443 | 2,201 | 90.09% |

```
line coverage 2260 of 2447 lines, 92.36% (minimum 90%)
coverage: 91 passed, 0 failed
line coverage 2201 of 2443 lines, 90.09% (minimum 90%)
coverage-top-alone: 65 passed, 0 failed
```

The top-level figure is 0.15% lower than on 4fe6d80, because the queue manager's registered full check (a72ea88) added lines that only the spill unit bench reaches. The least covered RTL file from the top level is again the queue manager (76.8%), whose compaction steps and ring records lost to double-bit errors it does not reach in the CI scenarios, and then the error log (65.1%). The long scenarios of `run-top-long` and `run-spill-full`, which do compact the ring at the pins, are not part of the coverage run, because together they take more than two hours.

## With the slow-path queue, on 7dfcc2c

| Runs | Lines | Covered | Coverage |
|---|---|---|---|
| top-level and unit testbenches | 2,575 | 2,388 | 92.74% |
| top-level testbench alone | 2,571 | 2,328 | 90.55% |

```
line coverage 2388 of 2575 lines, 92.74% (minimum 90%)
line coverage 2328 of 2571 lines, 90.55% (minimum 90%)
coverage-top-alone: 78 passed, 0 failed
```

The engine's slow-path queue and search unit added 128 lines. With the unit testbenches the engine is covered at 98.5% and from the top level alone at 95.1%, so the new lines are reached from the pins too, by searchwait and the event lists of the model's counterexamples. The queue manager is again the least covered file from the top level (76.8%), for the reasons given above. The same target on 672edd2, before the filter's registered zero test, gave 92.71% and 90.51%.

The same target on 7de085c, which takes the slow-path queue's output register out, gives 2,395 of 2,582 lines (92.76%) and from the top-level testbench alone 2,335 of 2,578 (90.57%).

After the area cuts (runs/area) the target on 68b79ed gives 2,445 of 2,630 lines (92.97%) and from the top-level testbench alone 2,375 of 2,616 (90.79%), `coverage: 104 passed, 0 failed` and `coverage-top-alone: 78 passed, 0 failed`. The least covered files are again the SEC-DED and CRC mask functions, which run only during elaboration (above), the error log (65.1%) and the queue manager (77.4%).

On 5d974f5, whose engines place both staying posts of a batch from registers (ea5280b), the target gives 2,444 of 2,628 lines (93.00%) and from the top-level testbench alone 2,369 of 2,614 (90.63%), both passing.

On 0ec0c34, with the second window place at up to five posted entries (3780330) and the counted free-list errors of the queue manager (98f003b), the target gives 2,455 of 2,639 lines (93.03%) and from the top-level testbench alone 2,385 of 2,625 (90.86%), `coverage: 104 passed, 0 failed` and `coverage-top-alone: 78 passed, 0 failed`. The least covered files are the same as on 68b79ed, with the queue manager at 77.5% from the top level.

On 27f4a7c, whose RTL is that of ed08d88 with the lone-search landing, the target gives 2,501 of 2,685 lines (93.15%) and from the top-level testbench alone 2,423 of 2,671 (90.72%), `coverage: 104 passed, 0 failed` and `coverage-top-alone: 78 passed, 0 failed`. The 46 new lines of the engine lowered the top-level figure by 0.14 points, so not every one of them is reached from the pins.

On e2b9f1c, whose RTL is that of 81cc079 with the append hold of the posted list, the type 2 status and the crossing FIFO's flush order, the target gives 2,558 of 2,743 lines (93.26%) and from the top-level testbench alone 2,476 of 2,729 (90.73%), `coverage: 111 passed, 0 failed` and `coverage-top-alone: 85 passed, 0 failed`.
