Unexpected-queue manager
------------------------

Each engine has a queue manager that stores the engine's unexpected headers in arrival order, up to 33,792 of them. The oldest 1,024 are held on chip in block RAM as a singly linked list with a free list, so that a header taken from the middle frees its slot at once. The list keeps each header in the record format of the spill ring, with 16 SEC-DED check bits (see Record code). Newer headers spill to the engine's ring of 32,768 records in the SRAM, and come back to the chip from the ring head in order, in groups of up to eight, as chip slots free. So the chip always holds the oldest headers, though up to seven of its places can stay free while the ring waits for room for a whole group. A header that arrives when all 33,792 places hold live headers is returned by the engine with type 6 and sets overflow, which only the in-band resume record ends.

Counting filters
~~~~~~~~~~~~~~~~

Four counting filters cover every stored header of the engine, on chip and spilled. Each filter is a table of 1,024 16-bit counters in one block RAM, indexed by a hash of its key.

.. table:: Filters

   ========  ===========================  ===================================
   Filter    Key                          Read by a post with
   ========  ===========================  ===================================
   0         context, source and tag      no wildcard
   1         context and source           any-tag
   2         context and tag              any-source
   3         context                      any-source and any-tag
   ========  ===========================  ===================================

A header increments one counter in every filter when it is stored and decrements the same counters when a post takes it. One hash serves stores and removals alike, and the four counter indices of each update then wait in a four-entry queue. Returning a header from the ring to the chip does not touch the filters. A post reads the counter of the filter that fits its wildcards. A zero count means that no stored header can match, so the post is appended to the posted list without a scan. A count that is not zero starts a scan of the on-chip list, oldest first, and then of the spilled ring. A scan that finds a match removes that header and returns type 2. A scan that finds none appends the post. Hash collisions only cause scans that find nothing, and a count is never read before every earlier store has been added to it.

Filter hash and updates
~~~~~~~~~~~~~~~~~~~~~~~

Each filter index is 10 bits. We fold the filter's key, padded with a per-filter constant byte to 80 bits, into eight 10-bit chunks, rotate chunk ``n`` left by ``n`` bits and XOR the chunks. The key of filter 0 is ``{8'h00, context, source, tag}``, of filter 1 ``{8'h5a, 32'h0, context, source}``, of filter 2 ``{8'ha5, 24'h0, context, tag}`` and of filter 3 ``{8'h3c, 56'h0, context}``. The hash only has to spread keys, because a collision costs a scan and never a wrong result.

A header increments its four counters on one read-modify-write of the four block RAMs, which takes three cycles and holds post lookups for one of them. The block RAMs read in every cycle, the update's address in that one cycle and the lookup address in all others, so the engine's late ``lookup_valid`` reaches no enable. The zero test of the selected counter is registered, so a result comes two cycles after the lookup and the block RAM's clock-to-output reaches no decision. Decrements work the same way. Counters saturate at both ends. After a reset the counters are cleared one address per cycle, which takes 1,024 cycles.

The engine reads a post's counter when the post enters its event queue, up to a few iterations before the post is in a batch. A read made while a header is on its way or any update is queued or in progress is marked unsafe. When a header is sent for storing, every post already in the event queue is marked the same way. An unsafe count is read again as soon as no header is on its way and no update is queued or in progress, and a post never acts on an unsafe count (see Match engine). So a post never acts on a count that misses a header stored before it.

Sequencer
~~~~~~~~~

One sequencer in ``tm_queue_manager`` does every job that touches the list or the ring, one job at a time, so that no two of them ever see the headers half moved. When it is idle it starts the first of these that can go:

#. Store the header at the head of the two-entry insert queue. It goes to the list tail when the ring is empty and the list has room, and to the ring tail otherwise.
#. Scan for the waiting post, once the insert queue is empty.
#. Pass over deleted records at the ring head.
#. Return a group of records from the ring head to the list tail (see Returns).
#. Start compaction, or do one step of it.

After every scan the last three jobs get one turn before the next scan may start, if any of them has work. A head walk does not use up that turn. Without it, back-to-back posts would keep returns and compaction waiting for as long as posts arrive.

A scan walks the list from the oldest header at one header per cycle and compares each with the post's key and wildcards one cycle later. The first header that matches is removed, its counters are decremented, and its sequence and corrected flag are returned for the type 2 completion. The flag is set when the read that matched the header corrected a single error in either half, on chip or in the ring, and the completion then has status 1. If the list holds no match, the scan goes on into the ring (see Ring scan) and ends with a hit or a miss there. With the ring empty it ends at the end of the list, so a miss costs no more than the list walk. A header with an uncorrectable error is removed as it is passed, without a decrement because its key cannot be trusted, and is reported with type 7 (its sequence as read, status 2). The scan goes on past it. Single errors are corrected and counted each time a scan reads the header, and are not written back. Spilled records are handled the same way.

