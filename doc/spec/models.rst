Protocol models
---------------

Two Murphi models were checked with rumur before the link and engine RTL was written. The first covers the inbound link protocol message by message, from the ASIC's replay buffer to the output of the dispatcher's input buffer. The second covers one engine's loop step by step, with its fixed window slots, RAM list, unexpected list, slow-path queue and the stream pass over the RAM list, against a plain sequential matcher that reads the same events. The same model also covers the slow-path queue of the shifting-window engine, which has no stream pass. Both are run by ``make model``, together with planted faults that must each give a counterexample. The counterexamples are kept as test inputs in ``tests/cases/models``.

Each run is small enough to finish in under five minutes. Whatever the model leaves out is listed below with the reason why that is safe, and the rules that the models added to the specification are collected at the end of this section for the RTL.

Inbound link model
~~~~~~~~~~~~~~~~~~

The link model (``model/link.m``) contains the ASIC transmitter with its replay buffer and replay timer, the link, the link receiver, the inbound crossing FIFO and the dispatcher with its expected sequence ``E``, duplicate discard, input buffer and link-control frames. The link can drop a frame or corrupt it, and a corrupted frame reaches the dispatcher as a CRC error (a crossing word with a syndrome other than zero). Link-control frames can be lost too. The receiver can lose its alignment at any time, which stands for four CRC errors within 1 us or a broken frame-lane pattern, and the rx domain can be reset, which also stands for the loss of the forwarded clock.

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

The engine model (``model/engine.m``) contains one engine with one context. Events come from the link into the input FIFO in any order of headers, posts, cancels and resumes. When an event enters the FIFO, the sequential matcher of the same file applies the rules of Sequential rules to it and stores the expected result with the event. The engine then runs the loop with fixed window slots, the slow-path queue and the stream pass over the RAM list, in the form described below. Each rule of the model is one step of one unit: the compare (C0) or the commit of a loop iteration, one landing from the RAM head, the start, one entry or the end of a pass, a resume or a post leaving the queue head, one entry of an unexpected-list scan, or one arriving event. The units interleave in every order, so the model covers every relative speed of the loop, the pass, the scan and the refill.

The window has three slots. An entry stays in its slot until it is removed, and a removal clears only the valid bit. A landing writes the row and the column of its slot in the age matrix, and a header's pick is the valid matching slot with no older valid matching slot. The model raises an error if that is not exactly one slot. Refill offers the RAM head to every waiting miss and cancel, oldest first, and the head lands in any free slot only if none of them takes it. A pass starts from the RAM head with every waiting miss and cancel that has no post or resume ahead of it in the queue, records the tail, and offers each entry to those participants, oldest first. A miss or cancel that joins the queue during a pass waits for the next one. Participants that found nothing complete at the end of the pass in event order, a header as stored (or type 6 with the list full), a cancel with type 4.

A batch holds up to three events from the head of the FIFO. Header 0 takes its first match, header 1 its first match other than header 0's pick, and header 2 stops the batch when its pick equals an earlier one, so it is taken again in the next iteration. A header 1 without the exclusion would lose in the same way and only cost an iteration, so the model checks that its second pick is right but cannot show that the exclusion is needed for the rate. A post whose filter shows no possible match, with no post or resume waiting, is appended at once even while misses wait. It lands in a free slot when the RAM list is empty, otherwise it goes to the RAM tail behind the tail that a running pass recorded. Everything that the commit decides from registers (queue contents and room, flags, counts and filters) is sampled in C0, and only the window and its valid bits are read live. The commit is a separate step only while an entry can land before it, because the other units commute with it.

.. table:: Engine model sizes

   ================================  ============  =================  ====================
   Item                              Design run    Long-list run      Design
   ================================  ============  =================  ====================
   window slots                      3             3                  32
   posted list (window and RAM)      3             4                  2,048
   unexpected list                   2             2                  1,024 on chip
   batch                             3 events,     2 events,          4 headers, 4 posts
                                     1 post        1 post
   input FIFO                        3 events      2 events           512 events
   slow-path queue                   3 events      2 events           at least 16
   events in FIFO and queue          3             2                  as built
   sources, tags                     2, 1          2, 1               24 and 32 bits
   receive handles, header numbers   4, 4          5, 4               24 bits
   ================================  ============  =================  ====================

