# Match rate at the pins in Verilator

`make run-top-long` builds the top-level testbench with tm_top in Verilator and runs the two rated scenarios with 200,000 events each (100,000 post and header pairs). The ASIC model queues one pair every 31.25 ns, the post first, and each header takes the receive posted just before it. The rated scenario keeps every pair in one context (0x0042, engine 3). The spread scenario walks the pairs over four contexts, one per engine. Every completion is checked against the sequential reference as it arrives at the ASIC model.

The match rate is the number of matches minus one, divided by the time from the first to the last completion frame at the outbound pins. Two checks use it. The offered rate must be sustained within 1% while the ASIC queue holds no more than 64 events, and the rate must also reach 32 M matches/s within the same 1%, whatever load was offered. The second check was added for this run, because the first one passes at any offered rate and so could not catch a run that was simply paced too slowly.

## Results

| Scenario | Matches at the pins | Rate (M matches/s) | Simulated time | Wall time | Rate checks | Latency check |
|---|---|---|---|---|---|---|
| rated (one context) | 100,000 | 32.00 | 3.14 ms | 66 s | passed | failed, 2,896 of 100,000 headers over 400 ns, max 434.4 ns |
| spread (four engines) | 100,000 | 32.00 | 3.14 ms | 47 s | passed | failed, 1,422 of 100,000 headers over 400 ns, max 433.4 ns |

```
rated: 100000 matches at the pins, 32.00 M matches/s between first and last completion
FAIL first-window header latency within 400 ns (at 3140818.8 ns)
traffic: 200000 events sent, 100000 completions taken, 100000 matches, 235562 frames sent, 0 replayed
latency: 100000 first-window headers, mean 351.0 ns, max 434.4 ns, 2896 over 400 ns
latency: worst stages: pins to inbound FIFO 70.8 ns, crossing 38.5 ns, core 177.8 ns, outbound crossing 53.9 ns, transmitter to last bit 93.3 ns
rated: 21 passed, 1 failed
- Verilator: $finish at 3ms; walltime 65.534 s; speed 47.932 us/s
```

Both scenarios sustain the 32 M matches/s at the pins with no replay, no link error and no completion out of place, and the ASIC queue never held more than 64 events. The arrival envelope was kept (the fewest tokens left was 15.00). The simulation runs at 48 to 67 us of simulated time per second, so one pair costs about 0.5 to 0.7 ms of wall time. The Verilator build takes about 8 minutes with four jobs, and the whole target took 8 min 18 s from a clean build folder, with the two runs side by side.

The latency check fails in both scenarios. This is the same fault that test-top lists as a known miss for mixed, single and stall, now seen under sustained load. The latency histograms of both runs are given below. No header was left out behind a search, so every one of the 100,000 headers was measured.

| Latency (ns) | rated | spread |
|---|---|---|
| 300 to 325 | 285 | 0 |
| 325 to 350 | 21,520 | 15,111 |
| 350 to 375 | 58,998 | 70,249 |
| 375 to 400 | 13,584 | 12,381 |
| 400 to 425 | 3,797 | 1,490 |
| 425 to 450 | 1,816 | 769 |

For the worst header of the rated run, the core stage (from the read of the inbound crossing FIFO to the write of the outbound crossing FIFO) is the largest share at 177.8 ns.

## The rate check fails when it should

We paced the ASIC model at 30 M pairs/s with 20,000 events, using the binary of the run above. The same binary at the default 32 M pairs/s and 20,000 events passed both rate checks.

```
build/toptb/long/obj/Vtb_top +scenario=rated +events=20000 +rate=30 +timeout_us=20000
rated: 10000 matches at the pins, 30.00 M matches/s between first and last completion
FAIL match rate at the pins reaches the rated 32 M/s (at 348650.0 ns)
FAIL first-window header latency within 400 ns (at 349150.0 ns)
rated: 20 passed, 2 failed
```

