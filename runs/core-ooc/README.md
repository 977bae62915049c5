# Core units out of context

The dispatcher and the completion arbiter were each synthesized alone with `synth_ecp5` and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 --placer static`. The target is 120 MHz, a third above the 90 MHz core clock. `make ooc-core` repeats the run on the committed seed (1) and fails when either unit misses the target.

The first arbiter run missed at 93.3 MHz. Its critical path started at the acknowledge register, went through the subtraction that gives the number of unacknowledged frames, the check that an incoming acknowledge lies in the window, the frame start decision (which depends on `out_ready`), and a second subtraction that compared the acknowledge with the replay pointer after that frame start. We compared with the replay pointer before the start instead, which gives the same result, because a start can only move the pointer by one toward the acknowledge. That gave 120.2 MHz, with a new worst path from the replay pointer through the slot-count RAM of the replay store into the pacing adder. The pacing estimate now adds a frame one cycle after its start word, which the next frame choice never sees because every frame has at least two words.

```
ERROR: Max frequency for clock 'clk': 93.32 MHz (FAIL at 120.00 MHz)    first arbiter run
Info: Max frequency for clock 'clk': 139.78 MHz (PASS at 120.00 MHz)    arbiter, seed 1
Info: Max frequency for clock 'clk': 139.06 MHz (PASS at 120.00 MHz)    dispatcher, seed 1
```

| Unit | Change | Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | RAMW | DP16KD |
|---|---|---|---|---|---|---|---|
| arbiter | first version | none given | 93.3 | | | | 2 |
| arbiter | replay pointer compared before the start | none given | 120.2 | | | | 2 |
| arbiter | pacing adds a frame one cycle late (as committed) | none given | 131.1 | 969 | 160 | 24 | 2 |
| arbiter | as committed | 1 | 139.8 | 969 | 160 | 24 | 2 |
| arbiter | as committed | 2 | 130.0 | 969 | 160 | 24 | 2 |
| arbiter | as committed | 3 | 135.3 | 969 | 160 | 24 | 2 |
| dispatcher | as committed | 1 | 139.1 | 597 | 629 | 0 | 4 |
| dispatcher | as committed | 2 | 143.0 | 597 | 629 | 0 | 4 |
| dispatcher | as committed | 3 | 149.9 | 597 | 629 | 0 | 4 |

The worst arbiter path on seed 1 runs from the next-sequence register to the write enable of the slot-count RAM (2.5 ns logic, 4.6 ns routing). The worst dispatcher path runs from the expected-sequence register through the sequence compare to the clock enable of the buffer's output stage (2.1 ns logic, 5.1 ns routing).

Both units are far inside the budget of the plan (1,500 and 1,200 LUTs). The dispatcher's flip-flops are mostly the two 133-bit output registers of the input buffer.

Not checked here: the paths between these units and the engines, the crossing FIFOs and the register block, which exist only in the full design. The arbiter's `completion_ready` depends on the four engines' `completion_valid` without a register, and the dispatcher's buffer pops on the selected engine's `event_ready` without one, so both paths cross the die in the full design and must be looked at in its place and route.
