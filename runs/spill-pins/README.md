# Spill path at the pins: capacity and spill rate

Two scenarios of the top-level testbench exercise the spill path through the pins, with tm_top, the SRAM controller and the pipelined SRAM model behind the board traces. Both run in Verilator as part of `make run-top-long`, and every completion is checked against the sequential reference (33,792 unexpected headers per engine) as it arrives at the ASIC model.

The capacity scenario fills one context (0x0042, engine 3) with 33,792 headers, eight tags in turn. It then sends one header beyond capacity, a post that frees a place, a second header and a second post. Both headers must come back with overflow (type 6). The resume follows, then both headers again in their original order, and then one post per stored header. The posts go in blocks of the eight oldest stored headers, newest first, so each post has to pass over older headers of other tags, and every sixteenth block starts with a post of two wildcards, which must take the oldest. OCCUPANCY is compared with the reference after the fill, after the resend and at the end.

The spill rate scenario sends 8,192 headers into each of the four engines, interleaved, so 7,168 of each go to the ring, and then a post for each header in arrival order. Reads and writes are counted at the SRAM model behind the board traces. The interval runs from the first write command to the last read command at the SRAM pins, which covers the write and the read of every spilled header and leaves out the first 1,024 headers of each engine and the last posts, which never touch the SRAM. The rate is the number of records written (four 36-bit words each) divided by that interval. The requirement gives about 10 M spilled headers/s (125 MHz, 70% bus efficiency, four words written and four read per header, 125 x 0.7 / 8 = 10.9 M/s), and the check is against 10.0 M/s.

## Commands

```
make run-top-long BUILD=<build folder>
```

The target builds the testbench in Verilator and runs six simulations, three at a time (`TOPTB_LONG_JOBS`): rated and spread as before, capacity, spillrate, and the two plant runs, which must fail.

| Run | Plant | Expected |
|---|---|---|
| capacity | none | pass |
| spillrate | none | pass |
| plant-capacity | `+plant=capacity`: the reference and the position tracker hold one header that the unit never received, so they run out of places one header early | fail |
| plant-rate | `+plant=rate`: target raised to 1,000 M headers/s | fail |

## Results

`make run-top-long` was run once on the worktree of commit da4fa4a with the two scenarios added, and gave `run-top-long: 4 passed, 2 failed` (the two plant runs count as passed because they failed). The rated and spread runs passed as before (26 checks each, about 64 s of wall time each). Both new scenarios failed, and neither reached the point where its figures are printed.

| Run | Result | Simulated | Wall |
|---|---|---|---|
| rated | pass, 26 checks | 3 ms | 64 s |
| spread | pass, 26 checks | 3 ms | 64 s |
| capacity | fail, 19 passed and 3 failed, ended by the 60 ms watchdog | 60 ms | 1,267 s |
| spillrate | fail, 7 passed and 1 failed, ended by the 60 ms watchdog | 60 ms | 1,265 s |
| plant-capacity | fail as required, the reference rejected the unit's completions | 60 ms | 1,246 s |
| plant-rate | fail, but only through the watchdog, so the rate check itself was not reached | 60 ms | about 1,250 s |

The capacity run filled engine 3 with 33,792 headers in 1,825 us at the pins, about 18.5 M headers/s into one engine. Its log:

```
FAIL engine 3 occupancy equals the reference lists (at 1870750.0 ns)
     OCCUPANCY_3 81640000, reference 0 posted and 33792 stored
capacity: 33792 headers stored by 1825.2 us, 32157 records written to the ring
FAIL the ring holds every header beyond the chip's 1,024 (at 1870750.0 ns)
FAIL run did not finish within 60000 us of simulated time
```

The first two failures are a fault of the scenario. Stored headers produce no completion, so waiting for the reference to have nothing outstanding does not wait for the unit, and OCCUPANCY was read 5 us after the last header left the ASIC, while 668 headers were still on their way into the ring (33,124 stored, 32,157 records written). The scenario now polls OCCUPANCY until it shows the reference's count (task `wait_stored`) before these checks. The third failure is not explained. After the fill, the unit stopped taking events from the ASIC, and the scenario waited for its queue to drain until the watchdog ended the run. The spillrate run stopped the same way before its last post was queued. To see where it stops, we ran a copy of the spill rate scenario in Icarus with 1,040 headers per engine (16 to each ring) and a progress line every 20 us (the copy is not in the repository). The ring took exactly its 64 records (256 words written), 12 records were read back (48 words), and the unit returned 10 completions in the first posts. After that no completion came at all. The unit went on taking events for about 60 us, the unacknowledged frames at the ASIC grew to 437, and from 160 us on nothing moved until we stopped the run at 1.08 ms:

