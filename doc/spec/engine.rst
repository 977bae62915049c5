Match engine
------------

Sequential rules
~~~~~~~~~~~~~~~~

The engine must give exactly the results of the following sequential matcher, which reads the engine's events one at a time in link order. The reference models in the testbenches implement these rules and nothing else.

The posted list holds receives in post order, at most 2,048. The unexpected list holds headers in arrival order, at most 1,024 on chip plus the spill ring (32,768 records) once the SRAM path is built. Each engine also has two flags, overflow and post reject, both clear after a core reset.

.. table:: Sequential rules

   =========  ===================================================================================
   Event      Result
   =========  ===================================================================================
   Header     In overflow, type 6. Otherwise the first posted entry that matches is removed and
              type 1 is returned. With no match the header is appended to the unexpected list.
              With no room there, type 6 is returned and overflow is set.
   Post       In post reject, type 5. Otherwise the first unexpected header that matches is
              removed and type 2 is returned. With no match the post is appended to the posted
              list. With the list full, type 5 is returned and post reject is set.
   Cancel     The posted entry with the same context and handle is removed and type 3 is returned,
              or type 4 when there is none. Cancels are served in overflow and in post reject.
   Resume     Both flags are cleared and type 8 is returned.
   =========  ===================================================================================

Post reject persists until a resume for the same reason as overflow. Take post P1 rejected with the list full, then header H0 that frees an entry, then post P2 with the same key as P1, then header H1 that matches both. If P2 were accepted, H1 would take P2 although P1 was posted first. With the flag set, P2 is rejected as well, H1 becomes unexpected, and when the ASIC resends P1 and then P2 after its resume, P1 takes H1 from the unexpected list. The ASIC resends rejected posts and overflowed headers in their original order, ahead of newer events of that engine.

A posted entry that is lost to an uncorrectable ECC error is removed when it is read and reported with type 7 (handle as read, status 2). The reference model treats such an entry as never posted and expects exactly one type 7 completion for it.

Window and batch loop
~~~~~~~~~~~~~~~~~~~~~

The posted list is split in two parts. The window holds the oldest entries, up to 32, in registers. The rest of the list is a singly linked list in block RAM, in post order, with a free list for its unused slots. Every window entry is older than every RAM entry. Window slots can hold holes after removals, and the window keeps its entries in slot order, so the lowest matching slot is the oldest match. Holes are closed by shifting entries down by one slot per cycle. Refill moves the head of the RAM list into the window's top.

The loop runs iterations of four core cycles, or five when a commit puts two posts into the window. An iteration takes a batch of up to four events from the head of the input FIFO, in link order. A cancel is a batch of its own, and every other position holds a header, a post or a resume. The loop then does the following:

#. Compare each header of the batch with the 32 window slots and with each post earlier in the same batch. That is a 4 x 36 match matrix. A batch post column is usable only while the RAM list is empty, because otherwise RAM entries lie between the window and the batch posts.
#. Select the match of each header. Header 0 takes its first match. Header 1 takes its first match other than the pick of header 0. Headers 2 and 3 take their first match and lose if it equals an earlier pick.
#. Commit the longest prefix of the batch whose events keep their results. Winning headers remove their entries and return type 1. Posts are appended to the window top when the RAM list is empty and the window has room, otherwise to the RAM list tail.
#. The first event that did not commit, and every event after it, is taken again in the next batch against the entries that remain.

An event that needs more than the loop is deferred to the slow-path queue (see Slow-path queue). A header with no match while the RAM list is not empty needs a deep search, a post whose counting filter is not zero needs a scan of the unexpected list, and a cancel that misses the window needs a search by handle. A deferred event leaves the batch like a committed one and does not cut it, so a window hit behind it commits in the same iteration. A header with no match and an empty RAM list is appended to the unexpected list, and a post later in the same batch is cut off so that it sees the new header.

With a batch of two headers and two posts in four cycles, one engine takes 45 M matches/s. The requirement is 32 M/s for a single context with each receive posted before its header. Headers with the same key and an older posted receive each commit at least two per iteration, because header 1 excludes header 0's pick, which is also 45 M/s.

Ports
~~~~~

The engine is the module ``tm_engine`` with a parameter ``ENGINE`` (0 to 3), which it writes into the engine field of every completion. It runs on the core clock and has the synchronous reset ``rst``.

.. table:: Engine ports

   ========================  ======  =========  ======================================================
   Signal                    Width   Direction  Use
   ========================  ======  =========  ======================================================
   ``clk``, ``rst``          1       in         core clock and reset
   ``event_valid``           1       in         event from the dispatcher
   ``event_ready``           1       out        low while the input FIFO is full or ``rst`` is high
   ``event_type``            3       in         1 header, 2 post, 3 cancel, 4 resume
   ``event_record``          128     in         the record as received
   ``completion_valid``      1       out        completion to the arbiter
   ``completion_ready``      1       in
   ``completion``            64      out        see Completions
   ``spill_request_*``       ..      out        spill interface, ``spill_request_valid`` held low
   ``spill_response_*``      ..      in         spill interface, ignored
   ``inject_single``         1       in         pulse, flip bit 97 of the next entry written to RAM
   ``inject_double``         1       in         pulse, flip bits 97 and 96 of the next entry written to RAM
   ``overflow``              1       out        the overflow flag
   ``post_reject``           1       out        the post reject flag
   ``posted_count``          12      out        live posted entries, window and RAM
   ``unexpected_count``      16      out        stored unexpected headers
   ``event_pulses``          8       out        one-cycle pulses, see below
   ========================  ======  =========  ======================================================

