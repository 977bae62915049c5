# Protocol model runs

Figures of the last full `make model` run, rumur v2025.02.02-1, verifiers built with `cc -O2 -mcx16` and run on 15 threads while other jobs shared the machine (load average up to 44). Every run has a limit of 300 s.

| Run | Expected | Got | States | Time (s) | Reported |
|---|---|---|---|---|---|
| engine | pass | pass | 39,809,829 | 145.1 |  |
| engine-late-search-start | fail | fail | 41,372 | 0.3 | engine result differs from the sequential matcher |
| engine-posts-during-search | fail | fail | 6,870 | 0.1 | header took another receive than the sequential matcher |
| engine-later-posts-visible | fail | fail | 192 | 0.0 | engine result differs from the sequential matcher |
| engine-cancel-waits | fail | fail | 47,836 | 0.2 | engine result differs from the sequential matcher |
| engine-hits-during-overflow-search | fail | fail | 377,090 | 1.3 | engine result differs from the sequential matcher |
| engine-full-check-at-scan-end | fail | fail | 5,957,495 | 24.0 | engine result differs from the sequential matcher |
| engine-search-waits-for-loop | fail | fail | 12,990 | 0.1 | deadlock |
| engine-overflow-during-search | fail | fail | 7,381,283 | 42.3 | type 5 or 6 completion ahead of an earlier one |
| link | pass | pass | 6,398,960 | 42.7 |  |
| link-takes-later-frame | fail | fail | 170 | 0.0 | a record was skipped: a frame after E was taken |
| link-no-replay-timer | fail | fail | 5,248,864 | 31.9 | liveness property "records keep reaching the engines once faults stop (even)" violated |
| link-one-sided-flush | fail | fail | 570,450 | 1.2 | frame sequence outside every window around E |
| link-one-sided-flush-as-loss | fail | fail | 13,357,495 | 23.7 | a frame a whole sequence space old was taken as E |
| link-window-whole-space | fail | fail | 36,621,658 | 48.6 | replay request outside the unacknowledged frames |
| link-window-half-space | pass | pass | 6,398,960 | 39.7 |  |

Result line: `model: 16 passed, 0 failed`.

A state count of a failing run depends on the order in which the threads meet the states and changes from run to run. So does the message of the whole-space window run. Earlier runs reported the old frame taken as E and the acknowledge outside the unacknowledged frames, and this one the replay request outside the unacknowledged frames. All three are the same fault. The event lists in the test inputs were made from the run before this one, on the same model apart from one comment.

## How the sizes were reached

The first engine model had an atomic loop iteration, a 4-event input FIFO and batch, a posted list of 4 with five handles, and a drain mode for the deadlock check. It passed 27 million states in two minutes without finishing. With a 2-event FIFO and batch it still passed 45 million states in five minutes. A posted list of 3 with four handles and four header numbers finished at 67 million states in 270 s, too close to the limit. The drain mode doubled the states, and it was replaced by the stuttering check with the argument given in the specification's section Protocol models, which halved them to 32.8 million (115 to 160 s).

The engine section then fixed the loop stages, with refill landing between C0 and C3 and a replayed miss in place of a held refill. The iteration was split into compare and commit. Split everywhere it gave 50 million states in 262 s. Keeping an iteration as one step when a search is pending or the RAM list is empty, where nothing before C3 changes its outcome, gave the figure above.

The first link model used a 32-value space with 4 frames outstanding and two link-control frames in flight. It passed 170 million states in 280 s without finishing. With 16 values, a window of 2 and one link-control frame it finishes at 6.4 million states. Because every sequence is kept relative to E, the count does not depend on the size of the space once the window is fixed (4 values with a window of 2 gives the same count). A half-space window of 4 in 8 values passed 177 million states of the safety search without an error and did not finish its liveness pass, so the half-space result rests on the 4-value run. Two link-control frames in flight with 16 values passed 36 million states of the safety search in 83 s, which left too little time for the liveness pass, so one was kept.

## Findings

The engine model found three cases where the specification, read as written, lets a later event overtake a pending search: a window hit behind a deep search that ends in overflow, a post whose scan outlives the window hit that frees the list, and a type 6 returned ahead of a scanning post's type 5. Each now has its rule in the specification's section Protocol models, the third also in Loop stages, and a planted fault that brings it back. The link model found that half the sequence space is already a safe window, so the design's eighth has a margin of four.

## Not checked

Headers 2 and 3 of a batch, and with them the path where a header loses to an earlier pick and is taken again, are not in the engine model. Nor are C1 and C2 as separate steps, or the conditions under which the loop holds its commit. The outbound link and the core reset are not in the link model. The engine cases in the test inputs are written for the full-size engine with filler entries, and the cases that fill the model's posted list of 3 do not fill the full-size list.