```
diag 100000000 queue 4859..5880 completions 10 writes 256 reads 48 unack 21
diag 140000000 queue 6459..7480 completions 10 writes 256 reads 48 unack 203
diag 160000000 queue 6693..7718 completions 10 writes 256 reads 48 unack 437
diag 1080000000 queue 6693..7718 completions 10 writes 256 reads 48 unack 437
```

So the stall does not need a large ring. It appears when posts take headers while the four rings hold spilled headers, and it reproduces in a few minutes of Icarus. We have not traced it into the engines, the queue managers or the SRAM controller. Because a stall used to cost 21 minutes of wall time, the queue wait now ends the run with a failure and the ASIC and SRAM counts once no event has been taken for 1 ms.

The capacity plant did what it should. With the reference one place short, the unit's overflow of the 33,793rd header (sequence 0x8401) was rejected because the reference was still waiting for an overflow of 0x8400, and every later post's completion was rejected as well:

```
FAIL completion 6c00000000840100 (type 6 engine 3 status 0 handle 000000 sequence 008401) not expected now
FAIL completion 2c00000100000100 (type 2 engine 3 status 0 handle 000001 sequence 000001) not expected now
```

The two fixes (`wait_stored` and the 1 ms stall end) were made after this run. The capacity scenario with them was built and run once more in Verilator, outside the make target (81 s of wall time, 3.3 ms simulated, 33 passed and 3 failed). The fill, the OCCUPANCY check of 33,792, both overflows, the resume and the resend now pass. The posts then stall once the chip's headers are used up:

```
capacity: 33792 headers stored by 1884.2 us, 32768 records written to the ring
FAIL unit took an event within 1 ms (at 3330900.0 ns)
     stalled at 3330.9 us: 35850 of 36879 events sent, 512 unacknowledged, 1021 completions, SRAM 131080 writes and 139172 reads
```

Only 1,018 posts completed, about the 1,024 headers held on chip, and 2,064 completions were outstanding. The SRAM had seen 34,793 record reads by then against 32,770 record writes, so the unit keeps reading the ring without finishing a post. The make target with the fixed scenarios was not run again, and the spill rate scenario with them was stopped after 5 minutes of wall time, before it printed anything.

No spill rate was measured, so the requirement of about 10 M spilled headers/s stays unchecked at the pins, and no SRAM bus efficiency can be given. The only rate seen is the fill of one engine, where the ring took about 32,157 records in the last 1.77 ms of the 1,825 us fill, about 18 M records written/s with no reads, from one queue manager.

## Not checked

The capacity run uses one context and eight tags, so the counting filters see only eight keys and the ring scans are short. A post that scans a long stretch of the ring is not covered here. No SRAM reset, link disturbance or ECC error is injected during either run.

## Cause of the stall: read data outside the capture window of the pin model

To trace the stall we added `+spill_headers=N` to the spill rate scenario and ran it in Icarus with 1,040 headers per engine, with probes on the queue managers, the request log and the controller. It stopped as before (10 completions, 256 words written, 48 read). Every queue manager sat in the return job (`RETURN_JUDGE`) with the ring record's double-error flag unknown, and every read record left the controller with all 144 data bits unknown. The controller, the request logs and the epochs were all consistent, with 19 requests taken and 3 answered per port.

The unknown bits came from the pin model. Its ports are the I/O registers of the RTL, which switch with no delay, and it added only the 0.45 ns board trace each way. For a read whose address leaves at 0, the SRAM clock reaches the part at T/2 + 0.45, data leaves on the next edge, and the data is valid at the input registers from 1.5T + 0.45 + 2.6 + 0.45 = 15.5 ns until 2.5T + 0.45 + 1.0 + 0.45 = 21.9 ns. The capture clock samples at 2T + 6 = 22.0 ns, 0.1 ns after the model's data had gone unknown. The SRAM interface timing budget places the window at 20.3 to 23.9 ns because it counts the FPGA pad delays (1.5 to 3.0 ns out, 0.8 to 1.5 ns in), which the model left out. A probe at the pins showed exactly this:

