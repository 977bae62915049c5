# Protocol model runs

Figures of the last full `make model` run, on the engine model with fixed window slots, rumur v2025.02.02-1, verifiers built with `cc -O2 -mcx16` and run on 15 threads while other jobs kept the machine at a load of about 20. Every run has a limit of 300 s.

| Run | Expected | Got | States | Time (s) | Reported |
|---|---|---|---|---|---|
| engine | pass | pass | 10,012,847 | 146.0 |  |
| engine-long-list | pass | pass | 4,372,754 | 124.3 |  |
| engine-late-search-start | fail | fail | 43,954 | 0.8 | engine result differs from the sequential matcher |
| engine-posts-during-search | fail | fail | 8,961 | 0.2 | engine result differs from the sequential matcher |
| engine-later-posts-visible | fail | fail | 138 | 0.0 | engine result differs from the sequential matcher |
| engine-cancel-waits | fail | fail | 8,793 | 0.1 | engine result differs from the sequential matcher |
| engine-hits-during-overflow-search | fail | fail | 8,242 | 0.1 | engine result differs from the sequential matcher |
| engine-full-check-at-scan-end | fail | fail | 149,012 | 2.8 | engine result differs from the sequential matcher |
| engine-search-waits-for-loop | fail | fail | 39,312 | 0.6 | deadlock |
| engine-overflow-during-search | fail | fail | 5,932 | 0.1 | engine result differs from the sequential matcher |
| engine-header-passes-resume | fail | fail | 132,056 | 1.6 | engine result differs from the sequential matcher |
| engine-lands-past-waiting | fail | fail | 54,933 | 0.8 | engine result differs from the sequential matcher |
| engine-age-row-unwritten | fail | fail | 1,584 | 0.0 | invariant "idle engine holds the sequential matcher's lists" failed |
| engine-e1-post-behind-miss | fail | fail | 8,453 | 0.1 | engine result differs from the sequential matcher |
| engine-e5-full-check-from-previous | fail | fail | 4,374 | 0.0 | engine result differs from the sequential matcher |
| engine-e4-join-during-pass | fail | fail | 45,222 | 0.4 | engine result differs from the sequential matcher |
| engine-e4-youngest-takes | fail | fail | 15,905 | 0.1 | engine result differs from the sequential matcher |
| engine-post-passes-post | fail | fail | 18,111 | 0.1 | header took another receive than the sequential matcher |
| engine-reject-while-waiting | fail | fail | 60,062 | 0.5 | type 5 or 6 completion ahead of an earlier one |
| engine-later-header-keeps-pick | fail | fail | 8,109 | 0.0 | engine result differs from the sequential matcher |
| link | pass | pass | 6,398,960 | 39.2 |  |
| link-takes-later-frame | fail | fail | 204 | 0.0 | a record was skipped: a frame after E was taken |
| link-no-replay-timer | fail | fail | 5,248,864 | 27.9 | liveness property "records keep reaching the engines once faults stop (even)" violated |
| link-one-sided-flush | fail | fail | 150,749 | 0.1 | frame sequence outside every window around E |
| link-one-sided-flush-as-loss | fail | fail | 14,710,980 | 23.6 | a frame a whole sequence space old was taken as E |
| link-window-whole-space | fail | fail | 178,341 | 0.2 | acknowledge outside the unacknowledged frames |
| link-window-half-space | pass | pass | 6,398,960 | 38.2 |  |

Result line: `model: 27 passed, 0 failed`.

The engine model is split into two runs, because the sizes multiply (the specification's section Protocol models gives both sets of sizes). The design run keeps a batch of three headers with a list no longer than the window, and the long-list run keeps an entry in RAM behind a full window. With a list of four, a batch of two and three events in flight, one run passed 16 million states in five minutes without finishing. The event lists of the new counterexamples (`tests/cases/models/engine-slots-*.evt`) were made by `model/trace_to_evt.py` from this run, and all 18 pass on the engine testbench (346 checks on engine 3 in its replay mode).

A state count of a failing run depends on the order in which the threads meet the states and changes from run to run.

## Model of the shifting window

The model of the loop before the fixed slots passed 39,809,829 states in 145.1 s (result line `model: 16 passed, 0 failed`, with 8 engine faults). Its counterexamples stay in `tests/cases/models/` and still run on the engine testbench.

## How the sizes were reached

The first engine model had an atomic loop iteration, a 4-event input FIFO and batch, a posted list of 4 with five handles, and a drain mode for the deadlock check. It passed 27 million states in two minutes without finishing. With a 2-event FIFO and batch it still passed 45 million states in five minutes. A posted list of 3 with four handles and four header numbers finished at 67 million states in 270 s, too close to the limit. The drain mode doubled the states, and it was replaced by the stuttering check with the argument given in the specification's section Protocol models, which halved them to 32.8 million (115 to 160 s).

The engine section then fixed the loop stages, with refill landing between C0 and C3 and a replayed miss in place of a held refill. The iteration was split into compare and commit. Split everywhere it gave 50 million states in 262 s. Keeping an iteration as one step when a search is pending or the RAM list is empty, where nothing before C3 changes its outcome, gave the figure above.

The first link model used a 32-value space with 4 frames outstanding and two link-control frames in flight. It passed 170 million states in 280 s without finishing. With 16 values, a window of 2 and one link-control frame it finishes at 6.4 million states. Because every sequence is kept relative to E, the count does not depend on the size of the space once the window is fixed (4 values with a window of 2 gives the same count). A half-space window of 4 in 8 values passed 177 million states of the safety search without an error and did not finish its liveness pass, so the half-space result rests on the 4-value run. Two link-control frames in flight with 16 values passed 36 million states of the safety search in 83 s, which left too little time for the liveness pass, so one was kept.

## Findings

The engine model found three cases where the specification, read as written, lets a later event overtake a pending search: a window hit behind a deep search that ends in overflow, a post whose scan outlives the window hit that frees the list, and a type 6 returned ahead of a scanning post's type 5. Each now has its rule in the specification's section Protocol models, the third also in Loop stages, and a planted fault that brings it back. The link model found that half the sequence space is already a safe window, so the design's eighth has a margin of four.

## Not checked

Headers 2 and 3 of a batch, and with them the path where a header loses to an earlier pick and is taken again, are not in the engine model. Nor are C1 and C2 as separate steps, or the conditions under which the loop holds its commit. The outbound link and the core reset are not in the link model. The engine cases in the test inputs are written for the full-size engine with filler entries, and the cases that fill the model's posted list of 3 do not fill the full-size list.
