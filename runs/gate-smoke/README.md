# Gate-level smoke run

We run the top-level testbench on the synthesized netlist with `make gate-smoke`. The target takes `build/flow/tm_top.json` from `make synth` (the four engines merged with the rest of tm_top), flattens it in Yosys and writes it with `write_verilog`. Icarus Verilog then runs the scripted case `tests/cases/gate/smoke.scn` on the netlist and, with the same seed, on the RTL. The run passes when both are clean, both pass the same number of checks and the two logs are equal line for line. Timing is zero-delay. The `specify` blocks of the cell models are not compiled (no `-gspecify`) and no delay file is read, so the run checks function only, and the clock crossings behave exactly as in RTL simulation.

The run below is on commit f5e18d6 with Yosys 0.69+post and Icarus Verilog 13.0. It was repeated on commit 5935ad8, whose netlist also has the low carry-cell and RAM inputs tied high by `flow/tie_constants.py` and the shorter outbound path, with the same result (`gate-smoke: 5 passed, 0 failed`, the netlist run in 385 s). It was run again on commit 792f292, whose netlist has the compares on LUT4 cells, open carry-chain ends, constant RAM address bits tied to varying ones and the core reset through a DCCA: `gate-smoke: 5 passed, 0 failed`, 25 checks on both the netlist and the RTL, the same 13-line report, the netlist run in 565 s on a loaded machine. On commit 8f7cdc9, whose engines keep a match row per queued event, it gave the same result again (25 checks on both, the same 13-line report, the netlist run in 571 s). The netlist is read through `tie_constants.py --readable`, which gives the open carry pins nets of their own.

## Scenario

| Step | What happens |
|---|---|
| Bring-up | RESET_N is released, the ASIC model trains the inbound link and sees 128 outbound training frames, IDENT reads PTM1, the link interrupts are unmasked |
| Directed events | one pair per engine (receive then header, header then receive, an any-source receive, an any-tag receive), then a cancel of a live receive and the same cancel again |
| Random events | 60 headers, posts and cancels over the eight contexts of the mixed scenario, with wildcards |
| End | every completion is waited for, OCCUPANCY_0 to OCCUPANCY_3 are read and compared with the reference lists, then the usual end-of-run checks |

In all, 71 events are sent and 19 completions come back, 11 of them matches. Every completion is checked against the sequential reference, and every outbound frame by the ASIC model (CRC, framing, sequence, frame types). The end-of-run checks also cover the inbound acknowledge, the idle SRAM pins and MISO during SPI reads.

We left out the 16-header latency burst of the mixed scenario, because its 400 ns check fails on the RTL too and is listed as a known miss. For comparison, the mixed scenario with 40 random events was run once on an earlier form of the netlist (flattened, without the clean-up and the flip-flop model copies described below) and gave the RTL's log line for line, including that miss (17 headers measured, 11 over 400 ns, worst 493.6 ns).

## Result

```
ok   dp16kd model: 4 checks passed, see build/gate/runs/dp16kd.log
ok   rtl: 22 checks passed in 23 s, see build/gate/runs/rtl.log
ok   netlist: 22 checks passed in 430 s, see build/gate/runs/netlist.log
ok   same checks: 22 checks on both
ok   same report: 12 lines, 71 events, 19 completions, 11 matches
gate-smoke: 5 passed, 0 failed
```

| Step | Wall time |
|---|---|
| Flatten and `write_verilog` (78 MB of Verilog) | 22 s |
| Flip-flop model copies | 8 s |
| DP16KD model check, synthesis and build | 6 s |
| Netlist testbench build (iverilog) | 82 s |
| RTL testbench build | 22 s |
| RTL and netlist runs, side by side | 430 s (netlist), 23 s (RTL) |
| `make gate-smoke` in all, `make synth` already current | 9 min 36 s |

The netlist run simulates 36.1 us, about 12 s of wall time per simulated microsecond. The machine had a load average of about 10 during the run, and two earlier runs of the same netlist took 347 s and 416 s. The testbench watchdog is set to 100 us of simulated time for both runs (`GATE_SIMULATED_US`), so that a netlist run that hangs ends with its own FAIL line within the 30-minute time-out of each simulation.

## What had to be worked around

**Block RAMs.** Yosys's `cells_sim.v` declares DP16KD as an empty black box, so the 152 block RAMs of the netlist would simulate as nothing. We cut that declaration from a copy of `cells_sim.v` and use our own model (`flow/gate_dp16kd.v`). It covers the three configurations that the netlist contains, all with RESETMODE ASYNC and no output register: 36 bits with one write and one read port (32 cells), and 18 and 9 bits in read-before-write mode (56 and 64 cells). Any other setting prints a FAIL line at time zero. The model is checked against the RTL block RAM (`tm_engine_ram`, synthesized alone in each of the three configurations) over 20,000 random cycles in `flow/gate_dp16kd_check.v`. With the read clock enable ignored in a copy of the model, that check failed with 4,884 mismatches.