Two runs are needed because the sizes multiply. With a list of four, a batch of two and three events in flight, the model passed 16 million states in five minutes without finishing. With a batch of three as well, an earlier form of the model without slot symmetry passed 36 million states in four minutes without finishing. A second source multiplied the states by 3.8 in a small configuration, and a second tag would cost as much again. So the design run keeps the batch of three headers with a list no longer than the window, and the long-list run keeps an entry in RAM behind a full window, where a pass has to pass over an entry that cannot land. In the design run a miss, a post and a cancel can wait together while the FIFO is empty, or any two of them with one event in the FIFO. In the long-list run two events can wait only while the FIFO is empty. Four header numbers are the fewest that let a header wait behind a miss while the unexpected list is full.

Posts can wildcard the source. Handles, header numbers, sources, tags and window slots are scalarsets, so the verifier treats their values as interchangeable. The model keeps both bits of every pair in the age matrix, because one bit per pair needs an order on the slots, which a scalarset does not have. The RTL keeps one bit per pair, which holds the same relation. A handle or a header number is reused only after every event that names it has completed. So the stream-pass runs do not cover a post that reuses the handle of a cancel still waiting in the queue. Such a post must not be appended ahead of that cancel, because the cancel's pass would then find it. The slow-path runs cover it (see below).

The counting filter is modelled as one exact count per key over the stored headers and the waiting misses, together with a hash collision that the verifier may add to any post while that count covers at least one header. A collision only starts a scan that finds nothing, so one such filter covers the four filters of the design. The linked lists in RAM are kept as ordered arrays, because their pointer handling does not change which entry a pass finds.

The model checks the following:

* Data. Every result of the engine (completion type, receive handle or header, or the silent outcomes stored and posted) equals the sequential matcher's result for that event.
* Ownership. Each event is resolved once, and no receive handle is held twice in the window and RAM, nor a header twice in the unexpected list. A header's pick is one-hot.
* Order. Non-overtaking holds because every result equals the sequential matcher's, which follows MPI order. In addition, a type 5 or type 6 completion may not leave while an earlier waiting event can still end in one.
* Whenever the engine is idle, its window in age order, its RAM list, its unexpected list and its two flags equal the sequential matcher's.
* Deadlock. The verifier reports any state in which every enabled rule leaves the state unchanged. An iteration starts only when its head event can commit or join the queue, and the model reports an error if such an iteration then takes nothing without an entry having landed. Every other engine rule lowers a well-founded measure (waiting events, pass and scan progress, RAM entries), and new events never unblock the head of the FIFO. An engine that could not drain would therefore reach a state with a full FIFO in which no rule moves, so the check shows that every state can reach an idle engine.

The model leaves out the fourth header and the second to fourth posts of a batch, so the batch post column is checked only for the first post of a batch. The margin for the full check is therefore one post in the model against eight in the design. The list of 2,048 is not reached. Tags and two-field wildcards are left out, because the loop sees a key only through the match, and one field with a wildcard already gives entries for one header and entries for several. Overlaps that are not nested, such as (s0, any) and (any, t0), are not covered. The conditions under which the loop holds its commit (room in the completion buffer, the output FIFO and the append queue) only delay it and are left out, as are ECC and type 7, the spill ring and its deleted map, the output FIFO and the arbiter, and other contexts. Contexts are independent, because no rule compares two contexts.

The model has no time, so fault E2 (a receive among the first 32 live entries waiting for a whole pass) and fault E3 (a queue that fills during a long pass) cannot be expressed as counterexamples. Both are about rates and latency, and the engine testbench must measure them. What the model does show is that the rules which fix them are safe: refill lands entries during a pass, and posts that match no waiting header are appended while the pass runs. A pass that ran to the current tail instead of the recorded one would still give the right results, because a post appended during a pass matches none of its headers, so the recorded tail bounds only the length of a pass.

We had to decide the following, because the specification did not settle it:

#. Every entry that lands, from the RAM head or straight from a post, is first offered to every waiting miss and cancel, not only to those in the current pass. An entry that lands is older than everything behind it, so it is the next candidate for a miss that joined during the pass too. Without this, a window hit behind such a miss takes the entry that the miss should get.
#. The RAM head may land whenever a slot is free, also after the pass has gone past it. The pass offers it to its participants, and the landing offers it to every waiting miss and cancel.
#. Posts and resumes leave the queue only from its head. A miss or cancel joins a pass only when no post or resume waits ahead of it, because an earlier post may still be appended for it and an earlier resume must clear the flags before it completes.
#. A post that matches none of the waiting headers is still not appended at once while another post or a resume waits in the queue. Take post P1 waiting for its scan, then post P2 with the same key appended at once, then header H. H takes P2 although P1 was posted first.
#. A post that finds the list full while a miss or cancel waits goes to the queue. The earlier miss may still take an entry from RAM, and the sequential matcher then accepts the post.
#. A waiting post counts the entries that later events remove while it waits (window hits, window cancels, and entries that later waiting events take at a landing). It finds the list full only if the present count plus that number reaches the capacity. This replaces the full flag sampled at the start of a scan, because a post can now wait in the queue while later window hits free entries.
#. A header or cancel that missed in C0 is taken again when a matching entry has landed since C0, instead of joining the queue, because it was not offered that entry.
#. A header that misses goes to the queue whenever the queue holds anything or the RAM list was not empty in C0. It is stored at once only when both are empty, and it then ends the batch.
#. A post in post reject waits in the queue while anything waits there, so that its type 5 follows every earlier type 6.

Three rules of the old loop carry over in a wider form:

#. While the waiting misses outnumber the free entries of the unexpected list, one of them may still overflow, and every later header must then overflow too. So later headers wait, even on a window hit. Take two stored headers, post P waiting for its scan, then header H1 that misses, then header H2 that hits receive R in the window. H1 overflows, so the sequential matcher returns type 6 for H2 as well.
#. In overflow, a header waits while anything waits in the queue. That keeps types 5 and 6 in event order and keeps a header from passing a resume. Take overflow set, a post waiting for its scan, a resume behind it, then a header that hits the window. The resume clears overflow, so the sequential matcher gives the header its receive.
#. Cancels that hit the window commit at once, in order with window hits, even with events waiting. Holding such a cancel in the queue lets a later header take the receive being cancelled.

.. table:: Engine model runs

   ================================================  ========  ===========================================================
   Run                                               Expected  Result
   ================================================  ========  ===========================================================
   design                                            pass      no error, 10,012,847 states
   long list                                         pass      no error, 4,372,754 states
   miss joins the queue after a landing (R5)         fail      a later hit takes the landed entry from the miss
   posts ignore waiting misses (R8)                  fail      a waiting header takes a post that came after it
   later batch posts visible (R11)                   fail      a header takes a post that came after it
   window cancel waits in the queue                  fail      a later header takes the receive being cancelled
   hits while a waiting miss may overflow            fail      rule 1 above
   waiting post ignores later removals               fail      a post is appended that the sequential matcher rejects
   pass waits for an empty input FIFO                fail      deadlock
   overflow headers return while events wait         fail      a type 6 leaves although a waiting resume clears overflow
   header in overflow passes a waiting resume        fail      type 6 while a resume waits alone in the queue
   entry lands past waiting misses                   fail      a later cancel removes the entry of a waiting miss
   age-matrix row not written                        fail      the window is out of order after a slot is reused
   post appended behind a miss of its batch (E1)     fail      the post is appended instead of taking the missed header
   full check from the previous count (E5)           fail      the post is rejected although the hit freed an entry
   miss joins a running pass (E4)                    fail      a miss that joined during a pass skips an entry
   entry goes to the youngest waiting miss (E4)      fail      a later waiting miss takes the entry of an earlier one
   post passes a waiting post                        fail      a header takes the later of two posts
   post rejected while a miss waits                  fail      a type 5 leaves ahead of an earlier type 6
   later header keeps an equal pick                  fail      two headers take the same receive
   ================================================  ========  ===========================================================

The design run explores 10,012,847 states in 146 s and the long-list run 4,372,754 states in 124 s, both with 15 threads on a machine that other jobs kept at a load of about 20. The times vary with that load, and the same long-list run took 78 s in an earlier run. Every planted fault gives its counterexample in under three seconds, after 10 to 20 s of compilation. State counts of the failing runs change from run to run with the order in which the threads meet the states, so they are left to the result file.