A next pointer with an uncorrectable error ends the list at that header, so the headers behind it are lost. The engine reports this on event pulse 7 and the lost slots stay out of use until the next core reset.

The choice of the next job reads registered status flags, so that it does not wait for the ring's adders and compares. The head, tail, live count and compaction positions change in two ways: a step of a running job (the head walk ends, a header is returned, taken or lost, compaction moves a record or ends), or a job that starts from idle (a store to the ring, the start of compaction). Every job that starts from idle leaves idle for one cycle at least, and compaction starts with its first map walk to keep to that rule. So four flags are registered from the state after the job steps alone and are exact in every idle cycle: head equals tail, the ring is full (same index, other wrap bit), the head is below its limit, and compaction is within 16 records of the tail. The first three need equality compares only. The other flags are taken from the present state and are one cycle old: whether compaction is due, whether the list has room for a return group, and whether every live ring record fits on chip. A return and the scan's turn use them as they are, because a late answer there only moves the job by one cycle, and the return's group size is computed from the exact room. Compaction starts only in the second idle cycle in a row, when nothing has changed since the flags were taken.

Spill ring
~~~~~~~~~~

The ring of an engine is the quarter of the SRAM at ``{engine, index, word}``, 32,768 records of four 36-bit words. A record holds the 128-bit header in bits 127:0 and two SEC-DED codes in bits 143:128, one (72,64) code per half of the header: bits 135:128 cover header bits 63:0 and bits 143:136 cover bits 127:64. A record with two flipped bits in one half is reported and dropped as described for the list.

The ring is kept as a head and a tail, each a 15-bit index with a wrap bit, and a count of live records. Records from the head up to the tail are in the ring, in arrival order. A new header is written at the tail. Records at the head are read back in groups and join the list tail, and the head moves past each one as it joins. The deleted map holds one bit per ring position. A post that takes a spilled header sets the header's bit and nothing is written to the SRAM. The bit is cleared when a header is stored at that position.

The head moves past deleted records as soon as they reach it, whether or not the list has room. So 32,768 header and post pairs behind 1,024 stale headers on chip leave the ring empty after each pair, and the ring never fills with dead records in that case.

Deleted records behind a live head cannot be passed over. For example, with 1,024 stale headers on chip and one live header at the ring head, every later header that a post takes leaves a deleted record between the head and the tail. When deleted records take more than half the ring (16,385 or more), or the ring is full and holds any deleted record, the queue manager compacts the ring.

Record code
~~~~~~~~~~~

The list on chip stores the same 144-bit record as the ring, so a header is encoded once, when it leaves the insert queue, by one encoder pair whose record goes to the list tail or to the ring tail. The record fits the eight block RAMs of the list at 1,024 entries, in eight slices of 18 bits. ``tm_linked_list`` is instantiated with ``CODED`` at 0, so it stores and hands out the record as given, and the queue manager checks it.

One decoder pair serves both reads of the sequencer. It takes the list walk's item while the sequencer walks the list, and the SRAM answer otherwise. A ring answer comes only for a read issued by a ring job (scan, return or compaction), and the walk runs only in its own job, so the two never need the decoder in the same cycle. The decoded header goes into the walk's taken registers, and the one key compare behind them judges both list items and ring records. The engine and unit testbenches check in every cycle that no answer arrives during a list walk or while the walk is stalled.

A record that returns from the ring is appended to the list as it was read, without decoding and encoding it again. A single flipped bit in it therefore stays in the record, and it is corrected and counted by every scan that reads the header on chip, like an error that arose on chip. A returned record with two flipped bits in one half is still found by the decoder at the return, and ends the group as described under Returns. A compaction move copies its record as read in the same way. Only the ring scan counts the single errors that it corrects in the ring.

Deleted map
~~~~~~~~~~~

The map (``tm_spill_map``) is 1,024 words of 32 bits in two block RAMs. A set reads the word, changes one bit and writes it back, and takes two cycles. A walk looks for the first live record from a start position up to a limit, one word per cycle, so it passes over 32 deleted records a cycle. The word comes from the block RAM without its output register, which is slow, so the first live bit is found by a tree of 4-bit groups and the result is loaded in every walk cycle, with no enable that waits for the word. The head walk, the ring scan and compaction all find live records this way.

Request log
~~~~~~~~~~~

