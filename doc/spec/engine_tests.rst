Engine verification
-------------------

The engine testbench (``tb/engine/tb_engine.v``) drives one ``tm_engine`` through its event port and checks every completion against the sequential reference (``tb/ref/tm_reference.v``). The reference implements the sequential rules of the match engine section for all four engines and nothing else. It is applied to each event in the cycle the engine accepts it, and each completion the engine delivers is taken from the reference's expected set. The other testbenches use the same reference.

Checking rules
~~~~~~~~~~~~~~

A completion must equal an expected one in all 64 bits, so the status must be right and the spare bits zero. Completions of types 5 and 6 must leave in event order among themselves. All other completions may leave in any order, and each is paired with an expected completion of the same type, engine, status, handle and sequence. Any completion with no partner is a failure.

At the end of every test, and after every sub-case that resets the engine, the testbench waits until nothing is queued or outstanding and then compares the engine's state with the reference:

.. table:: End-of-test checks

   ==============================  =================================================================
   Observed                        Expected
   ==============================  =================================================================
   completions outstanding         none
   ``posted_count``                live posted entries in the reference
   ``unexpected_count``            stored headers in the reference
   ``overflow``, ``post_reject``   the reference's flags
   ``event_pulses`` 0 to 4         one pulse per type 1, type 2, stored header, type 6 and type 5
   ``event_pulses`` 5              none without injection, at least one per injected single error
   ``event_pulses`` 6              one per double error injected into a posted entry
   ``event_pulses`` 7              none, or one per pointer or stored header with a double error
   spill port                      every request in order and in its epoch (the SRAM ring model)
   ``event_ready`` in reset        never high
   ==============================  =================================================================

The testbench also reads some of the engine's internal signals and checks the following in every test:

.. table:: Internal probes

   ===============================  ====================================================================
   When                             Check
   ===============================  ====================================================================
   every C0                         each batch position's match row equals a direct compare of its key
                                    with the window (a cancel by context and handle)
   every C0 and deep search result  the queue manager's registered full flag equals its occupancy sum
                                    with a header on its way, against 33,792
   every cycle                      the queue manager's count equals its occupancy sum, and its ring
                                    flags equal the ring state when it is idle
   every cycle                      no ring answer arrives during a list walk or a stall
   start of a resumed walk          no append, removal or truncation of the list in that cycle, and the
                                    walker flag equals its count
   every cycle                      the registered room flag implies room, a search result into the
                                    window never meets a landing, the window's entry select names the
                                    source that inserts, and the registered launch equals the decode
   every filter lookup              the index selected is the one of the lookup that issues
   ===============================  ====================================================================

A watchdog fails the test when events are queued or completions are outstanding and neither an event nor a completion has moved for 20,000 core cycles. The longest legal pause is a deep search of 2,048 entries, well inside that. The test then resets the engine and goes on with the next one. Four cases of waiting_latency are the exception. There 960 or 300 headers of another context each miss the window and are stored only after their own walk of the 600-entry RAM list, and nothing completes meanwhile (292,037 and 170,790 cycles measured), so the watchdog is 600,000 and 350,000 cycles in those cases.

Every test resets the engine first and presents its first event in the first cycle after the reset ends. Event gaps and ``completion_ready`` stalls are random in the traffic tests, including stalls of 50 to 600 cycles that fill the completion FIFO and push back on the input. Each seed gives the same events in Icarus and Verilator.

Tests
~~~~~

``make test-engine`` shares the tests out over four Icarus runs, one for each engine number, and each run also replays the event lists. unexpected_full and overflow_resume fill the chip and the spill ring, and a post then scans the whole ring, which takes Icarus too long, so they run only in ``make test-engine-verilator``, which runs the other tests on engine 0 too, with longer random traffic and short rate runs. pass_near_unexpected_full and resume_waits_in_overflow fill the ring as well (90 and 60 s in Icarus) and run there too. overflow_batch_posts fills it once as well, in about 80 s, and runs in ``make test-engine`` on engine 2. Cases 2 and 6 of waiting_latency, behind 960 and 300 headers that are being stored, take most of its 750 s in Icarus, so ``+waiting_kinds`` and ``+waiting_spacing`` split them off into three Icarus runs of their own for engine 1 beside the four, case 2 with each spacing alone. The engine's spill port is served by the SRAM ring model of the queue manager's spill testbench, with a latency of 14 cycles, and the reference holds 33,792 unexpected headers per engine.