```
READ ADDR issue at 84928.000 addr 00000
  pins data xxxxxxxxx at 84941.900
  capture edge 84942.000
  pins data 1d0001001 at 84943.500
  pins data xxxxxxxxx at 84949.900
  capture edge 84950.000
```

So the RTL was not at fault. The queue manager waits for a known double-error flag, and in Icarus it never gets one. We did not trace the Verilator runs above separately, since Verilator has no unknown state and the captured bits are then wrong instead of unknown, but both of their stalls went away with the corrected model.

The pin model now adds the FPGA pad delays as well: 2.25 ns from I/O register to pad on the forwarded clock and every output, 1.15 ns from pad to input register, the middle of each assumed range. `+sram_corner=slow` and `+sram_corner=fast` select the two corners of the controller's own testbench. Contention is now judged at both ends of the traces, and the testbench checks that every read record leaves the controller with known bits, which would have named this fault at once. Both checks were seen to fail on planted faults. With the old pin model the short spill scenario reported `400 of 400 read records with unknown bits`, and with the controller's turnaround cycle removed the contention checks failed 17 times in one run.

## Second cause: one return per SRAM round trip

With the model fixed, `make run-top-long` gave `run-top-long: 5 passed, 1 failed`. Capacity passed all 43 checks, and spill rate matched all 32,768 posts but measured 8.15 M spilled headers/s with the SRAM bus busy 55.4% of cycles.

The same scenario with 2,048 headers per engine in Icarus gave the same 8.15 M/s, so we traced it there. The fill was limited by the SRAM itself. It wrote 4,096 records and 512 fence reads in 151.5 us, 97% of the SRAM cycles. The drain was limited by the queue managers. Each return held the sequencer for about 20 cycles, 15 of them waiting for the answer, and because a return got one turn after every scan, each post cost its queue manager about 31 cycles (350.9 us for 1,024 posts per engine at 90 MHz). The four rings emptied at about 11.7 M records/s, and the bus was idle most of that time.

The queue manager now returns records in groups of up to eight (see Returns in the queue manager specification). A group reads ahead with the cursor of the ring scan, appends each answer in order and moves the head past it, so eight records cost one round trip and about three cycles each, about 39 cycles in all. A group starts when the list has room for eight, or for every live record of the ring, or when a store waits for a full ring. The last rule was added after the first full run with groups, where capacity stopped right after the resume. Its ring was full with only two free places on chip, so no group was due, the resent header waited for ring space, and the posts that would have freed places were queued behind it. The capacity case of the queue manager's own testbench now takes one header on chip from a full ring and stores one more, to cover that, and its r6 case loses the third record of a group to two flipped bits. `make test-spill` plants a fault for each (`full_return` and `return_lost`), and both fail as they should.

At 2,048 headers per engine the groups raised the rate to 10.66 M/s (SRAM busy 72.5%). At full size, before the full-ring rule, spill rate measured 10.34 M/s with the bus busy 70.3%.

## Results after the fixes

`make run-top-long` on the worktree with both fixes gave `run-top-long: 6 passed, 0 failed`, with one simulation at a time (`TOPTB_LONG_JOBS=1`):

```
ok   rated (expect pass): 27 checks passed, 0 failed
ok   spread (expect pass): 27 checks passed, 0 failed
ok   capacity (expect pass): 43 checks passed, 0 failed
ok   spillrate (expect pass): 26 checks passed, 0 failed
ok   plant-capacity:capacity (expect fail): 39 checks passed, 4 failed; first: FAIL completion 6c00000000840100 (type 6 engine 3 status 0 handle 000000 sequence 008401) not expected now
ok   plant-rate:spillrate (expect fail): 25 checks passed, 1 failed; first: FAIL spilled headers per second at the pins reach the requirement (at 3043952.0 ns)
run-top-long: 6 passed, 0 failed
```

```
capacity: 33792 headers stored by 1884.2 us, 32768 records written to the ring
capacity: 33794 posts took stored headers, 2 overflow, 1 resume; emptied 8977.1 us after the resume
capacity: 32770 records written to the ring and 36866 read, simulated 10911.8 us in all
spillrate: 28672 records written and 32256 read over 2772.5 us (346558 SRAM cycles) from the first write to the last read
spillrate: 10.34 M spilled headers/s, 11.63 M records read/s, SRAM bus busy 70.3% of cycles
```