Every SRAM request of a queue manager goes through its request log (``tm_spill_log``), which holds 16 requests in order. The records of the entries are kept in four block RAMs and the rest of each entry in distributed RAM. The block RAMs are read at the next issue position in every cycle, because their read takes a cycle, so a write that would be issued in the cycle after it entered the log waits one cycle more. A read carries no record and is never held. The log issues its entries strictly in order and keeps every entry until it is known to be complete. A read is complete when its response arrives, and a write when the response to a later read arrives, because the controller completes one queue manager's requests in order. Every queued read therefore fences the writes before it.

Writes are held back until a group of four has formed, a read is queued behind them, or the oldest has waited 64 cycles. A read that is queued behind unissued writes makes them all go first, so a header that is read back while its write group is still open gets the data of the write. After eight writes with no read behind them the log queues a read of the last one itself. Its answer is dropped, and it only frees the log of the writes before it.

The log starts with epoch 0 and marks every request with its epoch. An SRAM reset loses every request that the controller holds. The restart reaches the queue manager as a response with the epoch that the log is not using (see SRAM controller, In the top level). On it the log flips its epoch and issues again, in order, everything from its oldest incomplete entry, without waiting for a write group. A write issued twice stores the same data twice, and a read issued twice is answered once, because the controller answers nothing that it took before the reset.

Ring scan
~~~~~~~~~

A scan that finds nothing on chip walks the ring from its head. Its cursor looks up the next live record in the map and queues a read of it, up to eight reads ahead of the answers. A map walk takes three cycles, and the next one starts in the cycle in which the last one finds its record, so the cursor finds one live record every three cycles. A record found while the read before it is still waiting to be queued is dropped and found again by the next walk. The answers come back in order and are judged one cycle after they arrive. The first record that matches stops the scan, and the reads behind it are drained and ignored. The matching record is marked deleted, its counters are decremented, and its sequence and corrected flag are returned. A record with an uncorrectable error stops the scan the same way, is reported and marked deleted, and the scan then starts again behind it. A scan that reaches the tail with no match returns a miss.

A scan must find one live record every three cycles while the SRAM keeps up. At 90 MHz that is 30 M records/s, just below the 31.25 M records/s of the whole SRAM, so a scan of the list and a full ring of 32,768 live records takes about 99,300 cycles (1.10 ms) when no other queue manager uses the SRAM. The unit testbench measures 99,358 cycles with its spill model, whose latency is 14 cycles. With the controller and other queue managers sharing the SRAM the scan is slower, and this was not measured.

Note that the scan holds the engine for that long. Filter 0 has 1,024 counters, so with the ring full of headers with different keys nearly every counter is above zero, and a post without wildcards that matches nothing then scans the whole list and ring.

Returns
~~~~~~~

A return reads up to eight live records from the ring head and appends them to the list tail in arrival order. It finds them with the cursor of the ring scan, one live record every three cycles, and keeps up to eight reads ahead of the answers, so a group costs one SRAM round trip plus about three cycles a record. Each answer is appended the cycle after it arrives, and the head moves past that record at once. A return starts only when the list has room for eight records, or for every live record of the ring, so that each round trip brings back a whole group. The exception is a store that waits because the ring is full. It gets a return at once, however little room the list has, because the posts that would free chip places are queued in the engine behind the header being stored. Without that exception a full ring with fewer than eight free chip places stops the engine.

For example, the four queue managers emptying their rings behind posts in arrival order (``spillrate`` of the top-level testbench with 2,048 headers per engine) spent about 39 cycles on each group of eight, where one record at a time had cost about 20 cycles each (15 of them waiting for the answer). Posts that empty the list faster than groups return find their headers in the ring scan instead, which gives the same results.

A record with an uncorrectable error ends the group. Every read behind it is drained and dropped, and those records stay in the ring for the next group. The lost header is then reported and the head moves past it. A list that cannot take an answer ends the group the same way, without a report.

Compaction
~~~~~~~~~~

Compaction copies the live records down over deleted slots, in order, starting at the head. It keeps two more positions, a write position and a read position, both starting at the head. Each step walks the map from the read position to the next live record. If that record is already at the write position, both move on by one. Otherwise the record is read, written at the write position, the write position is marked live and the read position deleted, and both move on. When no live record is left between the read position and the tail, the tail moves back to the write position and compaction ends.

Each step is one job of the sequencer, so scans, stores and returns only ever see the ring between two steps. At that point the ring consists of the copied records from the head to the write position, deleted positions from there to the read position, and the records not yet copied from there to the tail. Every record is live in exactly one place, so a scan or a return sees each record exactly once. Returns and the head walk stay below the write position while compaction runs.