spill_r7 and spill_s5 send 32,768 and 16,500 header and post pairs behind 1,024 stale headers, and every post walks the stale headers before it reaches the ring, so they take about 35 and 22 million cycles. They run only in ``make run-engine-spill``, a full run outside CI, and ``all`` leaves them out. The spill tests read the ring's head, tail, live count and compaction flag from the queue manager, and they follow one header at the spill port, from the write of its record to the next read of its ring slot. ``make run-engine-spill`` also makes five planted runs, which must fail:

.. table:: Planted runs of the spill tests

   ==========================  ===================================================================
   Run                         Plant
   ==========================  ===================================================================
   spill_r6, r7 and s5,        every spill check of the test expects the opposite, so each of them
   ``+plant=inverted``         must fail
   spill_r6,                   the second spilled header's record in the SRAM model is overwritten
   ``+plant=copied_record``    with the first one's, so the second post takes the first header again
   spill_r6,                   the stalled port is released 50 cycles after the header, before the
   ``+plant=early_release``    post's ring read has been queued
   ==========================  ===================================================================

.. table:: Engine tests

   ==========================  ===========================================================================  ===========
   Test                        What it checks                                                               Covers
   ==========================  ===========================================================================  ===========
   reference self-test         hand-worked completions for matches, wildcards, order of stored headers,     none
                               cancels, both full lists, both flags, ECC outcomes and the pairing rules.
                               Seven copies of the reference with a planted fault must each fail it.
   random                      random posts, headers, cancels and resumes over five contexts of the         R5, R8, R11
                               engine, 20% wildcard posts, small source and tag sets so that most events
                               match, phases that grow and shrink both lists
   single_context              the same in one context                                                      R11
   reset_mid_traffic           reset with events in the input FIFO and completions waiting, four times.     none
                               After it the lists, the flags and ``completion_valid`` must be clear, no
                               completion from before the reset may appear, and new traffic must match.
   cancels                     cancel hits in the window, at the first RAM entry, deep and at the tail;     R8
                               misses for a handle never posted, one already cancelled and one of another
                               context; one handle live in two contexts; cancels inside header batches
   conflicts                   two, three and four same-key headers at every set of batch positions,        none
                               with the shared receive at slot 0, 13 or 31 and further receives for the
                               losers, and a wildcard receive claimed by four different headers. Two deep
                               searches ahead of each batch let it queue up whole.
   batch_posts                 random batches of four posts and headers in one context with an empty RAM    R11
                               list, posts of every wildcard kind, headers ahead of and behind the posts
                               they match. A post that scans the unexpected list holds the loop so that
                               each batch queues up whole.
   posted_full                 2,048 live entries, rejection and ``post_reject``, the persistence case of   R4
                               the sequential rules, cancels and deep matches while rejecting, resume,
                               and capacity again after 60 removals at random positions
   unexpected_full             33,792 stored headers (1,024 on chip, 32,768 in the ring), ``overflow``,     R4
                               posts and cancels during overflow,
                               alternating type 5 and type 6 with both lists full, resume and resend
   deep_search                 a window miss and a later hit on slot 31, 0 or 16 in one batch, with more    R5
                               hits behind them, then a 1,500-entry list with deep hits, a full miss and
                               window hits, each list drained in order afterwards
   r8_latency                  a lone window hit on an idle engine completes within 6 core cycles; a        R8
                               window hit behind a deep search of 558 entries, and behind a scan of
                               990 stored headers, completes within the latency bound and before the
                               searching event
   cancel_during_search        the cancel example of the match engine section, with and without a later     R8
                               entry that the second header must take
   same_key                    512 headers of one key against 512 older receives, at least 32 M/s           R11
   ecc                         three single and three double errors injected into RAM entries. A single     none
                               error gives status 1 when the entry is consumed by a deep search, from the
                               window after refill, or by a cancel. A double error gives one type 7,
                               found by a deep search, by refill and by a cancel's search.
   waiting_latency             a window hit behind each kind of waiting event: a miss under a deep search   R8, E3
                               of 600 entries, a second miss during that search, a post that scans 960
                               stored headers, a post that waits behind the miss it will take, a cancel
                               that misses the window, a resume behind a deep search, a post that waits
                               behind a post that scans 300 headers or behind a cancel that misses, and
                               five headers that match nowhere. The hit is sent right behind the waiting
                               events and 40 cycles later, and must complete within the latency bound
                               and before the waiting event's own completion.
   slow_path_full              24 window misses (deep hits and headers found nowhere) with posts that       E3
                               take the stored ones, posts that match nothing and window hits between
                               them, more than the slow-path queue holds, then drained. Once with
                               ``completion_ready`` high and once with stalls.
   age_slots                   32 entries fill the slots and are freed by headers and cancels in reverse,   age matrix
                               shuffled and randomly spaced order. The entries that land in the freed
                               slots, new posts or RAM entries brought in by refill, share one key, some
                               with wildcards, and 32 headers of that key must take them oldest first.
                               Every slot is freed and filled once, and the age order differs from the
                               slot order, so a first match by slot number fails.
   overflow_resume             overflow set with the unexpected list full, then a post that scans or a      R4
                               cancel that misses the window, a resume, and window hits, back to back and
                               three cycles apart. A window hit before the resume returns type 6, and
                               those behind it must match.
   miss_post_batch             header H0 that matches nowhere, post P1 and header H2 with H0's key,         E1
                               behind 0 to 7 window hits so that the three fall into batches in every
                               alignment, back to back and one cycle apart. P1 must take H0 and H2 is
                               stored.
   refill_during_search        a header searching a list of 2,000 entries for its last entry, header H1     E2
                               taking entry 1, then header H2 whose receive is entry 32 (33rd posted).
                               Sent once H1 has completed, H2 must complete within the latency bound.
                               Sent 0 and 4 cycles behind H1, it must complete before the search.
   full_spacing                2,048 live entries, then 30 rounds of a header or cancel that frees an       E5
                               entry (window entries, the last six deep ones) and a post 0 to 11 cycles
                               later, with random gaps between rounds. Every post must be accepted. Then
                               one freed entry and two posts, the second one rejected, and a resume.
   store_race                  a header that searches eight RAM entries and is stored, and a post with its  Event queue
                               key 0 to 47 cycles behind it, so that the post's counter read falls on
                               every cycle around the store. The post must take the header.
   reset_store                 64 headers stored from the first cycle after reset, while the counting       Reset
                               filters clear, then the posts that take them, at once and 300 and 600
                               cycles later
   tail_append                 a full window with 1 to 4 entries in RAM, then ten posts, with the engine    Posted list
                               settled first and without
   lost_full                   2,047 live entries and one lost to an injected double error that the         ECC
                               engine has not read yet, then a post. The reference treats the lost
                               entry as never posted, so the post must be accepted.
   unexpected_corrected        single flipped bits in stored headers. 1,088 headers of 64 sources and one   ECC
                               tag, the last 64 spilled, a tag bit flipped in one ring record, then the
                               posts in arrival order. The record returns to the list with its flip and
                               is read once, by the post that takes it. Then a sequence bit flipped in a
                               spilled record that the ring scan takes behind 1,024 stale headers, a
                               source bit flipped in a list entry, and a check bit flipped in the oldest
                               list entry, which a post for the sixth header scans past before a later
                               post takes it. The post that takes a flipped header must return status 1
                               and every other type 2 status 0. The corrected-error pulses must equal
                               the scans that read the flipped header (two for the entry passed, one
                               otherwise), and the entry passed must keep its flip in the list.
   unexpected_lost             a stored header with two bits flipped in one half of its record, on chip     ECC
                               and in the ring behind 1,024 stale headers of one key, found by a post's
                               scan while the search unit's side entry holds another completion. With
                               ``completion_ready`` held low, 480 window hits and 34 deep searches fill
                               the output FIFO, so the last search's type 1 stays in the side entry, and
                               the post is deferred behind them with a window hit behind it. A probe must
                               see the lost header held while the side entry is full. Once
                               ``completion_ready`` is released the held type 1 must come once, and the
                               lost header must give exactly one type 7 with status 2 and its sequence.
   slow_path_room              a list of 1,990 entries and four deep hits at its tail, about 8,000 cycles   E3, R8
                               of search, then 610 events that must wait (headers and cancels of the
                               oldest RAM entry, posts, resumes, two headers found nowhere and a cancel
                               that misses) with window hits and cancels among them, more than the slow-
                               path queue takes. Four window hits, each after a pause long enough for the
                               loop to defer what came before, behind 44 to 284 waiting events, must
                               complete within the latency bound and before the last deep hit. The list is
                               drained afterwards.
   pass_near_unexpected_full   a header that misses the window and walks 68 RAM entries, with window hits   R4, R8
                               and a window cancel behind it, with 600, 300, 2 and 0 of the 33,792 places
                               free. With 600 free the first hit is timed against the latency bound. With
                               2 free the third of three such headers overflows, and with none free the
                               only one does, so the hits behind them must return type 6.
   pass_near_posted_full       window hits and cancels behind posts that are deferred with more than 2,040  R4
                               entries posted: at 2,048 a post that walks the list for lost entries and
                               one whose scan misses, both rejected, at 2,047 a post appended after its
                               scan and a second one rejected, at 2,041 nine posts behind a deep hit, the
                               ninth rejected. Also 24 posts behind a deep hit at 2,030, of which the last
                               five are rejected, so the list fills from the slow-path queue. The list is
                               drained afterwards.
   deferred_post_in_batch      a post whose filter count is not zero because a header of its key is         Batch loop
                               stored, and a header of its key right behind it, after 0 to 7 window hits
                               so that both fall into one batch in every alignment, back to back and one
                               cycle apart. The post takes the stored header and the header must not take
                               the post. With a twin-tag header stored, the post is appended and the
                               header takes it. An any-source post takes a header of another source, with
                               and without an older receive in the window for the header behind it.
   post_lands_behind_walker    10 entries in the window and none in RAM, a post that scans about 950        E3
                               stored headers, then a post P and a header of its key that both wait. P
                               must be placed where the header's deep search finds it. Eight arrangements:
                               back to back, 20 cycles apart, a cancel of P instead of the header, P with
                               a wildcard tag, two posts and their headers, a window hit between them, and
                               a header found nowhere ahead of P or between. Once with
                               ``completion_ready`` high and once with stalls.
   resume_waits_in_overflow    the unexpected list full and overflow set, then a post that scans, a resume  R4
                               and three window hits 0 to 150 cycles behind it, in ten rounds. Five posts
                               find their header at the head of the list and five about 300 headers in. In
                               odd rounds a window hit between the post and the resume must return type 6,
                               and the hits behind the resume must match. One header then fills the list
                               again and the next sets overflow.
   overflow_batch_posts        the unexpected list full and overflow set, 32 receives in the window and     Batch loop
                               none in RAM, then a header behind one, two or three posts with the key of
                               one of them, and two or three posts behind it. The header returns type 6
                               and takes nothing, so its batch may place only two of its posts. After a
                               resume, headers must take every post in post order, and in half of the
                               cases the posts behind the header share its key. Every case runs with the
                               window full and with two slots free, behind six cancels so that its first
                               four events form one batch with their filter counts read, which a probe of
                               the loop checks.
   spill_r6                    1,024 stale headers on chip, then three spilled headers of one key and four  R6
                               posts for it back to back. The first three posts take the three headers in
                               order, the fourth is posted, and no delete writes to the SRAM. A header and
                               its post at once, and the same with the spill port stalled until the post's
                               ring read has been queued behind the header's unissued write, which must
                               then leave at most four cycles ahead of the read. A lone spilled write
                               leaves 64 to 96 cycles after its header is accepted.
   spill_r7                    1,024 stale headers, then 32,768 pairs of a header and a post that takes     R7
                               it. One ring write per pair, the tail once round the ring, a ring span of
                               at most 8 and no compaction, and the ring empty after the pairs. One more
                               header then spills without overflow.
   spill_s5                    1,024 stale headers, one live header at the ring head, then 16,500 pairs.    S5
                               The span must pass 16,385 and compaction must start and end while posts
                               still take headers. After the pairs one live record is left in a span
                               below 1,024, and the post that takes it leaves the ring empty.
   post_burst_latency          a full window with 8 entries in RAM, then 1, 2, 4, 8 or 16 posts back to     R8
                               back and a window hit right behind them. Also a window of 8 entries with
                               499 in RAM, which refill is filling again after two deep searches that
                               held it while 24 window hits passed, then a header that matches nothing
                               and a window hit right behind it. Every hit must complete within the
                               latency bound.
   lone_search                 deep and cancel searches of 1,000 RAM entries that walk alone. Posts that    E2, R8
                               the searching header cannot take, with wildcards and in another context,
                               must be counted in ``posted_count`` while the search runs, a window hit
                               behind 14 of them must complete within 64 cycles, and headers then take
                               the posts in post order. A post that the header can take (its key, either
                               wildcard or both) must wait and take the stored header, and every post
                               waits behind a cancel search, including one that reuses the cancelled
                               handle. After eight window hits the window must be full again before the
                               search ends, and the header of entry 39, or of entry 32 behind one hit,
                               must complete before it. A second miss that joins while entries land, and
                               a search for nothing that passes the tail of 24 RAM entries while 16
                               posts of one key are appended and 8 hits free slots, must give the
                               reference's results, and the posts must be taken in post order.
   append_during_removal       32 receives in the window and 40 in RAM, then a header whose receive is RAM  Posted list
                               entry 1 to 24 and 24 posts of other keys right behind it, which are
                               appended one a cycle while the header's walk removes its receive. Every
                               receive is then cancelled, and each cancel must return type 3, with no
                               type 4 or 7. Then the next pointer of RAM entry 6 to 21 gets a double
                               error and a header that matches nothing walks the list while the 24
                               posts are appended. The RAM entries behind the pointer are lost, the
                               posts lost with them (counted from ``posted_count``) must be the first
                               ones, every later post must be cancelled with type 3, and event pulse 7
                               must come once. Each round starts from reset.
   replay                      every ``.evt`` file under ``tests/cases``, once for each engine              models
   rate_alternating            post then header in one context at full input rate                           R11
   rate_same_key               same-key headers against receives posted first                               R11
   rate_stale                  as rate_alternating with eight stale unexpected headers stored, four of      R10
                               them in the traffic's context
   rate_standing               as rate_alternating with 32 receives for a tag that is never sent standing   E4
                               in the window
   rate_lead_N                 as rate_alternating with each receive posted N events ahead of its header,   R11
                               for N of 2, 4, 8, 32 and 64
   ==========================  ===========================================================================  ===========