The spill signals have the widths of the spill interface in Internal interfaces. An event with a type other than 1 to 4 is taken from the input FIFO and dropped without a completion, because the dispatcher never sends one. The input FIFO holds 512 events and the output FIFO 512 completions, both in block RAM, and both pass a word straight through to their output register when they are empty. A header that finds the input FIFO empty skips even that register and is written into the event queue from the event port, because a header needs no filter lookup. Posts, cancels and resumes always pass the FIFO register, where the post's filter index is hashed. An injection pulse arms a flag that stays set until the next post is committed to the RAM append queue, and that post's entry is written with the flip. The flag is taken at the commit rather than at the RAM write, so a pulse never lands on a post that was already on its way to RAM. Posts that go to the window top do not take the flag. When both pulses arrive before that commit, the double error is injected.

.. table:: Event pulses

   ===  ====================================================================================
   Bit  Pulse
   ===  ====================================================================================
   0    a header took a posted receive (one per type 1 completion)
   1    a post took a stored header (one per type 2 completion)
   2    a header was stored in the unexpected list
   3    a header was returned with type 6
   4    a post was returned with type 5
   5    a single-bit error was corrected in a posted entry, a next pointer, a free-list entry
        or a stored header
   6    a posted entry was lost to a double-bit error (one per type 7 completion for an entry)
   7    a next pointer, a free-list entry or a stored header was lost to a double-bit error
   ===  ====================================================================================

A corrected error is counted each time the entry is used, which is when it lands in the window, when a search compares it, when a scan compares a stored header, or when the slot of a free-list entry is taken. An entry with a single error that a search passes twice is therefore counted twice. Errors are not written back.

Modules
~~~~~~~

``tm_engine`` wires the units of one engine together. Apart from the wiring it holds only the two flags, the event pulses, the header on its way to the queue manager and the registered window room that the search unit's landing reads. Each unit is a module of its own in ``rtl/engine``.

.. table:: Modules of one engine

   ======================  ==========================================================================
   Module                  Contents
   ======================  ==========================================================================
   ``tm_event_queue``      input FIFO and filter hash, the 8-entry event queue with its match rows,
                           filter lookups and rechecks, and the batch registers
   ``tm_batch_loop``       the loop stages C0 to C3, from the match rows of a batch to the commit
                           commands and the completion records
   ``tm_completion_path``  completion buffer, drain and output FIFO
   ``tm_post_path``        append queue in front of the posted list, and the posted count
   ``tm_match_window``     the 32 window slots with compaction, the compare array and the read ports
   ``tm_linked_list``      the posted list in RAM, with its free list and walker
   ``tm_queue_manager``    the unexpected list on chip and in the spill ring, with the counting filters
   ``tm_engine_search``    search unit, slow-path queue, side entry and refill
   ======================  ==========================================================================

Loop stages
~~~~~~~~~~~

An iteration takes four core cycles. The batch registers are loaded on the edge that ends the previous iteration, so the next batch always sees the committed window. A commit that puts two posts into the window lands the second one on the following edge, and the next batch is loaded on that edge instead, so that iteration takes five cycles and the next C0 sees both posts.

.. table:: Loop stages

   =====  ========  ==================================================================================
   Cycle  Stage     Work
   =====  ========  ==================================================================================
   C0     compare   The match rows of the four batch positions are read from the event queue, with
                    slot 31 from its live compare with the queue keys (see Compare array), the posts
                    earlier in the batch are compared with them, and the rows are registered. The
                    search state, the RAM list state and both flags are sampled for the whole
                    iteration.
   C1     select    The first and second match of every row are found and registered, together with
                    the pairwise compares of the picks and whether the second header's first match
                    is the first header's.
   C2     resolve   The second header takes its second match when its first equals the first header's
                    pick. The other headers lose when their pick equals an earlier one. Every position
                    gets its outcome, posts get their places, and the longest committing prefix is
                    found and registered. The handles of the picks of positions 0 and 1 are read.
   C3     commit    The commit is decoded from the registered outcomes. The handles of the picks of
                    positions 2 and 3 are read. Picked slots are cleared, the appended posts go to
                    the window or the RAM append queue, completions go to the completion buffer (see
                    Latency), an event is deferred, a header is sent to the queue manager, the flags
                    are updated and the next batch is loaded.
   =====  ========  ==================================================================================

The window moves during an iteration, because compaction shifts it every cycle and refill lands entries at its top. Every register that holds one bit per slot (the match rows and the picks) shifts with it, so a pick always names the slot where its entry is now. A refill, or a post that the search unit appends into the window, may land on the edges that end C0 and C1, and on the edge that ends C3 unless a header or cancel is deferred there. A header or cancel that misses the window while an entry has landed since C0 is replayed instead of being deferred, because the entry it did not see was the head of the RAM list. This is how the engine meets fault R5 of the design review without holding refill for every batch. A miss also waits while the window had room at C0, so that refill can bring the RAM head in first. Without that wait a run of misses behind a few posts in RAM starts one deep search per header, each of which restarts refill from the head, and an engine at the top level stored its unexpected headers one every 20 cycles. The wait always ends, because with no header or cancel waiting or searching and room in the window, refill lands entries until the window is full or the RAM list is empty. While one does wait, refill is held, and a later miss is deferred at once, because its search covers the RAM list from the head.

