# Protocol model runs

Figures of the last full `make model` run, on the engine model with fixed window slots and with the slow-path queue of the shifting-window engine (`POLICY` 1, the `engine-slow-*` runs), rumur v2025.02.02-1, verifiers built with `cc -O2 -mcx16` and run on 15 threads of an otherwise idle machine. Every run has a limit of 300 s. The stream-pass runs explore the same state counts as before the slow-path queue was added to the model and before its searches became walks.

| Run | Expected | Got | States | Time (s) | Reported |
|---|---|---|---|---|---|
| engine | pass | pass | 10,012,847 | 49.5 |  |
| engine-long-list | pass | pass | 4,372,754 | 22.0 |  |
| engine-late-search-start | fail | fail | 20,751 | 0.1 | engine result differs from the sequential matcher |
| engine-posts-during-search | fail | fail | 9,306 | 0.0 | engine result differs from the sequential matcher |
| engine-later-posts-visible | fail | fail | 118 | 0.0 | engine result differs from the sequential matcher |
| engine-cancel-waits | fail | fail | 27,002 | 0.1 | engine result differs from the sequential matcher |
| engine-hits-during-overflow-search | fail | fail | 10,372 | 0.0 | engine result differs from the sequential matcher |
| engine-full-check-at-scan-end | fail | fail | 164,904 | 0.5 | engine result differs from the sequential matcher |
| engine-search-waits-for-loop | fail | fail | 16,353 | 0.1 | deadlock |
| engine-overflow-during-search | fail | fail | 67,182 | 0.2 | engine result differs from the sequential matcher |
| engine-header-passes-resume | fail | fail | 110,502 | 0.4 | engine result differs from the sequential matcher |
| engine-lands-past-waiting | fail | fail | 29,242 | 0.1 | engine result differs from the sequential matcher |
| engine-age-row-unwritten | fail | fail | 4,158 | 0.0 | invariant "idle engine holds the sequential matcher's lists" failed |
| engine-e1-post-behind-miss | fail | fail | 4,081 | 0.0 | engine result differs from the sequential matcher |
| engine-e5-full-check-from-previous | fail | fail | 25,969 | 0.1 | engine result differs from the sequential matcher |
| engine-e4-join-during-pass | fail | fail | 17,975 | 0.1 | engine result differs from the sequential matcher |
| engine-e4-youngest-takes | fail | fail | 9,772 | 0.0 | engine result differs from the sequential matcher |
| engine-post-passes-post | fail | fail | 21,265 | 0.1 | header took another receive than the sequential matcher |
| engine-reject-while-waiting | fail | fail | 85,984 | 0.3 | type 5 or 6 completion ahead of an earlier one |
| engine-later-header-keeps-pick | fail | fail | 7,215 | 0.0 | engine result differs from the sequential matcher |
| engine-slow | pass | pass | 14,535,944 | 68.9 |  |
| engine-slow-long-list | pass | pass | 5,178,714 | 32.2 |  |
| engine-slow-near-full-from-list | fail | fail | 58,539 | 0.3 | engine result differs from the sequential matcher |
| engine-slow-overflow-passes-resume | fail | fail | 42,420 | 0.2 | engine result differs from the sequential matcher |
| engine-slow-refill-past-walker | fail | fail | 17,369 | 0.1 | engine result differs from the sequential matcher |
| engine-slow-post-lands-past-walker | fail | fail | 7,523 | 0.0 | engine result differs from the sequential matcher |
| engine-slow-hits-while-short-of-room | fail | fail | 15,268 | 0.1 | engine result differs from the sequential matcher |
| engine-slow-hits-while-near-full | fail | fail | 10,388 | 0.1 | engine result differs from the sequential matcher |
| engine-slow-e1-post-behind-miss | fail | fail | 20,050 | 0.1 | engine result differs from the sequential matcher |
| engine-slow-takes-deferred-post | fail | fail | 472 | 0.0 | engine result differs from the sequential matcher |
| engine-slow-defers-after-landing | fail | fail | 12,350 | 0.1 | engine result differs from the sequential matcher |
| engine-slow-cancel-waits | fail | fail | 15,592 | 0.1 | engine result differs from the sequential matcher |
| engine-slow-overflow-passes-queue | fail | fail | 67,338 | 0.4 | engine result differs from the sequential matcher |
| engine-slow-batch-post-past-ram | fail | fail | 18,291 | 0.1 | header took another receive than the sequential matcher |
| engine-slow-lands-past-second-walker | fail | fail | 143,340 | 0.7 | engine result differs from the sequential matcher |
| engine-slow-post-passes-taker | fail | fail | 3,893 | 0.0 | engine result differs from the sequential matcher |
| engine-slow-post-passes-deferral | fail | fail | 2,498 | 0.0 | engine result differs from the sequential matcher |
| engine-slow-lands-unpassed | fail | fail | 15,480 | 0.1 | engine result differs from the sequential matcher |
| engine-slow-post-passes-cancel | fail | fail | 78,329 | 0.3 | engine result differs from the sequential matcher |
| engine-slow-post-passes-in-reject | fail | fail | 2,325,230 | 9.8 | type 5 or 6 completion ahead of an earlier one |
| link | pass | pass | 6,398,960 | 27.7 |  |
| link-takes-later-frame | fail | fail | 329 | 0.0 | a record was skipped: a frame after E was taken |
| link-no-replay-timer | fail | fail | 5,248,864 | 23.3 | liveness property "records keep reaching the engines once faults stop (even)" violated |
| link-one-sided-flush | fail | fail | 955,887 | 0.3 | frame sequence outside every window around E |
| link-one-sided-flush-as-loss | fail | fail | 14,363,093 | 6.2 | a frame a whole sequence space old was taken as E |
| link-window-whole-space | fail | fail | 18,425,871 | 6.6 | acknowledge outside the unacknowledged frames |
| link-window-half-space | pass | pass | 6,398,960 | 23.6 |  |

