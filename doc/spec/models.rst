Protocol models
---------------

Two Murphi models were checked with rumur before the link and engine RTL was written. The first covers the inbound link protocol message by message, from the ASIC's replay buffer to the output of the dispatcher's input buffer. The second covers one engine's loop step by step, with its window, RAM list, unexpected list and the search beside the loop, against a plain sequential matcher that reads the same events. Both are run by ``make model``, together with planted faults that must each give a counterexample. The counterexamples are kept as test inputs in ``tests/cases/models``.

Each model is small enough to finish in under five minutes. Whatever the model leaves out is listed below with the reason why that is safe, and the rules that the models added to the specification are collected at the end of this section for the RTL.

Inbound link model
~~~~~~~~~~~~~~~~~~

The link model (``model/link.m``) contains the ASIC transmitter with its replay buffer and replay timer, the link, the link receiver, the inbound crossing FIFO and the dispatcher with its expected sequence ``E``, duplicate discard, input buffer and link-control frames. The link can drop a frame or corrupt it, and a corrupted frame reaches the dispatcher as a CRC error (type 14). Link-control frames can be lost too. The receiver can lose its alignment at any time, which stands for four CRC errors within 1 us or a broken frame-lane pattern, and the rx domain can be reset, which also stands for the loss of the forwarded clock.

.. table:: Link model sizes

   ================================  ==========  ====================
   Item                              Model       Design
   ================================  ==========  ====================
   sequence space                    16          4,096
   unacknowledged frames (window)    2           512
   input buffer                      2 frames    512 frames
   frames on the link at once        2           many
   link-control frames at once       1           many
   crossing FIFO                     2 entries   as built
   ================================  ==========  ====================

The window is an eighth of the space, as on the real link. A 32-value space with 4 frames outstanding and two link-control frames in flight passed 170 million states without finishing in five minutes, so it was cut to the sizes above. Every sequence is stored relative to ``E`` and modulo twice the space. The hardware compares sequences only modulo the space, so this loses no behaviour, and the extra bit lets the checks tell a frame from one a whole space older.

The model checks the following:

* Every record that enters the input buffer is exactly the next record of the ASIC's stream. The buffer is first in, first out, so every record reaches the engines exactly once and in order.
* The input buffer never overflows.
* Every acknowledge and every replay request that the ASIC receives names a frame among its unacknowledged ones.
* No frame reaches the dispatcher with a sequence outside the window around ``E``, because a working ASIC can never send one.
* Progress. Faults can stop in any state, and from every state after that, records must go on reaching the engines. This is checked as two liveness properties on a bit that toggles with every record that leaves the input buffer.

The model leaves out the CRC itself, lanes, beats and idle frames, because only the outcome of a frame matters to the protocol (good, lost or failed CRC). The error counter that starts retraining is replaced by a loss of alignment at any time, which covers every count. The Gray-code pointer synchronizers are not modelled, so each side of the crossing FIFO sees the other's pointer at once, which leaves the flush handshake as the only thing that orders the two sides. The receiver writes a frame only when the FIFO has room, which stands for the core reading faster than the link delivers. The outbound link with the completion arbiter's replay buffer follows the same rules in the other direction and was not modelled separately. A core reset restarts the sequences from zero and is not modelled.

We had to decide the following, because the specification did not settle it:

* The replay request bit is a level. It is set in every link-control frame while the dispatcher waits for ``E``, and the ASIC may replay from ``E`` on each frame that carries it. Replaying more often than needed costs only link time.
* While it sends training frames, the ASIC ignores replay requests. It leaves training on the first link-control frame that reports the link trained, and then replays from the acknowledge in that frame.
* The receiver discards every frame until it has seen a training frame after a loss of alignment or an rx reset.
* A frame that arrives with sequence ``E`` ends the wait for a replay, whether it is the replay or not.

.. table:: Link model runs

   ==================================  ========  ================================================================
   Run                                 Expected  Result
   ==================================  ========  ================================================================
   design (16 values, window 2)        pass      no error, both liveness properties hold
   takes a later frame (R2)            fail      a frame after ``E`` is taken and a record is skipped
   no ASIC replay timer (R2)           fail      liveness fails: the last frame before a pause is lost
   FIFO reset from the rx side (R3)    fail      a stale entry arrives with a sequence outside the window
   same, stale frames taken as losses  fail      a stale entry a whole space old is taken as ``E``
   window of the whole space (R1)      fail      a frame a whole space old is taken as ``E``
   window of half the space (R1)       pass      no error (4 values, window 2)
   ==================================  ========  ================================================================

The design run explores 6,398,960 states in about 45 s on 15 threads, most of it in the liveness pass. The counterexamples take under a minute, and the missing timer takes longest because its liveness failure needs the whole state space. State counts of the failing runs change from run to run with the order in which the threads meet the states, so they are kept only in the run record.