A batch holds up to four events from the head of the event queue, which is an 8-entry buffer behind the input FIFO. A cancel is always a batch of its own, because the window compares by handle in position 0 only. A resume compares nothing and may take any position.

Every position gets one of four outcomes: commit, defer, end (commit, and cut everything after it) or stop (cut it and everything after it). In the table, waiting means that the slow-path queue holds an event or the search unit is busy, both sampled in C0, or that an earlier position of the batch was deferred. Near full means more than 2,040 entries posted, or posted entries and posts waiting in the slow-path queue together more than 2,040. Short of room means fewer than 528 free places in the unexpected list, on chip and in the ring.

.. table:: Outcome of one position

   =====================================================  ==========================================
   Event and condition                                    Outcome
   =====================================================  ==========================================
   header, waiting, and one of: overflow set, short of    stop, even on a window hit
   room, near full
   header, overflow set, not waiting                      commit, type 6
   header, pick in the window or in an earlier post,      commit, type 1
   no conflict
   header, pick lost to an earlier header, or its pick    stop
   is a post of the batch that was deferred
   header, no match, waiting                              defer (stop if an entry landed since C0, or
                                                          if the window had room at C0 while refill
                                                          was free and the RAM list not empty)
   header, no match, RAM list not empty                   defer (stop if the window had room at C0 or
                                                          an entry landed since C0)
   header, no match, RAM list empty, room for it          end, stored in the unexpected list (stop
                                                          while the last stored header waits)
   header, no match, RAM list empty, no room              end, type 6, overflow set
   post, waiting                                          defer (stop unless a window hit waits
                                                          behind it in the event queue)
   post, post reject set                                  commit, type 5
   post, filter count unsafe, the unexpected list not     stop, until the count is read again
   empty, and no header behind it in the batch
   post, filter count not zero or unsafe, and the         defer, for a scan
   unexpected list not empty
   post, posted list full                                 defer, for the purge walk
   post, no place left in this batch                      stop
   post, otherwise                                        commit, appended or taken by a later header
   cancel, waiting and near full                          stop
   cancel, hit in the window                              end, type 3
   cancel, miss, waiting or RAM list not empty            defer, with the stops of a header miss
   cancel, miss, RAM list empty                           end, type 4
   resume, waiting                                        defer (stop unless a window hit waits
                                                          behind it in the event queue)
   resume, not waiting                                    end, type 8, both flags cleared
   =====================================================  ==========================================

One position per batch may be deferred, because the slow-path queue has one write port, and a second one stops. A post behind a deferred position is therefore stopped and deferred in a later iteration, in order, which is the fix of review row E1. A post that stops behind a deferred header keeps no stale count, because a header sent to the queue manager marks the count of every queued post unsafe, and the post reads it again (review row E17). The loop defers only while at least 12 places of the queue are free. The RAM list counts as not empty while the append queue holds entries.

A batch has two places for posts that stay in the list. A post that a header of the batch takes needs no place, and a post that would need a third place ends the batch and is taken again in the next iteration. C2 marks the posts that stay and registers the RAM list state and the posted count with them, so C3 places the posts from registers. While the RAM list is empty in C2, the first post goes to the window top if the window has room, and the second one goes there too if at most five entries are posted. A post that finds no window place goes to the RAM append queue, so both do while the RAM list is not empty. The window takes one entry per cycle at its top, so the second window post lands on the edge after the commit, and the next batch is loaded a cycle later. Refill and the search unit insert nothing on that edge, so the two posts stay in list order at the end of the window. The append queue has one write port, which keeps it in distributed RAM, so when both places of a commit are in the queue the second post is written in the cycle after the commit from a register of its own, a cycle in which the search unit never appends. The queue writes one entry per cycle to the RAM list.

The window places matter for receives posted shortly before their headers. A post sent to the RAM list lands in the window on the fifth edge after its commit at the earliest (RAM write, walker read, check, read-ahead buffer, landing), which is the edge that ends the C0 of the batch after next, one edge too late for its compare. Take each receive posted two events before its header, in batches of header, post, header, post. Every header needs a post of the previous batch. With one window place, the second post of each batch went to RAM, every later post followed it there because the RAM list was no longer empty, and the second header of a batch missed its receive in flight and was taken again one or two iterations later, at 15.0 M matches/s. With each receive posted four events ahead, every batch was repeated once because its first receive landed just after its C0, at 22.5 M/s. With both posts in the window, both run at two matches per five-cycle iteration, 36 M/s.