All eight faults of the loop before the fixed slots still apply, and none was dropped. Two of them changed their meaning. For R5 the fix is no longer to hold refill during a search, because refill now lands entries during a pass. The fault lets a miss join the queue although a matching entry has landed since C0. Nothing offers that entry to the miss again, so a later window hit takes it, or the next pass starts behind it. For R8 posts are now appended during a pass on purpose (fault E3), so the fault is a post appended without counting the waiting misses in its filter. The searching header is then offered the new entry when it lands and takes a receive that was posted after it. The others keep their meaning, with the pending search replaced by the slow-path queue.

For E1 the counterexample is shorter than the case in the design review. A header that misses joins the queue, and the post behind it in the batch reads a filter from before the miss and is appended, where the sequential matcher stores the header and gives it to the post with type 2. The third header of that case is not needed to show the fault. For E5, in a batch of a header that hits the window and a post, with the list full in C0, the post is rejected by the count from C0, exactly as in the design review. The age-matrix fault leaves both bits of a pair set after a slot is reused, so the idle check finds the window out of order.

Slow-path queue of the shifting-window engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine that ships keeps its shifting window and gets a slow-path queue without the stream pass. A shifting window holds its entries in the same list order as slots with an age matrix, so the model keeps its window and models the new loop when the constant ``POLICY`` is 1. ``POLICY`` 0 is the stream pass described above, and every run before this section uses it.

Each position of a batch now commits, ends the batch, stops or is deferred. A deferred event goes to the slow-path queue and does not cut the batch, but a second deferral in the same batch stops. A position waits while the queue held an event in C0 or an earlier position of its batch was deferred. A search unit serves the queue head one event at a time, in order. A header searches the RAM list from its head and is stored when it finds nothing, or gets type 6 when the unexpected list is full. A cancel searches the RAM list by handle. A post gets type 5 in post reject, and otherwise scans the unexpected list and is then appended or rejected. A resume clears both flags. Deferred headers and cancels are called walkers, because they walk the RAM list. Refill is held while a walker waits, except for the entries that a lone walk has passed (see below). A post that the search unit appends lands in the window only when the RAM list is empty, the window has room and no walker waits behind it, and otherwise it goes to the RAM tail, where the walker's search finds it.

While events wait, a header or a cancel that hits the window commits at once and passes them. A walker missed every window entry and nothing has landed since, a waiting post lands behind every window entry, and a waiting resume matters only in overflow. The stop rows cover the cases where a passing hit would still change the outcome of a waiting event. A waiting header stops while overflow is set, while the unexpected list is short of room and while the posted list is near full, and a waiting cancel stops while the list is near full. A miss that would be deferred stops instead when an entry has landed since C0, or when the window had room in C0 while refill was free and the RAM list was not empty.

The search unit walks the RAM list for a header or cancel at the queue head, one entry per step, so the loop, refill and arriving events interleave with the walk. A header in overflow takes type 6 without a walk, and a post or a resume is served in one step, because nothing else changes the unexpected list while it works (the loop stores headers only while nothing waits). The event stays at the queue head until it completes, so a busy search unit counts as a waiting event. A walker counts as walking from the moment it reaches the head, which covers the design's lone walker that the search unit has not yet taken. The walk keeps its position as the number of passed entries at the head of the list, and it reads the list as it stands, so an entry that lands moves the position back by one and a post appended at the tail is read when the walk gets there. A post that the search unit appends during an iteration may land in the window, which stands for C0 and C1 of the design, or go to the RAM tail, which stands for C1 to the commit, and the verifier tries both.

