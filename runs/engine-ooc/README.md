# Engine out-of-context place and route

One `tm_engine` with its queue manager, synthesized alone with `synth_ecp5 -top tm_engine` (with `-nowidelut` up to run 5) and placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 --placer static --seed N`, seeds 1 to 4 side by side. The target is 120 MHz, a third above the 90 MHz core clock. `make ooc-engine` runs it and fails while any seed misses. No run has met the target, and after three attempts at the fixed-slot loop of the plan the target is listed as missed. The best figures are 84.93 MHz (run 11, seed 4, the third fixed-slot engine, kept on the branch `engine-fixed-slots-3` because four of it do not fit the device) and 82.22 MHz (run 10, seed 3, the shifting window that main keeps, with the queue manager's full check taken from registers).

## Figures

| Run | LUT4 (comb) | FF | DP16KD | LUTRAM | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 1, first full engine | 23,922 | 7,448 | 36 | 235 | 55.4 | 53.7 | 54.8 | 51.3 |
| 2, prefix on a carry chain, list decoupled | 20,506 | 6,646 | 36 | 260 | 59.3 | 60.8 | not run | not run |
| 3, resolve split over C1 to C3 | 22,884 | 6,641 | 36 | 260 | 51.9 | 53.0 | 52.9 | 52.0 |
| 4, commit counts back in C2 | 22,721 | 6,647 | 36 | 260 | 71.0 | 61.7 | 73.6 | 75.2 |
| 5, final RTL (full count of the unexpected list includes the header in flight) | 22,713 | 6,647 | 36 | 260 | 72.1 | 67.5 | 73.3 | 71.2 |
| 6, compares on LUT4 trees after the area and latency work (841588c), synthesized without `-nowidelut` and tied as in the device flow | 17,536 | 6,368 | 36 | 239 | 78.6 | 79.7 | 79.1 | 77.6 |
| 7, a match row per queued event instead of the batch compare in C0 (8f7cdc9) | 14,808 | 7,503 | 36 | 239 | 79.0 | 76.1 | 72.6 | 79.7 |
| 7 with the spill queue manager (99d1308), seeds 1 and 2 only | 17,818 | 8,383 | 38 | 287 | 56.5 | 56.6 | not run | not run |
| 9b, fixed window slots, second attempt, with the spill queue manager | 21,814 | 10,363 | 38 | 323 | 60.0 | 60.8 | 60.7 | 61.1 |
| 10, shifting window, queue manager with the full check from registers (a72ea88) | 17,681 | 8,336 | 38 | 306 | 81.2 | 77.8 | 82.2 | 80.4 |
| 11, fixed window slots, third attempt (67c3fbf, not in the repository) | 22,129 | 10,583 | 38 | 323 | 83.0 | 75.7 | 84.4 | 84.9 |
| 12, shifting window with the purge walk at a full list (1f0087a) | 17,900 | 8,341 | 38 | 306 | 73.7 | 72.6 | 76.0 | 76.7 |
| 13, run 12 synthesized with `-nowidelut` (1f0087a), not kept | 17,633 | 8,341 | 38 | 306 | 72.1 | 61.2 | 73.1 | 67.2 |

Frequencies are nextpnr's final figures in MHz after routing. Run 5 differs from run 4 only by a fix for a deadlock that the event-list replay found, and its spread shows the seed noise. Synthesis of run 5 gives 20,201 LUT4, 379 CCU2C and 260 DPR16X4. Block RAMs are 4 for the input FIFO, 2 for the output FIFO, 16 for the posted list (12 entry, 2 pointer, 2 free list) and 14 for the queue manager (8 header, 1 pointer, 1 free list, 4 filters). The logic is about twice the 9,000 to 11,000 LUTs of the plan. Of run 2, synthesis puts 9,500 LUTs in the window and its compare array, 9,800 in the loop and searches, and about 2,000 in the queue manager.

## Run 1

The critical path started at a window valid bit and ended in the posted list's walker:

```
Info:   clk-to-q  0.40  0.40 Source window.valid_TRELLIS_FF_Q_31.Q
Info:      logic  0.18  1.43 Source shift_LUT4_Z.F
  ... nine more shift LUTs ...
