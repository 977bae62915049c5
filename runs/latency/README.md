# Pin-to-pin latency work

The 400 ns limit failed in three top-level scenarios (single, mixed and stall), each ending with a burst of 16 first-window headers, and in both rated runs of `make run-top-long` (2,896 and 1,422 of 100,000 headers over). We took time out of every stage that a lone header passes through, measured with `vvp -n tb_top.vvp +scenario=<name> +events=400 +latency_trace`, which prints every measured header.

| Change | Commit | Lone header | single, worst | mixed, worst | stall, worst |
|---|---|---|---|---|---|
| none | f5e18d6 | 314.0 ns | 540.6 ns | 500.7 ns | 507.3 ns |
| one-beat idle frames, a frame starts in the cycle its last word arrives, start word in the cycle the arbiter takes a completion, pacing recomputed | 5935ad8 | 280.6 ns | 467.3 ns | 434.0 ns | 434.0 ns |
| headers skip the engine's input FIFO register when it is empty, the first completion of a commit skips the completion buffer, the inbound crossing FIFO is read without a register | 4cc5c58 | 247.3 ns | 433.9 ns | 400.7 ns | 400.7 ns |
| the receiver registers the CRC difference with the sum and drops its compare stage | d07f4f4 | 234.0 ns | 420.6 ns | 387.3 ns | 387.3 ns |

After the last change mixed and stall pass, and the rated runs keep every header within 400 ns (worst 340.3 ns, runs/top-rate). Single still has 2 of its 16 headers over.

```
latency: 16 first-window headers, mean 351.0 ns, max 420.6 ns, 2 over 400 ns
latency: worst stages: pins to inbound FIFO 64.2 ns, crossing 22.5 ns, core 188.9 ns, outbound crossing 25.0 ns, transmitter to last bit 120.0 ns
```

## The burst into one engine

Two arbiter rules were tried on commit 5702e56 for single and not kept:

| Rule | Frames | single, worst | Over 400 ns |
|---|---|---|---|
| present arbiter | 1, 1, 2, 3, 4, 4, 1 | 420.6 ns | 2 |
| hold a frame of fewer than four while a completion follows in the next cycle | 1, 3, 3, 4, 4, 1 | 440.6 ns | 7 |
| count a completion that the engine announces for the next cycle in the frame started now (new engine output `completion_follows`) | 1, 2, 3, 4, 4, 2 | 413.9 ns | 3 |

Holding made things worse because a frame leaves only when all of it has crossed to the transmitter, so the held cycles and the extra slots delay its first completion while the link is idle. The second rule gains 6.7 ns on the worst header but puts one more header over and needs a new engine port, so we left it out. A schedule model of the burst written for this study (not kept) reproduced the measured figures to within a few nanoseconds and found no grouping below 407.3 ns with the present arrival times. Closing it needs a shorter path ahead of the outbound link or faster link framing.

## Timing cost

| Unit alone | Before | After |
|---|---|---|
| link_rx | 225.84 MHz | 224.06 MHz |
| link_tx | 216.40 MHz | 210.61 MHz |
| arbiter | 139.8 MHz | 127.0 to 141.5 MHz over three seeds |
| dispatcher | 139.1 MHz | 153.1 MHz |
| engine, seed 1 | 65.96 MHz | 61.02 MHz |

The engine's new worst path runs from `append_count` through refill into the pointer RAM, which the latency work did not touch, so the drop may be placement noise, but only one seed was run. Not checked: the receiver merge on seeds other than 1, and any of these changes in a routed full device.
