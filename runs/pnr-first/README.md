# First full-device place and route

The first place and route of `tm_top` with every unit that exists (both links, the crossing FIFOs, the dispatcher, four match engines with their queue managers, the completion arbiter and the register block) and the committed pins and clock constraints. The SRAM pins are held idle and the engines' spill ports are tied off, as the top level does until the spill path is wired.

Commands, from the repository root:

    make pnr SEED=1          # synth, pack and fit check, then nextpnr-ecp5 --placer static
    python3 flow/report.py build/flow/seed1/nextpnr.log

## Result

The design does not fit the LFE5U-85F. nextpnr packs it without an error, but the static placer cannot spread 106% of the logic cells over the device. Run B gave up after 715 iterations and 971 s in all:

    Info: overlap: COMB=17.8%, FF=0.9%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 93131 cells...
    ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.

Run A, at 122%, was stopped by hand after about 16 minutes and 1,172 iterations with the overlap still at 20%. Nothing was routed, so there is no frequency for any clock, no worst path, no crossing delay and no placement picture from either run.

Two netlists were tried, because the engine RTL changed while the first one was being placed.

| Resource | Device | Run A (first engine RTL) | Run B (engine RTL 20 minutes later) |
|---|---|---|---|
| LUT4, logic | 83,640 | 91,753 | 77,391 |
| LUT4, carry | | 3,590 | 3,590 |
| LUT4, distributed RAM | | 4,068 | 4,468 |
| LUT4, total | 83,640 | 101,445 (121%) | 87,683 (105%) |
| TRELLIS_COMB (logic cells) | 83,640 | 102,386 (122%) | 88,624 (106%) |
| TRELLIS_FF | 83,640 | 35,109 (42%) | 31,965 (38%) |
| DP16KD (EBR) | 208 | 152 (73%) | 152 (73%) |
| EHXPLLL | 4 | 3 | 3 |
| TRELLIS_IO | 365 | 102 (132 pins) | 102 (132 pins) |
| IOLOGIC | 224 | 30 | 30 |
| MULT18X18D | 156 | 0 | 0 |

From the log of run B:

    Info:     Total LUT4s:     87683/83640   104%
    Info:         logic LUTs:  77391/83640    92%
    Info: 	        TRELLIS_COMB:  88624/  83640   105%
    Info: ⌁   group COMB pre-spacer utilisation 105.96% (target 70.00%)

The clocks were all constrained and nextpnr derived the PLL and divider outputs as planned (300 MHz edge clocks, 150 MHz `clk_rx` and `clk_tx`), and the packer placed PLL A at X125/Y4 (upper right), PLL B at X1/Y4 (upper left) and PLL C at X124/Y94 (lower right).

## Cause

The four engines take almost all of the device. Counted from the synthesized netlist of run B by the top-level instance of each cell:

| Unit | LUT4 | CCU2C | TRELLIS_DPR16X4 | FF | EBR |
|---|---|---|---|---|---|
| each of `engines[0]` to `engines[3]` | 17,944 to 17,996 | 346 to 356 | 260 | 6,646 | 36 |
| `rx_link` | 2,347 | 27 | 0 | 1,630 | 0 |
| `registers` | 1,047 | 235 | 0 | 1,987 | 2 |
| `tx_link` | 987 | 4 | 0 | 619 | 0 |
| `dispatcher` | 525 | 72 | 0 | 628 | 4 |
| `arbiter` | 356 | 25 | 24 | 161 | 2 |
| both crossing FIFOs | 212 | 12 | 53 | 315 | 0 |

One engine with its queue manager is about 19,700 logic cells once its carry chains (two cells per CCU2C) and its distributed RAM (four cells per TRELLIS_DPR16X4) are counted. The plan budgets 9,000 to 11,000 for the engine and 2,500 for the queue manager. The rest of the unit is about 9,800 cells (88,624 less four engines), against 7,000 in the plan for the same units. Synthesis options do not close the gap: the engine alone gives 18,002 LUT4 with the default `synth_ecp5` and 18,028 with `-nowidelut` (which removes the 1,559 PFUMX but not the logic behind them).