**Which model is used.** No primitive is defined both in `sim/ecp5/` and in the Yosys library. The PLLs, edge clock synchronizers, clock dividers, gearing and delay cells come from `sim/ecp5/`, and LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_DPR16X4 and TRELLIS_FF from the Yosys models. DP16KD is the only cell with two declarations, and the Yosys one is empty, so ours is used. The MISO tri-state driver is left by synthesis as a Yosys `$_TBUF_` cell, which is taken from Yosys's `simcells.v`.

**Duplicate includes.** `cells_sim.v` and `common_sim.vh` both include `cells_ff.vh` and `cells_io.vh`, which Icarus rejects as duplicate modules. We compile with `NO_INCLUDES`, because the netlist uses none of those wrapper cells. A cell without a model would fail the build.

**Build time.** The first build of the flattened netlist took 31 minutes in iverilog. `perf` showed 94% of the time in `PGenerate::elaborate_sig`. Icarus elaborates the generate blocks of one module definition in a time that grows with the square of its instance count, and TRELLIS_FF is the only cell with generate blocks (30,913 instances). A test with 10,000 flip-flops took 77 s against one definition and 5 s against ten renamed copies. `flow/gate_netlist.py` therefore spreads the flip-flops over 31 copies of the Yosys model, identical but for the name, and the build takes about a minute.

**Names.** The netlist is flattened and cleaned with `opt_clean -purge`, so internal names are gone and the testbench's stage probes (`TOPTB_PROBES`) are not compiled. Only the latency stage report depends on them, and it contains no check, so the netlist run passes the RTL run's 22 checks. The ctrl reset scenario refers to `dut.rst_ctrl`, so that wire is kept with a `keep` attribute and the testbench builds unchanged.

**Initial values.** The Yosys flip-flop model starts every flip-flop at its set or reset value, as the global reset does in the device, and our DP16KD model starts with its INITVAL contents (all zero in this netlist) and a zero output. In the RTL, registers without a reset and the block RAM output registers start as X. The equal logs show that this makes no difference at the pins in this scenario, but it also means that a missing reset that the device would cover through the global reset cannot be seen in this run. The four-state run (`test-top-x`) covers X after reset on the RTL.

## Seen to fail

One LUT4 in the frame builder (`arbiter.builder.kind_TRELLIS_FF_Q_DI_LUT4_Z`, which feeds the completion frame type register) was inverted in a copy of the netlist with `flow/gate_plant_fault.py`:

```
python3 flow/gate_plant_fault.py build/gate/tm_top_synth.v \
  --cell arbiter.builder.kind_TRELLIS_FF_Q_DI_LUT4_Z -o build/gate/fault/planted.v
make gate-smoke GATE=build/gate/fault GATE_SOURCE=build/gate/fault/planted.v \
  GATE_RESULT=build/gate/fault/gate-smoke.txt
```

The INIT of that LUT went from f0cc to 0f33. The ASIC model then took completion words that the reference did not expect (the first twenty are printed), only two link-control frames arrived, the inbound link was never reported trained and bring-up gave up at 60 us:

```
FAIL netlist: 1 checks failed; 21 FAIL lines, first: FAIL completion 0000002000000000 (type 0 engine 0 status 0 handle 000020 sequence 000000) not expected now; ended before the final traffic report; 0 checks passed in 722 s
FAIL same checks: RTL passed 22 checks, netlist 0
FAIL same report: logs differ from line 2
gate-smoke: 2 passed, 3 failed
```

The target exited non-zero. With a 15 s time-out on each simulation (`flow/gate_smoke.py --timeout 15`) both runs were stopped, and the result was `gate-smoke: 0 passed, 4 failed`.

