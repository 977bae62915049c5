# Second full-device place and route

The whole design after the engine area work (engine RTL of commit cd50180, the state before the refill-wait fix of ae66a51, which adds a few LUTs in the loop decision), synthesized and packed by `make pack` and placed with `make pnr-seed-N` for seeds 1, 2 and 3 side by side, `--placer static`. A fourth run uses nextpnr's default HeAP placer on seed 1 with the same inputs, to compare the two placers at this utilization.

## Result so far

The design now fits and places. The static placer spread it and legalised every cell on all three seeds, about seven minutes after it started, where the first run at 106% gave up after 715 iterations:

    Info: overlap: COMB=10.7%, FF=0.7%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 52675 cells...
    Info: HPWL after legalise: 773828.000000 (delta: 195681.562500)

| Resource | Device | First run (B) | This run |
|---|---|---|---|
| LUT4, total | 83,640 | 87,683 (105%) | 73,333 (87%) |
| LUT4, logic | | 77,391 | 35,145 |
| LUT4, carry | | 3,590 | 31,990 |
| LUT4, distributed RAM | | 4,468 | 4,132 |
| TRELLIS_COMB (logic cells) | 83,640 | 88,624 (106%) | 79,730 (95%) |
| TRELLIS_FF | 83,640 | 31,965 (38%) | 30,909 (36%) |
| DP16KD (EBR) | 208 | 152 | 152 (73%) |
| EHXPLLL | 4 | 3 | 3 |
| TRELLIS_IO | 365 | 102 | 102 (132 pins) |

The carry LUTs are the engines' compare and pick chains, which replaced LUT trees. They cost a logic cell per LUT like any other, but a carry chain packs two LUTs in each cell pair with no routing between them, so the count of cells is what limits placement, not the count of logic LUTs.

## Not finished

Detailed placement was still running when this record was committed. About 25 minutes after legalising, the static placer's annealing had done 30 to 35 iterations per seed (seed 1 at a wire length of 608,410, down from 773,238 after legalising), and the HeAP run had done 15. Routing had not started, so there is no routed frequency for any clock, no hold figure, no crossing delay and no placement picture yet. At 95% of the logic cells routing is expected to be slow, and the engines reach about 75 MHz alone against the 90 MHz core clock (runs/engine-ooc), so the core clock is expected to miss in the full device too.