Stores go on at the tail while compaction runs, and compaction copies every live record that it meets, new ones included. If a post takes each new header only after compaction has copied it, compaction follows the tail for as long as headers arrive. To bound this, stores wait while the read position is within 16 records of the tail, so compaction ends after at most 16 more copies.

Capacity and count
~~~~~~~~~~~~~~~~~~

The queue manager keeps the number of stored headers in a register of its own (``stored``), equal in every cycle to the list count plus the insert queue plus the live ring records. It adds one for each header taken into the insert queue and subtracts one for each header that leaves, taken by a post or dropped for an uncorrectable error, on chip or in the ring. A list cut at a bad next pointer subtracts the headers behind the cut. A header that goes from the insert queue to the list or the ring, or from the ring back to the list, changes two of the counters on one edge and leaves the total as it is. ``full`` is registered from the next total as 33,792 or more, and ``nearly_full`` as 33,791 or more. ``count`` shows the total itself.

The engine decides between storing a header and returning it with type 6 at C0 of a batch (the flag that C3 uses) and when a deep search ends without a match. A header on its way to the queue manager (``insert_pending``) already takes a place, so the engine reads ``nearly_full`` while one is pending and ``full`` otherwise. That is a two-input select between flip-flops, and it equals the occupancy sum ``count + insert_pending >= 33,792`` in every cycle. The sum counts every header that the engine holds exactly once, whatever happens in the same or the preceding cycles:

* A post takes a stored header. The list or ring removal and the scan result happen on the same edge (list) or the removal comes first (ring), so when the next event is decided the total no longer holds that header.
* A header is on its way. It is counted by ``insert_pending`` up to the edge where the queue manager takes it, and by the total from that edge on, never by both and never by neither.
* Records move between the insert queue, the list and the ring. Both counters change on one edge and the total does not change.

So a header is stored exactly when the engine holds fewer than 33,792 headers, as in a sequential matcher. For example, with 33,791 stored and header H0 on its way, a header H1 decided in that cycle sees ``nearly_full`` and is returned with type 6. If a post took a header in the cycle before, the total is 33,790, ``nearly_full`` is low and H1 is stored. The engine testbench compares the engine's decision with the sum at every C0 and every deep-search result, and ``stored`` with the three counters in every cycle (see Verification).

With the default width of 11 bits, ``count`` shows the number of stored headers up to 1,022, then 1,022 until one place is left, 1,023 with one place left and 1,024 when full. A ``COUNT_WIDTH`` of 16 gives the exact number, which the engine uses for ``unexpected_count`` in the occupancy register and for its test of an empty unexpected list.

A store to the ring waits, and the insert queue fills, while the ring is physically full. Either the ring holds a deleted record, and compaction frees space, or a post has freed a place on chip, and a return frees one at once (see Returns).

Ports and parameters
~~~~~~~~~~~~~~~~~~~~

.. table:: Parameters of tm_queue_manager

   ===============  =======  ===================================================================
   Parameter        Default  Use
   ===============  =======  ===================================================================
   ``RING_BITS``    15       ring index width, 32,768 records
   ``COUNT_WIDTH``  11       width of ``count``, exact at 16, saturated as above when narrower
   ===============  =======  ===================================================================

.. table:: Ports of tm_queue_manager

   ========================  ===========  ===  ====================================================================
   Port                      Width        Dir  Use
   ========================  ===========  ===  ====================================================================
   ``clk``, ``rst``          1            in   core clock and synchronous reset
   ``insert_valid``          1            in   header to store
   ``insert_ready``          1            out  low while the insert queue is full or in reset
   ``insert_header``         128          in
   ``lookup_valid``          1            in   filter read for a post
   ``lookup_ready``          1            out
   ``lookup_filter``         2            in   filter number
   ``lookup_index``          10           in   counter index
   ``lookup_zero``           1            out  counter was zero, two cycles after the transfer
   ``filter_unsafe``         1            out  a count read now may miss a stored header
   ``scan_valid``            1            in   scan for a post
   ``scan_ready``            1            out  low from a transfer until its ``scan_done``
   ``scan_key``              72           in   context, source and tag
   ``scan_any_source``       1            in
   ``scan_any_tag``          1            in
   ``scan_done``             1            out  one-cycle pulse
   ``scan_hit``              1            out  with ``scan_done``
   ``scan_sequence``         24           out  sequence of the header taken
   ``scan_corrected``        1            out  with ``scan_hit``, a single error was corrected in the header taken
   ``lost_valid``            1            out  header dropped for an uncorrectable error
   ``lost_ready``            1            in
   ``lost_sequence``         24           out  its sequence as read
   ``count``                 COUNT_WIDTH  out  stored headers from a register, see Capacity and count
   ``full``                  1            out  33,792 headers stored, registered
   ``nearly_full``           1            out  33,791 headers or more stored, registered
   ``ecc_single``            1            out  one pulse per corrected error, list, free list or ring
   ``ecc_double``            1            out  one pulse per uncorrectable error
   ``spill_request_*``       see below    out  spill interface, requests
   ``spill_response_*``      see below    in   spill interface, responses and the restart
   ========================  ===========  ===  ====================================================================