A second planted fault was not caught. Inverting `engines[1].match_engine.match_LUT4_Z` (INIT 0008 to fff7, which drives bit 142 of engine 1's compare result) left the run clean and its log equal to the RTL's, 22 checks and 5 of 5 rows passed. The scenario puts only a few entries into engine 1's window, so a compare bit of a deep window slot is most likely never looked at. We have not checked whether that gate is reachable from the pins at all in a short run. The smoke run therefore shows that the netlist works as the RTL does in ordinary traffic, and it is no substitute for the RTL tests at full length.

A build error was also seen to fail the target. In the first version of `mk/gate.mk` the testbench model list was expanded before `mk/toptb.mk` had set it, iverilog stopped on the unknown module `toptb_asic`, and the target wrote `gate-smoke: 0 passed, 1 failed` and exited non-zero.

## Repaired, and a case with full windows

The target had not built since the spill scenarios were added to the top-level testbench (9c4fa7f). Those scenarios and two watches in `tb_top.v` read internal signals of tm_top, such as the queue managers' ring pointers and the domain resets, which the flattened netlist does not have, and iverilog stopped on 88 unbound names. The run on 68b79ed failed that way (`FAIL build: netlist testbench build failed or timed out`, `gate-smoke: 0 passed, 1 failed`). The testbench now compiles those probes only when the DUT is the RTL of tm_top (`TOPTB_RTL`, which neither the unit model nor a build with `TOPTB_NETLIST` defines), and both builds of the target define `TOPTB_NETLIST`, so the RTL and the netlist runs still execute the same checks.

Because the inverted compare gate above went unseen, the target now also runs `tests/cases/gate/deep.scn`. It posts 36 receives per engine, so that every window is full and four receives wait in the block RAM list, sends near misses that are stored as unexpected, and then sends the headers of three engines from the back of their lists, so that every header meets its receive deep in the window with the receives ahead of it still in place. The fourth engine takes its headers from the front. Wildcard receives then take the near misses, and 64 random events follow.

On 21e8aef (the RTL of 68b79ed) with the two changes above:

```
ok   dp16kd model: 4 checks passed, see build/gate/runs/dp16kd.log
ok   smoke rtl: 27 checks passed in 19 s, see build/gate/runs/smoke-rtl.log
ok   smoke netlist: 27 checks passed in 355 s, see build/gate/runs/smoke-netlist.log
ok   deep rtl: 27 checks passed in 18 s, see build/gate/runs/deep-rtl.log
ok   deep netlist: 27 checks passed in 401 s, see build/gate/runs/deep-netlist.log
ok   smoke same checks: 27 checks on both
ok   smoke same report: 13 lines, 71 events, 19 completions, 11 matches
ok   deep same checks: 27 checks on both
ok   deep same report: 8 lines, 368 events, 165 completions, 159 matches
gate-smoke: 9 passed, 0 failed
```

The compare of engine 1's arrival row for window slot 28 on key bits 10 and 11 (`engines[1].match_engine.window.arrival[28].compare.pair[5].cell`, INIT 8421 to 7bde) was inverted with `flow/gate_plant_fault.py`. With a first form of the deep case, which sent the headers in ascending groups starting from the back of each list, the netlist still passed. Most likely the removals of the earlier headers of a group had moved the later receives away from slot 28 before they were compared, which we did not trace. With the headers one at a time from the back, as committed, the netlist run stopped at the watchdog, and the target failed:

```
FAIL deep netlist: 1 checks failed; 1 FAIL lines, first: FAIL run did not finish within 100 us of simulated time; ended before the final traffic report; 8 checks passed in 691 s
FAIL deep same checks: RTL passed 27 checks, netlist 8
gate-smoke: 2 passed, 3 failed
```

The earlier planted gate (`match_LUT4_Z`) has another name in this netlist and was not tried again. One planted compare gate caught does not show that every compare gate would be, and the compares of the other engines' slots and of the batch against slot 31 were not planted.

## Again on 0ec0c34

The target was run again from a clean build on 0ec0c34, after the second window place (3780330) and the counted free-list errors (98f003b). Both cases passed on netlist and RTL with the same reports, in 300 s and 333 s on the netlist:

```
ok   smoke netlist: 27 checks passed in 300 s, see build/gate/runs/smoke-netlist.log
ok   deep netlist: 27 checks passed in 333 s, see build/gate/runs/deep-netlist.log
gate-smoke: 9 passed, 0 failed
```

The planted gate was not tried again on this netlist.

On 27f4a7c, whose RTL is that of ed08d88 with the lone-search landing, the target passed again from a clean build (`gate-smoke: 9 passed, 0 failed`), the two cases each giving 27 checks on netlist and RTL with the same reports. The planted gate was not tried on that netlist either.

On e2b9f1c, whose RTL is that of 81cc079, the target passed from a clean build folder (`gate-smoke: 9 passed, 0 failed`), both cases with the same reports on netlist and RTL (the full-window case: 8 lines, 368 events, 165 completions, 159 matches). The planted gate was not tried on that netlist.

## Not covered

Only these two scripted cases run on the netlist. The link loss, reset and CRC scenarios, the scripted link cases and the rated runs have not been run on it. No timing simulation was done, and the routed netlist from nextpnr was not simulated. The DP16KD model covers only the configurations listed above, and its collision behaviour between the two ports is left open, as the RTL leaves it.