For the design to place with room for routing, the logic cells must drop to about 85% of the device (71,000), so each engine must lose about a fifth of its logic. The later probe and receive-credit features, which the plan sizes at a tenth of the engines and queue managers, need room beyond that.

## Fix for the next run

- Synthesis of the whole design took 925 to 987 s on one core, and 1,310 s in a CI run on a loaded machine, which leaves no room in the 20-minute CI budget. `make synth` now synthesizes the four engines side by side and the rest of `tm_top` with the engine as a black box, and `flow/merge_netlist.py` joins the netlists for nextpnr. With the engine RTL of the time (run C below) synthesis and pack took 298 s together, and a cold `make -k -j15 ci` in an empty build folder took 974 s, most of it in the other units' testbenches. In that run the synthesis waited about seven minutes for a job slot behind the tests, so `ci` now lists `pack` first. The split costs some logic, because nothing is optimized across the engine boundary. On the same RTL the flat synthesis gave 85,065 LUT4 (19,652 to 20,026 per engine, 1,896 s on the loaded machine) and the split one 86,585 (20,241 per engine), 1.8% more. That is small against the 17% by which the design is too large, and the full-size runs can go back to the flat synthesis once the design fits, if the margin matters.
- `make pack` now runs `flow/check_fit.py` on the pack log and fails when any resource is over the device, and `make pnr` runs only after `make pack`. CI therefore reports the overflow in a few minutes, and the placer is no longer started on a design that cannot be placed. The check was seen to fail on the run B log (`FAIL design does not fit: TRELLIS_COMB 88624/83640 (106%)`).
- The engine figures above go to the engine RTL, which has to shrink (compare array on carry chains and the one-slot shifting window are the plan's own means) before the next full-device run.
- Floorplan regions were not used, because they cannot help a design that does not fit.

## Run C, the next engine RTL

With the split synthesis and the engine RTL of about half an hour after run B, each engine is 20,241 LUT4, 373 CCU2C and 260 TRELLIS_DPR16X4, and the pack check stops the flow before the placer:

    Info:     Total LUT4s:     97053/83640   116%
    FAIL design does not fit: LUT4 (logic, carry and RAM) 97053/83640 (116%)
    FAIL design does not fit: TRELLIS_COMB 98026/83640 (117%)

## Before this run

Before the dispatcher, the engines and the arbiter were delivered, the same top level with the links, the crossing FIFOs and the register block was placed and routed with the same pins and constraints (seed 1, 84 s). It is the only routed figure of the real pins so far.

| Clock | Target (MHz) | Reached (MHz) |
|---|---|---|
| `clk_rx` | 150 | 178.06 |
| `clk_tx` | 150 | 171.67 |
| `clk_core` | 90 | 252.65 |
| `clk_ctrl` | 50 | 125.91 |
| `clk_sram` | 125 | 408.16 |

The worst paths were in the transmitter (5.82 ns from the outbound FIFO's flush state `wr_acknowledge_seen` through the word-ready logic into the frame image) and in the receiver (5.62 ns from `beat` into the CRC of the frame). Both are inside their 6.67 ns period but far from the 5.0 ns that a unit timed alone aims for. The longest crossing delays were 1.45 ns (rx to core) and 0.94 ns (core to tx), far inside the 6.7 ns bound of the crossing FIFOs.

## Not checked

No clock of the full design has a routed frequency, hold was not examined, the crossing delays of the full design are unknown, and no placement picture exists. Seeds 2 to 4 were not run, because no seed can place a design that is larger than the device. Run times: synthesis 987 s (run A) and 925 s (run B), nextpnr 971 s for run B from start to the placement error.
