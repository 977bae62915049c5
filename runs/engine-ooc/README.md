# Engine out-of-context place and route

One `tm_engine` with its queue manager, synthesized alone with `synth_ecp5 -top tm_engine` (with `-nowidelut` up to run 5) and placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 --placer static --seed N`, seeds 1 to 4 side by side. The target is 120 MHz, a third above the 90 MHz core clock. `make ooc-engine` runs it and fails while any seed misses. No run has met the target. Run 6, on the RTL of 841588c, reaches 77.6 to 79.7 MHz, below even the 90 MHz core clock, and the engine stays a known miss.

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
