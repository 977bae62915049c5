Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete cases through it and reported the faults R1 to R14, each with its failing case. A second review of the plan added the cases S1 to S5. Two later changes to the engine were reviewed the same way before their RTL was kept. The first failed (row T1) and was dropped. The second (row T2) keeps a match row per queued event instead of comparing the batch with the whole window in C0, and its review found no functional fault. The plan was then changed to fixed window slots with an age matrix, and its review gave the rows E1 to E5. A first RTL of that change was reviewed from its specification draft (rows E6 to E12) and was not kept, because it missed timing by far (run record Engine out of context, run 8), so these rows are covered on the present engine where the case applies to it. The present engine then got the plan's slow-path queue without its shared stream: window hits commit while misses, posts, cancels and resumes wait for the search unit. Its model and its tests gave the rows E13 to E16, and a review of its specification by a reviewer who had only the requirements and that section gave E17 to E22. Landing during a lone search and posts that pass a searching header were reviewed the same way from their specification (rows E23 to E26). Every fix is in the specification. Each row names the test or run that covers it, and a row marked open has no passing test or run yet and is also listed in the README's known issues.

.. list-table:: Review results
   :header-rows: 1
   :widths: 5 30 8 27 25 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An 8-bit inbound sequence with 256 frames outstanding: a held acknowledge and a replay make 256 records run twice
     - high
     - 12-bit sequence, at most 512 frames unacknowledged, the acknowledge names the oldest frame still held
     - ``make model`` (link-window-whole-space fails, the design passes); ``test-core`` dispatcher duplicates; ``test-top`` scenario window
     - passed
   * - R2
     - A CRC error on post P and then header H: either H is taken and P lost, or the link hangs with nothing asking for a replay
     - high
     - Drop from the bad frame on, one replay request naming the expected sequence, the ASIC's replay timer as backstop, retrain after four CRC errors in 1 us
     - ``make model`` (link-takes-later-frame, link-no-replay-timer); ``test-core`` gap and CRC word; ``test-top`` scenario crc
     - passed
   * - R3
     - An rx reset alone with both FIFO pointers at 1,000: the core reads 24 stale entries that look like the expected sequences
     - high
     - Every crossing FIFO resets as one unit from either side; SRAM requests carry an epoch
     - ``make model`` (link-one-sided-flush); ``test-link`` FIFO resets; ``test-sram`` sram reset; ``test-top`` scenario rxreset; at the pins with headers in the ring and while it is read back, ``test-top`` spillreset (sram and rx resets, frame-lane loss) and ``run-top-long`` spillresetfull (every domain but core, clock loss) and spillcore (core resets)
     - passed
   * - R4
     - Overflow cleared over SPI lets a later header overtake one that was returned
     - high
     - Overflow ends only on an in-band resume record
     - ``test-engine`` unexpected_full and replay of ``post_reject_persistence.evt``
     - passed
   * - R5
     - A batch of a miss and a hit: the refill after the hit moves the miss's deep search past the refilled entry
     - high
     - The deep search starts at the RAM list head as compared; a miss after a refill landed is replayed
     - ``make model`` (engine-late-search-start); ``test-engine`` deep_search and ``engine-r5-search-start-after-refill.evt``
     - passed
   * - R6
     - Grouped SRAM writes let a read overtake a pending delete or a write
     - high
     - Per-manager requests complete in order, deletes go to an on-chip map, scans cover headers in transit
     - ``test-sram`` per-port order; ``test-spill`` cases r6 (a post takes a spilled header whose delete has not reached the SRAM, a header read back before its write group is flushed) and r3, with planted faults on the order and the epoch; through the engine's event port ``test-engine`` spill_r6 (both cases, the second with the spill port stalled until the read is queued behind the write); at the pins ``test-top`` spillreset (the lone header) and ``run-top-long`` spillorder (both cases)
     - passed
   * - R7
     - Deleted spill records are reclaimed only when they return, so the ring fills with dead records
     - high
     - Deleted map of 32K bits, ring head skips deleted records, filters gate ring scans
     - ``run-spill`` case r7 (1,024 stale headers on chip, then 32,768 header and post pairs that spill and are taken, no overflow); ``run-engine-spill`` spill_r7 (the same through the engine's event port, ring empty after the pairs); ``test-spill`` capacity; at the pins ``run-top-long`` spillorder with 64 pairs and ``run-spill-full`` spillorder r7 with 32,768 pairs, which wrap the ring and leave it empty
     - passed (``run-spill``, ``run-engine-spill`` and ``run-spill-full`` are full runs outside CI)
   * - R8
     - A deep search blocks the engine, delaying a later first-window header to about 1 us
     - high
     - Searches run beside the loop; window hits commit while a search is pending
     - ``make model`` (engine-posts-during-search); ``test-engine`` r8_latency (11 and 12 cycles against a bound of 16)
     - passed
   * - R9
     - Outbound capacity of one completion per frame: the 64th header of a burst completes after 924 ns
     - high
     - Frames of up to four completions (50 M/s); the interface document states the arrival envelope
     - ``test-core`` arbiter frames of four under load; latency checks of ``test-top`` (burst16, edge, edgespread) and ``run-top-long``
     - passed; the envelope is 13 back to back and then one per 25 ns, narrower than the plan's (see README)
   * - R10
     - Seven stale unexpected headers make every post scan and cut the rate below 8 M matches/s
     - medium
     - Four counting filters gate the scan
     - ``rate-engine`` rate_stale: 38.4 M matches/s
     - passed
   * - R11
     - One communicator at 18 M matches/s because posts end every batch
     - medium
     - Posts that the filters clear are appended inside the batch
     - ``make model`` (engine-later-posts-visible); ``rate-engine`` rate_alternating: 41.2 M matches/s
     - passed
   * - R12
     - The latency table counts 15 core cycles where the FIFOs and crossings need 18
     - medium
     - FIFOs pass data straight through when empty; latency derived again from the RTL and measured
     - ``test-top`` latency at the pins; specification Latency section
     - passed: 234.0 to 239.5 ns idle against the plan's 294
   * - R13
     - The engine's LUT estimate is low (about 11,000)
     - medium
     - Budget of 9,000 to 11,000 per engine; nothing cut to meet it
     - ``ooc-engine``: 14,808 logic cells with the match rows of T2 (17,536 before); the whole design at 80.4% of the logic cells routes on seed 1 and misses its clocks (run record Fifth full-device place and route)
     - open
   * - R14
     - The engine's output FIFO of 64-bit completions needs two EBRs
     - low
     - Two EBRs; 144 EBRs in total
     - first full-device pack: 152 EBRs of 208
     - passed
   * - S1
     - A cancel waits behind a deep search while a later header takes the receive the cancel should have removed
     - high
     - Cancels are compared with the window in event order while a search is pending; only a miss waits
     - ``make model`` (engine-cancel-waits); ``test-engine`` cancel_during_search
     - passed
   * - S2
     - Same source and tag in one context: one header commits per iteration, 22.5 M matches/s
     - high
     - Header 1 excludes header 0's pick
     - ``rate-engine`` rate_same_key: 44.8 M matches/s
     - passed
   * - S3
     - A window hit behind a 22 us deep search waits for it because completions leave in event order
     - high
     - Each completion leaves when its event commits; order within one engine is free except types 5 and 6
     - ``test-engine`` r8_latency; completions paired by handle and sequence
     - passed
   * - S4
     - After a rejected post a later post of the same key is accepted and overtakes it
     - high
     - Post reject persists until a resume record
     - ``test-engine`` posted_full and ``post_reject_persistence.evt``
     - passed
   * - S5
     - Deleted records behind one live record fill the spill ring
     - medium
     - Compaction of the ring when deleted records pass half of it
     - ``run-spill`` case s5 (one live record at the ring head and the ring full of deleted records, compaction while scans and returns run); ``run-engine-spill`` spill_s5 (16,500 pairs behind a live ring head through the engine's event port, compaction from the half-ring trigger); ``test-spill`` planted compaction faults; at the pins ``run-top-long`` spillorder (64 deleted records held behind a live head and passed when it goes) and spillcompact (the full ring with a live head compacts while a post takes a record), and ``run-spill-full`` spillorder s5 (16,800 pairs behind a live head, compaction from the half-ring trigger)
     - passed (``run-spill``, ``run-engine-spill`` and ``run-spill-full`` are full runs outside CI)
   * - T1
     - Proposed: batches end where the context changes, so each slot compares its context once for four rows (about 1,000 LUTs less per engine). Five contexts over four engines put two on one engine, whose alternating events form one-event batches, 11.25 M matches/s against 12.8 M needed, and the unit drops to about 28 M/s. Five headers of alternating contexts into an idle engine reach 418 ns.
     - high
     - Not made. Every header keeps its full 72-bit compare.
     - review only; no RTL
     - rejected
   * - T2
     - Proposed: every event queue entry keeps its match row against the window, made by one compare when the event arrives and moved with compaction, and slot 31 is compared live. The review worked the queue write, direct fill, slot reuse, a landing at the top in the arrival cycle and in a full window, removal, cancels and reset cycle by cycle, and found no case where a row at C0 differs from a compare in C0. Read literally as a circuit, "compares a batch of up to four headers against a window of 32 list entries at once" is no longer true of slots 0 to 30, which are compared when an event or an entry arrives. Read as behaviour it holds, because C0 still registers all 4 x 36 matches from one window state.
     - low
     - Made. We read the requirement as behaviour and record the reading here. A planted fault on the row movement changes no completion in some runs, so the testbench compares every row with a direct compare at every C0.
     - ``test-engine`` and ``test-engine-verilator`` (row check in every test; a planted fault on the slot 31 bit gave 568 of 148,271 rows wrong); ``test-engine-unit`` window bench
     - passed

   * - E1
     - Fixed slots, batch of header H0 that misses, post P1 and header H2 with H0's key: P1 reads its filter and the search flag from before H0, is appended, and H2 takes it, where a sequential matcher gives P1 to H0
     - high
     - A header that misses or a post that scans sends every later post of its batch to the slow-path queue, and a post is appended only once every earlier missed header is counted in the filters
     - ``make model`` (engine-e1-post-behind-miss and engine-slow-e1-post-behind-miss fail); ``test-engine`` miss_post_batch, deferred_post_in_batch and ``miss_post_batch.evt``
     - passed on the present engine, where a post behind a deferred position of its batch stops and is deferred later in order
   * - E2
     - Fixed slots, refill held during a deep search of 2,000 entries: header H1 takes entry 1, entry 33 cannot land, and header H2 whose receive it is waits about 22 us
     - high
     - Refill and deep search share one stream from the RAM list head; every streamed entry is offered to the waiting misses and cancels first and lands only if none takes it
     - ``test-engine`` refill_during_search; ``test-top`` scenario refillsearch
     - passed on the present engine for a lone search: entries that the only walker has passed land during its walk, and the header completes before the search (10 and 6 cycles after the hit on entry 1 has completed, 14 to 17 cycles right behind it) and at 373.7 ns at the pins (22.3 us before). Open while a second miss or cancel waits, where refill is held as before (row E23, README known issue 5)
   * - E3
     - Fixed slots, a 22 us search under the rated load in its context: every post waits, the 16-entry queue fills in about 0.25 us, and the dispatcher stops all four engines
     - high
     - A post that matches no waiting header is appended at once behind the recorded tail; searches never stop the engine from taking events
     - ``run-top-long`` scenario longsearch
     - passed on the present engine (ed08d88, Icarus and Verilator): every engine keeps 8.00 M matches/s, the longest pause of the searching engine is 146.7 ns and the worst header 314.3 ns, because posts that the searching header cannot take pass it and entries land during its walk; the search itself takes about 65 us
   * - E4
     - Fixed slots, 32 receives for a tag that is never sent fill the window, and every later header of that context deep-searches alone: about 9 M matches/s
     - medium
     - Waiting misses share one streaming pass, each entry going to the oldest waiting miss that matches it; the rate is stated in the interface document
     - ``make model`` (engine-e4-join-during-pass, engine-e4-youngest-takes fail); ``make rate-engine`` rate_standing
     - open: 19.3 M/s on the present engine against 32, where every waiting miss searches alone
   * - E5
     - Fixed slots, a list of 2,048 entries, header H0 takes a window entry and post P1 follows: a full check from the previous iteration's count rejects P1, which a sequential matcher accepts
     - medium
     - While the registered count is within eight of 2,048, a batch holds one event
     - ``make model`` (engine-e5-full-check-from-previous fails); ``test-engine`` full_spacing
     - passed on the present engine, whose batch holds one event above 2,040 entries
   * - E6
     - Review of the first fixed-slot draft: a post taken by a header that is not right behind it, and lane 1's second select without the post columns, either consume a post twice or strand a post and a header
     - high
     - A post taken by any header of its batch needs no place; lane 1's second select drops lane 0's pick from its row and its post columns
     - ``test-engine`` ``batch_post_columns.evt``
     - passed on the present engine and on the draft's RTL; the draft was not kept
   * - E7
     - Same review: a filter read made one cycle before a header is sent for storing is written back as safe after the unsafe mark, and a post then misses that header
     - high
     - A read is unsafe when a store is sent between the read and its result, and the mark wins over a result in the same cycle
     - ``test-engine`` store_race
     - passed on the present engine
   * - E8
     - Same review: the counter sweep after a core reset clears the increment of a header stored during the sweep, and a later post misses it
     - high
     - Counter updates wait until the sweep has ended
     - ``test-engine`` reset_store
     - passed on the present engine
   * - E9
     - Same review: once anything joins the slow-path queue under backlog, one event joins per iteration and the engine falls to about 9 M matches/s; with 32 standing receives the same
     - high
     - Posts that match no waiting header are appended from the loop, several events may join per commit
     - ``make rate-engine`` rate_stale and rate_standing
     - open: the draft reached 36.8 M/s stale and 7.5 M/s standing
   * - E10
     - Same review: first-window headers behind five misses, behind a resume or near a full list wait for the whole slow-path queue (up to 46 us), and offers held to the queue head serve one miss per pass
     - medium
     - Several joins per commit, a resume that passes when it cannot change order, exact near-full and could-overflow conditions
     - ``test-engine`` waiting_latency, r8_latency, resume_waits_in_overflow, pass_near_unexpected_full and pass_near_posted_full; ``test-top`` scenario searchwait
     - open for five misses (18 cycles, one deferral per iteration); behind one waiting event, a resume, overflow and near-full lists the present engine meets the bound or stops as the sequential rules need, and searchwait passes at the pins (README known issue 5)
   * - E11
     - Same review: an entry lost to an unread double-bit error still counts toward the full check, so 2,047 good entries and one lost one reject a post that the reference accepts
     - low
     - A post that finds the list full walks the whole RAM list first and removes every lost entry it meets; it is appended if any was lost
     - ``test-engine`` lost_full, ``test-engine-verilator`` lost_full, and posted_full for the list that is full without a lost entry
     - passed
   * - E12
     - Same review: with one to four entries in RAM behind a full window, a restart of the stream from the head can hold the tail entry against every append, and the loop stops once the append queue is full
     - low
     - An append waits only while the stream's decide step holds the tail entry
     - ``test-engine`` tail_append
     - passed on the present engine
   * - E13
     - Slow-path queue on the present engine, stale-header pattern at the rated load: one post scans, every post behind it is deferred, their headers then miss the window and are deferred for deep searches, and the engine stays in the slow path at about 15 cycles per match (5.6 M matches/s, found by ``test-engine-verilator`` rate_stale)
     - high
     - A waiting post or resume is deferred only while a window hit is queued behind it in the event queue, and stops otherwise; a hit more than seven events behind is not seen and waits for the slow path
     - ``make rate-engine`` rate_stale; ``test-engine`` slow_path_room
     - passed for the rate (37.0 M/s at 7de085c); open for hits far behind waiting posts (README known issue 5)
   * - E14
     - Slow-path queue, 2,040 entries posted, a miss deferred, posts P1 to P9 each deferred, then a header that hits the window: with only the posted entries counted as near full, the hit passes and frees an entry, and all nine posts are appended where a sequential matcher rejects P9 (found by the engine model)
     - high
     - Posts waiting in the slow-path queue count toward near full, and hits and window cancels stop behind waiting events near full
     - ``make model`` (engine-slow-near-full-from-list fails, the design passes); ``test-engine`` pass_near_posted_full
     - passed
   * - E15
     - Slow-path queue, a post that the search unit appends while the refill walker holds the tail entry and a waiting miss holds refill: the append waits for the tail, the append queue fills, the search unit waits for room, and the miss behind it is never served (found by ``test-engine-verilator`` random)
     - high
     - The refill read-ahead is flushed whenever refill is held with appends waiting, as it already was with a full window
     - ``test-engine`` and ``test-engine-verilator`` random; ``test-engine`` tail_append
     - passed
   * - E16
     - Slow-path queue, reading "a pick in an earlier post of the batch" without the empty-RAM condition: full window, receive R of key k in RAM, then a post P and a header of key k in one batch, and the header takes P instead of R (found by the engine model)
     - medium
     - A batch post column is usable only while the RAM list was empty at C0, as before the change, and a header whose pick is a deferred post of its batch stops
     - ``make model`` (engine-slow-batch-post-past-ram and engine-slow-takes-deferred-post fail); ``test-engine`` deferred_post_in_batch
     - passed
   * - E17
     - Review of the slow-path specification: header H_a deferred for a deep search and post P_b with its key stopped behind it; P_b read a zero count on entering the event queue, keeps it while H_a is stored, is appended once the slow path is empty and never meets H_a
     - high
     - No change needed: a header sent to the queue manager marks every queued post's count unsafe, so P_b reads its counter again after H_a is counted and scans; the specification now says so next to the stop
     - ``test-engine`` miss_post_batch and store_race; ``make model`` (engine-slow-e1-post-behind-miss fails, the design passes)
     - passed
   * - E18
     - Same review: a full window with the refill walker holding the RAM tail, then 40 posts and a window hit; if the read-ahead were flushed only while refill is held, the appends would wait for a slot that only the stopped hit could free
     - high
     - No change needed: the read-ahead is flushed whenever appends wait behind the held tail, with a full window as well as with refill held; the specification says both
     - ``test-engine`` tail_append and slow_path_room; ``test-engine-verilator`` random
     - passed
   * - E19
     - Same review, reading "RAM list empty" without the entries that refill has read ahead: a post and a header of one key in one batch while an older entry of that key is read ahead, and the header takes the post
     - high
     - No change needed: entries read ahead stay in the RAM list, and its count, until they land; the specification says so
     - ``test-engine`` batch_posts and ``batch_post_columns.evt``
     - passed
   * - E20
     - Same review: one context with each receive posted two or more events ahead of its header sends posts to the RAM list at one per iteration, so headers miss their posts in flight and the rate could fall to about 22.5 M matches/s
     - medium
     - Two posts of a batch go to the RAM append queue, the second one a cycle after the commit. While the RAM list is empty and at most five entries are posted, both go to the window instead, the second one on the edge after the commit, and the next batch is loaded a cycle later
     - ``make rate-engine`` rate_lead_2 to rate_lead_64
     - passed: 36.0 M matches/s with receives posted 2 to 6 events ahead (15.0, 19.7, 22.5, 31.5 and 37.5 before the window places) and 41.2 with 8, 32 and 64. The limit was four at first, which held receives posted five ahead to 31.5 M matches/s at the pins (3780330)
   * - E21
     - Same review: a first-window header behind a burst of N posts into a non-empty RAM list waits about 3N + 3 cycles, and behind a miss that waits for refill to fill a window with room about 38 cycles; the arrival envelope counts appended posts as free
     - medium
     - Two posts per batch into RAM (row E20) shortened it; the envelope in the interface document does not yet count posts into RAM
     - ``test-engine`` post_burst_latency
     - open: 12, 16 and 24 cycles behind 4, 8 and 16 posts (16, 28 and 52 before), 54 cycles behind a miss that waits for refill (README known issue 5)
   * - E22
     - Same review: a pointer error that loses more than 32 entries leaves their RAM slots out of use until a core reset, so the list can run out of slots below 2,048 posted entries, where no outcome is specified
     - low
     - None yet; such a loss is reported on the error output and in the error log, and the ASIC is expected to reset the core
     - none
     - open
   * - E23
     - Review of the lone-search landing: header H0 that matches nothing, H1 that takes window entry 1 and H2 whose receive is the RAM head in one batch; H2 is stopped, and in its next C0 the search unit has not yet started H0's walk, so refill reads as held and H2 is deferred behind the whole search; likewise when H0 waits behind a post's scan
     - high
     - A walker that goes from the commit straight into the idle search unit is lone from that edge, and one walker waiting with the search unit idle counts as lone for the miss rule, so H2 stops instead of being deferred. A walker behind another search is not lone, and that case stays open
     - ``test-top`` scenario refillsearch (the three headers back to back); ``test-engine`` lone_search
     - passed for the batch case; open behind a scan (README known issue 5)
   * - E24
     - Same review: the walk passes E1 and E2, finds E3 lost and unlinks it, a window hit then makes it stop and land E1, and it resumes from E2's pointer as read, which names E3: a second type 7, a slot freed twice and the real match E100 skipped
     - high
     - When the walk removes a lost entry right behind the last passed one, the kept pointer becomes the lost entry's next pointer, and a lost tail makes the passed entry the tail, behind which the walk never resumes
     - ``test-engine`` lone_search
     - passed
   * - E25
     - Same review: batch P1 (any source and tag, deferred because the searching header could take it), P2 that the header cannot take, then a window hit; P2 passes and is appended ahead of P1, and a later header takes P2 where a sequential matcher gives it P1
     - high
     - A post passes the searching header only when no earlier position of its batch is deferred
     - ``test-engine`` lone_search
     - passed
   * - E26
     - Same review: the exception for the walker was worded for "its kind", so a waiting cancel behind a walking header would not stop the landing, a hit would take the entry that the cancel names, and the cancel would miss
     - low
     - The exception is worded as no other header or cancel waiting, as the landing section states
     - ``test-engine`` lone_search
     - passed


The link model also showed that a window of half the sequence space is already safe, so the eighth chosen for R1 has a margin of four. The engine model found three rules that the plan left open, and each is now in the specification: a window hit waits during a deep search while the unexpected list is full, a header in overflow waits while any search is pending, and a scan decides whether the posted list is full from the count at its launch.