The check of the offered rate passed in that run, as expected, and only the new check caught the slow pacing.

## Command and changes

```
make run-top-long
```

The target had not been run before. It built and ran without a fix. The Verilator build now uses four jobs (`-j 4`), and the rated scenario gained the check against 32 M matches/s described above. The result file is `build/results/run-top-long.txt`, and it reports both runs as failed because of the latency check.

## Not checked

The stage split printed for the worst header is wrong in the spread run (a negative transmitter stage). The stage stamps are indexed by the low 16 bits of the header sequence, and a run of more than 65,536 headers overwrites the stamps of the worst header before they are printed. The latency figures themselves are taken when each completion arrives and are not affected. Only seed 1 was run. The SRAM path carries no traffic in these scenarios.

## After the latency work

The same target on commit d07f4f4 (one-beat idle frames, frames that start on their last word, the engine and crossing bypasses and the receiver's merged CRC stage) passes in both scenarios, `run-top-long: 2 passed, 0 failed`:

| Scenario | Rate (M matches/s) | Mean latency | Worst latency | Over 400 ns |
|---|---|---|---|---|
| rated, before | 32.00 | 351.0 ns | 434.4 ns | 2,896 |
| rated, after | 32.00 | 282.1 ns | 340.3 ns | 0 |
| spread, before | 32.00 | | 433.4 ns | 1,422 |
| spread, after | 32.00 | 285.8 ns | 340.2 ns | 0 |

```
rated: 100000 matches at the pins, 32.00 M matches/s between first and last completion
latency: 100000 first-window headers, mean 282.1 ns, max 340.3 ns, 0 over 400 ns
latency: worst stages: pins to inbound FIFO 64.2 ns, crossing 31.1 ns, core 155.6 ns, outbound crossing 22.8 ns, transmitter to last bit 66.7 ns
```

The testbench now keeps the stages of the worst header when it is found, so the split printed for the spread run is correct as well (crossing 33.3 ns, core 155.6 ns, outbound crossing 20.6 ns, transmitter 66.7 ns).

Both runs were repeated on commit 7dd25c9, whose engines keep a match row per queued event: 32.00 M matches/s in each, first-window latency mean 281.6 ns and max 340.1 ns (rated), mean 285.3 ns and max 340.8 ns (spread), none over 400 ns (`run-top-long: 2 passed, 0 failed`, 10 minutes).

## Repeated with the spill path and the streaming transmitter

`make run-top-long` on 4fe6d80 repeated both runs, with the burst-latency changes of 67d36e3 and the spill path in the design: 32.00 M matches/s in each, first-window latency mean 257.2 ns and max 307.7 ns (rated), mean 261.0 ns and max 307.7 ns (spread), none over 400 ns. The worst rated header splits as 50.8 ns from the pins to the inbound FIFO, 29.6 ns crossing, 122.2 ns through the dispatcher and engine, 22.2 ns in the arbiter, 16.1 ns outbound crossing and 66.7 ns in the transmitter. The same make run gave capacity and spill rate passing (runs/spill-pins) and scenario longsearch failing on the present engine (`run-top-long: 8 passed, 1 failed`).

## On the present RTL

The Verilator build of `make run-top-long` had stalled on 2d88757, with gcc at `-Os` on the one 102 MB file that holds the testbench's initial block. b19d80b compiles that file at `-O0` and the rest at `-Os`, and the build takes about 3 minutes. The simulation speed was not affected (50 us of simulated time per second). The rated and spread runs on b19d80b give the figures of 4fe6d80 again: 32.00 M matches/s in each, first-window latency mean 257.2 ns and max 307.7 ns (rated), mean 261.0 ns and max 307.7 ns (spread), none over 400 ns, 63 s of wall time each.

Scenario longsearch still fails (review row E3). The 2,000-entry search holds engine 3 for 22.2 us, its worst header takes 22,319.1 ns, and the completions that it then releases push the worst headers of the other three engines to 512.4, 532.4 and 539.1 ns, all three at 8.00 M matches/s each. The whole make target gave `run-top-long: 19 passed, 1 failed`, the failure being longsearch.

## With the slow-path queue, on 7dfcc2c

`make run-top-long` on 7dfcc2c, whose engines defer events that wait behind a search to a slow-path queue and let window hits pass them: rated and spread give 32.00 M matches/s each, first-window latency mean 263.8 ns and max 314.3 ns (rated), mean 267.9 ns and max 314.3 ns (spread), none over 400 ns. The worst header is 6.6 ns later than on b19d80b, the one tx cycle of the registered outbound valid.

Scenario longsearch still fails (review row E3). Engine 3 takes no event for 18.3 us against 22.2 us before, because the posts of the rated load behind the search have no window hit queued behind them and so stop instead of being deferred, and its worst header takes 18,399.0 ns. The other engines reach 493.8 to 513.7 ns. The whole target gave `run-top-long: 19 passed, 1 failed`, the failure being longsearch. 7de085c, which takes the slow-path queue's output register out, gave every figure of this section again.

## After the area cuts, on 66d8d33

`make run-top-long` on 66d8d33 (the RTL of 68b79ed) gives the figures of 7de085c again. Rated and spread run at 32.00 M matches/s, with first-window latency mean 263.8 ns and max 314.3 ns (rated) and mean 267.9 ns and max 314.3 ns (spread), none over 400 ns. Spillrate gives 10.34 M spilled headers/s with the SRAM bus busy 70.3%, and longsearch still fails with engine 3 paused for 18,253.3 ns and the other engines' worst headers at 493.8 to 513.7 ns (`run-top-long: 19 passed, 1 failed`).

`make run-top-long` on 5d974f5, with the engine change of ea5280b, gives every figure of 66d8d33 again (`run-top-long: 19 passed, 1 failed`, longsearch failing). The rated traffic at the pins posts each receive right before its header, so the change does not show there.

## Receives posted ahead of their headers, on 9d6def2

Scenario lead (`+lead=L`) runs the rated load in context 0x0042 with each receive posted L events before its header, as in the engine's rate_lead tests. Every header finds L receives posted with its own the oldest, which the scenario checks against the reference's list, and the run is judged as rated is. `make run-top-long` on 9d6def2 (the RTL of ac55e27) runs leads 2, 3, 4, 5, 6, 8, 32 and 64 with 200,000 events each.

| Lead | Matches | Rate (M matches/s) | Mean latency | Worst latency | Over 400 ns | Checks | Wall time |
|---|---|---|---|---|---|---|---|
| 1 (rated) | 100,000 | 32.00 | 263.8 ns | 314.3 ns | 0 | 28 passed | 50 s |
| 2 | 100,000 | 32.00 | 268.5 ns | 319.6 ns | 0 | 29 passed | 50 s |
| 3 | 100,000 | 32.00 | 270.3 ns | 326.6 ns | 0 | 29 passed | 50 s |
| 4 | 100,000 | 32.00 | 270.3 ns | 321.0 ns | 0 | 29 passed | 52 s |
| 5 | 33,430 | 31.50 | 8,563.2 ns | 15,987.3 ns | 33,230 | 26 passed, 4 failed | 19 s |
| 6 | 100,000 | 32.00 | 267.2 ns | 321.0 ns | 0 | 29 passed | 50 s |
| 8 | 100,000 | 32.00 | 264.3 ns | 314.3 ns | 0 | 29 passed | 49 s |
| 32 | 100,000 | 32.00 | 264.3 ns | 314.3 ns | 0 | 29 passed | 50 s |
| 64 | 100,000 | 32.00 | 264.3 ns | 314.2 ns | 0 | 29 passed | 49 s |

Every completion was expected by the reference, the arrival envelope was kept, and no header was left out behind a search. Lead 5 fails. Its queue passed 64 events 1.07 ms into the load, which ends the traffic, and the rate is taken over the 33,430 matches before that.

```
FAIL ASIC kept up with the offered load (queue under 64 events) (at 1071981.2 ns)
rated: 33430 matches at the pins, 31.50 M matches/s between first and last completion
FAIL offered match rate sustained at the pins (at 1088931.2 ns)
FAIL match rate at the pins reaches the rated 32 M/s (at 1088931.2 ns)
FAIL first-window header latency within 400 ns (at 1089431.2 ns)
latency: 33430 first-window headers, mean 8563.2 ns, max 15987.3 ns, 33230 over 400 ns
lead: 26 passed, 4 failed
```

We counted engine 3's commits over 4,000 events in Icarus with a probe (not kept). At lead 4 all 1,146 commits found the RAM list empty and 3 or 4 entries posted, so both posts of each batch went to the window. At lead 5, 1,351 of 1,354 commits found 5 entries posted and the RAM list not empty, so the loop never left the RAM path, and the RAM path with five ahead gives 31.5 M matches/s (rate_lead_5 before ea5280b). At lead 6 the loop also stays on the RAM path, which is fast enough there. The engine testbench reaches 36.0 M/s at lead 5 with its input at full rate. We think its batches begin with a post and so see four entries posted, while the paced frames at the pins cut the batches elsewhere, but we have not traced that.

With tm_engine.v of 5c284d2 (before ea5280b) and the rest of the RTL as above, built aside and not kept, the same scenarios give the engine's old figures. The three short leads fail within about 100 us.

| Lead | Before ea5280b | 9d6def2 |
|---|---|---|
| 2 | 15.01, fail | 32.00, pass |
| 3 | 19.70, fail | 32.00, pass |
| 4 | 22.52, fail | 32.00, pass |
| 5 | 31.50, fail | 31.50, fail |
| 6 | 32.00, pass | 32.00, pass |
| 8 | 32.00, pass | 32.00, pass |

Each lead must also fail with 20,000 events paced at 30 M pairs/s and with a latency limit of 150 ns (`+plant=limit`), and all 16 did, in about 6 s each. For lead 4:

```
slow:lead4         rated: 10000 matches at the pins, 30.00 M matches/s between first and last completion
                   FAIL match rate at the pins reaches the rated 32 M/s (at 360950.0 ns)
                   lead: 28 passed, 1 failed
plant-limit:lead4  FAIL first-window header latency within 150 ns (at 340612.5 ns)
                   lead: 28 passed, 1 failed
```

The check of the posted count failed as it should on a copy of the scenario whose headers ran one slot early, in Icarus with 400 events (`rated: lead 4, 3 of 200 headers found the receives of their lead posted`).

The whole target gave `run-top-long: 42 passed, 2 failed`, longsearch and lead 5 failing, in 18 min 42 s with three jobs, of which the Verilator build took 3 min. Rated and spread gave the figures of 5d974f5 again. Not run: leads 7 and 9 to 31, the leads spread over four engines, and seeds other than 1, which this traffic does not use.

## Second window place up to five posted entries, on 3780330

Lead 5 failed because of where the batches were cut. With two headers a batch, a batch and the two after it take the six oldest entries, so the first post of a batch that finds five entries posted is needed in the batch after next, and the RAM path lands it one edge too late for that C0. In the engine testbench the traffic starts with five posts, so its batches begin with a post and find four entries posted, which the old limit of four covered. At the pins the paced events cut batches that begin with a header and find five. Such a batch sent its second post to the RAM list, every later post followed it there, and the header that needed it missed it by one edge and was taken again. We counted the C2 decisions of engine 3 that could commit, in Icarus over 4,000 events of lead 5, with a probe (not kept):

| First position, posted, RAM list | 9d6def2 | 3780330 |
|---|---|---|
| header, 5, not empty | 1,410 | 0 |
| header, 5, empty | 4 | 529 |
| post, 4, empty | 7 | 678 |
| post, 4, not empty | 4 | 0 |
| start of the load and others | 6 | 5 |

The fix (3780330) raises the limit of the second window place to five posted entries. It is the same compare of the registered count with another constant, so the loop is unchanged. With six or more entries posted the RAM path is in time, so five is the smallest limit that covers both batch kinds. The cost is at lead 6 in the engine testbench, whose batches begin with a post and find five entries, and which now run in the window at 36.0 M matches/s against 37.5 M/s on the RAM path. A constant limit cannot tell those batches from the lead-5 batches that begin with a header.

`make run-top-long` on 3780330, 200,000 events each:

| Lead | Rate (M matches/s) | Mean latency | Worst latency | Over 400 ns | Checks | Wall time |
|---|---|---|---|---|---|---|
| 1 (rated) | 32.00 | 263.8 ns | 314.3 ns | 0 | 28 passed | 48 s |
| 1 (spread) | 32.00 | 267.9 ns | 314.3 ns | 0 | 28 passed | 49 s |
| 2 | 32.00 | 268.5 ns | 319.6 ns | 0 | 29 passed | 49 s |
| 3 | 32.00 | 270.3 ns | 326.6 ns | 0 | 29 passed | 48 s |
| 4 | 32.00 | 270.3 ns | 321.0 ns | 0 | 29 passed | 49 s |
| 5 | 32.00 | 270.3 ns | 321.0 ns | 0 | 29 passed | 49 s |
| 6 | 32.00 | 267.2 ns | 327.0 ns | 0 | 29 passed | 48 s |
| 8 | 32.00 | 263.8 ns | 314.3 ns | 0 | 29 passed | 49 s |
| 32 | 32.00 | 263.8 ns | 314.3 ns | 0 | 29 passed | 48 s |
| 64 | 32.00 | 263.8 ns | 314.3 ns | 0 | 29 passed | 49 s |

```
rated: 100000 matches at the pins, 32.00 M matches/s between first and last completion
rated: lead 5, 100000 of 100000 headers found the receives of their lead posted
latency: 100000 first-window headers, mean 270.3 ns, max 321.0 ns, 0 over 400 ns
lead: 29 passed, 0 failed
```

Lead 6 now runs in the window as leads 2 to 5 do, and its worst header is 6.0 ns later than on 9d6def2 (327.0 against 321.0 ns). The mean of leads 8, 32 and 64 went from 264.3 to 263.8 ns. Every slow and plant-limit run failed as it must. Rated, spread, capacity and spillrate give the figures of 9d6def2, and longsearch fails as before with engine 3 paused for 18,253.3 ns and the other engines' worst headers at 493.8 to 513.7 ns. The whole target gave `run-top-long: 43 passed, 1 failed` in 21 min 55 s with three jobs, on a shared machine.

The engine tests below were run before the change on 291a7a5, whose RTL and testbenches are those of 9d6def2, and are labelled 9d6def2. `make rate-engine`, one million matches each (seed 3):

| Test | Cycles, 9d6def2 | Cycles, 3780330 | M matches/s, 9d6def2 | M matches/s, 3780330 |
|---|---|---|---|---|
| rate_alternating | 2,181,829 | 2,181,829 | 41.2 | 41.2 |
| rate_same_key | 2,007,735 | 2,007,735 | 44.8 | 44.8 |
| rate_stale | 2,433,589 | 2,433,589 | 37.0 | 37.0 |
| rate_standing | 4,666,681 | 4,666,681 | 19.3, missed | 19.3, missed |
| rate_lead_2 | 2,500,008 | 2,500,008 | 36.0 | 36.0 |
| rate_lead_3 | 2,500,010 | 2,500,010 | 36.0 | 36.0 |
| rate_lead_4 | 2,500,011 | 2,500,011 | 36.0 | 36.0 |
| rate_lead_5 | 2,500,012 | 2,500,012 | 36.0 | 36.0 |
| rate_lead_6 | 2,400,019 | 2,500,013 | 37.5 | 36.0 |
| rate_lead_8 | 2,181,842 | 2,181,843 | 41.2 | 41.2 |
| rate_lead_32 | 2,181,857 | 2,181,858 | 41.2 | 41.2 |
| rate_lead_64 | 2,181,886 | 2,181,887 | 41.2 | 41.2 |

Both gave `rate-engine: 12001701 passed, 1 failed`, the failure being rate_standing (review row E4).

`make test-engine` gave `26668 passed, 23 failed` on both commits, with the same failures (post_burst_latency, refill_during_search, slow_path_room and waiting_latency) and the same latency figures. `make test-engine-verilator` gave 84,778 passed and 24 failed on 9d6def2 and 84,779 passed and 23 failed on 3780330. The same tests fail, except that the hit behind an unexpected-list scan in r8_latency now completes in 11 cycles instead of 12, because the batches fall differently. `make test-top` gave `77 passed, 1 failed` on both, the failure being the listed refillsearch (22,327.0 ns). Three of its event-list cases whose latency is not judged moved by 7 to 60 ns (age_order's worst header from 1,554.3 to 1,614.3 ns).

Not run: `make ooc-engine` and the full-device flow, which the change should not move, leads 7 and 9 to 31, and leads spread over four engines. The envelope note in the top-level README still names the old limit of four.

## Lone-search landing, ed08d88

`make run-top-long` on e62d082, and again on ed08d88 with the same figures, gives `run-top-long: 44 passed, 0 failed`. The rated load in one context and spread over four engines stays at 32.00 M matches/s with 314.3 ns at worst, and the leads 2 to 6, 8, 32 and 64 at 32.00 M matches/s with 327.0 ns at worst (lead 6). Scenario longsearch, which failed before, passes: every engine takes its 512 matches at 8.00 M matches/s, the longest pause of the searching engine 3 is 146.7 ns (18.3 us before) and the worst header 314.3 ns over all engines. Its search of 1,968 entries runs from about 86 us to 151 us of simulated time, because the walk stops to land entries under the load, and it ended 11 us before the scenario checks the lists. A form that stopped the walk for every freed slot was still walking at that check (about 163 us), and the occupancy check failed there.

## Landings from the registered room flag, 4963a97

`make run-top-long` on 4963a97 (landings from the registered room flag, slot 31, the filter index and the landing hold from registers) gives `run-top-long: 44 passed, 0 failed`. The rated load in one context and spread over four engines stays at 32.00 M matches/s with 314.3 ns at worst. Receives posted 2 to 6 events ahead give 32.00 M matches/s with 319.6, 326.6, 321.0, 321.0 and 334.4 ns at worst (lead 6 gave 327.0 ns on ed08d88), and 8, 32 and 64 ahead 314.3 ns. In scenario longsearch every engine keeps 8.00 M matches/s, the longest pause is 180.0 ns and the worst header 314.3 ns, as on ed08d88. Spillrate gives 10.34 M spilled headers/s with the SRAM bus busy 70.3%, and the capacity and long spill scenarios pass with their plants failing as they must.

```
longsearch: engine 2, 512 matches, 8.00 M matches/s, longest pause 180.0 ns, worst header 314.3 ns
```

At e2b9f1c, with the append hold of the posted list, the type 2 status and the crossing FIFO's flush order, `make run-top-long` gives `44 passed, 0 failed` and the figures of 4963a97 again, with lead 6 the worst of the leads at 334.4 ns (mean 277.8 ns):

```
rated: 100000 matches at the pins, 32.00 M matches/s between first and last completion
latency: 100000 first-window headers, mean 263.8 ns, max 314.3 ns, 0 over 400 ns
longsearch: engine 2, 512 matches, 8.00 M matches/s, longest pause 180.0 ns, worst header 314.3 ns
spillrate: 10.34 M spilled headers/s, 11.63 M records read/s, SRAM bus busy 70.3% of cycles
```