The Verilator build took about 19 minutes of wall time on the shared machine. The runs took 69 s (rated), 81 s (spread), 254 s (capacity, 10.9 ms simulated), 65 s (spillrate), 314 s (plant-capacity) and 46 s (plant-rate).

| Run | Before (this record, first section) | Pin model fixed | Pin model fixed, return groups |
|---|---|---|---|
| capacity | stalled after 1,021 completions | pass, 43 checks, emptied 12,401.9 us after the resume | pass, 43 checks, emptied 8,977.1 us after the resume |
| spillrate | stalled | 8.15 M/s, bus busy 55.4%, fail | 10.34 M/s, bus busy 70.3%, pass |
| spillrate interval | none | 3,518.2 us | 2,772.5 us |
| run-top-long | 4 passed, 2 failed | 5 passed, 1 failed | 6 passed, 0 failed |

The plant-rate run now fails on its own target, and no longer only because the real run failed too. The 3,584 reads beyond the 28,672 records written are the fence reads of the request logs, one per eight writes. The bus figure counts them, since they occupy the bus like any read.

The spill rate clears 10.0 M/s by 3.4%. The requirement's own figure is 10.9 M/s at 70% bus efficiency, and the bus was busy 70.3% of the interval, fences included. In the Icarus run with 2,048 headers per engine the fill already kept the bus busy about 97% of its cycles, so any further gain has to come from the drain. There each post still cost its queue manager about 18 cycles, about 7 of them with the sequencer idle until the engine presented the next scan. Groups of sixteen would save about one cycle a record, and fewer fences would shorten the fill, but neither was tried.

## Short spill scenario in CI

`spillsmall` in `TOPTB_SCENARIOS` reproduces the stall in Icarus. It sends 1,048 headers to each engine, the last 24 of them to its ring with a source and tags of their own, then takes ring records by post out of order and with each wildcard, then the 40 oldest headers on chip, which brings the rest of the ring back in groups past its deleted records, then one returned header and the oldest left. Every completion is checked against the reference, OCCUPANCY against its lists, and the SRAM counts as the records leave. It simulates about 199 us and took about 150 s of Icarus wall time on its own (the longest scenario of `test-top`). `test-top-self` runs it against the unit model as well, in 38 s.

| Pin model | RTL | spillsmall |
|---|---|---|
| before the fix | before the fix | fail, 9 passed and 5 failed at the 400 us watchdog; with `+timeout_us=1500`, 18 passed and 10 failed, `400 of 400 read records with unknown bits` |
| fixed, nominal | before the fix | pass, 28 checks |
| fixed, slow and fast corners | before the fix | pass, 28 checks each (by hand, not in CI) |
| fixed, nominal | return groups | pass, 28 checks (`test-top`) |

## Not checked

The slow and fast corners of the pin model were run only on `spillsmall` with the RTL before return groups, and no make target runs them. The capacity and spillrate runs use the nominal corner. No SRAM reset, core reset or ECC error was injected while records were spilled at the top level. The lost record in a return group is covered only by the r6 case of the queue manager's own testbench, which was added with the groups.

The groups cost logic. Yosys `synth_ecp5` of `tm_queue_manager` alone gives 3,994 LUT4, 1,754 flip-flops and 347 carry cells, against 3,801, 1,744 and 321 before, so about 770 LUT4 more for the four queue managers. The whole design was not synthesized or packed again, and no place and route or timing was run with the change.

## Long scenarios and the stale-chip cases at full size