The run for R1 with a window of the whole space reproduces the fault of the old plan. Depending on the order in which the verifier's threads meet the states, it reports the old frame taken as ``E``, or an acknowledge or a replay request outside the unacknowledged frames, which is the "all acknowledged modulo 256" reading of the same fault. A window of half the space passes with 4 values and a window of 2. With 8 values and a window of 4 the safety search also found no error in 177 million states, but its liveness pass did not finish in five minutes. So the eighth that the design uses has a margin of four. What matters is that the window is at most half the space and that the duplicate range equals the window.

For R3 the variant clears only the write pointer on an rx reset. The two sides of the FIFO then stay out of step, and the dispatcher reads entries that were written before the reset, some of them many frames old. With the flush from both sides the model finds no fault.

Engine loop model
~~~~~~~~~~~~~~~~~

The engine model (``model/engine.m``) contains one engine with one context. Events come from the link into the input FIFO in any order of headers, posts, cancels and resumes. When an event enters the FIFO, the sequential matcher of the same file applies the rules of Sequential rules to it and stores the expected result with the event. The engine then runs the loop of Window and batch loop, with the outcomes of Loop stages, and the searches of Searches beside the loop. Each rule of the model is one step of one unit: the compare (C0) or the commit (C3) of a loop iteration, one entry of a search, one slot of window compaction, one refill, or one arriving event. The units interleave in every order, so the model covers every relative speed of the loop, the search, the compaction and the refill.

An iteration samples the search state, the RAM list state and both flags at C0, and it compares only the entries that were in the window then. Refill, compaction and the search go on until C3, where the prefix commits on the sampled state. A header or cancel that missed while an entry has landed since C0 is taken again instead of starting its search. An iteration is kept as one step when a search is pending or the RAM list is empty, because only a refill landing before C3 changes its outcome, and the search and compaction commute with it. New events wait while an iteration is in progress, which loses nothing because an arriving event only joins the FIFO behind the batch.

.. table:: Engine model sizes

   ================================  ==========  ====================
   Item                              Model       Design
   ================================  ==========  ====================
   window slots                      2           32
   posted list (window and RAM)      3           2,048
   unexpected list                   2           1,024 on chip
   batch                             2 events    4 headers, 4 posts
   input FIFO                        2 events    as built
   sources, tags                     2 each      24 and 32 bits
   receive handles, header numbers   4 each      24 bits
   ================================  ==========  ====================

Posts can wildcard the source, the tag or both. A handle or a header number is reused only after every event that names it has completed. Handles and header numbers are scalarsets, and so are sources and tags, so the verifier treats their values as interchangeable. A 4-event FIFO and batch passed 27 million states in two minutes without finishing, and so did a posted list of 4 with five handles at 45 million states in five minutes, both with an atomic iteration and an earlier form of the deadlock check that doubled the states. Both were cut to the sizes above.

The counting filter is modelled as one exact count per key, computed from the stored headers, together with a hash collision that the verifier may add to any post while at least one header is stored. A collision only starts a scan that finds nothing, so one such filter covers the four filters of the design. The linked lists in RAM and the free lists are kept as ordered arrays, because their pointer handling does not change which entry a search finds.

The model checks the following:

* Data. Every result of the engine (completion type, receive handle or header, or the silent outcomes stored and posted) equals the sequential matcher's result for that event.
* Ownership. Each event is resolved once, and no receive handle is held twice in the window and RAM, nor a header twice in the unexpected list.
* Order. Non-overtaking holds because every result equals the sequential matcher's, which follows MPI order. In addition, a type 5 or type 6 completion may not leave while a pending search can still end in an earlier one.
* Whenever the engine is idle, its window and RAM list, its unexpected list and its two flags equal the sequential matcher's.
* Deadlock. The verifier reports any state in which every enabled rule leaves the state unchanged. An iteration starts only when its head event can commit or launch, and the model reports an error if such an iteration then takes nothing without a refill having landed. Every other engine rule that changes the state lowers a well-founded measure (events waiting, search progress, RAM entries, window holes), and new events never unblock the head of the FIFO. An engine that could not drain would therefore reach a state with a full FIFO in which no rule moves, so the check shows that every state can reach an idle engine.

