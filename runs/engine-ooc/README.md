# Engine out-of-context place and route

One `tm_engine` with its queue manager, synthesized alone with `synth_ecp5 -top tm_engine -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 --placer static --seed N`, seeds 1 to 4 side by side. The target is 120 MHz, a third above the 90 MHz core clock. `make ooc-engine` runs it and fails while any seed misses. No run has met the target. The final RTL (run 5) reaches 67.5 to 73.3 MHz, below even the 90 MHz core clock, and the engine stays a known miss.

## Figures

| Run | LUT4 (comb) | FF | DP16KD | LUTRAM | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 1, first full engine | 23,922 | 7,448 | 36 | 235 | 55.4 | 53.7 | 54.8 | 51.3 |
| 2, prefix on a carry chain, list decoupled | 20,506 | 6,646 | 36 | 260 | 59.3 | 60.8 | not run | not run |
| 3, resolve split over C1 to C3 | 22,884 | 6,641 | 36 | 260 | 51.9 | 53.0 | 52.9 | 52.0 |
| 4, commit counts back in C2 | 22,721 | 6,647 | 36 | 260 | 71.0 | 61.7 | 73.6 | 75.2 |
| 5, final RTL (full count of the unexpected list includes the header in flight) | 22,713 | 6,647 | 36 | 260 | 72.1 | 67.5 | 73.3 | 71.2 |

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
