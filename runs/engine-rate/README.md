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