The limit of five for the second window place comes from counting entries. With two headers per batch, a batch and the two batches after it take the six oldest entries, and the first post of a batch that finds n entries posted is entry n + 1. So while at most five entries are posted, that post can be needed in the batch after next, before the RAM path lands it. With six or more the RAM path is in time at four cycles per iteration, and the fifth cycle would only cost rate. The count that a batch sees depends on where the batches are cut, not only on how far ahead the receives are posted. With each receive posted five events ahead, a batch that begins with a post finds four entries posted and one that begins with a header finds five. The engine testbench at full input rate cuts only batches of the first kind, but the paced events of the rated load at the pins give both kinds. With a limit of four, a batch of the second kind sent its second post to the RAM list and every later post followed it there. The header two batches on then missed its receive by one edge and was taken again, and the engine fell behind the load at 31.5 M matches/s. With each receive posted six events ahead, a batch that begins with a post finds five entries and takes the window at 36.0 M/s, where the RAM path gave 37.5 M/s in the engine testbench. A constant limit cannot tell these two cases apart, and both stay above the rated 32 M/s.

The RAM list state is taken in C2 rather than C0, so that a post goes to the window when the last RAM entry lands during its iteration, and traffic that fell into the RAM path finds its way back.

A batch holds one event while more than 2,040 entries are posted, so the check for a full list is exact. The loop commits only when the completion buffer will be empty by the commit edge, no search completion is waiting, the output FIFO has 16 free places and the append queue holds at most six entries. Otherwise the iteration is repeated.

Slow-path queue
~~~~~~~~~~~~~~~

The slow-path queue holds deferred events in event order. It is a block-RAM FIFO of 512 entries of 142 bits (kind, wildcards, filter index, key, handle and descriptor) that passes a word straight through when it is empty. The search unit takes its head whenever it is idle and no stored header waits for the queue manager, and returns the completion of every deferred event itself. Completions of deferred events can therefore follow completions of later window hits.

.. table:: Search unit, per deferred event

   ========  ==============================================================================================
   Event     Work
   ========  ==============================================================================================
   header    type 6 at once while overflow is set. Otherwise a deep search of the RAM list from its head.
             A match returns type 1 and removes the entry, and no match stores the header, or returns
             type 6 and sets overflow when the unexpected list is full.
   post      type 5 at once while post reject is set. A post whose count was not zero when it entered the
             event queue starts a scan of the unexpected list at once, which returns type 2 on a hit and
             otherwise appends the post (the purge walk at a full list). A post whose count was zero may
             have been overtaken by a header stored from the slow path, so its count is read again through
             the lookup port once no header is on its way to the queue manager. A zero count then appends
             the post, or starts the purge walk at a full list, and any other count starts the scan.
   cancel    a search of the RAM list by context and handle, type 3 or type 4.
   resume    type 8, both flags cleared.
   ========  ==============================================================================================

A window hit can pass a waiting event because it cannot change that event's outcome. A waiting header or cancel missed every window entry, and refill is held from the commit edge that deferred it until its own search ends, so it can only take an entry beyond the window. Refill is held for as long as any header or cancel is in the queue. The one exception is the header or cancel that the search unit is walking for while no other header or cancel waits. Entries that its walk has passed cannot be its own, so they land during the walk (see Landing during a lone search). A waiting post lands behind every window entry. A post that the search unit appends goes into the window only while the RAM list is empty, the window has room, no header or cancel waits in the queue and the loop is outside C2, the commit edge and the cycle in which a second window post of the loop lands. Otherwise it goes to the RAM list tail, where the deep search of a header behind it finds it. A waiting resume matters only in overflow, where every header stops. The stops in the table cover the two cases in which a passing hit would change a waiting event: a waiting header that overflows the unexpected list, after which the hit must return type 6, and a waiting post that a full list rejects, which a hit must not save by freeing an entry first.

A post that arrives while the only event in the slow path is a header under deep search is appended at once, as if nothing waited, when that header cannot take it, no earlier position of its batch is deferred, post reject is clear and the RAM list held at least 16 entries in C0. In post reject such a post would return type 5 at once, ahead of the type 6 that the searching header returns if the unexpected list is full, which the engine model found. With a shorter list the search ends within a few cycles, and a post put into RAM behind it would send its own header to a deep search too. With 32 receives standing in the window and alternating posts and headers (review row E4), passing posts on a list of one or two entries took the rate from 19.3 to 7.5 M matches/s. The loop compares each post of the batch in C0 with the search registers, using the post's wildcards, and registers the result with the search state. Such a post goes behind every entry that the header's walk has still to read, and the walk passes it. A sequential matcher gives the same result, because the header came first and does not match the post. A post that the header could take waits as before, and so does every post while a cancel search runs, because a later post may reuse the handle of a receive that the cancel missed.

A post or resume that waits is deferred only while a window hit waits behind it in the event queue, and otherwise it stops until the slow path is empty. The event queue keeps a match row for every entry, so the engine knows which queued headers hit the window. Without this rule, a post that scans at the rated load sends every post behind it through the search unit, their headers then miss the window and need deep searches, and the engine stays in the slow path at about 15 cycles per match. The stale-header pattern fell to 5.6 M matches/s that way. Headers and cancels that miss are always deferred. A window hit more than seven events behind a waiting post or resume is therefore not seen, and it waits for the slow path (see Latency).

Take receive R5 (tag 5) in the window, header H1 that misses the window and is deferred for a deep search, then a cancel of R5, then header H2 with tag 5. The cancel removes R5 from the window while H1 searches, and H2 then misses R5, exactly as in the sequential order.