Latency bound
~~~~~~~~~~~~~

A header whose receive is in the window must not wait for a search or scan ahead of it. The tests measure from the cycle the header is accepted on the event port to the first cycle its completion is valid, with ``completion_ready`` held high. A lone window hit on an idle engine must take at most 6 cycles, and a window hit behind a waiting event at most 11, both from the match engine's Latency section (the six cycles of an idle engine plus the iteration that takes the waiting event into the slow-path queue). The same bound of 11 applies to a header whose receive became one of the first 32 live entries while a deep search runs, once the header that freed the place has completed. Every search and scan in these tests takes hundreds of cycles, so an engine that waits for one fails clearly.

These checks are counted apart from the others. A test prints its line ``test <name>: N passed, M failed`` with every other check, and a test that made latency checks prints a second line ``latency <name>: N passed, M failed``. The latency line holds the bounds of 6 and 11 cycles and the checks that a window hit completes before the search or scan ahead of it. That order is the same requirement stated against the search, because the checking rules let those completions leave in any order. A known miss of CI names the latency line alone, so a wrong completion, a wrong end state, a probe error or a watchdog stop in the same test still fails. The checks that a case is set up as it claims (a full window before a burst, for example) stay on the test line.

A burst of posts can hold up a first-window header too. While the RAM list is not empty, the loop appends one post per iteration and a post with no place left in its batch stops, together with the hit behind it. A header that misses also stops while the window has room and refill is bringing the RAM head in, so a hit right behind it waits until the window is full again. post_burst_latency holds both cases to the bound of 11 cycles. It checks that the window is full with 8 entries in RAM before each burst, and that refill is still filling the window when the miss is accepted, because otherwise the case would not time what it claims. A lone search lands the entries it passes, so the set-up sends a second miss, for the RAM head, right behind the search that takes the last entry. Refill is then held while the 24 hits pass, and the second search ends at its first entry with the window at 8 entries. The present engine misses the bound behind four or more posts and behind the miss (54 cycles).

