# Match engine rates in Verilator

`make rate-engine` builds the engine testbench in Verilator and runs its three rate tests with 1,000,000 matches each on engine 0 (seed 3). The event port is driven at full rate, so only `event_ready` limits the input, and `completion_ready` is held high. Every completion is checked against the sequential reference during the run, and the run fails when any rate is below 32 M matches/s at 90 MHz (0.356 matches per core cycle). The CI target `test-engine-verilator` runs the same tests with 4,000 matches.

The rate is the number of matches divided by the core cycles from the first accepted event of the measured traffic to the last completion taken. The alternating test sends a post and then its header, with a new tag each time, in one context. The same-key test posts 1,024 receives of one key, waits until they are written, and sends 1,024 headers of that key, and only the header phases count. The stale test first stores eight headers that nothing will match, four of them in the traffic's context and four in other contexts of the engine, and then runs the alternating traffic (R10).

| Test | Matches | Core cycles | Matches per cycle | M matches/s at 90 MHz | Target |
|---|---|---|---|---|---|
| rate_alternating | 1,000,000 | 2,181,829 | 0.458 | 41.2 | 32, met |
| rate_same_key | 1,000,448 | 2,009,689 | 0.498 | 44.8 | 32, met |
| rate_stale | 1,000,000 | 2,343,838 | 0.427 | 38.4 | 32, met |

```
rate rate_alternating: 1000000 matches in 2181829 core cycles, 0.458 matches per cycle, 41.2 M matches/s at 90 MHz (target 32)
rate rate_same_key: 1000448 matches in 2009689 core cycles, 0.498 matches per cycle, 44.8 M matches/s at 90 MHz (target 32)
rate rate_stale: 1000000 matches in 2343838 core cycles, 0.427 matches per cycle, 38.4 M matches/s at 90 MHz (target 32)
rate-engine: 3001479 passed, 0 failed
```

The same-key figure is the 45 M/s that the specification derives for two headers per four-cycle iteration, so header 1's exclusion of header 0's pick works at full rate. Alternating traffic reaches 0.458 matches per cycle, a little below the 0.5 of a batch with two posts and two headers in every iteration. The stale headers cost about 7% more cycles. We have not traced that loss. Posts whose exact-key filter counter is shared with a stale header scan the eight stored headers, and a few of those would give a loss of this size. Without the filters every post would scan them (R10), and the rate would fall far below the target.

The same short tests in CI gave 41.2, 44.8 and 37.9 M/s with 4,000 matches, and the same-key test of the functional suite (512 matches, also run in Icarus) gave 44.6 M/s.

Not covered here: traffic spread over the four engines (the testbench holds one engine) and the rate at the pins, which belongs to the top-level testbench. The latency check of R8 is part of the functional suite, and there the window hit behind a deep search and behind an unexpected-list scan completed 11 and 12 core cycles after it was accepted, against a bound of 16.

`make rate-engine` on commit 7dd25c9, whose engine keeps a match row per queued event, gave the same figures: 41.2, 44.8 and 38.4 M matches/s with one million matches each (`rate-engine: 3001482 passed, 0 failed`).

## On the present engine