Take 2,040 posted entries with the window full, header W that misses everywhere, then posts P1 to P9 and header H that hits the window, each post arriving while H is within seven events of it. W is deferred, and each post is deferred in an iteration of its own. Counting only the posted entries, H would pass them and free an entry, and all nine posts would be appended, where a sequential matcher rejects P9. With the waiting posts counted, H stops until the slow path is empty.

The outcomes follow the engine loop model (see Models). A scan decides between type 5 and appending its post from the posted count at the time it started, because no window hit passes a waiting post while the list is near full.

A post that finds the list full is not rejected at once. The list may hold entries with a double-bit error that no read has found yet, and the sequential rules treat such an entry as never posted. So the post is deferred for a purge walk, a deep search that matches nothing and walks the whole RAM list, removing every lost entry it meets with its type 7 completion. A scan that finds no stored header while its post saw a full list goes on into the same walk. If the walk, or refill during the scan, removed at least one lost entry, the post is appended. Otherwise it returns type 5 and sets post reject. Window entries are never lost, because refill drops a lost entry instead of landing it. The walk costs about one cycle per RAM entry, 2,016 cycles at a full list, and it happens once per full list, since post reject then holds every later post until a resume. For example, take 2,047 good entries and one whose next read will find two flipped bits, then a post. The walk removes the lost entry and sends its type 7 completion, and the post is appended as the 2,048th entry.

A post reads its filter counter when it enters the event queue (see Unexpected-queue manager). When no header is stored and none is on its way to the queue manager, the count is not used, because no header can match. This matters after a reset, while the counters are being cleared.

A count that was unsafe when it was read is read again. The engine visits the event queue entries in turn, one per cycle, and when it finds a post with an unsafe count while no header is on its way and no counter update is queued or in progress, it reads that post's counter through the lookup port in a cycle when no new post needs it. The counters are read at the lookup index in every cycle, so the index is chosen without the ready and safety terms that every lookup shares. The result comes two cycles after the read, and it is dropped when a header is taken by the queue manager or the post's queue slot is filled again in between. A post in a batch with an unsafe count stops instead of scanning and is taken again once the second read is in. It scans at once when a header follows it in the batch, because that header may hit the window, and a window hit must not wait behind the post (fault R8 of the design review). Without this, every post that arrives while a burst of headers is being stored would scan the whole unexpected list. Take 1,000 stored headers and two posts in another context that arrived during the burst. Each scan takes about 1,000 cycles, and the second read saves the scan of every post whose count is in fact zero.

A header that is stored waits in the search registers until the queue manager takes it. A store and a search launch both end the prefix, and no search can be pending or start while a header waits, so the two never need the registers at once. The descriptor and id of a header or a launched event are read from the event queue at the commit, because the batch stays in the queue until its commit advances the head. For the same reason the ids of positions 1 to 3, which are first needed at the commit, are read through one port in C0, C1 and C2, one position per stage, and that port reads the ending event's id in C3. The other batch fields are registered at the batch load.

The window has two read ports for the handle and corrected flag of a pick. Positions 0 and 1 use them in C2, where their picks are already known from the matches registered in C1, and positions 2 and 3 use them in C3. No entry leaves the window before the commit edge, so the reads of C2 still hold there. Removed slots keep their entries until the slot above moves in, so the slots are dropped on the commit edge itself.

Compare array
~~~~~~~~~~~~~

The result of the compare in C0 depends only on the batch keys and the window, and both change slowly. An event enters the event queue at most once per cycle, an entry enters the window only at slot 31, and otherwise the window only shifts down or clears valid bits. So every event queue entry keeps its own match row against window slots 0 to 30, and C0 reads the rows of the four batch positions instead of comparing the batch with the whole window. The batch still sees all 32 slots at once in C0, exactly as a compare there would, and the loop is unchanged.

The rows are kept in three parts:

#. Arrival compare. The key, handle and cancel flag of an event written into the queue are also registered, and in the next cycle they are compared with slots 0 to 30 (31 compares). The result, moved by that cycle's compaction, becomes the row of the new entry.
#. Slot 31 is compared live in every cycle with flip-flop copies of the eight queue keys (8 compares). A row's bit 30 takes the live queue compare when slot 31 shifts down, so an entry landing at the top is in every row from the cycle after it lands. C0 takes bit 31 of each batch row from the live compare of the position's queue slot, so a C0 sees an entry in the same cycle that it lands at the top.
#. Every cycle, bit i of every row takes bit i + 1 where slot i shifts, like the slots do. A removal clears only the valid bit, so the rows are masked with the valid bits when C0 reads them.

An event written at one edge is loaded into a batch at the next edge at the earliest, so its C0 comes one cycle after its arrival compare, and its row is ready. C0 reads each row by the queue slot that its batch position was loaded from. Every compare can take a cancel (context and handle), because any queue entry can be a cancel. The engine testbench checks at every C0 that the rows of the valid batch positions equal a direct compare of the batch keys with the window.

Each compare is built from LUT4 cells placed by hand in ``tm_key_compare``. A LUT4 compares two bits of the slot with two bits of the key, 36 of them cover the 72-bit key, and a tree of four-input ANDs gathers them by field. The wildcards enter only at the field level, where one LUT4 takes three source groups and the any-source bit, and the last LUT4 takes the tag result with the any-tag bit.