Info:      logic  0.18 10.61 Source landed_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.18 13.97 Source list_append_LUT4_Z.F
Info:      setup  0.00 18.06 Source posted_list.remaining_TRELLIS_FF_Q_5.DI
Info: 4.97 ns logic, 13.09 ns routing
```

Two causes. The compaction prefix (a slot shifts when any slot below it is a hole) was mapped as a ripple of 32 LUTs. And the list's append-ready depended on the same cycle's head removal, so the window state ran through refill, removal, append and the walker's read issue in one cycle. We moved the prefix onto a carry chain (the carries of `valid + 1` are the prefix AND of the valid bits) and made appends independent of removals, with the engine holding a head removal only while the list has one entry and an append fires.

## Run 2

The next path ran from the queue manager's count through the loop's full check into the batch load:

```
Info:   clk-to-q  0.40  0.40 Source queue_manager.list.count_TRELLIS_FF_Q_10.Q
Info:      setup  0.00 16.46 Source batch_valid_TRELLIS_FF_Q_1.DI
Info: 5.33 ns logic, 11.13 ns routing
```

Seed 1 showed the same kind of path through the posted count adders into `near_full` and `load_valid`. The resolve stage (C2) also carried the header order, the pair compares of picks, the outcomes, the prefix and the whole commit decode. For run 3 we registered the header order at batch load, moved the pair compares and the second header's collision into C1, decoded the commit in C3 from registered outcomes, and took the near-full test from the registered posted count with a margin of eight.

## Run 3

Run 3 was worse. Decoding the commit in C3 put it in series with the posted count, whose update adds five terms:

```
Info:   clk-to-q  0.40  0.40 Source pick_window_TRELLIS_FF_Q_49.Q
Info:      logic  0.18  3.50 Source staged_word_TRELLIS_FF_Q_192_DI_LUT4_C_B_LUT4_Z_..._LUT4_Z_1.F
Info:      logic  0.18  7.53 Source overflow_TRELLIS_FF_Q_DI_LUT4_Z_..._LUT4_Z_1.F
Info:      logic  0.35 10.36 Source posted_next_LUT4_Z_3_C_..._CCU2C_S1$CCU2_COMB0.FCO
Info:      setup  0.00 18.87 Source posted_TRELLIS_FF_Q_10.DI
```

For run 4 the entries added and removed by a commit are counted in C2 and registered, and C3 keeps only the decode that drives the window, the completion buffer and the searches.

## Run 4

With the counts registered in C2, run 4 gained about 15 MHz on three seeds. Seed 1 ends in the C3 decode again, now from the search state through the launch decode into `search_kind`, 14 levels with about three quarters of the delay in routing:

```
Info:   clk-to-q  0.40  0.40 Source search_state_TRELLIS_FF_Q_2.Q
Info:      logic  0.18  1.69 Source search_busy_LUT4_Z.F
Info:      logic  0.18  3.45 Source landed_LUT4_C_Z_..._LUT4_C_2.F
Info:      logic  0.18 13.96 Source search_kind_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:      setup  0.00 14.08 Source search_kind_TRELLIS_FF_Q.DI
Info: 3.10 ns logic, 10.98 ns routing
```

The worst seed (2, 16.2 ns) ends in the count of the posted list's free FIFO, through the refill and search removal decisions (3.46 ns logic, 12.75 ns routing). Seeds 3 and 4 end in the posted count and the C2 counts.

`attempt2-seed2.png` shows the placement of run 2, seed 2: the window and its compare array (red) fill most of the region, the queue manager (green) and the posted list (blue) sit at its right edge, and the unlabelled grey cells are the loop.

## What is left

At about 22,700 LUTs an engine is twice the plan's figure, and four engines alone would need more LUTs than the device has. The budget and the floorplan therefore do not hold with this engine.


About two thirds of every critical path is routing. The loop's stages each hold eight to twelve levels of logic over nets that fan out across the window, which spans some 60 columns. Closing 120 MHz needs a loop that keeps each stage to about five levels, which means either a fifth stage in every iteration (against the four-cycle loop of the plan) or a smaller window. Both change the architecture and need the design review. Neither was tried.

## Run 5, area

One engine with its queue manager had grown to 21,999 logic cells (20,201 LUT4, 379 CCU2C, 260 TRELLIS_DPR16X4, counted as LUT4 + 2 per CCU2C + 4 per DPR16X4), and four of them do not fit the device with the rest of the unit. We read the synthesized netlist (`synth_ecp5 -top tm_engine -nowidelut`, with `-noflatten` for the per-module view) and traced every LUT forward to the registers it feeds. Four places held most of the logic:

- The compare array took about 7,400 LUTs, 4,992 of them the two-bit equality LUTs and the rest the AND trees behind them.
- The read of the handle and corrected flag of four picks took about 2,100 LUTs, a 32-way AND-OR per bit and position.
- The launch decode in C3 took about 1,900 LUTs for a function of some 30 inputs. It was written as a loop that overwrote the search kind and position per position, and the mapper never recovered a compact form.
- The slot-indexed registers (match rows, first and second matches, picks) followed the window shift in every cycle, although each of them is only read in the stage after the one that loads it.

### Changes

| Change | Reason | Logic cells after |
|---|---|---|
| none, engine at the start | | 21,999 |
| launch decode written per position, slot-indexed registers take the shift only on their loading edge | a launch ends the prefix, so one position at most has it | 18,914 |
| compare array on carry chains | the carry replaces the AND trees | 18,113 |
| two read ports for picks (positions 0 and 1 in C2, 2 and 3 in C3), one read of the ending event for store and launch | picks of positions 0 and 1 are known in C2, and a store and a launch never come in one commit | 16,826 |
| stored header kept in the search registers, descriptor read from the event queue at the commit, every queued count marked unsafe on a store and read again | registers and multiplexers that held copies, and the fault below | 16,285 |
| pick read on carry chains | one chain per bit replaces the AND-OR | 15,955 |
| final RTL, as synthesized by `make ooc-engine` | the header-behind rule for unsafe counts, and small differences in mapping | 16,047 |

The compare chains are described in the Match engine section of the specification. Each compare of rows 1 to 3 is two chains of 22 carry cells in all, and row 0 adds a chain of 8 for the cancel handle. Simulation uses the expression that a chain stands for, and `make test-engine-chains` proves with Yosys and the vendor model of CCU2C that every chain shape in use equals its expression. The check was seen to fail on copies with a wrong INIT value (PAIR `16'h0776` in the select chain, BYPASS `16'h100c` in the compare chain).

Every change was checked with `make test-engine-unit lint-engine test-engine test-engine-verilator test-reference`. On the final RTL these give 2,873, 4, 12,835, 40,564 and 65 passed checks and no failure, `make test-engine-chains` gives 3 passed, and `make rate-engine` gives 41.2, 44.8 and 38.4 M matches/s (alternating, same key, stale), as before.

The same work fixed the fault of the replay case `posts_after_full.evt` on engine 3, where `posted_count` stayed at 1 instead of 2. Both posts were in the list. Their counts had been read while the 1,000 headers were being stored, so both were marked unsafe and each scanned the whole unexpected list (about 1,000 cycles each), and the second scan ended after the testbench had stopped waiting. Unsafe counts are now read again once no header is on its way, and a post with an unsafe count waits for that read unless a header follows it in the batch. The first version waited in every case and failed the R8 check (a window hit 23 cycles behind a post with an unsafe count, bound 16), so a post with a header behind it scans at once as before, and the check gives 15 cycles.

### Figures

| Resource | Before | After |
|---|---|---|
| LUT4 | 20,201 | 7,289 |
| CCU2C | 379 | 3,901 |
| TRELLIS_DPR16X4 | 260 | 239 |
| TRELLIS_FF | 6,647 | 6,367 |
| DP16KD | 36 | 36 |
| Logic cells | 21,999 | 16,047 |

Per module, from a synthesis with `-noflatten`, which keeps the boundaries and so counts a little more than the flat synthesis of the ooc target (22,300 against 21,999 before). The after column is the RTL before the last change to the unsafe-count rule, which adds a few LUTs to the loop.

| Unit, logic cells | Before | After |
|---|---|---|
| `window` (`tm_match_window` with its chains) | 9,664 | 7,528 |
| loop and searches (own logic of `tm_engine` and its filter hashes) | 9,339 | 5,659 |
| `queue_manager` with its list and filters | 1,984 | 1,984 |
| `posted_list` | 1,000 | 1,000 |
| input and output FIFOs | 313 | 313 |
| total | 22,300 | 16,484 |

Frequencies in MHz at 120 MHz asked, seeds side by side with `--placer static`. The before run is the RTL at the start of this work, placed and routed with the same commands. Routing of the after run did not finish (see below), so the after column gives nextpnr's estimate after placement, next to the same estimate of the before run.

| Seed | Before, placed | Before, routed | After, placed |
|---|---|---|---|
| 1 | 66.07 | 72.11 | 52.57 |
| 2 | 62.77 | 67.52 | 54.90 |
| 3 | 63.67 | 73.31 | 62.13 |
| 4 | 62.88 | 71.22 | 68.00 |

The router of the after run had not converged after 20 minutes, against about 7 for the before run. It was stopped with 13 to 19 overused wires left on every seed, so the after run has no routed figure. Nothing in this work was aimed at timing. Three seeds are slower after placement and one is faster, so the changes did not help timing and may have hurt it. The tag and context chain of every compare is 14 carry cells long, which lengthens C0. The critical paths of the after run were not examined.

### Not done

The target of 15,000 logic cells per engine is missed by about 1,050 cells (7%). Four engines at 16,047 and the rest of the unit at about 9,800 cells come to about 74,000 logic cells, 88% of the device, against 106% before and the 82% that the target allows. No full-device place and route was run with this RTL. The compare array alone is now 6,144 logic cells (3,072 carry cells), of which 4,992 are the two-bit compares themselves, so most of what is left to gain lies in the loop's multiplexers and in the queue manager. Candidates that were not tried are routing every search result through the append queue instead of straight into the window (about 100 cells), staging completions as fields and formatting them at the drain (about 250), chains for the batch-post columns and the search compares (about 100), and a one-entry insert buffer in the queue manager (128).

The 120 MHz target is still missed on every seed, and hold was not examined.

## Run 7, match rows

The engine of 8f7cdc9 keeps a match row per event queue entry and compares slot 31 live, so it has 43 key compares instead of 128 (Compare array in the engine section of the specification). `make ooc-engine` packs it into 14,808 logic cells and 7,503 flip-flops, against 17,536 and 6,368 for run 6, and router1 finished in 234 to 355 s per seed, against 4.5 to 6.5 minutes. The frequencies are those of run 6 within the seed spread, 72.6 to 79.7 MHz, so the 120 MHz target is still missed. The critical paths start at a window valid bit (seeds 2 and 4, where the flip-flop is named after the arrival compare that also reads it), the posted list's count (seed 1) or the store flag `insert_pending` (seed 3), and end in the posted list's pointer RAM or the posted count. None of the four passes through the rows, the arrival registers or the queue key copies.

## Run 8, fixed window slots, first attempt

The engine was rebuilt with fixed window slots and an age matrix, an iteration of four or five cycles and a 16-event slow-path queue that window hits may pass, in seven modules behind the same ports (window, first match, event queue, loop, slow-path queue, list stream, completion path). It passes every engine case of the time (12,855 checks in Icarus, 40,582 in Verilator) and the rate tests (41.2 M/s alternating, 35.9 M/s same key, 36.8 M/s stale), but it misses timing by far and does not fit four times. It was not merged, and its RTL and specification are kept on the branch `engine-fixed-slots`.

One seed, `--placer static`, 120 MHz asked, on the final RTL of the attempt:

| | Shifting window (8f7cdc9, run 7) | Fixed slots, first attempt |
|---|---|---|
| logic cells | 14,808 | 34,314 |
| flip-flops | 7,503 | 10,968 |
| EBR | 36 | 36 |
| routed frequency | 72.6 to 79.7 MHz | 46.26 MHz |

```
ERROR: Max frequency for clock 'clk': 46.26 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source loop.pick_TRELLIS_FF_Q_20.Q
Info:    routing  1.64  2.04 Net loop.pick[122] (78,12) -> (69,23)
Info: 4.11 ns logic, 17.50 ns routing
```

The worst path runs from the registered picks through the resolve stage, which ripples position by position over the eight positions of a batch, into the multiplexers that then pick each position's data for the append and the completion records. The area went the same way. A standalone synthesis with parts removed put the loop at about 19,000 LUT4, of which the batch-load multiplexers and the pairwise compares of picks are about 6,000, the five first-match selects about 3,500 and the completion records about 1,500, and the slow-path queue at about 7,800 LUT4. A batch of eight positions with per-position data selects is what costs both, not the age matrix, whose first-match logic is about 700 LUT4 per select as the plan estimated. The next attempt must keep the batch's data where it is (per lane registers loaded once, no select by position after the resolve), resolve the prefix with a fixed-depth tree, and keep the slow-path queue's compares to the waiting misses only.

The placement is `run8-fixed-slots-seed1.png`. The design review of the changed section found four wrong results, a collapse to 9 M/s once the slow-path queue is used under backlog, and four latency and rate limits. On a copy of this RTL taken before its last loop edit, the testbench cases written for the wrong results (batch_post_columns, store_race, reset_store) passed and the stale-header rate held, while the latency cases behind a resume, behind posts waiting behind a scan and behind five misses, the refill during a deep search (E2) and the rate with 32 standing receives (7.5 M/s) failed. The review is therefore not closed either.

## Run 9, fixed window slots, second attempt

The fixed-slot engine was written again by the rules that run 8 left, in place of the shifting window in `rtl/engine`. It was not merged: at 21,244 logic cells it is about 3,400 above the shifting window with the same queue manager, and the design with four of the shifting window already packs at 98.4% of the logic cells (9c4fa7f), so four of it do not fit. Its RTL, specification and test changes were kept on a branch outside main (9b115c8), which is not in the repository any more, so this record is all that remains of them. Events stay in lanes by kind (four header lanes, four post lanes and one for a cancel or resume), each with its own registers, so a batch is a set of lane bits and nothing is multiplexed at the load. The cut is a nine-way AND-OR per lane over a lane age matrix instead of a ripple over eight positions. Records are formed per lane in resolve and leave through one exit multiplexer, oldest lane first. The window's handle reads come from a copy in distributed RAM instead of two select-chain ports. In the slow-path queue only keys and cancel handles stay in registers, everything read by index comes from distributed RAM, and the candidate post shares the offer compares. The stages and rules are in the Match engine section of the specification.

`make ooc-engine`, 120 MHz asked, static placer, seeds side by side. Run 9a is the RTL before the last two loop changes, run 9b holds a post at the young end of a batch whenever a header is next in the input FIFO, and run 9c, the final RTL, holds it only when that header's key matches (four compares of 72 bits).

| | Run 8, first attempt | Run 9a | Run 9b | Run 9c, final |
|---|---|---|---|---|
| LUT4 (synthesis) | 31,564 | 18,559 | 18,654 | 18,914 |
| CCU2C | 794 | 519 | 519 | 519 |
| DPR16X4 | 165 | 323 | 323 | 323 |
| logic cells (LUT4 + 2 per CCU2C + 4 per DPR16X4) | 34,314 | 20,889 | 20,984 | 21,244 |
| TRELLIS_COMB (nextpnr) | not recorded | 21,719 | 21,814 | 22,074 |
| flip-flops | 10,968 | 10,363 | 10,363 | 10,363 |
| DP16KD | 36 | 38 | 38 | 38 |
| seeds 1 to 4, routed, MHz | 46.26 (seed 1 only) | 62.01, 58.18, 65.97, 57.97 | 60.00, 60.84, 60.73, 61.14 | 60.09, 61.11, 60.70, 59.89 |

The two block RAMs more than run 8 are the spill path's deleted map in the queue manager, which run 8 did not have.

```
ERROR: Max frequency for clock 'clk': 60.00 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  4.26  4.26 Source queue_manager.map.words.slice[1].memory.0.0.DOB12
Info:      setup  0.29  16.67 Source queue_manager.map.position_TRELLIS_FF_Q_11.LSR
Info: 8.30 ns logic, 8.37 ns routing
```

This is seed 1 of run 9b. Every seed of the three runs ends in this path of the queue manager's spill map. The deleted map's block RAM is read without its output register (4.26 ns clock to output), and its word goes through the write-data merge and the search for a live record on carry chains into the reset of `position`. That module was not changed in this work, and the path caps the engine with its queue manager near 60 MHz whatever the engine does.

To see the engine's own paths, seed 1 was also run by hand, on the RTL of shortly before run 9a, with the queue manager replaced by a stub that takes every input into a register and drives every output from one. This is a diagnostic and no make target. It gave 71.15 MHz routed (59.47 MHz after placement) at 16,798 TRELLIS_COMB, and its worst path runs inside the slow-path queue from the head pointer through the head decision and the retire into the head mask, 4.05 ns logic and 10.01 ns routing. Two earlier hand runs with the real queue manager found paths that crossed modules, from the slow-path masks through the list stream's landing decision into the offer registers, and from the slow-path state through the loop's post columns into the picks. Both were cut by registering the slow-path status and the landing window, and by taking the loop's view of the list and the queue from registers one cycle old, to which the loop adds what it sent itself in that cycle.

Area went from 34,314 to 21,244 logic cells. A synthesis with `-noflatten` puts the loop's own logic at 3,612 LUT4 beside its five first-match selects of 707 LUT4 each, the slow-path queue at 1,978 LUT4 (about 7,800 in run 8) beside its 17 key compares, the lanes at 1,730, the window at 800 beside its 32 compares, and the queue manager at about 3,900 with its lists and filters. The engine with its queue manager is still about 6,000 logic cells above the 15,000 that four engines and a tenth of room need.

The spill map on main was changed meanwhile (4fe6d80) so that its walk no longer ends behind the block RAM output. A hand run of run 9b's engine with the queue manager and spill files of that commit, seeds 1 and 2 only, gave 66.78 and 64.13 MHz at 22,074 TRELLIS_COMB. Seed 1 then ends in the queue manager's sequencer (`move_read` to `job`), and seed 2 in the engine, from the slow-path head through the counter-read arbitration and the input FIFO's take into the lane age matrix (2.93 ns logic, 12.67 ns routing).

What is next, in this order: the slow-path head decision split over two cycles (decide, then retire), the counter-read port given to the lanes or the slow-path queue from a register so that no fill waits for the head decision, and then the area of the loop's own logic and the compares, where the first-match selects and the 49 compares with cancel are the largest blocks.

The placement is `run9-seed1.png` (seed 1 of run 9c): the queue manager red, the window green, the loop blue, the slow-path queue orange, the lanes purple, the list stream cyan, the completion path magenta and the input FIFO lime.

The engine's tests gave the results below on the final RTL. The unit, chain and reference targets were run earlier in this work and do not include the changed modules. `make test-engine` ran while the place and route of run 9c and the Verilator build used other cores. The engine before this work took 8 min 36 s on the same machine, also under load from other jobs, so the two wall times compare only roughly.

| Target | Passed | Failed | Note |
|---|---|---|---|
| `make lint-engine` | 4 | 0 | |
| `make test-engine-unit` | 16,575 | 0 | |
| `make test-engine-chains` | 3 | 0 | `tm_select_chain` is no longer used by the engine |
| `make test-reference` | 65 | 0 | |
| `make test-engine` | 19,817 | 6 | all failures in waiting_latency, 16 min 1 s wall time |
| `make test-engine-verilator` | 46,238 | 6 | all failures in waiting_latency |
| `make rate-engine` | 4,001,510 | 0 | 37.5, 35.9, 33.9 and 37.5 M matches/s (alternating, same key, stale, 32 standing receives) |

The cases r8_latency, refill_during_search and lost_full pass, and waiting_latency keeps six failures: a hit behind a post behind a waiting cancel (12 cycles against 11), behind five misses (13), and four cases in which 300 or 960 stored headers are still being stored when the hit arrives, because each needs a deep search and a pass serves at most the 16 entries of the slow-path queue. The row check of the testbench caught a planted fault that drops the landing compare of header lane 3 (same_key, 121 of 513 rows wrong), and the fault was removed.

Not run with this engine: the top-level testbench, the pin-to-pin latency, coverage and the full-device place and route.

## Present engine with the spill queue manager

Once the spill path had landed, `make ooc-engine` was run on the present engine of main (99d1308, the shifting window with the queue manager of 58d0370) on seeds 1 and 2, `--placer static`, 120 MHz asked. The queue manager with its spill ring, request log and deleted map brought the engine from 14,808 to 17,818 logic cells and from 36 to 38 EBRs, and the frequency fell from 72.6 to 79.7 MHz (run 7) to 56.48 and 56.55 MHz. Router1 took 219 s on seed 1.

```
ERROR: Max frequency for clock 'clk': 56.48 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source queue_manager.list.count_TRELLIS_FF_Q.Q
Info:      logic  0.33  3.65 Source unexpected_count_CCU2C_S1_6$CCU2_COMB0.F
Info:    routing  0.87  4.52 Net qm_count[10] (64,85) -> (64,84)
Info:    routing  3.85  10.66 Net qm_full (66,83) -> (94,37)
Info:    routing  0.26  17.70 Net posted_next[9] (101,38) -> (101,38)
Info: 5.79 ns logic, 11.89 ns routing
```

Both seeds end on the same path. The queue manager's occupancy is now the sum of the on-chip count, the insert buffer and the ring's live count (16 bits), and the engine adds its own pending header and compares the sum with 33,792 in the same cycle, so an adder chain, a compare chain and a net across the engine (3.85 ns) sit in front of the search result and the posted count. The flag must come from a register, with the sum kept exact, which is how the fixed-slot engine takes every queue manager decision. It was not changed in the present engine.

## Run 10, present engine with the registered full check

The present engine of main (shifting window, spill queue manager) reached 57.8 to 62.4 MHz on four seeds, and seed 1 ended on the path that the last section describes: the queue manager's list count through the occupancy adders into the engine's compare with 33,792 and on into the posted count.

```
ERROR: Max frequency for clock 'clk': 57.83 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source queue_manager.list.count_TRELLIS_FF_Q_1.Q
Info:    routing  0.81  6.44 Net qm_count[8] (64,67) -> (64,68)
Info:    routing  1.21  10.00 Net qm_full (65,69) -> (73,61)
Info:      setup  0.00  17.29 Source posted_TRELLIS_FF_Q_11.DI
Info: 4.85 ns logic, 12.45 ns routing
```

We changed four things, all in the queue manager and its list, and the engine's `qm_full` line.

- The queue manager keeps its occupancy in a register (`stored`) and registers two flags from its next value, 33,792 or more (`full`) and 33,791 or more (`nearly_full`). The engine selects between them with its own `insert_pending`, which equals the sum `count + insert_pending >= 33,792` in every cycle. The argument is in Capacity and count of the queue manager section of the specification. The engine testbench compares the two at every decision (C0, and the result of a deep search), and a copy with flags registered from the present total instead of the next one gave one difference in 69,924 decisions of `unexpected_full`, while every completion still matched the reference. The new check was then seen to pass on the real RTL in every case.
- The list on chip stores the ring's record (header and two (72,64) codes, 144 bits in the same eight block RAMs), so one encoder pair serves chip and ring, a returned record is appended as read, and one decoder pair serves the list walk and the ring answers. The walk's taken registers and one key compare now judge both, the two 144-bit multiplexers in front of the list and the request log became one, and the three filter hashes became one at the head of the update queue.
- The sequencer's status flags (head at tail, ring full, head below its limit, compaction within 16 records of the tail) are registered from the state after the job steps, and the others (compaction due, room for a return group, every ring record fits on chip) are taken one cycle old and used only where that is safe (Sequencer in the specification). The deleted map's first-live encoder is a tree of 4-bit groups. The list registers its full and fresh-slot compares, and the filter RAMs read in every cycle, so `lookup_valid` no longer reaches their enables.
- Compaction starts with its first map walk instead of one idle cycle earlier, so no job leaves the sequencer idle with the ring changed under its flags.

A first version took the near-tail flag one cycle old as well, and let stores go on during compaction only in the second idle cycle in a row. Case s5 of `make run-spill` failed on it (`a scan ran while records moved`): every idle cycle after a compaction step was a first one, so the next step always went before a waiting store, and stores waited until compaction had ended. The flag is now registered from the job steps, and stores go on during compaction as before. The tests table says which targets ran on the RTL before this fix.

`make ooc-engine` on the final RTL, 120 MHz asked, static placer, seeds side by side:

```
ERROR: Max frequency for clock 'clk': 81.16 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 77.80 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 82.22 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 80.42 MHz (FAIL at 120.00 MHz)
```

Seed 1 now ends inside the engine, from a window valid bit through the RAM-list test, the search result and the refill decision into the posted list's pointer RAM, the kind of path that run 7 ended on:

```
Info:   clk-to-q  0.40  0.40 Source window.arrival[11].compare.slot_valid_TRELLIS_FF_Q.Q
Info:    routing  2.30  4.23 Net ram_empty_LUT4_C_A[0] (52,41) -> (92,47)
Info:      logic  0.19  5.10 Source scan_result_hit_LUT4_C_D_LUT4_D_1_Z_L6MUX21_Z_1_D1_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z.OFX
Info:      setup  0.18  12.32 Source posted_list.pointers.slice[1].memory.0.0.DIA3
Info: 2.77 ns logic, 9.55 ns routing
```

Seed 2 ends in the queue manager's job choice: the free list's pointer is decoded for its double-error flag, which decides whether the list can take an append, and that decides between a store to the chip and to the ring and so every later job start (12.85 ns, 10.45 ns of it routing). Seeds 3 and 4 end in the engine's event queue, from a filter block RAM's output (read without its output register) through `lookup_zero` into `queue_zero`, and from the filters' state through `lookup_ready` into `queue_maybe`. Two earlier runs of this work gave 78.70, 71.02, 74.04, 74.67 MHz (before the list's registered compares and the filter reads) and 83.03, 80.15, 79.25, 78.06 MHz (before the fix of the near-tail flag).

| | main (dcecda2) | run 10 |
|---|---|---|
| LUT4 (flat synthesis) | 14,138 | 13,631 |
| CCU2C | 1,016 | 1,019 |
| TRELLIS_DPR16X4 | 287 | 306 |
| logic cells (LUT4 + 2 per CCU2C + 4 per DPR16X4) | 17,318 | 16,893 |
| TRELLIS_COMB (nextpnr) | 18,064 | 17,681 |
| TRELLIS_FF | 8,426 | 8,336 |
| DP16KD | 38 | 38 |
| seeds 1 to 4, routed, MHz | 57.83, 59.95, 62.42, 59.98 | 81.16, 77.80, 82.22, 80.42 |

The flat synthesis of the engine saves 425 logic cells (2.5%), and nextpnr packs 383 fewer TRELLIS_COMB. With `-noflatten` the queue manager goes from 6,885 to 5,875 logic cells and the engine from 20,154 to 19,030, but that view counts every SEC-DED decoder whole, because unused outputs are not pruned across module boundaries, so it overstates what the shared decoder saves. The queue manager synthesized alone and flat goes from 5,479 logic cells (4,373 LUT4, 307 CCU2C, 123 DPR16X4) to 4,871 (3,647 LUT4, 328 CCU2C, 142 DPR16X4), 11% less. The DPR16X4 added are the wider item buffer of the list walk (the raw record) and the keys in the filter update queue.

The queue manager alone was placed and routed by hand (`synth_ecp5 -top tm_queue_manager`, `flow/tie_constants.py`, `nextpnr-ecp5 --out-of-context --placer static --freq 120`):

| | Seed 1 | Seed 2 |
|---|---|---|
| main | 90.55 | 86.95 |
| run 10, before the fix of the near-tail flag | 93.78 | 93.01 |
| run 10, final | 88.93 | 88.40 |

On main, seed 1 ended in the sequencer, from the ring tail through the occupancy and compaction arithmetic into `scan_pending`, `start_scan` and `job` (11.04 ns, 7.69 ns of it routing), and seed 2 in the deleted map. Every seed of run 10 ends in the deleted map, whose block RAM is read without its output register (4.26 ns clock to output), through the first-live tree into `done_position`: 10.66 and 10.75 ns before the fix and 11.24 and 11.31 ns on the final netlist, with 5.7 to 6.1 ns of logic. The fix does not touch that path, so the spread comes from the mapping of the tree, which the flat synthesis sees behind a RAM output that it takes as early. So the queue manager alone is no faster than on main, but its limit is now the map and no longer the sequencer. Mapping the tree as a module of its own with `keep_hierarchy` gave 91.75 MHz on seed 1 of an earlier netlist against 86.63 without, but a kept hierarchy inside the engine would change the netlists that the full-device and gate-level flows read, so it was not kept.

`run10-seed1.png` shows the placement of seed 1: the window red, the queue manager green, the posted list blue, and the event queue's keys orange.

Tests on the final RTL, except where the note says that a target ran on the RTL before the fix of the near-tail flag:

| Target | Passed | Failed | Note |
|---|---|---|---|
| `make lint-engine` | 4 | 0 | |
| `make test-engine-unit` | 20,755 | 0 | |
| `make test-engine-chains` | 3 | 0 | |
| `make test-reference` | 65 | 0 | |
| `make test-engine` | 19,557 | 27 | the listed misses r8_latency (1), waiting_latency (18), refill_during_search (6), lost_full (2), as on main |
| `make test-engine-verilator` | 46,087 | 27 | the same failing tests and counts as main (45,979 and 27), four new checks per case |
| `make rate-engine` | 4,001,517 | 1 | 41.2, 44.8, 38.4 and 19.3 M matches/s; rate_standing misses 32 M/s at 19.3 M/s, as on main |
| `make test-spill` | 18 | 0 | four cases and 14 planted faults, before the fix |
| `make run-spill` | 21 | 0 | six cases (r7 and s5 included) and 15 planted faults; s5 failed before the fix |
| `make test-top` | 62 | 2 | the listed misses searchwait and refillsearch; spillsmall passes |
| `make run-top-long` | 8 | 1 | before the fix; capacity passes; spillrate 10.34 M spilled headers/s with the SRAM bus busy 70.3% and rated 32.00 M matches/s (max 307.7 ns), the figures of main; longsearch fails as on main (known issue 5) |

The full check saw 69,924 decisions in `unexpected_full` (12 of them full) and 1,184,598 in `overflow_resume` (792 full) without a difference. The new every-cycle checks were each seen to fail on a planted copy: the running total without the ring's lost records (`tb_queue_spill`, two failures), the count without list removals (`tb_engine`, batch_posts), a return group that ends with reads still outstanding (the shared decoder check in `tb_queue_spill`), the list's full flag updated from the present count (`tb_linked_list`), and the head's ring flag taken one cycle old (`tb_queue_spill`, together with wrong scan and return results).

The engine with its queue manager still misses 120 MHz, and at 77.80 to 82.22 MHz also the 90 MHz core clock. In the queue manager the job choice still waits for the decode of the free list's pointer, and the deleted map's walk for its block RAM's output; a registered map output would cost a cycle on every map walk and slow the ring scan and the returns below the SRAM's rate. The spill rate margin (known issue 6) was not worked on. `make test-pack` ran once, before the fix of the near-tail flag, and packed the whole design into 81,581 of 83,640 TRELLIS_COMB (97.5%) and 160 EBRs; it was not run on main for a comparison at the same commit. The full-device place and route, coverage and hold were not run.

## Run 11, fixed window slots, third attempt

We took the second fixed-slot engine (run 9, 9b115c8), merged main into it and worked down its recorded worst paths. The design is the same: lanes by kind, fixed window slots with the age matrix, the slow-path queue and the shared list stream. What changed is where each decision outside the loop starts and how far its result travels in the cycle.

It was kept on a branch outside main (d611c88) and not merged, and that branch is not in the repository any more, so only this record remains. At 21,301 logic cells with its queue manager it is about 4,400 above the present engine of run 10, and the design with four of the present engine already packs at 97.5% of the logic cells, so four of it do not fit.

The merged engine first ran as before: `make test-engine-unit` gave 20,724 passed, `make test-engine` 19,817 passed and the same six failures of waiting_latency. With main's queue manager it synthesized to 21,591 logic cells and routed at 67.55 and 66.53 MHz (seeds 1 and 2). Seed 1 ended in the engine, from the loop's commit through the window removal into the stream's refill restart and the slow path's member bits. Seed 2 ended in the queue manager's free FIFO.

```
ERROR: Max frequency for clock 'clk': 67.55 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source loop.commit_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  14.80 Source slow_path.member_TRELLIS_FF_Q_11.M
Info: 2.76 ns logic, 12.04 ns routing
```

### Changes

| Change | Path it cut |
|---|---|
| The slow-path head decision is registered, and its completion, store, append, flag changes and counter read reach the other units in the next cycle. The next decision counts what is on its way. | head through the counter-read arbitration and the input FIFO's take into the lane age matrix (run 9, seed 2), and the head's fan-out into the completion path, the append queue, the posted count and the flags |
| The counter-read port goes to the slow-path head only when the head asked for it in the previous cycle, from a flip-flop. | the same |
| The offers no longer mask the entry that retires in the cycle, which was already excluded by its own state. | head decision into the offer register |
| Refill restarts of a deep pass wait for the window's room instead of the commit's removal mask. | seed 1 of the merged engine |
| The order masks around the oldest waiting post are formed from its one-hot place and the head mask, without rotations, and the candidate is kept one-hot. | candidate pick through two barrel rotations into `ahead_of_candidate` (engine alone, 76.4 MHz) |
| The window's room is registered from the slots, the landing and the removals of the cycle. | window valid bits through the 32-bit room chain into the stream's offer decision |
| Rank 1's second select in S2 runs through lane 0's select, which S1 no longer needs. | area, about 700 LUT4 |

Two faults came up on the way. With the slow-path append a cycle later, the posted list looked empty to the loop for one cycle while the post was between the queue and the append queue, so a header that needed that post missed the window and searched for it. No result was wrong, but the stale rate fell from 33.9 to 10.7 M matches/s (`rate_stale` in a short Verilator run of 100,000 matches, on the first commit of this work). The stream's empty flag and the near-full sum now count a post on its way, and the rate is back at 33.7 M/s. A registered room that ignored the removals of its cycle made refill one cycle late, and refill_during_search then failed its bound of 11 cycles. The removals are now in the register, which makes it exact. A registered copy of the next-header compare of the batch load was also tried. It read the post keys of the previous cycle and let the rates fall to 25.3 (alternating), 12.2 (stale) and 18.0 M/s (32 standing receives), so it was taken out.

### Figures

`make ooc-engine` on the final RTL, with the queue manager of dcecda2 (before run 10), 120 MHz asked, static placer.

| | Run 9c (9b115c8, older queue manager) | Merged, before this work | Run 11, final |
|---|---|---|---|
| LUT4 (synthesis) | 18,914 | 19,287 | 18,965 |
| CCU2C | 519 | 506 | 522 |
| DPR16X4 | 323 | 323 | 323 |
| logic cells (LUT4 + 2 per CCU2C + 4 per DPR16X4) | 21,244 | 21,591 | 21,301 |
| TRELLIS_COMB (nextpnr) | 22,074 | 22,419 | 22,129 |
| flip-flops | 10,363 | 10,406 | 10,583 |
| DP16KD | 38 | 38 | 38 |
| seed 1, MHz | 60.09 | 67.55 | 82.95 |
| seed 2, MHz | 61.11 | 66.53 | 75.67 |
| seed 3, MHz | 60.70 | not run | 84.36 |
| seed 4, MHz | 59.89 | not run | 84.93 |

```
ERROR: Max frequency for clock 'clk': 82.95 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source stream.list.buffer_read_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  12.06 Source slow_path.offered_TRELLIS_FF_Q_12.M
Info: 2.32 ns logic, 9.73 ns routing
ERROR: Max frequency for clock 'clk': 75.67 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source stream.list.buffer_read_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  13.22 Source slow_path.offered_TRELLIS_FF_Q_4.M
Info: 2.50 ns logic, 10.71 ns routing
ERROR: Max frequency for clock 'clk': 84.36 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source slow_path.candidate_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  11.85 Source slow_path.offered_TRELLIS_FF_Q_8.M
Info: 2.50 ns logic, 9.35 ns routing
ERROR: Max frequency for clock 'clk': 84.93 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source engine_reset_TRELLIS_FF_Q.Q
Info:      setup  0.29  11.77 Source queue_manager.return_quota_TRELLIS_FF_Q_3.LSR
Info: 2.63 ns logic, 9.14 ns routing
```

Seeds 1 to 3 end in the same engine path. The list stream's entry, read from the list's distributed RAM buffer, goes through the multiplexer that shares the offer compares with the candidate post, one of the 16 compares with cancel and the eligibility into the offer register. Seeds 1 and 2 start at the buffer's read pointer, and seed 3 at the candidate's valid bit, which selects the operand of that multiplexer. About four fifths of each path is routing, because the entry fans out to the 16 compares of the slow-path queue and to the stream. Seed 4 ends in the queue manager, at the engine's reset register fanning out into `return_quota`. The queue manager's count and full check are no longer on any worst path. During the work, with the first set of changes, seeds 1 and 2 routed at 70.52 and 70.73 MHz and both ended inside the queue manager (its free FIFO into the list's write data, and the spill map into `job`), so the queue manager limits some placements near 70 MHz.

To see the engine's own paths, the queue manager was replaced for hand runs by a stub that takes every input into a register and drives every output from one (no make target, not in the repository). Seeds 1 and 2 on the final RTL gave 84.55 and 81.49 MHz at 16,953 TRELLIS_COMB. On the way the engine alone went from 76.42 MHz (seed 1, after the first commit) to 83.28 and 84.30 MHz once the candidate masks lost their rotations. Seed 2 of the final stub run ends in the offer compare as above, and seed 1 in the take: from the offer register through the oldest-taker pick and its handle read into the stream's completion buffer (3.03 ns logic).

Area went down by 290 logic cells only. The shared select saved about 700 LUT4, and the registers and one-hot masks of the changes above took back about half of that. The engine with its queue manager is still about 6,300 logic cells above the 15,000 that four engines with a tenth of room need, and the first-match selects (four now) and the 49 compares with cancel remain the largest blocks.

The placement of seed 1 is `run11-seed1.png`: the queue manager red, the window green, the loop blue, the slow-path queue orange, the lanes purple, the list stream cyan, the completion path magenta and the input FIFO lime.

### Tests

The engine's tests on the final RTL (7a1ecae), with `BUILD` pointing at a build folder of this work. `make ooc-engine`, `make test-engine` and the hand run of the stub ran side by side, and the Verilator targets after them.

| Target | Passed | Failed | Note |
|---|---|---|---|
| `make lint-engine` | 4 | 0 | |
| `make test-engine-unit` | 20,724 | 0 | none of its benches holds a module changed here |
| `make test-engine-chains` | 3 | 0 | |
| `make test-reference` | 65 | 0 | |
| `make test-engine` | 19,817 | 6 | all failures in waiting_latency, the same six as run 9 |
| `make test-engine-verilator` | 46,237 | 7 | six in waiting_latency as above, and one in refill_during_search |
| `make rate-engine` | 4,001,510 | 0 | 37.5, 35.9, 33.7 and 37.5 M matches/s (alternating, same key, stale, 32 standing receives) |
| `make ooc-engine` | 0 | 4 | 82.95, 75.67, 84.36 and 84.93 MHz against 120 |

In Icarus (seed 1) every latency that waiting_latency measures equals the figure that the specification gives for run 9, for example 6 cycles idle, 9 behind a deep search, 12 behind a post behind a waiting cancel and 13 behind five misses. In Verilator (seed 2) the header whose receive becomes the 32nd live entry right after entry 1 completes takes 14 cycles against the bound of 11, where run 9 passed. The cause was not found in the time of this work. One candidate is the deep pass's restart for refill, which now waits for the registered window room and so starts a cycle after the commit's removal rather than in it.

A last change (d611c88) lets the loop tell the stream of a removal in its commit from a flip-flop, so that a deep pass restarts for refill in the commit cycle, as before the registered room. `make test-engine-verilator` on it gave 46,238 passed and 6 failed, all six in waiting_latency, so refill_during_search passes again, with 37.5, 35.9 and 33.6 M matches/s in the short rate tests of that target. `make test-engine` and `make ooc-engine` were not run on d611c88.

### What remains

The 120 MHz target is missed on every seed, by about 35 MHz on the best one. This is the third fixed-slot attempt, so the target is now listed as missed with this figure and cause. The best figure is 84.93 MHz (seed 4), and the engine alone reaches 84.55 MHz. The remaining engine path is the offer step: a streamed entry goes from the list buffer to the 16 slow-path compares and into the offer register in one cycle, over nets that span the slow-path queue. Cutting it needs an offer stage in the stream, so that the entry is registered beside the compares before it is compared, with the take one cycle later, and the stream's landing and pass decisions moved with it. The engine's reset register is the next path after it (seed 4) and wants a copy per unit. Area was barely touched, and the engine with its queue manager stays about 6,300 logic cells above what four engines and their room allow.

Not run on this RTL: the top-level testbench, the pin-to-pin latency, coverage, hold, and the full-device place and route.

## Run 12, the purge walk at a full list

1f0087a lets a post that finds the list full walk the RAM list for entries lost to double-bit errors before it is rejected (review row E11). The walk reuses the deep search, so the change is a search kind, a flag and the result decode, 219 LUT4 more in synthesis (13,850 against 13,631 of the same engine without it) and 219 more TRELLIS_COMB after packing.

| Seed | Run 10 (a72ea88) | Run 12 (1f0087a) |
|---|---|---|
| 1 | 81.2 | 73.7 |
| 2 | 77.8 | 72.6 |
| 3 | 82.2 | 76.0 |
| 4 | 80.4 | 76.7 |

```
ERROR: Max frequency for clock 'clk': 76.73 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source decided_found_TRELLIS_FF_Q.Q
Info:                          Sink append_queue.0.16$RAMW_SLICE.B1
```

Every seed is 4 to 8 MHz below run 10. Only seed 4 ends in the commit decode that the change touched, from a registered outcome through the side completion and the append decision into the append queue's write port. Seed 1 ends at a filter block RAM address, from the filter's state through the event queue's index and the input FIFO's take (the filter lookup that is still not registered), and seeds 2 and 3 end at the queue manager's ring position, from a ring record's any-source bit through the key compare into the position's enable. Those paths did not change, so most of the loss is placement moving with 219 more cells, within the seed spread of run 7 (72.6 to 79.7 MHz), but the change is not free. The placement of seed 4 is `run12-seed4.png`. Nothing was changed for timing after this run.

## Run 13, the same engine without wide LUTs

The device packs at 97.3% of its logic cells with the purge walk (81,353 of 83,640 TRELLIS_COMB, `make pack` on 1f0087a's RTL), so we tried `synth_ecp5 -nowidelut`, which maps to LUT4 cells only, with no PFUMX or L6MUX21 pairs. The engine of run 12 drops from 17,900 to 17,633 TRELLIS_COMB (267 fewer), and the whole design packs into 80,658 of 83,640 (96.4%, `make pack` with `SYNTH_OPTIONS="synth_ecp5 -nowidelut"` on 1f0087a), 695 fewer than with wide LUTs.

| Seed | Run 12, wide LUTs | Run 13, `-nowidelut` |
|---|---|---|
| 1 | 73.7 | 72.1 |
| 2 | 72.6 | 61.2 |
| 3 | 76.0 | 73.1 |
| 4 | 76.7 | 67.2 |

```
ERROR: Max frequency for clock 'clk': 61.19 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source queue_manager.list.free_fifo.out_data_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  16.34 Source queue_manager.job_TRELLIS_FF_Q_5.DI
Info: 2.91 ns logic, 13.43 ns routing
```

Every seed lost, and two of them lost 9 MHz. Seeds 2 and 4 end in the queue manager's choice of its next job, behind the free list's output, where a five-input function that was one PFUMX pair is now two levels of LUT4 with a route between them. The 0.8% of the device that it saves does not make room for the field upgrade, so the flow keeps wide LUTs. The placement of seed 2 is `run13-seed2.png`.

## Runs 14 to 18, the slow-path queue

bd62b25 gives the shifting-window engine the slow-path queue: events that wait behind a search go to a block-RAM queue that the search unit serves, and window hits commit past them. The first attempt lost a fifth of the clock, and four fixes followed, each from the critical path of the run before.

| Run | Commit | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|---|---|
| 12 | 1f0087a | 17,900 | 73.7 | 72.6 | 76.0 | 76.7 | before the change |
| 14 | bd62b25 | 18,593 | stopped | stopped | 55.1 | stopped | commit decode into the search unit's window append, into the posted count |
| 15 | 0e8eb79 | 18,471 | 61.5 | 58.9 | 60.3 | 59.7 | the one-deferral rule chained through the four positions |
| 16 | 01d07e4 | 18,774 | 65.6 | 69.4 | 67.5 | 65.4 | slot 31's live compare into the queued-hit register |
| 17 | 9e14a8e | 18,616 | 63.3 | 68.8 | 65.0 | 66.7 | queue manager job choice, window room into the RAM pointer write |
| 18 | 672edd2 | 19,115 | 71.4 | 69.7 | 76.7 | 80.7 | filter RAM read into the search unit's decide, append queue write |
| 19 | 7dfcc2c | 18,999 | 75.4 | 73.2 | 74.0 | 75.6 | queue manager's full flag into the posted count, commit decode into the append queue |
| 20 | 7de085c | 18,989 | 76.0 | 74.7 | 78.8 | 78.7 | search walk and slow-path counters into the posted count, queue manager's scan position |

```
run 14, seed 3: ERROR: Max frequency for clock 'clk': 55.11 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source seen_overflow_TRELLIS_FF_Q.Q
Info:      setup  0.00 18.15 Source posted_TRELLIS_FF_Q_8.M
run 16, seed 4: ERROR: Max frequency for clock 'clk': 65.35 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source window.slots_TRELLIS_FF_Q_64.Q
Info:      setup  0.29 15.30 Source hit_behind_TRELLIS_FF_Q_2.LSR
run 18, seed 4: ERROR: Max frequency for clock 'clk': 80.68 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source decided_found_TRELLIS_FF_Q_2.Q
Info:      setup  0.00 12.39 Source append_queue.0.11$DPRAM_COMB1.WD
Info: 2.21 ns logic, 10.19 ns routing
```

Run 14 was stopped after its first seed, because that seed showed the cause. The search unit let a post land in the window only where refill could land, so the choice between window and append queue waited for the loop's commit decode, and the push then fed the posted count and the list's pointers (18.2 ns). 0e8eb79 takes that choice from the phase and registered counts only. Run 15 then ended at the C2 outcomes, where the rule of one deferral per batch ran as a chain through the four positions and every header also read the overflow and near-full tests. 01d07e4 finds each position's outcome twice in parallel, alone and behind a deferral, lets the first deferral choose, and samples the hazards into registers in C0. Run 16 ended on every seed at the register that tells whether a window hit is queued behind a waiting post, because it took the live compare of slot 31. That register only chooses between deferring and stopping a post, so 9e14a8e reads the registered rows and misses a hit on slot 31 alone, which can cost latency and never a result. Run 17 ended on paths that were there before the change. Runs 17 and 18 add the second RAM place of a batch (e53ebe5) and the direct hand-over of a lone deferral to the search unit (672edd2).

Run 18 is within the spread of run 12, with 1,215 more logic cells (6.8%), 4 more block RAMs for the queue (42) and 309 TRELLIS_RAMW as before. Its seed 1 ends in a path that the change added: the counting-filter block RAM read without its output register into the search unit's decision for a post whose count was zero. The other seeds end in the queue manager's log, in the commit decode into the append queue, and in the append queue's write data. The 120 MHz target stays missed. The placement pictures of runs 16 and 18 are `run16-seed2.png` and `run18-seed4.png`. The routed netlists of runs 14, 15 and 17 were overwritten by the next run before a picture was taken, so those runs have none.

7dfcc2c registers the counting filters' zero test, so that no filter block RAM read reaches a decision directly, and run 19 gives 73.2 to 75.6 MHz, the narrowest spread so far, with 18,999 logic cells. Two seeds end in the commit decode into the append queue and its second entry, one at the queue manager's near-full flag through the purge decision into the posted count, and one at the queue manager's job choice behind the free list, all with 10 to 12 ns of routing. Its placement is `run19-seed4.png`.

```
run 19, seed 3: ERROR: Max frequency for clock 'clk': 73.98 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source seen_overflow_TRELLIS_FF_Q.Q
Info:      setup  0.00 13.52 Source append_queue.0.15$DPRAM_COMB1.WD
Info: 2.39 ns logic, 11.13 ns routing
```

7de085c takes the slow-path queue's output register and bypass out, because the whole design no longer fitted the device (86,028 of 83,640 logic cells after packing), and reads the queue's kind and scan bits from a register of their own a cycle before the pop. Run 20 gives 74.7 to 78.8 MHz with 18,989 logic cells, the best spread of the shifting-window engine since the spill path. Three seeds end at the posted count, from the queue manager's walk flags or the slow-path walker count, and one at the queue manager's scan position, with 9 to 12 ns of routing. Its placement is `run20-seed3.png`.

```
run 20, seed 3: ERROR: Max frequency for clock 'clk': 78.80 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source slow_walkers_TRELLIS_FF_Q_8.Q
Info:      setup  0.00 12.69 Source posted_TRELLIS_FF_Q_10.M
Info: 3.42 ns logic, 9.27 ns routing
```


## Runs 21 to 24, after the area cuts

The area work (runs/area) took the engine with its queue manager from 18,989 to about 17,500 logic cells and moved the spill log records into four block RAMs (46 DP16KD). These runs check that the clock did not pay for it.

| Run | Commit | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|---|---|
| 20 | 7de085c | 18,989 | 76.0 | 74.7 | 78.8 | 78.7 | before the cuts |
| 21 | 47a06a7 | 17,460 | 78.7 | 77.1 | 77.1 | 75.9 | queue manager free list into its job register, window valid into the posted list's pointer RAM |
| 22 | SEC-DED trees in hand-placed LUT4, not kept | 17,313 | 71.0 | 75.2 | 80.4 | 61.7 | queue manager free list through its pointer decode into the job register |
| 23 | 83732ab | 17,442 | 69.1 | 70.8 | 66.5 | 71.7 | arrival compare valid into the posted count and the list cursor, insert flag into the pointer RAM |
| 24 | 68b79ed | 17,506 | 77.6 | 79.5 | 74.2 | 77.2 | arrival compare valid into the list cursor and the pointer RAM, free list into the spill map limit |
| 25 | ea5280b | 17,475 | 72.2 | 70.5 | 83.4 | 84.5 | queue manager free list into its job register on three seeds |
| 26 | 3f9b598 | 17,391 | 80.5 | 73.9 | 77.2 | 82.5 | window slot valid into the posted list's pointer check bits on three seeds, queue manager walk start into its job register |
| 27 | pointer check bits coded ahead of the relink select, not kept | 17,319 | 66.6 | 81.0 | 78.2 | 80.1 | queue manager walk start into its job register, and four different paths |

Run 21 is the best spread of the shifting-window engine so far. Run 22 tried the parity trees of the SEC-DED decoders as fixed LUT4 cells, which saved about 209 cells per engine but made each tree one or two levels deeper than synthesis would, and three seeds ended behind the queue manager's pointer decode. It was dropped.

Run 23 lost 6 to 11 MHz on every seed against run 21. Between the two, aa80a20 removed four compares that synthesis had already dropped, and 9e55a16 mapped the 39 compares that carry a cancel in 66 LUT4 instead of 67. Its worst paths start at the valid flop of a slot's arrival compare and run through the compare and the pick into the list cursor, which is the logic that 9e55a16 touched, with 11 to 12 ns of routing. Run 24 is the same RTL with 9e55a16 reverted, and it is back within the spread of run 21, so 68b79ed reverts it on main. The revert costs 230 LUT4 per engine in the synthesis of the whole design and 928 logic cells after packing (79,252 against 78,324), which the device can spare and the clock cannot.

```
run 24, seed 3: ERROR: Max frequency for clock 'clk': 74.24 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source top_queue[0].compare.slot_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  13.47 Source posted_list.cursor_valid_TRELLIS_FF_Q.M
Info: 3.26 ns logic, 10.21 ns routing
run 24, seed 2: ERROR: Max frequency for clock 'clk': 79.50 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source queue_manager.list.free_fifo.head_data_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  12.58 Source queue_manager.map_limit_TRELLIS_FF_Q_15.M
Info: 2.57 ns logic, 10.01 ns routing
```

Every worst path of run 24 has about 10 ns of routing and 2.6 to 3.3 ns of logic. The engine spreads over more than half of the die height (`run24-seed3.png`, the queue manager at the top, the window at the bottom, the list and search between them), so a path from a window compare to the posted list's pointer RAM crosses a third of the die. The figures of runs 21 and 23 come from their logs, which were lost with the machine before a placement picture was taken, so only run 24 has one. The 120 MHz target stays missed.

Run 25 is the engine with both staying posts of a batch placed from registers of C2 (ea5280b, runs/engine-rate). Its mean over the four seeds is 77.7 MHz against 77.1 in run 24, and seed 4 (84.53 MHz) is the best figure of the shifting-window engine, but seeds 1 and 2 lost 5 and 9 MHz. Three seeds end at the same path, from the head of the queue manager's free list through its SEC-DED decode and the list's append ready into the job register, which the change did not touch, with 8.8 to 11.6 ns of routing. The placement of seed 2 is `run25-seed2.png`. A first form of the change, which still decoded the places in C3, gave 72.23, 79.05, 72.67 and 81.87 MHz with 17,649 cells, and its seed 1 ended in that decode.

```
run 25, seed 2: ERROR: Max frequency for clock 'clk': 70.48 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source queue_manager.list.free_fifo.head_data_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  14.19 Source queue_manager.job_TRELLIS_FF_Q_7.M
Info: 2.58 ns logic, 11.61 ns routing
```

Run 26 decodes the head of each list's free FIFO into a spare register (3f9b598), which holds the corrected slot number and the single and double error flags and is refilled from the FIFO as it is used. The list's append ready, its slot number and the discard of a bad free entry now start at flip-flops, and the decoder only drives the spare. A slot freed while the FIFO is empty is written straight into the spare, so a slot freed at full is still taken in the next cycle. The Icarus and Verilator engine logs are the same as before the change, line for line. The change adds 26 flip-flops, 13 per list, and packing gives 84 fewer logic cells (17,391).

The path from the free FIFO's head into the queue manager's job register is gone from every seed. The mean over the four seeds is 78.5 MHz against 77.7 in run 25, which is well inside the spread of the seeds. Seeds 1 and 2 gained 8.3 and 3.5 MHz, and seeds 3 and 4 lost 6.3 and 2.0. Three seeds now end at a window slot's valid flop, through the room and landing logic and the relink select into the check bits of the posted list's pointer RAM, the path of runs 17 and 21. Seed 3 ends in the queue manager's job choice, which still takes the list's append ready, now two LUTs from its flip-flops, and then runs through about 13 more levels before the job register.

```
run 26, seed 2: ERROR: Max frequency for clock 'clk': 73.93 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source top_queue[0].compare.slot_valid_TRELLIS_FF_Q.Q
Info:      setup  0.18  13.53 Source posted_list.pointers.slice[1].memory.0.0.DIA2
Info: 2.58 ns logic, 10.95 ns routing
run 26, seed 3: ERROR: Max frequency for clock 'clk': 77.17 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source queue_manager.walk_start_TRELLIS_FF_Q.Q
Info:      setup  0.00  12.96 Source queue_manager.job_TRELLIS_FF_Q_4.DI
Info: 3.13 ns logic, 9.82 ns routing
```

Run 27 then coded both candidate next pointers ahead of the relink select, so that the late removal from the search only reaches the pointer RAM through a two-way select. No seed ended at the pointer RAM any more, but the mean fell to 76.5 MHz, and seed 1 lost 14 MHz against run 26 on the queue manager's job choice with 12.6 ns of routing. It was not kept.

We did not build a registered flag for "the list can take an append". Such a flag would have to be computed from the list's next count, spare and walker state. All of them depend on the append of the same cycle, so the job choice would have to feed the flag through two or three more levels. Leaving that append out does not work either, because a store to the list leaves the sequencer idle and the next idle cycle can store again, so the second store would read a flag that missed the first. A flag with a margin of one place avoids that, but then the lists would refuse their last place (2,048 and 1,024), which changes the capacity at the ports. What would help is a job choice that reads fewer live terms. The placement of run 26, seed 2, is `run26-seed2.png`, and the 120 MHz target stays missed. The whole design was not placed and routed again with this change, so its fit and clock were not checked.

Run 28 holds the engine of 3f9b598 (the netlist of run 26) to one quarter of the die, columns 0 to 62 and rows 0 to 46, with a pre-place region on every cell, and places it with the analytic placer, the one that the full-device regions were first planned for (runs/pnr-eleventh). The quarter has 20,008 logic cells and 54 block RAMs, so the engine fills 87% of it. Placement took about 86 s on each seed, but routing took 1,228 to 7,603 s against 106 to 165 s without the region (run 24). The engine routes at 75.16, 81.89, 82.18 and 71.41 MHz on seeds 1 to 4, a mean of 77.7 MHz against 78.5 in run 26 (73.9 to 82.5 MHz), so an engine confined to its quarter of the full device neither loses nor gains against one spread over half the die height. The worst paths are those of run 26, with as much routing as before, because at 87% of the quarter the router detours around congestion instead of crossing the die.

```
run 28, seed 4: ERROR: Max frequency for clock 'clk': 71.41 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source window.arrival[18].compare.slot_valid_TRELLIS_FF_Q.Q
Info:      setup  0.18  14.00 Source posted_list.pointers.slice[1].memory.0.0.DIA5
Info: 2.83 ns logic, 11.17 ns routing
run 28, seed 2: ERROR: Max frequency for clock 'clk': 81.89 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source queue_manager.log.tail_TRELLIS_FF_Q.Q
Info:      setup  0.00  12.21 Source queue_manager.log.issue_fresh_TRELLIS_FF_Q.DI
Info: 2.88 ns logic, 9.33 ns routing
```

The placement of seed 2 is `run28-seed2.png` (the whole die, with the engine in the upper-left quarter). These runs were made by hand with the command of `make ooc-engine` plus `--placer heap --pre-place` and the region script, which is not committed, because the full-device regions are larger than a quarter.

Runs 29 to 31 time the lone-search landing and the posts that pass a searching header (doc/spec/engine.rst, Landing during a lone search), with the command of `make ooc-engine`. The first form (3db11e5) gave 73.91, 72.16, 71.65 and 72.73 MHz, about 5 MHz under run 26 on average, and seeds 1 and 3 ended at the walker's `cursor_valid`: a resumed walk subtracted the passed entries from the list's next count, which already carries the search's removal decode, so a 12-bit subtraction sat behind it. A resume never meets an append, a removal or a truncation, so it now takes the count register (cc2450a), and the engine testbench checks that rule in every test. The second form gave 66.53, 79.29, 70.59 and 71.28 MHz. Seed 3 then ran from a window slot's valid flop through the 32-input room test into the landing from the judged stage, the removal and again the list's count and `cursor_valid` (14.17 ns). The judged landing now takes a flag registered a cycle earlier with the window's top two slots empty, which still leaves a free slot because the window takes one entry per cycle (e62d082). That flag missed a single freed slot and cost refillsearch at the pins 47 ns, so the final form also sets it when the window had room and took no entry on that edge (run 32).

| Run | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Mean | Logic cells |
|---|---|---|---|---|---|---|---|
| 26 | 3f9b598 | 80.5 | 73.9 | 77.2 | 82.5 | 78.5 | 17,391 |
| 29 | 3db11e5 | 73.91 | 72.16 | 71.65 | 72.73 | 72.6 | 17,852 |
| 30 | cc2450a | 66.53 | 79.29 | 70.59 | 71.28 | 71.9 | 17,990 |
| 31 | e62d082 | 78.66 | 68.53 | 83.36 | 77.97 | 77.1 | 17,973 |

In run 31 no seed ends in the new logic. Seeds 1 and 3 end at a counting filter's RAM address from the event queue's count, and seeds 2 and 4 at the queue manager's job register, paths of earlier runs, with 9.8 to 12.2 ns of routing. The change costs 582 logic cells against run 26, most of them the four compares of the batch posts with the searching header and the judged stage's full entry, which a landing from that stage needs. The mean is within the spread of the seeds of run 26, and the 120 MHz target stays missed.

```
run 31, seed 2: ERROR: Max frequency for clock 'clk': 68.53 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source queue_manager.update_count_TRELLIS_FF_Q.Q
Info:      setup  0.00  14.59 Source queue_manager.job_TRELLIS_FF_Q_10.DI
Info: 2.40 ns logic, 12.19 ns routing
run 31, seed 3: ERROR: Max frequency for clock 'clk': 83.36 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source queue_count_TRELLIS_FF_Q.Q
Info:      setup  0.17  12.00 Source queue_manager.filters.filter[2].counter_ram.slice[0].memory.0.0.ADB7
Info: 2.19 ns logic, 9.81 ns routing
```

Run 32 (59a082b) sets the judged landing's flag also when the window had room and took no entry, because the flag of run 31 missed a single freed slot, and a header at the pins then waited for a stop of the walk (refillsearch 420.4 ns). It gave 74.07, 72.69, 77.69 and 79.18 MHz with 18,032 logic cells. Seeds 2 and 3 ended at the slow-path walker count, through its 10-bit zero test, the lone walk and the judged landing, into the pointer RAM's write data (13.76 ns, 10.81 of it routing). The zero test is now a flag of its own, set from the count's next value (ed08d88), and the engine testbench checks in every test that it equals the count's zero test. Run 33 times that commit.

Run 33 gives 79.27, 74.95, 76.18 and 73.87 MHz, a mean of 76.1 MHz, with 18,129 logic cells, 738 more than run 26. Seeds 1, 2 and 4 end at paths of earlier runs (the batch kind into the slow-path queue's RAM, the queue manager's spill map, and a window slot's valid flop into the pointer RAM). Seed 3 ends at the walker's `cursor_valid` from the list's count register, through the subtraction of the passed entries for a resumed walk, with 4.03 ns of logic and 9.10 ns of routing. That path starts and ends at registers. It could be cut by keeping the remaining count of a resumed walk in a register of the search unit, which was not tried.

| Run | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Mean | Logic cells |
|---|---|---|---|---|---|---|---|
| 32 | 59a082b | 74.07 | 72.69 | 77.69 | 79.18 | 75.9 | 18,032 |
| 33 | ed08d88 | 79.27 | 74.95 | 76.18 | 73.87 | 76.1 | 18,129 |

```
run 33, seed 3: ERROR: Max frequency for clock 'clk': 76.18 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source posted_list.count_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  13.13 Source posted_list.cursor_valid_TRELLIS_FF_Q.M
Info: 4.03 ns logic, 9.10 ns routing
run 33, seed 4: ERROR: Max frequency for clock 'clk': 73.87 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source window.arrival[19].compare.slot_valid_TRELLIS_FF_Q.Q
Info:      setup  0.18  13.54 Source posted_list.pointers.slice[1].memory.0.0.DIA5
Info: 2.54 ns logic, 11.00 ns routing
```

The lone-search landing thus costs about 2.4 MHz of the mean against run 26, within the spread of its seeds, and 738 logic cells per engine. The placement of run 33, seed 2, is `run33-seed2.png`. The whole design was not placed and routed with these changes. It packs into 81,116 of 83,640 logic cells (97.0%, `test-pack` in CI at ed08d88), against 78,084 (93.4%) at ac55e27.

## Runs 34 to 37, every endpoint timed

nextpnr prints only the worst path of each clock, so one path per seed was all that earlier runs could show, and every fix moved the worst path to another of about the same length. From run 35 on, `make ooc-engine` also writes the routed SDF of each seed, and `flow/sdf_slack.py` times every register path in it with the slow delays (it gives nextpnr's own figure for the worst one, which test-flow checks on a small block). `slack_N.txt` in the build folder lists how many endpoints lie over the period of 90, 100, 110 and 120 MHz and which registers they feed.

Run 34 times the RTL of 4eb21f9 (post reject rule), never timed before, on a new machine with the same tools: 83.05, 86.54, 70.86 and 80.41 MHz, mean 80.2, with 17,939 logic cells. All four worst paths end in the queue manager, at a counting filter's address from the event queue's count (seeds 1 and 4), at the spill map position and at the job register, with 9.2 to 11.9 ns of routing. Run 35 adds only the walker change of d7c553d (`cursor_valid` from equality tests of the count register, 33 fewer cells) and gives 75.64, 68.83, 71.84 and 70.91 MHz, mean 71.8. A change that small moved the mean by 8 MHz, so single figures say little about a change, and the endpoint counts below are the measure we use from here.

| Run 35, seed | Worst | Over 12.5 ns (80 MHz) | Over 11.1 ns (90 MHz) | Over 10.0 ns (100 MHz) | Over 8.33 ns (120 MHz) | Failing register groups at 120 MHz |
|---|---|---|---|---|---|---|
| 1 | 75.64 | 66 | 270 | 640 | 2,729 | 293 |
| 2 | 68.83 | 81 | 324 | 769 | 2,611 | 271 |
| 3 | 71.84 | 110 | 328 | 818 | 3,470 | 354 |
| 4 | 70.91 | 37 | 286 | 482 | 2,328 | 231 |

So the engine does not miss 120 MHz by a few paths. About 2,300 to 3,500 of its 23,879 timed endpoints, in 230 to 350 register groups, are over 8.33 ns, and even at 90 MHz about 300 are over. At 90 MHz most of them (126 to 141 on seeds 1 and 3) feed the posted list, its pointer RAM, free FIFO, walker and count, and 43 to 97 feed the window. Tracing them back gave one cause for nearly all: the removal of an entry from the RAM list, which a landing into the window or a search result decides, started at the window's 32-input room test (seed 3, 2.5 ns of logic and 11 ns in all from a slot's valid flop) and at the queue manager's request to report a lost header (seed 1, 2.75 ns of wire from the queue manager into the search unit). A Yosys cone of `search.remove_valid` in the flattened RTL shows 45 registers behind it, from the loop, the window, the search unit, the list and the queue manager.

81e8f58 takes both off that path. Every landing reads the registered room flag of the lone-search landing (`room_two`), which now also counts a slot freed by the commit, and a lost header from the queue manager waits in a register of the search unit for the side entry. Two terms that a landing can never meet are dropped (a search result enters the window only while the RAM list is empty). The testbench checks these rules in every test. Reading the code for this showed a fault: a lost header that met a full side entry overwrote it and was loaded again after every drain, which the queue manager's own bench could not see and the engine testbench cannot reach, because its error injection writes posted entries only.

| Run | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Mean | Over 11.1 ns, per seed | Over 10.0 ns, per seed | Logic cells |
|---|---|---|---|---|---|---|---|---|---|
| 34 | 4eb21f9 | 83.05 | 86.54 | 70.86 | 80.41 | 80.2 | not written | not written | 17,939 |
| 35 | d7c553d | 75.64 | 68.83 | 71.84 | 70.91 | 71.8 | 270, 324, 328, 286 | 640, 769, 818, 482 | 17,906 |
| 36 | 81e8f58 | 76.65 | 82.27 | 87.47 | 84.18 | 82.6 | 65, 162, 6, 52 | 578, 535, 379, 384 | 17,997 |

Run 36 has the best seed and the best mean of any engine so far, and a quarter of the endpoints over 11.1 ns of run 35. The worst paths now lie in the queue manager's job choice (from its walk start through the list's append ready into `job`, 13.05 ns at worst), its spill map position, the counting filters' address from the event queue, the insert into window slot 31, whose load enable waited for the landing decision (589 slot flip-flops over 10 ns), and the pointer RAM behind the loop's launch decode.

```
run 36, seed 1: ERROR: Max frequency for clock 'clk': 76.65 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source queue_manager.update_count_TRELLIS_FF_Q.Q
Info:      setup  0.00  13.05 Source queue_manager.job_TRELLIS_FF_Q_3.M
Info: 2.22 ns logic, 10.83 ns routing
run 36, seed 3: ERROR: Max frequency for clock 'clk': 87.47 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source rows_TRELLIS_FF_Q_121.Q
Info:      setup  0.29  11.43 Source collide_TRELLIS_FF_Q_2.LSR
Info: 3.29 ns logic, 8.14 ns routing
run 36, seed 1, slack_1.txt:
endpoints timed: 23929, worst slack -4.71 ns at 8.33 ns (76.65 MHz)
endpoints over 12.50 ns (80 MHz): 7
endpoints over 11.11 ns (90 MHz): 65
endpoints over 10.00 ns (100 MHz): 578
```
The placement of run 36, seed 3, is `run36-seed3.png` (the queue manager in green, the window in red).

Run 37 takes three more groups off those paths. Window slot 31 now loads the inserted entry whenever it is open, and only its valid bit waits for the insert, whose late enable had reached all 99 flip-flops of the slot. The entry is chosen by the search state instead of the landing decision. The counting filters' index is chosen without the ready and safety terms that every lookup shares, since the filters read at that index in every cycle and nothing issues while they are busy. And whether a commit launches a header or cancel, which holds a landing in C3, is registered in C2 instead of decoded from the decided outcome in C3. The engine testbench checks in every test that the entry select names the source that inserts, that each lookup that issues finds its own index selected, and that the registered launch equals the decode. (The launch change was already in the files when run 37 was synthesized, so run 38, started for it, gave the same netlist and was stopped.)

Run 39 also registered the queue manager's full flags for the store test of a deep search, with its result waiting one cycle. It had fewer endpoints over 10 ns (270 to 384) but a lower mean (82.2 MHz), and the engine testbench with seed 2 and 20,000 random events failed with it, in Icarus with the engine stopped at cycle 209,751 and in Verilator with completions that the reference did not expect. Without that change the same run passes, so it was dropped without finding the cause.

| Run | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Mean | Over 11.1 ns, per seed | Over 10.0 ns, per seed | Logic cells |
|---|---|---|---|---|---|---|---|---|---|
| 37 | slot 31, lookup index, registered launch | 86.14 | 83.60 | 86.30 | 82.50 | 84.6 | 30, 3, 34, 126 | 402, 244, 666, 345 | 17,922 |
| 39 | run 37 with the registered full flags, not kept | 84.21 | 84.39 | 79.38 | 80.67 | 82.2 | 15, 45, 53, 58 | 270, 384, 281, 321 | 17,819 |

Run 37 is the best engine so far, every seed above 82.5 MHz, with a mean 8.5 MHz above run 33. Its worst paths run from the queue manager's full flags through the deep search's store decision into the posted count and the list's pointer RAM (seeds 1 and 4), and through the loop's own C1 select, from the batch rows through the first-match chains into `collide` (seed 2, 4.05 ns of logic, the recurrence of the loop itself):

```
run 37, seed 4: ERROR: Max frequency for clock 'clk': 82.50 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source queue_manager.one_short_TRELLIS_FF_Q.Q
Info:      setup  0.00  12.12 Source posted_TRELLIS_FF_Q_10.DI
Info: 2.96 ns logic, 9.16 ns routing
run 37, seed 2: ERROR: Max frequency for clock 'clk': 83.60 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source rows_TRELLIS_FF_Q_103.Q
Info:      setup  0.29  11.96 Source collide_TRELLIS_FF_Q_2.LSR
Info: 4.05 ns logic, 7.91 ns routing
```

The 120 MHz target stays missed. Over the four runs the endpoints over 11.1 ns fell from about 300 per seed to about 50, but about 2,400 to 3,500 endpoints per seed remain over 8.33 ns, in more than 200 register groups across every unit of the engine, and paths of the loop's recurrence are among them. Closing 120 MHz would take registered interfaces between the window, the search unit, the list and the queue manager nearly everywhere, not a few more fixes of this kind.

Run 40 times the engine split into modules (3dd4b48), whose logic equals that of run 37 (byte-identical per-cycle port traces in the engine testbench) and whose synthesis differs by 76 cells. It gives 85.81, 72.62, 82.80 and 76.17 MHz, a mean of 79.4 MHz against 84.6 in run 37, with 15 to 218 endpoints per seed over 11.1 ns and 2,050 to 3,185 over 8.33 ns. Seed 2 ends in the queue manager's spill map position from its update count (2.43 ns of logic, 11.34 ns of routing), a path that neither change touched. So a mapping change of 76 cells moves the mean by 5 MHz, as runs 34 and 35 did, and the figures of runs 36 to 40 are best read as a range of about 72 to 87 MHz per seed.

| Run | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Mean | Over 11.1 ns, per seed | Logic cells |
|---|---|---|---|---|---|---|---|---|
| 40 | 3dd4b48, the split engine | 85.81 | 72.62 | 82.80 | 76.17 | 79.4 | 20, 134, 15, 218 | 17,951 |

Run 41 times the engine with two fixes of its function (20503ed). Appends to the posted list now wait while the walk's judged entry may be unlinked behind a passed entry, or may end the list at a bad pointer, because the list's single pointer write port dropped the append's link in that cycle. The hold is made from the judged stage's registers. A post that takes an unexpected header whose single-bit error was corrected now gets status 1, from a flag registered beside the scan's sequence. The engine grew by 75 logic cells to 18,026.

| Run | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Mean | Over 11.1 ns, per seed | Over 8.33 ns, per seed | Logic cells |
|---|---|---|---|---|---|---|---|---|---|
| 41 | 20503ed, append hold and type 2 status | 82.91 | 84.02 | 84.98 | 83.92 | 84.0 | 49, 21, 43, 14 | 1,877, 3,221, 2,237, 2,086 | 18,026 |

The hold costs nothing visible, since the mean lies inside the range of runs 36 to 40. Seeds 1, 3 and 4 end in the queue manager's spill map, where a block RAM read without an output register (4.26 ns from clock to output) runs through the live-word search into `done_position`. Seed 2 ends in the loop's `hit_behind` from the window's valid bits. Neither path was touched.

```
run 41, seed 1: ERROR: Max frequency for clock 'clk': 82.91 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  4.26  4.26 Source queue_manager.map.words.slice[0].memory.0.0.DOB11
Info:      setup  0.00  12.06 Source queue_manager.map.done_position_TRELLIS_FF_Q_15.M
Info: 6.09 ns logic, 5.97 ns routing
run 41, seed 2: ERROR: Max frequency for clock 'clk': 84.02 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source window.arrival[13].compare.slot_valid_TRELLIS_FF_Q.Q
Info:      setup  0.29  11.90 Source loop.hit_behind_TRELLIS_FF_Q_1.LSR
Info: 2.67 ns logic, 9.23 ns routing
```

The placement of seed 3 is `run41-seed3.png`.