The Verilator build of `make run-top-long` did not finish on 2d88757 (gcc at `-Os` on the 102 MB file that holds the testbench's initial block). From b19d80b that file is compiled at `-O0`, the build takes about 3 minutes, and the long spill scenarios ran in Verilator for the first time. On b19d80b capacity and spillrate repeated the figures above exactly, and spillresetfull (88 checks, 508 us), spillcore (49), spillorder with 64 pairs (41) and spillcompact (38) passed, with every plant run failing as it must.

spillcompact failed in its first Verilator run, and the fault was in the testbench. Its last two posts take a record near the ring head and the newest record, at the ring tail, and the second one scans the chip and the whole ring, about 1.1 ms, while a second compaction runs. The scenario compared OCCUPANCY after waiting at most 200 us, so it saw one header more than the reference. It now waits for those completions first.

The same run shows the cost of a full ring with one deleted record. The header stored after the record was taken waits until compaction has moved every record behind the hole, one SRAM round trip each:

```
DBG 1939938000 start_compact head=0 tail=32768 live=32767
DBG 1942149000 event type=1 rec=00420000550000e300008401d0008401
DBG 12661393000 end_compact tail_next=32767 mw=32767
```

(lines of a monitor of engine 3's queue manager added to a copy of the testbench for this run only). The header reached its engine at 1,942 us and was stored after compaction ended at 12,661 us. The engine takes no event while a header waits for its queue manager, so its input FIFO filled and the inbound link stopped for all four engines for 10.7 ms.

`make run-spill-full` runs spillorder's two stale-chip cases at full size, each with 1,024 stale headers on the chip of engine 3 so that every header spills and every post scans the chip first (about 12 us of simulated time a pair). The first runs read the ring after a wait of at most 4 ms, while about 290 pairs were still queued at the ASIC and in the unit, and failed on the ring counts (in S5 with 16,500 pairs only 16,212 records had reached the ring, so compaction had not yet been due). The scenario now waits up to 40 ms and checks that every pair has completed before it reads the ring, and S5 sends 16,800 pairs. With the testbench and RTL of 2a36645 (the RTL has not changed since 1f0087a):

| Case | Pairs | Result | Checks | Simulated | Wall |
|---|---|---|---|---|---|
| s5, a live record at the ring head | 16,800 | one compaction, then one live record and 414 deleted positions behind it; empty once the live record was taken | 40 passed | 247 ms | 73 min |
| r7 | 32,768 | the ring wrapped (head and tail at 32,768, index 0 with the wrap bit set) and ended empty, no header overflowed, and the lone header of R6 then went to ring index 0 and was read 40 ns after its write | 39 passed | 390 ms | 117 min |

```
spillorder: s5 live head and 16800 pairs, 1 compactions, ring 1 live, head 0, tail 415
spillorder: s5 live head taken, ring 0 live, head 415, tail 415
spillorder: 16806 headers spilled, ring records 16806 written and 33613 read at the SRAM, 33613 read records at the controller
link: 0 replays on request, 16537 on timer, 0 retrainings, 0 corrupted, 0 dropped, window full for 9622438 frames
spillorder: 40 passed, 0 failed
spillorder: r7 32768 pairs, ring 0 live, head 32768, tail 32768
spillorder: 32773 headers spilled, ring records 32773 written and 32780 read at the SRAM, 32780 read records at the controller
run-spill-full: 2 passed, 0 failed
```

The 414 deleted positions left after S5 are the 16,800 pairs less 16,386 deleted records that compaction closed up, one more than the trigger of 16,385, so compaction started about as soon as it was due and closed the ring up to the live head in one pass. A test with 2,000 pairs, below the trigger, saw no compaction and kept all 2,000 deleted records behind the live head.

The pairs are sent faster than a post can scan, so the unit's input buffer holds its 512 frames for most of the run and the ASIC model replays on its timer (16,537 timer replays in S5 and 32,505 in R7). Every duplicate was dropped by sequence, so this loads the link and nothing else, but the runs check the protocol under a full window for far longer than any other scenario. The plant of S5 (`plant-half` in `run-top-long`, compaction expected after 32 deleted records) fails as it must. R7 has no plant of its own at full size, and its checks are those of spillorder with 64 pairs, whose `plant-ring` fails.

## With the slow-path queue

The first commits of the slow-path queue lost spill rate at the pins. On 152291c every scanning post read its filter count again before the scan, and four engines spilled 9.64 M headers/s with the bus busy 65.6%, against the 10 M required. 60d3033 lets a post whose count was not zero scan at once and gave 9.92 M/s, and 672edd2 hands a lone deferral straight to the search unit instead of through the queue's output register and gave 10.05 M/s. On 7dfcc2c the same scenario gives 10.34 M/s with the bus busy 70.3%, the figure of b19d80b. capacity, spillresetfull, spillcore, spillorder, spillcompact and their plants pass in the same make run, and 7de085c gives 10.34 M/s again.

```
spillrate: 10.34 M spilled headers/s, 11.63 M records read/s, SRAM bus busy 70.3% of cycles
spillrate: 26 passed, 0 failed
```