.. table:: LUT4 cells of one compare

   ===================  ==============  ===================
   Part                 Without cancel  With cancel
   ===================  ==============  ===================
   two-bit equalities   36              48
   four-input ANDs      10              13
   field and result     3               6
   total                49              67
   ===================  ==============  ===================

A compare with cancel adds 12 equalities of the handle, and a cancel forces the source and tag fields to match and requires the handle. The engine has 39 compares, all with cancel (2,613 LUT4 cells), against 128 compares (6,848 LUT4 cells) when the batch was compared with the window in C0. Each row costs about two LUT4 cells per bit to move, and the C0 read of four rows from eight about four and a half per bit. In synthesis the engine went from 14,498 to 11,706 LUT4 cells and from 6,368 to 7,503 flip-flops (commit 8f7cdc9). The 288 batch key bits, each fanned out to 32 slots, were the densest wiring of the device, and they are now 72 arrival bits fanned out to 31 slots.

The compares were carry chains before, 22 carry cells per compare. That saved 704 logic cells per engine, but an engine on carry chains needed an hour of routing alone and four of them did not route in the device (run record Fourth full-device place and route). In a carry cell every input of both LUT4s is a distinct signal from outside the tile, and the router may not swap them, so the tiles of the array run out of input wires. The LUT4 cells of the trees take their inputs from the cells next to them, and the router may permute the inputs of every LUT4.

The handle and corrected flag of a pick are read with one carry chain per bit, whose halves each take two slots and carry the NOR of their selected bits. These 50 chains are a small part of the array.

Simulation uses the expression that each compare and chain stands for. The engine's compare check proves, with the vendor cell models, that every shape in use equals its expression.

Posted list in RAM
~~~~~~~~~~~~~~~~~~

The RAM list stores each entry in its RAM layout with 8 check bits (12 block RAMs of 2,048 x 9), its next pointer with 5 check bits (2 block RAMs) and a free list of slot numbers with 5 check bits each (2 block RAMs). Slots that were never used are handed out from a counter first, so the free list needs no setup after reset.

The free list is a FIFO of coded slot numbers. Its head is decoded into a spare register that holds the corrected slot number and flags for a single and a double error, and the spare is refilled from the FIFO in the cycle it is used. So an append's ready, its slot number and the discard of a bad free entry all come from flip-flops, and the decoder only drives the spare. A slot freed while the FIFO is empty goes straight into the spare, because its code was made in that cycle and cannot hold an error. A slot freed at full can therefore be taken in the next cycle, when the count shows room. A free entry with a single error is corrected and counted (event pulse 5) when its slot is taken. One with a double error is dropped, its slot stays out of use until the next core reset and event pulse 7 is given. The queue manager's list on chip is the same module with 1,024 slots. There a dropped free entry is reported on the queue manager's ``ecc_double`` and a corrected one on its ``ecc_single``, so they reach event pulses 7 and 5 as the posted list's do. The list's own testbench flips bits in the free FIFO's RAM to check both cases, and checks that a slot freed at full can be taken in the next cycle. The queue manager's testbench flips one bit of a free entry and checks that the slot is taken with its corrected number and counted once.

One walker reads the list from the head, one entry per cycle. It sends the raw next pointer straight from the RAM output back to the RAM address and checks the pointer a cycle later. When that check finds a single error, the read behind the faulty pointer is dropped and the walk goes on from the corrected pointer. Refill owns the walker while no deep search or cancel search runs, and then keeps up to four entries read ahead of the window. A deep search or a cancel search flushes those, waits until the append queue is empty and starts again at the head. The tail's own pointer is never read as a link, and an append waits while the walker holds the tail entry, because its pointer is about to change.

A walk can also resume behind an entry instead of starting at the head. With ``walk_start`` the caller raises ``walk_resume`` and gives ``resume_skip``, the number of entries at the head that the walk leaves out, and ``resume_cursor``, the corrected next pointer of the last of them. The walk then reads from ``resume_cursor`` and stops after the list's count less ``resume_skip`` entries, so appends made during the walk are read as in a walk from the head. The count is that of the RAM list alone, without the append queue, so the walk never follows a tail pointer that is not yet written. A ``resume_skip`` of zero starts at the head. Items read ahead before the new start are dropped, as at every start. The caller must not give as ``resume_cursor`` the pointer of an entry that was the tail when it was read.

A next pointer with an uncorrectable error ends the list at that entry. The entries behind it are lost, ``posted_count`` drops by their number, their slots stay out of use until the next core reset, and event pulse 7 is given. Their receives never complete. The engine testbench reaches this case only by flipping two bits of a pointer in the list's RAM (test append_during_removal), and the list's own testbench covers it as well.

Latency
~~~~~~~

A header that hits the window with the engine idle gives ``completion_valid`` 6 cycles after ``event_valid`` and ``event_ready`` were both high. The six clock edges are the write into the event queue, the batch load and the four loop stages. The edge that ends C3 writes the completion into the output FIFO, which is empty and passes it to its output register.

Two bypasses outside the loop give these figures, and each starts and ends at registers:

* A header that finds the input FIFO empty, with room in the event queue, is written into the queue from the event port. The path runs from the dispatcher's output register to the queue entries, with a two-way select in front of them, and the same test keeps the header out of the input FIFO. The queue is filled outside the loop, so no loop path changes.
* At the commit, the completion of position 0 goes straight into the output FIFO when the completion buffer and the side entry are empty. Its record comes from registers (the C2 read of its pick, the decided outcome and the batch registers) through the same logic that fills the completion buffer, and it ends at the output FIFO's RAM or output register. The other positions go to the completion buffer as before and follow it in position order.

The batch is still loaded from the event queue, because loading it from the event port as well would put a select on the load path that ends C3. A window hit behind waiting events commits in the iteration that defers the event in front of it. The bound for such a hit is 11 cycles from acceptance, six idle cycles and one iteration plus one cycle when it follows an event through the input FIFO register. The engine testbench measures 9 cycles behind a deep search, 10 behind a second miss or a cancel that misses the window, 9 behind a waiting post or a resume, and 12 in one arrival phase behind an unexpected-list scan.

The bound is not met in these cases, which stay listed as known issues. Each iteration defers one event, so a hit behind five misses takes 18 cycles. A hit more than seven events behind a waiting post or resume is not seen in the event queue and waits for the slow path. A hit behind a post that must scan the unexpected list, while headers of another context that each need a deep search are still being stored, waits until every one of them is stored after its own walk of the RAM list (260,821 cycles behind 960 such headers in test waiting_latency). A header that follows a post through the input FIFO register can reach the event queue just after a batch load and take 12 cycles. A header whose receive becomes one of the first 32 live entries during a lone search waits for its entry to land (see Landing during a lone search). Test refill_during_search measures 14 and 17 cycles right behind the hit that freed the slot and 10 and 6 cycles once that hit has completed, and it requires only that the header completes before the search. At the pins the same case is within 400 ns (scenario refillsearch, 373.7 ns). While a second header or cancel waits, refill is held, so a header whose receive becomes one of the first 32 live entries then waits for the searches.

Rates by construction
~~~~~~~~~~~~~~~~~~~~~

An iteration takes four cycles whatever its size, or five with two posts into the window, so one engine takes at most one event per cycle. Alternating posts and headers in one context, each receive posted before its header, give batches of two pairs in which every header takes the post before it through the batch post column. That is two matches per iteration, 45 M matches/s at 90 MHz, against the rated 32 M. A stream of headers with the same key commits exactly two headers per iteration, because header 1 excludes the pick of header 0 and headers 2 and 3 then lose to it. Refill lands up to three entries per iteration while no header or cancel waits or searches, so the window stays full in that stream. Posts that stay in the list are taken at two per iteration at most, 45 M posts/s into RAM and 36 M posts/s into the window. A receive posted two to five events before its header comes through the window, at two matches per five-cycle iteration, 36 M matches/s. One posted six events ahead does too when its batches begin with a post, and one posted further ahead comes through the RAM list in time (see Loop stages).

The engine testbench measured these figures in Icarus with the engine at full input rate:

.. table:: Measured rates

   ============================================  ====================  ==============
   Traffic                                       Matches per cycle     At 90 MHz
   ============================================  ====================  ==============
   alternating post and header, one context      0.457                 41.2 M/s
   the same with 8 stale unexpected headers      0.417                 37.6 M/s
   headers with one key, receives posted first   0.496                 44.6 M/s
   ============================================  ====================  ==============

Searches beside the loop
~~~~~~~~~~~~~~~~~~~~~~~~

The search unit runs one search at a time. It is the module ``tm_engine_search``, which holds the slow-path queue and the side entry for completions and drives the walker of the RAM list for both searches and refill. The batch loop is in ``tm_batch_loop``. A deep search starts at the head of the RAM list, which is the entry after the window's last entry, and window refill is held until it ends. A scan of the unexpected list and the filter read of a deferred post leave refill running, unless a header or cancel waits in the slow-path queue. A scan's result comes from the queue manager's registers with ``scan_done`` (``scan_hit``, ``scan_sequence`` and ``scan_corrected``), and the search unit registers it again for its type 2 completion, whose status is 1 when ``scan_corrected`` is set (see Unexpected-queue manager, Sequencer). A header that the queue manager drops for an uncorrectable error is held in a register of the search unit until the side entry is free, and it takes the side entry ahead of the walk, the search results and refill. The queue manager's request thus reaches the walk from a register. Slot 31 of the window takes the inserted entry whenever it is open, and only its valid bit waits for the insert, because the landing decision comes late in the cycle. The entry is chosen by the search state (a walk lands from the judged stage, the result state puts in a search result, any other state lands a refilled entry), which never disagrees with the source that inserts. Every search of the RAM list flushes the read-ahead of refill, waits until the append queue is empty and then walks the list. The read-ahead is also flushed while appends wait and either the window is full or refill is held, because an append waits while the walker holds the tail entry. Entries read ahead stay in the RAM list, and in its count, until they land. Without that flush, a post appended by the search unit behind a read-ahead tail waited for a refill that the waiting miss behind it held, and the engine stopped.

Landing during a lone search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the search unit walks the RAM list for a deep search or a cancel search and no other header or cancel waits in the slow-path queue, the walker is a lone walker. Every entry that its walk has passed was compared with its key or handle and did not match, and the passed entries are always the first entries of the RAM list, so they may land in the window as refill would land them. The search unit counts the passed entries that are still in the list and keeps the next pointer of the last one. A landing happens in one of two ways:

* While no passed entry is left in the list, a passed entry is the RAM head, and it lands from the walk's judged stage in the cycle it passes, if a flag registered in the cycle before shows room and the landing rules of refill allow it. The flag is set when the window had room and took no entry on that edge, or had its top two slots empty, because the window takes one entry per cycle at most, or when the commit on that edge removed a window entry and the window had room or took no entry. Refill from the RAM head, a search result into the window and the walk's stops for landing read the same flag, so the window's 32-input room test stays off every landing and list removal. Only two removals together with a landing into a full window are missed by the flag, and the next landing then waits a cycle. A first form set the flag from the top two slots alone, and a single slot freed by a hit then waited for a stop of the walk, which took scenario refillsearch from 373.7 to 420.4 ns. The walk goes on without a pause.
* Once passed entries are left in the list and the window has room, the walk stops between two judged entries, if a queued header misses the window by its match row, at least four slots are free (slot 28 is empty, since compaction moves holes to the top), or 32 cycles have passed since the last stop. A stop costs the walk about eight cycles, so under a steady stream of window hits a stop for every freed slot would leave no cycle for the walk itself. At 8 M window hits/s in the engine, for example, that is one hit every 11 cycles. In scenario longsearch the 1,968-entry search took about 65 us under the rated load instead of 22 us. The walker starts again at the head, and refill lands passed entries one per cycle until none is left, the window is full or another header or cancel waits. The walk then resumes behind the last passed entry, with the list's count less the passed entries as its length, and the entries read ahead of the stop are read again.

An append waits while the walk holds the list's tail item in its taken or judged stage, because that item's next pointer was read before the append writes it, and a hit on it would unlink the list with the stale pointer. The list's own hold on the tail ends when the item leaves its buffer. An append also waits while the judged entry matched or is lost and has a passed entry in front of it, or has a next pointer with an uncorrectable error, because the list has one pointer write port, and a relink or a truncation in the append's cycle would drop the append's link. The hold is made from the judged stage's registers, so it also holds in a few cycles in which the entry stays, and ``tm_linked_list`` checks in simulation that no append meets a relink, a removal of the tail or a truncation. When the walk removes a lost entry right behind the last passed entry, the kept pointer becomes the lost entry's corrected next pointer, because the removal relinks the passed entry to it. A walk never resumes behind an entry that was the tail when it was read, because that entry's next pointer is written by the next append, and the same holds when the lost entry was the tail. The walk then goes on to its end instead, and refill takes over after the search. A passed entry that lands was counted as a corrected error when the walk read it, so its landing counts nothing. A landing also sets the loop's landed flag, so a header or cancel that misses the window while entries land is replayed and never deferred behind a window it did not see.

During a lone walk the loop treats refill as free, and so it does while exactly one header or cancel waits in the queue and the search unit is idle, because that walker is taken in the next cycles. A header or cancel that goes straight from a commit into the idle search unit is lone from that commit edge. A walker that waits behind a post's scan or another search is not lone, and a miss in that time is deferred behind it. A miss in an iteration whose C0 saw room in the window waits, as it does with the search unit idle, until the window is full again or its entry has landed. A miss behind a window hit of its own batch waits too, because the slot that the hit frees takes the RAM head next. Otherwise the second miss would be deferred, refill would stop for it, and it would wait for the whole search. Take 2,000 entries in RAM and the window full, header H0 that matches nothing, header H1 that takes window entry 1 and header H2 whose receive is the RAM head, arriving back to back. H0 is deferred and its walk starts. H2 misses in the batch of H1 and is replayed, the walk passes the RAM head and lands it from the judged stage, and H2 takes it in the next iteration, at 373.7 ns pin to pin against 22.3 us when refill was held.

A second header or cancel that misses while a lone walk runs ends the landing when it joins the queue, because the entries that land after that have not been offered to it. Its own search covers the RAM list from the head.

ECC and error injection
~~~~~~~~~~~~~~~~~~~~~~~

Each posted entry in RAM is 98 bits (key 72, any-source, any-tag, handle 24) with 8 SEC-DED check bits. Each next pointer is 11 bits with 5 check bits. Single-bit errors are corrected on every read and counted. A double-bit error in an entry removes the entry with a type 7 completion. A double-bit error in a pointer loses the rest of the list, so the engine reports it on its error output and the unit's error log records it. Window entries are registers and carry no check bits.

The RAM entry holds context in bits 97:82, source in 81:58, tag in 57:26, any-source in 25, any-tag in 24 and the handle in 23:0. The register block can inject a single or a double error into the next entry that an engine writes to RAM. Injection flips bit 97, or bits 97 and 96, after the check bits are computed. The handle is never flipped, so a type 7 completion names the lost receive correctly.

Rates
~~~~~

The rated load is 32 M matches/s at 90 MHz, with each receive posted before its header, both in a single context on one engine and spread evenly over the four engines. The engine testbench checks the single context with each receive posted 1, 2, 3, 4, 5, 6, 8, 32 and 64 events before its header (rate_alternating and rate_lead_2 to rate_lead_64). The figures measured on the RTL are in the README with the run that made them.
