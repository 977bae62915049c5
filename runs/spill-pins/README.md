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