In lone_search a header whose receive lands during a lone search is held only to completing before the search, as in refill_during_search, and to the bound of 11 once the window is full again. The engine gives 17 and 18 cycles for the first and 6 for the second.

In slow_path_room the four timed hits sit in one stream, so the testbench records them together and applies the same checks at the end. Each follows a pause of 360 to 600 cycles, long enough for the loop to defer every event ahead of it, because a hit that arrives behind a backlog in the event queue waits for the backlog, whatever the slow path does.

Twin tags
~~~~~~~~~

Several tests need a post whose filter counter is not zero although no stored header matches it, so that it scans and misses. The full-key index takes tag bits 9:0 as they are and tag bits 19:10 turned left by one, so flipping tag bit b together with bit 10 + (b + 9) mod 10 keeps the index. A header stored with such a twin tag makes a post of the original tag scan and miss. The testbench checks this with its own instance of ``tm_filter_hash`` before it relies on it.

pass_near_unexpected_full and resume_waits_in_overflow fill the unexpected list with headers that all use one counter, twin tags included, and choose its tag so that no receive of the test shares it. A post that shares it would scan 33,792 headers, most of them in the ring. overflow_batch_posts fills the list the same way, without twin tags.

ECC injection
~~~~~~~~~~~~~

The testbench pulses ``inject_single`` or ``inject_double`` only after every earlier post has been written, and then posts one receive while the window is full, so the injection lands in exactly that entry. It then tells the reference with ``expect_corrected`` or ``expect_lost``. A lost entry stays outstanding until the engine reads it, so the waits in that test do not count it as work in flight, but the end check does.