Result line: `model: 47 passed, 0 failed`, 12 min 2 s for the whole of `make model` with compilation.

The engine model is split into two runs, because the sizes multiply (the specification's section Protocol models gives both sets of sizes). The design run keeps a batch of three headers with a list no longer than the window, and the long-list run keeps an entry in RAM behind a full window. With a list of four, a batch of two and three events in flight, one run passed 16 million states in five minutes without finishing. The event lists of the slot counterexamples (`tests/cases/models/engine-slots-*.evt`) were made by `model/trace_to_evt.py` from an earlier run, and all 18 pass on the engine testbench (346 checks on engine 3 in its replay mode).

A state count of a failing run depends on the order in which the threads meet the states and changes from run to run.

## Slow-path queue

The slow-path loop has far fewer states than the stream pass, because the search unit serves an event in one step and no pass position is kept. So its runs are larger than the stream-pass runs. We tried these sizes before choosing two of them, on the same machine under a lighter load.

| Sizes (changes from the stream-pass design run) | States | Time (s) |
|---|---|---|
| none | 956,464 | 4 |
| list 4, 5 handles | 3,733,708 | 16 |
| 4 events in flight | 3,040,746 | 11 |
| list 4, 5 handles, 4 events in flight (design run) | 13,051,614 | 75 |
| list 5, 6 handles | 13,931,593 | 84 |
| list 5, 6 handles, batch 2, FIFO 2, queue 2, 2 in flight | 1,158,205 | 7 |
| list 5, 6 handles, batch 2, FIFO 2, queue 3, 3 in flight (long-list run) | 5,167,541 | 30 |

The E1 fault first ran at the stream-pass long-list sizes and passed at 349,958 states, and at the design-run sizes it passed at 13,051,614 states, the design run's own count. With a list of four a header is deferred with nothing waiting only behind a full window with an entry in RAM, and the list is then full, so its batch holds that header alone. With a list of five the fault gives its counterexample.

The run `engine-slow-near-full-from-list` reads near full as more than `CAPACITY` - 1 posted entries, as the slow-path rules say, and fails. Two receives are posted, and two posts that were deferred behind a cancel and a resume still wait in the slow-path queue. A header that hits the window passes them, so the second post is appended where the sequential matcher rejects it. The design run counts the waiting posts as well and passes. The specification's section Protocol models gives the same sequence at full size, which was not run. The run `engine-slow-batch-post-past-ram` lets a header take a post of its batch while the RAM list is not empty, which the slow-path rules allow as written and the present engine does not do, and it fails too.

The 12 event lists of the slow-path counterexamples (`tests/cases/models/engine-slow-*.evt`) were made from this run. They passed on the engine before its slow-path queue, in the engine testbench's replay mode under Icarus (`test replay: 249 passed, 0 failed` on engine 3), and they pass on the engine with the queue (7dfcc2c) in every replay of `test-engine` and `test-engine-verilator`. The cases that need a filter collision are marked in their title and reach only part of their path at full size.

## Lone walk

The search unit of the slow-path model now walks the RAM list one entry per step, so that passed entries can land during a lone walk and posts can pass a searching header, as the engine has done since e62d082. A post may also reuse the handle of a cancel still on its way in both slow-path runs. Before and after, on the same sizes:

| Run | One-step searches | Walks | Walks with handle reuse |
|---|---|---|---|
| stream-pass design sizes, `POLICY` 1 | 956,464 | 989,758 | 1,037,426 |
| slow-path design run | 13,051,614 | 12,969,489 | 14,535,944 |
| slow-path long-list run | 5,167,541 | 4,813,554 | 5,178,714 |

Under a load average of about 70 the design run with handle reuse took 147 s and the long-list run 65 s, against 69 s and 32 s idle.

The first design run with the walks failed. A post in post reject passed a header under deep search and returned type 5, and the header then found the unexpected list full and returned type 6, after the later post. The sequential order is type 6 then type 5. The engine RTL passed such a post as well, and it now waits in post reject too. The model now lets a post pass only while post reject is clear, and the fault run `engine-slow-post-passes-in-reject` brings the RTL's reading back. At the small sizes it finds no error (989,758 states, the count of the fault-free run), so it runs at the design-run sizes.

The first form of the wildcard fault (`engine-slow-post-passes-taker`) gave no counterexample either, because the model's filter counted waiting misses as it does for the stream pass, and so sent the post to the queue on its own. The RTL's filters count stored headers only, and the slow-path model now does the same, which changes no earlier run, because that loop read filters only while nothing waited.

Probes in a copy of the model confirmed that the design runs reach each new path: a passed entry landing during a walk, a passing post appended to RAM, a lone-walk miss stopped for room, a walk taking an entry behind passed ones and a post reusing a waiting cancel's handle in the design run, and a miss stopped behind a hit of its batch in the long-list run only, because at the design-run sizes a full window with an entry in RAM is near full and stops every header first.

The six event lists `tests/cases/models/engine-slow-{lands,post-passes}-*.evt` were made from runs with one thread and filter collisions turned off. Their replay on engine 3 in Icarus gave `test replay: 129 passed, 0 failed` once the in-reject case had a closing wait. Without it the settle time of 4,096 cycles ran out 5,275 cycles before its last post and header were appended and stored, and three checks failed. No case reaches a passing post at full size, because the design passes posts only beside a RAM list of 16 entries or more.

## Model of the shifting window

The model of the loop before the fixed slots passed 39,809,829 states in 145.1 s (result line `model: 16 passed, 0 failed`, with 8 engine faults). Its counterexamples stay in `tests/cases/models/` and still run on the engine testbench.

## How the sizes were reached

The first engine model had an atomic loop iteration, a 4-event input FIFO and batch, a posted list of 4 with five handles, and a drain mode for the deadlock check. It passed 27 million states in two minutes without finishing. With a 2-event FIFO and batch it still passed 45 million states in five minutes. A posted list of 3 with four handles and four header numbers finished at 67 million states in 270 s, too close to the limit. The drain mode doubled the states, and it was replaced by the stuttering check with the argument given in the specification's section Protocol models, which halved them to 32.8 million (115 to 160 s).

The engine section then fixed the loop stages, with refill landing between C0 and C3 and a replayed miss in place of a held refill. The iteration was split into compare and commit. Split everywhere it gave 50 million states in 262 s. Keeping an iteration as one step when a search is pending or the RAM list is empty, where nothing before C3 changes its outcome, gave the figure above.

The first link model used a 32-value space with 4 frames outstanding and two link-control frames in flight. It passed 170 million states in 280 s without finishing. With 16 values, a window of 2 and one link-control frame it finishes at 6.4 million states. Because every sequence is kept relative to E, the count does not depend on the size of the space once the window is fixed (4 values with a window of 2 gives the same count). A half-space window of 4 in 8 values passed 177 million states of the safety search without an error and did not finish its liveness pass, so the half-space result rests on the 4-value run. Two link-control frames in flight with 16 values passed 36 million states of the safety search in 83 s, which left too little time for the liveness pass, so one was kept.

## Findings

The engine model found three cases where the specification, read as written, lets a later event overtake a pending search: a window hit behind a deep search that ends in overflow, a post whose scan outlives the window hit that frees the list, and a type 6 returned ahead of a scanning post's type 5. Each now has its rule in the specification's section Protocol models, the third also in Loop stages, and a planted fault that brings it back. The link model found that half the sequence space is already a safe window, so the design's eighth has a margin of four. With the slow-path queue the engine model found that near full must count the posts waiting in the queue, and that a header may take a post of its batch only while the RAM list was empty in C0. Both are rules in the specification's section Protocol models. With the walks it found that a post must not pass a searching header in post reject, which the RTL does.

## Not checked

Headers 2 and 3 of a batch, and with them the path where a header loses to an earlier pick and is taken again, are not in the engine model. Nor are C1 and C2 as separate steps, or the conditions under which the loop holds its commit. The slow-path runs leave out the design's stops and resumes of a walk, the 16-entry condition for passing posts (a free choice in the model) and lost entries during a walk, and the hand-off of stored headers to the queue manager, unsafe filter counts and the purge walk finding a lost entry, and the RTL's second RAM place of a batch, the direct hand-over of a lone deferral to the search unit and the rule that a waiting post is deferred only with a window hit queued behind it are not in the model. The outbound link and the core reset are not in the link model. The engine cases in the test inputs are written for the full-size engine with filler entries, and the cases that fill the model's posted list of 3 do not fill the full-size list.