`make rate-engine` on 1f0087a (the queue manager's full check from registers and the purge walk at a full list) runs the four patterns with one million matches each. The three rated patterns keep their figures, and rate_standing, with 32 receives for a tag that is never sent standing in the window (review row E4), stays far below the target, as the interface document states.

| Test | Matches | Core cycles | M matches/s at 90 MHz | Target |
|---|---|---|---|---|
| rate_alternating | 1,000,000 | 2,181,829 | 41.2 | 32, met |
| rate_same_key | 1,000,448 | 2,007,735 | 44.8 | 32, met |
| rate_stale | 1,000,000 | 2,343,754 | 38.4 | 32, met |
| rate_standing | 1,000,000 | 4,666,681 | 19.3 | 32, missed |

```
rate rate_standing: 1000000 matches in 4666681 core cycles, 0.214 matches per cycle, 19.3 M matches/s at 90 MHz (target 32)
rate-engine: 4001517 passed, 1 failed
```

Each header of the standing pattern misses the window and deep-searches the list alone, because the present engine has no shared streaming pass for waiting misses.

## With the slow-path queue and receives posted further ahead

`make rate-engine` on 672edd2, with the slow-path queue, the second RAM place of a batch and five new patterns in which each receive is posted L events before its header (rate_lead_L, review row E20). Before the second RAM place (3eee794 on 9e14a8e), leads of 4 to 64 all ran at 22.5 M matches/s, the rate of one post into RAM per iteration.

| Test | Matches | Core cycles | M matches/s at 90 MHz | Target |
|---|---|---|---|---|
| rate_alternating | 1,000,000 | 2,181,829 | 41.2 | 32, met |
| rate_same_key | 1,000,448 | 2,007,735 | 44.8 | 32, met |
| rate_stale | 1,000,000 | 2,433,589 | 37.0 | 32, met |
| rate_standing | 1,000,000 | 4,666,681 | 19.3 | 32, missed |
| rate_lead_2 | 1,000,000 | 5,999,972 | 15.0 | 32, missed |
| rate_lead_4 | 1,000,000 | 4,000,008 | 22.5 | 32, missed |
| rate_lead_8 | 1,000,000 | 2,181,840 | 41.2 | 32, met |
| rate_lead_32 | 1,000,000 | 2,181,855 | 41.2 | 32, met |
| rate_lead_64 | 1,000,000 | 2,181,884 | 41.2 | 32, met |

The first slow-path engine (bd62b25, deferring every waiting post) took the stale pattern down to 5.6 M matches/s over 4,000 matches in `test-engine-verilator`, because one scanning post sent every post behind it through the search unit and their headers then missed the window (review row E13). With a waiting post deferred only when a window hit is queued behind it, the pattern is back at 37.0 M/s, against 38.4 before the change.

The same target on 7dfcc2c and on 7de085c gave every figure of the table again.

With a lead of 2 or 4, a header is compared while its receive is still on its way from the append queue through the RAM list to the window top. It misses, stops, and takes its receive an iteration later, and a landing in C0 or C1 replays the whole batch. A trace of lead 2 shows batches of header, post, header, post committing the first header and post, then the same again, then nothing. Taking the second post of a batch into the window as well was tried and measured the same, so it was not kept. Closing this needs either a second window insert on the commit edge or a receive that lands in time to be compared, and it stays open.


## After the area cuts

`make rate-engine` on 68b79ed gives every figure of 7de085c again: 41.2 M matches/s alternating, 44.8 same key, 37.0 stale, 41.2 with leads of 8, 32 and 64, and below the target 19.3 with 32 standing receives, 15.0 with a lead of 2 and 22.5 with a lead of 4 (`rate-engine: 9001630 passed, 3 failed`, the three being those listed tests).

## Receives posted two to five events ahead

We traced rate_lead_2 cycle by cycle on 5c284d2, from a copy of the engine testbench that prints the loop state every cycle (not kept). The batch shows positions 0 to 3 by kind and tag, the result is the C2 outcome of each position (G commits, S stops) and the commit's posts to the window and to the RAM append queue by position, apq and ram are the entries in the append queue and the RAM list, and land marks a refill landing at the end of the cycle.

```
cyc stg batch               result                   apq  ram land  window
 47 C2  P00a H009 P00b ---- GGGS, 3 commit             0    0       009
 48 C3  P00a H009 P00b ---- window 1000, queue 0010    0    0       009
 49 C0  H00a P00c H00b P00d                            1    0       00a
 50 C1  H00a P00c H00b P00d                            0    1       00a
 51 C2  H00a P00c H00b P00d GGSG, 2 commit             0    1       00a
 52 C3  H00a P00c H00b P00d window 0000, queue 0100    0    1       00a
 53 C0  H00b P00d H00c P00e                            1    1  yes  -
 55 C2  H00b P00d H00c P00e SGSG, 0 commit             0    1       00b
 57 C0  H00b P00d H00c P00e                            0    1       00b
 58 C1  H00b P00d H00c P00e                            0    1  yes  00b
 59 C2  H00b P00d H00c P00e GGSG, 2 commit             0    0       00b 00c
 60 C3  H00b P00d H00c P00e window 0000, queue 0100    0    0       00b 00c
 61 C0  H00c P00e H00d P00f                            1    0       00c
 63 C2  H00c P00e H00d P00f GGSG, 2 commit             0    1       00c
 65 C0  H00d P00f H00e P010                            1    1  yes  -
 67 C2  H00d P00f H00e P010 SGSG, 0 commit             0    1       00d
```

A short batch at cycle 45 has two posts that stay, and the second one (P00b) takes the RAM place. From then on the batches are header, post, header, post, and each header needs a post of the previous batch. H00b misses at cycle 51 because P00b is in the RAM list. A post sent to RAM lands on the fifth edge after its commit, here the edge that ends cycle 53, which is the C0 of the next try, so H00b misses again and the whole batch is repeated. Every later post goes to the append queue, because the RAM list was not empty when its batch was compared in C0 (P00d at cycle 60, while P00c had landed at 58), so the loop never leaves the RAM path. That gives 2 matches in 12 cycles, 15.0 M matches/s. With each receive posted four events ahead, both posts of every batch go to RAM and are needed two iterations later. Behind the posts already in the list they land about ten edges after their commit (P013 committed at the end of cycle 88 and landed at the end of 98), one edge after the C0 of the batch that needs them, so every batch misses, is repeated once and commits in full, 2 matches in 8 cycles or 22.5 M/s. This also accounts for the earlier trial that put the second post into the window as well. That post lands on the edge after the commit, which is the end of the next C0, and with the RAM list sampled in C0 the loop stays on the RAM path once it is there. We did not rebuild that trial.

The fix (bfa51c0) does three things. The RAM list state that places the posts is taken in C2 instead of C0, so the loop returns to the window once the last RAM entry has landed. The posts that stay are marked in C2 with that state and the posted count, so C3 places them from registers. And while the RAM list is empty and at most four entries are posted, both posts go to the window, the second on the edge after the commit, and the next batch is loaded on that edge, so that iteration takes five cycles and its C0 sees both posts. With more entries posted the RAM path lands posts in time at four cycles per iteration, so the RAM place stays. The same trace after the fix:

```
cyc stg  batch               result                   apq  ram land  window
 47 C2   P00a H009 P00b ---- GGGS, 3 commit             0    0       009
 48 C3   P00a H009 P00b ---- window 1010, queue 0000    0    0       009
 49 idle                                                0    0       00a
 50 C0   H00a P00c H00b P00d                            0    0       00a 00b
 52 C2   H00a P00c H00b P00d GGGG, 4 commit             0    0       00a 00b
 53 C3   H00a P00c H00b P00d window 0101, queue 0000    0    0       00a 00b
 54 idle                                                0    0       00c
 55 C0   H00c P00e H00d P00f                            0    0       00c 00d
```

`make rate-engine` with one million matches each (seed 3), before on 5c284d2 with the three new patterns (rate_lead_3, rate_lead_5 and rate_lead_6) added to its testbench, after on bfa51c0:

| Test | Core cycles before | Core cycles after | M matches/s before | M matches/s after | Target 32 |
|---|---|---|---|---|---|
| rate_alternating | 2,181,829 | 2,181,829 | 41.2 | 41.2 | met |
| rate_same_key | 2,007,735 | 2,007,735 | 44.8 | 44.8 | met |
| rate_stale | 2,433,589 | 2,433,589 | 37.0 | 37.0 | met |
| rate_standing | 4,666,681 | 4,666,681 | 19.3 | 19.3 | missed |
| rate_lead_2 | 5,999,972 | 2,500,008 | 15.0 | 36.0 | met, missed before |
| rate_lead_3 | 4,571,440 | 2,500,010 | 19.7 | 36.0 | met, missed before |
| rate_lead_4 | 4,000,008 | 2,500,011 | 22.5 | 36.0 | met, missed before |
| rate_lead_5 | 2,857,160 | 2,500,012 | 31.5 | 36.0 | met, missed before |
| rate_lead_6 | 2,400,020 | 2,400,019 | 37.5 | 37.5 | met |
| rate_lead_8 | 2,181,840 | 2,181,842 | 41.2 | 41.2 | met |
| rate_lead_32 | 2,181,855 | 2,181,857 | 41.2 | 41.2 | met |
| rate_lead_64 | 2,181,884 | 2,181,886 | 41.2 | 41.2 | met |

```
rate-engine: 12001697 passed, 5 failed     (before)
rate-engine: 12001701 passed, 1 failed     (after, rate_standing)
```

Receives posted two to five events ahead now give 0.400 matches per cycle, two matches in every five-cycle iteration. Four posted entries is the limit for the second window place because with six events ahead the RAM path gives 37.5 M/s, more than the 36.0 of the window, and with five it gives only 31.5. `test-engine` (26,668 passed, 23 failed) and `test-engine-verilator` (84,778 passed, 24 failed, with the three new patterns) fail only in the tests that failed before, and every latency figure they print is the same as on 5c284d2. `test-engine-unit`, `lint-engine` and `test-reference` pass.

`make ooc-engine` on bfa51c0, against run 24 of the engine out-of-context record:

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Mean | TRELLIS_COMB |
|---|---|---|---|---|---|---|
| run 24, 68b79ed | 77.60 | 79.50 | 74.24 | 77.21 | 77.14 | 17,506 |
| bfa51c0 | 72.17 | 70.48 | 83.44 | 84.53 | 77.66 | 17,475 |

The worst paths of seeds 1 and 2 run in the queue manager, from its free list into the spill job, which the change does not touch. A first version decoded the window and queue places in C3 from the commit decode, as before. It gave 72.23, 79.05, 72.67 and 81.87 MHz with 17,649 TRELLIS_COMB, and its seed 1 path ran from the batch kind through that decode into the enable of the second post's register, so the places now come from the C2 mask.

Not covered: rate_standing still misses, as before, and these patterns over the four engines and at the pins are left to the top-level testbench, which was not run.

## Lone-search landing, ed08d88

On e62d082 and again on ed08d88, with entries landing during a lone search and posts passing a searching header, `make rate-engine` gives the same figures as on 3780330: 41.2 M matches/s alternating, 44.8 same key, 37.0 stale, 36.0 with receives posted 2 to 6 events ahead, 41.2 with 8, 32 and 64, and 19.3 for rate_standing, which still fails (`rate-engine: 12001713 passed, 1 failed`). A first form that let posts pass a search on a RAM list of any length took rate_standing to 7.5 M matches/s, because each post then went into RAM behind the receive that the search was about to take, so its own header could no longer take it in the batch and searched too. Posts now pass only while the RAM list holds 16 entries or more. That first form also let an append rewrite the next pointer of a tail item that the search still held, and rate_standing in Icarus stopped with an unknown list count. Appends now wait while the search holds the tail item.

## Landings from the registered room flag, 4963a97

With every landing reading the registered room flag (81e8f58) and window slot 31, the filter index and the landing hold taken from registers (5d021e3), `make rate-engine` on 4963a97 gives 41.2 M matches/s alternating, 44.8 same key, 37.0 stale, 36.0 with receives posted 2 to 6 events ahead, 39.4 with 8 (41.2 before) and 41.2 with 32 and 64, and rate_standing 19.3 M/s, which still fails (`rate-engine: 12001737 passed, 1 failed`). A lead of eight loses 1.8 M/s. The flag differs from the window's own room test only when two removals meet a landing into a full window, and we have not traced which change of the two commits costs those cycles. Every pattern but rate_standing stays above 32 M/s. The top-level rate runs (make run-top-long) were not repeated on these commits.

```
rate rate_lead_8: 1000000 matches in 2285736 core cycles, 0.437 matches per cycle, 39.4 M matches/s at 90 MHz (target 32)
rate rate_standing: 1000000 matches in 4666681 core cycles, 0.214 matches per cycle, 19.3 M matches/s at 90 MHz (target 32)
```

At 81cc079, with the append hold of the posted list and the type 2 status, `make rate-engine` gives the same figures in every pattern, 12,001,737 checks passed and the one failure of rate_standing (19.3 M/s):

```
rate rate_alternating: 1000000 matches in 2181829 core cycles, 0.458 matches per cycle, 41.2 M matches/s at 90 MHz (target 32)
rate rate_stale: 1000000 matches in 2433589 core cycles, 0.411 matches per cycle, 37.0 M matches/s at 90 MHz (target 32)
rate rate_lead_2: 1000000 matches in 2500008 core cycles, 0.400 matches per cycle, 36.0 M matches/s at 90 MHz (target 32)
rate rate_standing: 1000000 matches in 4666681 core cycles, 0.214 matches per cycle, 19.3 M matches/s at 90 MHz (target 32)
```