The queue manager has no injection input. unexpected_corrected flips a bit of a stored header directly, in the SRAM ring model at the slot where the header's write was seen, or in the list's block RAM at the slot that holds the header's record (every sequence is sent once, so exactly one slot does). It then marks the header in the reference with ``mark_header_corrected``, which gives the expected type 2 completion status 1. A probe of the queue manager tells whether a flipped ring record came back to the list or was judged by the ring scan, so that each case checks the path it claims.

unexpected_lost flips two bits in one half of a stored header's record in the same places. The flips are placed outside the sequence, which the type 7 gives as read. ``expect_header_lost`` then removes the header from the reference and expects its type 7, which stays outstanding until a scan reaches the header, as a lost posted entry does. Event pulse 7 is expected once for it and pulse 6 not at all. The case needs the side entry full, which happens only while the output FIFO is full. The FIFO holds 514 words (its block RAM, the RAM's output register and the head register), and the loop commits only while fewer than 496 are in the RAM, so the last words must come from searches that were deferred earlier. Headers can be deferred while the search unit is busy, but a post only with a window hit queued behind it, so the scanning post is sent with one. While ``completion_ready`` is held low the waits of the test follow the stored and posted counts, because the watchdog of the other waits counts the held completions as work.

Next pointers cannot be reached through the ports. append_during_removal flips two bits of one pointer in the list's RAM, walking the list there from its head to find the entry, and removes the receives behind it from the reference without a completion, because a truncated list loses them silently. A core reset leaves the pointer RAM as the round before wrote it, and the slots are handed out in the same order again, so a link write that goes missing would find the very link that it should have written. That test therefore sets every pointer to name its own slot after each reset, which a correct list never reads. It also lowers the watchdog to 1,000 cycles, far above its longest search of about 100 entries, so that a lost receive costs less time. The counting filters clear for 1,024 cycles after a reset, and posts that arrive behind a header stored in that time wait for them, so the truncation rounds send their header only after that.