The spill ports are those of the spill interface in Internal interfaces (``spill_request_valid``, ``spill_request_ready``, ``spill_request_write``, ``spill_request_index``, ``spill_request_epoch``, ``spill_request_data``, ``spill_response_valid``, ``spill_response_index``, ``spill_response_epoch``, ``spill_response_data``). ``spill_request_epoch`` always shows the log's epoch, with or without a request. There is no restart input, because a response whose epoch is not the log's epoch is the restart.

.. table:: Ports of tm_spill_log

   ========================  =====  ===  ====================================================================
   Port                      Width  Dir  Use
   ========================  =====  ===  ====================================================================
   ``add_valid``             1      in   new request from the sequencer
   ``add_ready``             1      out  low while 16 requests are held or a fence read is being queued
   ``add_write``             1      in   1 write, 0 read
   ``add_kind``              2      in   reads: 1 return, 2 scan, 3 compaction (0 is the log's own fence)
   ``add_index``             15     in   ring index
   ``add_data``              144    in   record, writes only
   ``answer_valid``          1      out  response to a read of the sequencer, one-cycle pulse
   ``answer_kind``           2      out  the kind given with the read
   ``answer_index``          15     out  the index of the read
   ``answer_data``           144    out  the record as read
   ``restarted``             1      out  the restart arrived, one-cycle pulse
   ``stored``                5      out  requests held, 0 to 16
   ``spill_*``                      out  spill interface, as on tm_queue_manager
   ========================  =====  ===  ====================================================================

.. table:: Ports of tm_spill_map

   ==================  ===========  ===  ==========================================================
   Port                Width        Dir  Use
   ==================  ===========  ===  ==========================================================
   ``op_valid``        1            in   operation from the sequencer
   ``op_ready``        1            out  high while no operation is in progress
   ``op_walk``         1            in   1 walk, 0 set
   ``op_deleted``      1            in   set: 1 deleted, 0 live
   ``op_position``     RING_BITS+1  in   set: the position, walk: the first position looked at
   ``op_limit``        RING_BITS+1  in   walk: the first position not looked at
   ``done_valid``      1            out  operation finished, one-cycle pulse
   ``done_found``      1            out  walk: a live record was found
   ``done_position``   RING_BITS+1  out  walk: the live record found, or the limit
   ==================  ===========  ===  ==========================================================

Timing of the jobs
~~~~~~~~~~~~~~~~~~

Every ring job but the store waits for the SRAM. A store costs the sequencer three cycles and its write leaves with a group. A compaction step waits for one read, so steps run at one per response latency of the controller. That latency follows from the word timing in SRAM controller (eight sram cycles from the address to the response FIFO) plus the two crossings. At the top level it averaged 15 core cycles for a lone return while the other queue managers were emptying their rings too. A return group waits for one latency and then takes about three cycles a record (see Returns).

Verification
~~~~~~~~~~~~

``tb/engine_unit/tb_queue_manager.v`` covers the list, the filters and ECC on chip. ``tb/engine_unit/tb_queue_spill.v`` puts a model of the spill port behind the queue manager and checks every scan against a reference list in arrival order. The model serves requests in order after 14 cycles, stalls ``spill_request_ready`` at random, and on an SRAM reset drops everything it holds, leaves the record of a write in progress undefined and sends the restart six cycles after the reset ends. Its cases are listed in Tests of the spill path of the test plan. Icarus runs the short cases in ``test-engine-unit``. ``make test-spill`` runs the short cases and the full capacity in Verilator with planted faults, and ``make run-spill`` adds the two cases of 32,768 pairs.

``tb_queue_spill`` also checks in every cycle that ``stored``, ``full`` and ``nearly_full`` agree with the list count, the insert queue and the live count, and that no ring answer arrives during a list walk or a stall of it. The engine testbench (``tb/engine/tb_engine.v``) compares the engine's store or overflow decision with the occupancy sum at every C0 and every deep-search result, ``count`` with the sum in every cycle, and makes the same decoder check, in every case of ``test-engine`` and ``test-engine-verilator``, and fails a case on any difference. ``tb_linked_list`` checks the list's registered full and fresh-slot flags in every cycle.