A walk is lone while no other header or cancel waits in the queue. During a lone walk the RAM head lands in any free slot whenever the walk has passed it, and a second header or cancel that joins the queue ends the landing. The loop treats refill as free during a lone walk, so a miss whose C0 saw room in the window and a RAM list that was not empty stops, as it does with the search unit idle, and so does a miss behind a header of its own batch that took a match while refill was free. A post passes the searching header, and is treated as if nothing waited, when in C0 the only event in the slow path was that header under deep search, the header could not take the post (compared with the post's wildcards), no earlier position of its batch was deferred and post reject was clear. The design also asks for a RAM list of 16 entries or more, which is a rate rule, so the model leaves it to a free choice in C0 and covers both outcomes at every list length. A post that passes reads its filter, which in this loop counts the stored headers only, because the searching header is compared through the search registers.

In the slow-path runs a post may also take the handle of a cancel that is still in the FIFO or the queue once no receive holds it (constant ``HANDLE_REUSE``), as the ASIC may reuse a receive handle after its completion. The cancel then misses in the sequential matcher, and it must miss in the engine too.

.. table:: Limits of the slow-path queue

   ==============================  ===========================================  ============================
   Limit                           Model                                        Design
   ==============================  ===========================================  ============================
   room to defer                   one free place in C0                         12 free places of 512
   unexpected list short of room   fewer free places than the headers waiting   fewer than 528 free places
                                   in the queue and deferred in the batch
   posted list near full           more than ``CAPACITY`` - 1 posted entries    more than 2,040 entries
                                   and waiting posts together                   and waiting posts together
   batch of one event              more than ``CAPACITY`` - 1 posted entries    more than 2,040 entries
   ==============================  ===========================================  ============================

The design's 528 is more than the headers that can ever wait (at most 501 in the queue, one in the search unit and one deferred in the batch), so the design stops in every state in which the model stops. The model uses the exact count, so its runs also cover window hits that pass waiting headers, which the design's constant may stop. A stop only moves a position to a later iteration, as a shorter batch would, so the extra stops of the design cost time and change no result. Near full keeps a margin for the posts of one batch, one post in the model and eight entries in the design. The slow-path rules count the posted entries alone, which is not enough (see below). The batch of one event near a full list is kept from the present loop, so the full check of a post that the loop commits stays exact.

.. table:: Sizes of the slow-path runs

   ================================  ============  =================
   Item                              Design run    Long-list run
   ================================  ============  =================
   window slots                      3             3
   posted list (window and RAM)      4             5
   unexpected list                   2             2
   batch                             3 events,     2 events,
                                     1 post        1 post
   input FIFO                        3 events      2 events
   slow-path queue                   3 events      3 events
   events in FIFO and queue          4             3
   sources, tags                     2, 1          2, 1
   receive handles, header numbers   5, 4          6, 4
   handles reused from cancels       yes           yes
   ================================  ============  =================

This loop has far fewer states than the stream pass, because only one walker moves at a time, so its runs are larger. At the sizes of the stream-pass design run it finishes at 989,758 states (956,464 when each search was one step), and 1,037,426 with handle reuse. Without handle reuse the design run came to 12,969,489 states against 13,051,614 with one-step searches, so the walk's states and the misses that the lone-walk rule now stops about cancel out. We did not measure the two apart. Handle reuse adds 12% to the design run (14,535,944 states) and little to the long-list run (5,178,714 against 4,813,554). The design run lets three events wait while a fourth hits the window, and it holds an entry in RAM behind a full window. A header is deferred with nothing waiting only in that case, and a list of four is then full, so its batch holds one event. The long-list run's list of five leaves room for a post behind such a header in the same batch, which fault E1 needs. With a list of four the E1 fault gives no counterexample, both at the stream-pass long-list sizes (349,958 states) and at the sizes of the design run above (13,051,614 states, exactly the count of the design run). The fault path is never reached there, so the fault runs at the long-list sizes.

The walk leaves out how the design lands passed entries: straight from the judged stage while the walk runs, or by stopping the walk between two judged entries and resuming it behind the last passed entry, with its read-ahead and its 32-cycle rest between stops. In the model a passed entry lands whenever a slot is free, which covers every timing of both. Lost entries and the kept pointer around them (review row E24) need ECC, which the model does not have. The batch holds one post, so the case of review row E25 with two posts cannot be built, and its fault shows with a deferred miss ahead of the post instead. The model leaves out the hand-off of a stored header to the queue manager, the second filter read once no header is on its way to it, and unsafe filter counts, because they only delay the search unit or the loop. A filter count that is not zero and finds nothing is still covered by the collision. The purge walk finds no lost entry, because the model has no ECC, so a post that finds the list full is rejected. The places of the posts of a batch and the conditions under which the loop holds its commit are left out as above.

We had to decide the following, because the slow-path rules did not settle it:

#. Near full counts the posts waiting in the queue together with the posted entries. The rules count the posted entries alone, and the run on that reading fails. Take 2,040 posted entries with the window full, a header W that misses every entry and is deferred for a deep search, then nine posts P1 to P9 that match no stored header, then a header H that hits the window. Each post is deferred in its own iteration. H passes them all, because 2,040 entries are not near full, and frees a window entry. The search unit then stores W and appends P1 to P9, the last as the 2,048th entry. The sequential matcher appends P1 to P8, rejects P9 with type 5, sets post reject, and only then lets H take its receive. The model's counterexample has two posted entries and two posts that were deferred behind a waiting cancel and resume, and a header that hits the window then passes both posts.
#. A header takes a post of its own batch only while the RAM list was empty in C0, as the present engine does. The rules name any earlier post of the batch that was not deferred. With the RAM list not empty, a post of the batch goes to the RAM tail behind older entries. Take a full window with no entry of key k, receive R of key k in RAM, then in one batch a post P and a header H, both of key k. H must take R, not P.
#. Short of room is the exact count of waiting headers, as derived above.
#. Any landing since C0 stops a miss, not only a landing that matches it, as the rules say.
#. A post passes a searching header only while post reject is clear. The rules let it pass as if nothing waited, and in post reject that means type 5 at once, but the searching header can still end in type 6 when the unexpected list is full, and type 5 and type 6 must leave in event order. Take post reject set, the unexpected list full without overflow, a header W that misses the window and is deferred for a deep search, then a post P that W cannot take. W finds nothing and returns type 6, so the sequential matcher returns type 6 for W before type 5 for P, and a P that passes returns its type 5 first. Until 4eb21f9 the RTL passed such a post, because ``seen_reject`` was tested only after the passing test, so it had this fault at full size, with 2,048 posted entries and 33,792 stored headers. The passing test in ``tm_batch_loop`` now requires post reject to be clear.

.. table:: Slow-path runs

   ================================================  ========  ==============================================================
   Run                                               Expected  Result
   ================================================  ========  ==============================================================
   design                                            pass      no error, 14,535,944 states
   long list                                         pass      no error, 5,178,714 states
   near full from the posted count alone             fail      a post is appended that the sequential matcher rejects
   header in overflow passes a waiting resume        fail      type 6 although the resume clears overflow first
   refill lands while a walker waits                 fail      the walker's search misses the entry that landed
   queue post lands past a waiting walker            fail      the walker's search misses the post
   hit passes a header while short of room           fail      a header takes a receive although an earlier header overflows
   hit passes a post while near full                 fail      a post is appended that the sequential matcher rejects
   post behind a deferred miss of its batch (E1)     fail      the post is appended instead of taking the stored header
   header takes a deferred post of its batch         fail      a header takes a post that the sequential matcher gives a
                                                               stored header
   miss deferred after a landing (R5)                fail      the walker misses the entry that landed since C0
   window cancel deferred                            fail      a later header takes the receive being cancelled
   overflow headers pass waiting events              fail      the overflow flag differs once the engine is idle
   header takes a batch post past the RAM list       fail      a header takes a post of its batch ahead of an older RAM entry
   landing past a second walker (E23, E26)           fail      the second walker misses the entry that landed
   post passes a header that can take it             fail      a post that the sequential matcher gives the searching header
                                                               is appended, because the compare ignores its wildcards
   post passes behind a deferral of its batch (E25)  fail      a post is appended that the sequential matcher gives the
                                                               deferred header
   entry lands before the walk has passed it         fail      the walker misses the entry that landed
   post passes a cancel search                       fail      the cancel takes the post that reuses its handle
   post passes in post reject                        fail      a type 5 leaves ahead of the searching header's type 6
   ================================================  ========  ==============================================================

The design run explores 14,535,944 states in 69 s and the long-list run 5,178,714 states in 32 s, both on 15 threads of an otherwise idle machine. Under a load average of about 70 the same runs took 147 s and 65 s. Every planted fault gives its counterexample in about a second, except the post that passes in post reject, which needs the design-run sizes and about 10 s (2.3 million states). At the small sizes of the other faults that run finds no error in 989,758 states, the count of the fault-free run, so its path is not reached there. The new faults of the lone walk run at those small sizes, the cancel search with handle reuse. Seven of the faults reuse the variant numbers of the stream pass, because they are the same idea. These are R5, E1, the window cancel, the two overflow faults, hits while a miss may overflow, and the full check of a waiting post, which becomes the near-full stop, so its variant removes that stop.

Rules for the RTL
~~~~~~~~~~~~~~~~~

* The inbound window must stay at most half the sequence space, and the duplicate range must equal the window. The design's 512 of 4,096 meets both.
* The crossing FIFO must be flushed from both sides after an rx reset before either side moves data again. Clearing one pointer is not enough.
* The ASIC must keep its replay timer, because the last frame before a pause can be lost with nothing behind it to show the loss.
* A header or cancel that missed in C0 is taken again when a matching entry has landed since C0. It must not join the slow-path queue.
* Every entry that lands in the window is first offered to every waiting miss and cancel, oldest first, whether it is in the current pass or not.
* Posts and resumes leave the slow-path queue only from its head. A miss or cancel joins a pass only when no post or resume waits ahead of it.
* A post goes to the queue while a post or a resume waits there, and while the list is full and a miss or cancel waits.
* A waiting post counts the entries that later events remove while it waits, and its full check uses the posted count plus that number.
* While the waiting misses outnumber the free entries of the unexpected list, later headers wait, even on a window hit.
* In overflow, a header waits while anything waits in the queue. In post reject, a post goes to the queue while anything waits there.
* Cancels that hit the window commit at once, in order with window hits, even with events waiting.
* With the slow-path queue, near full counts the posts waiting in the queue together with the posted entries, with a margin for the posts of one batch.
* A header takes a post of its own batch only while the RAM list was empty in C0.
* During a lone walk only entries that the walk has passed land, and landing stops as soon as a second header or cancel waits.
* A post passes a searching header only while that header cannot take it by the post's wildcards, no earlier position of its batch is deferred, no cancel search runs and post reject is clear. The RTL tests post reject too since the model found it.

Test cases from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every engine counterexample is kept as an event list in ``tests/cases/models``, named after its fault. The cases of the loop with fixed slots are named ``engine-slots-*.evt`` (``engine-slots-e1-post-behind-miss.evt`` for example), and the cases of the earlier loop, whose model had two window slots, are kept beside them because they are still valid event lists. The cases of the slow-path queue are named ``engine-slow-*.evt``. The six cases of the lone walk were made from runs with one thread, which give a shortest trace, and with filter collisions turned off, so none of them needs one. ``model/trace_to_evt.py`` writes the events of the trace in link order, in context 42 (engine 3), with a wait wherever the model's engine had drained. The design's window holds 32 entries and its unexpected list 1,024, so every list starts with 29 filler posts that no later header matches, which leaves three window slots as in the model. A case that fills the model's unexpected list also starts with 1,022 filler headers that no later post matches. The posted list of 2,048 is not filled, so the cases marked as filling the model's posted list reach the same searches at full size but not the rejection, and the cases that need a filter collision reach only part of their path. The expected completions come from the sequential reference, as for every event list. A model handle that a later post takes again is given a new handle (from 180), because the model frees the handle of a post that its short list rejected, where the full-size list keeps that receive. A post made by the rule for handle reuse keeps the handle that its cancel named. The design passes a post beside a searching header only with 16 entries or more in RAM, and no case has that many, so the cases of the passing faults take the deferral path at full size and check its results only. The case of a post that passes in post reject does not reach post reject at full size either. Its last posts and headers, which complete silently, were appended and stored 5,275 cycles after its last completion, more than the testbench's settle time of 4,096 cycles, so the list ends with a wait of 8,192 cycles. We have not checked in which of the landing cases the design lands a passed entry at full size.

The link counterexamples are written as step lists (``link-*.txt``) at the design's sizes, for the top-level testbench to script.

Running the models
~~~~~~~~~~~~~~~~~~

``make model`` runs both models and every planted fault, each under a limit of 300 s, and writes ``build/results/model.txt``. It fails unless the design runs pass and every planted fault gives a counterexample, and a time-out or a broken run counts as a failure. An event list is made from a run's log with ``python3 model/trace_to_evt.py build/model/<run>.log <case>.evt --title "<line>"``, adding ``--capacity 4 --window-fill 29`` for a trace of the long-list run and ``--capacity 5`` for a trace at the sizes of the slow-path long-list run (``--capacity 4`` at the sizes of its design run). ``--tail-wait`` adds a closing wait, in hex cycles like the other waits.