Event-list files
~~~~~~~~~~~~~~~~

The reader accepts the four record lines and one directive, ``! wait N``, which leaves N core cycles without events. N is hexadecimal like every other number in the file. A line with an unknown letter or directive, a missing or extra field, a character that is not a hexadecimal digit, a value wider than its field, or a wildcard flag other than 0 or 1 fails the file at that line. Events of other engines are skipped, so the files are replayed on each engine in turn.

.. table:: Event-list cases

   =================================  ==========================================================  ==========
   File                               Contents                                                    Covers
   =================================  ==========================================================  ==========
   ``basic.evt``                      matches, wildcards, stored headers and cancels on every     none
                                      engine
   ``cancel_during_search.evt``       a cancel of a window entry while a deep search runs         R8
   ``deep_refill.evt``                a window miss and a later window hit in one batch           R5
   ``post_reject_persistence.evt``    the persistence example of the sequential rules             R4
   ``posts_after_full.evt``           posts in another context once 1,024 headers are stored      none
   ``unexpected_burst.evt``           1,025 headers back to back, posts, resume and resend        R4
   ``miss_post_batch.evt``            the E1 batch behind 0 to 7 window hits, on every engine     E1
   ``age_order.evt``                  slots freed from 31 down to 0, refilled with one key and    age matrix
                                      taken oldest first, on every engine
   ``batch_post_columns.evt``         headers that take posts of their own batch from an empty    Batch loop
                                      list, a post and its header back to back on an idle engine
   ``deferred_post_batch.evt``        a post that scans and a header of its key behind 0 to 3     Batch loop
                                      window hits, with the stored header of that key or of a
                                      twin tag, on every engine
   ``append_during_removal.evt``      32 receives in the window and 40 in RAM, a header for RAM   Posted list
                                      entry k with 24 posts behind it, then every receive
                                      cancelled, for k of 1 to 24, six on each engine
   =================================  ==========================================================  ==========