The model leaves out headers 2 and 3 of a batch, so the path where a header loses to an earlier pick and is taken again in the next iteration is not checked here. The selection rule for header 1 (its first match other than header 0's pick) is checked. A header that loses is compared again with the entries that remain, which gives the same receive as header 1's rule, and the extra iteration only delays it. The RTL testbench must still cover batches of three and four headers. C1 and C2 are not separate steps, because nothing outside the loop reads what they register. The conditions under which the loop holds its commit (room in the completion buffer, the output FIFO and the append queue) only delay it and are left out. The model also leaves out ECC and type 7, the spill ring and its deleted map, the output FIFO and the arbiter, and other contexts. Contexts are independent, because no rule compares two contexts.

We had to decide the following, because the specification did not settle it:

* A batch post column covers the first post of the batch, which goes to the window top, and also a later post of the batch that goes to the RAM append queue while the RAM list was empty at C0. Both lie behind every window entry with nothing between.
* A cancel that lost its receive to a refill landing after C0 is taken again, like a header.
* A post's filter count is read at C3 in the model. The design reads it earlier and treats it as not zero while an update is pending, which can only add scans.

Three further rules came out of the checks. Each one closes a case where the specification, read as written, lets a later event overtake a pending search.

#. A deep search by a header can end in overflow when the unexpected list is full, and every later header must then overflow too. Take H1 with no match in the window starting a deep search with the unexpected list full, then H2 that hits receive R in the window. The sequential matcher returns type 6 for both, but an engine that commits H2 during the search gives R to H2. So while a header's deep search is pending and the unexpected list has no free entry, later headers wait, even when they hit the window.
#. Window hits and cancels can free posted entries while a post's scan is pending. Take a full posted list, then post P whose filter count is not zero but whose scan finds nothing, then header H that hits the window. The sequential matcher rejects P because the list was full when P came, but an engine that checks for room when the scan ends appends P. So the engine samples whether the posted list is full when the scan starts, and a post whose scan finds nothing is rejected if the list was full then.
#. Take a post whose scan ends in type 5, then a header that arrives while the engine is in overflow. If the header returned its type 6 during the scan, the two would leave out of event order. So while any search is pending, a header that arrives in overflow waits like a window miss. Loop stages states this rule too.

.. table:: Engine model runs

   ===========================================  ========  ==========================================================
   Run                                          Expected  Result
   ===========================================  ========  ==========================================================
   design                                       pass      no error
   deep search starts after a refill (R5)       fail      a search misses the receive that the refill moved
   posts commit during a search (R8)            fail      the searching header takes a later post
   later batch posts visible (R11)              fail      a header takes a post that came after it
   cancel waits during a search                 fail      a later header takes the receive being cancelled
   hits during a search that may overflow       fail      rule 1 above
   room checked at the end of a scan            fail      rule 2 above
   overflow headers return during a search      fail      rule 3 above
   search waits for an empty input FIFO         fail      deadlock
   ===========================================  ========  ==========================================================

The design run explores 39,809,829 states in 130 to 145 s on 15 threads, depending on the load of the machine. Every planted fault gives its counterexample within a minute.

The run for R5 lets a header or cancel that missed in C0 launch its deep search although refill has landed the RAM head in the window since. The search then starts one entry late, as in the review. The run for R8 lets posts append to the RAM list while a deep search is pending, so the searching header can take a receive that was posted after it. The cancel run is the example of Searches beside the loop with the cancel held back until the search ends while later window hits go on. The last run gives the RAM port to the loop whenever the input FIFO is not empty. A miss behind the search then waits for the search, which waits for the FIFO, and the engine stops.

Rules for the RTL
~~~~~~~~~~~~~~~~~

* The inbound window must stay at most half the sequence space, and the duplicate range must equal the window. The design's 512 of 4,096 meets both.
* The crossing FIFO must be flushed from both sides after an rx reset before either side moves data again. Clearing one pointer is not enough.
* The ASIC must keep its replay timer, because the last frame before a pause can be lost with nothing behind it to show the loss.
* A header or cancel that missed in C0 must not launch its deep search when an entry has landed in the window since C0, and refill stays held from the launch until the search ends.
* While a header's deep search is pending and the unexpected list is full, later headers wait, even on a window hit.
* The posted-list room for a post that needs a scan is sampled when the scan starts.
* While any search is pending, a header that arrives in overflow waits.
* While a search is pending, a cancel must be compared with the window in event order, and a cancel that misses stops the loop. Holding a cancel back while later headers commit gives wrong results.

Test cases from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every engine counterexample is kept as an event list in ``tests/cases/models``, named after its fault (``engine-r5-search-start-after-refill.evt`` for example). ``model/trace_to_evt.py`` writes the events of the trace in link order, in context 42 (engine 3), with a wait wherever the model's engine had drained. The design's window holds 32 entries and its unexpected list 1,024, so every list starts with 30 filler posts that no later header matches, which leaves two window slots as in the model. A case that fills the model's unexpected list also starts with 1,022 filler headers that no later post matches. The posted list of 2,048 is not filled, so the cases marked as filling the model's posted list reach the same searches at full size but not the rejection, and the scan with a full list needs a filter collision as well. The expected completions come from the sequential reference, as for every event list.

The link counterexamples are written as step lists (``link-*.txt``) at the design's sizes, for the top-level testbench to script.

Running the models
~~~~~~~~~~~~~~~~~~

``make model`` runs both models and every planted fault, each under a limit of 300 s, and writes ``build/results/model.txt``. It fails unless both models pass and every planted fault gives a counterexample, and a time-out or a broken run counts as a failure. The figures of the last run are in the run record Protocol model runs. An event list is made from a run's log with ``python3 model/trace_to_evt.py build/model/<run>.log <case>.evt --title "<line>"``.