Generated files say so in their second line and come from ``tb/engine/make_cases.py`` (``make enginetb-cases``). The model's counterexamples are in ``tests/cases/models`` and say which model wrote them.

Rates
~~~~~

The rate tests run in Verilator with ``completion_ready`` held high and the event port driven at full rate, so that only ``event_ready`` limits the input. The rate is the number of matches divided by the cycles from the first accepted event of the measured traffic to the last completion taken, and it must be at least 32 M matches/s at 90 MHz (0.356 matches per cycle). The same-key rate counts only the header phases of its rounds of 1,024 posts followed by 1,024 headers. The figures are recorded in the engine rate run record. ``rate_standing`` is held to the same target. The match engine section derives about 11 M matches/s for that traffic, so it is expected to fail until the engine changes.

In the lead tests each receive is posted N events ahead of its header in one context. The traffic starts with N posts, then sends a header for the oldest outstanding receive and a new post in turn, and ends with the last N headers, so a lead of one is rate_alternating. A lead of 32 is the common MPI case in which the host keeps a window of receives posted ahead of the traffic. Every lead counts its matches and cycles like rate_alternating and is held to the same target. Both staying posts of a batch land in the window while at most five entries are posted, and further ahead the RAM list lands them in time, so every lead is expected to meet the target (figures in the README). ``make rate-engine`` runs every rate test with one million matches, and ``make test-engine-verilator`` with 4,000.
