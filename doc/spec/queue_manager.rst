Unexpected-queue manager
------------------------

Each engine has a queue manager that stores the engine's unexpected headers in arrival order. The oldest 1,024 are held on chip in block RAM with 9 SEC-DED check bits each, as a singly linked list with a free list, so that a header taken from the middle frees its slot at once. Newer headers spill to the engine's ring of 32,768 records in the SRAM once that path is built. Until then a header that finds the on-chip list full is returned with type 6 and sets overflow.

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

A header increments one counter in every filter when it is stored and decrements the same counters when it leaves. A post reads the counter of the filter that fits its wildcards. A zero count means that no stored header can match, so the post is appended to the posted list without a scan. A count that is not zero starts a scan of the on-chip list, oldest first, and then of the spilled ring. A scan that finds a match removes that header and returns type 2. A scan that finds none appends the post. Hash collisions only cause scans that find nothing, and a count is never read before every earlier store has been added to it.

Filter hash and updates
~~~~~~~~~~~~~~~~~~~~~~~

Each filter index is 10 bits. We fold the filter's key, padded with a per-filter constant byte to 80 bits, into eight 10-bit chunks, rotate chunk ``n`` left by ``n`` bits and XOR the chunks. The key of filter 0 is ``{8'h00, context, source, tag}``, of filter 1 ``{8'h5a, 32'h0, context, source}``, of filter 2 ``{8'ha5, 24'h0, context, tag}`` and of filter 3 ``{8'h3c, 56'h0, context}``. The hash only has to spread keys, because a collision costs a scan and never a wrong result.

A header increments its four counters on one read-modify-write of the four block RAMs, which takes three cycles and holds post lookups for one of them. Decrements work the same way. Counters saturate at both ends. After a reset the counters are cleared one address per cycle, which takes 1,024 cycles.

The engine reads a post's counter when the post enters its event queue, up to a few iterations before the post is in a batch. A read made while a header is on its way or any update is queued or in progress is marked unsafe. When a header is sent for storing, every post already in the event queue is marked the same way. An unsafe count is read again as soon as no header is on its way and no update is queued or in progress, and a post never acts on an unsafe count (see Match engine). So a post never acts on a count that misses a header stored before it.

Scan
~~~~

A scan waits until every header sent for storing before it is in the list. It then walks the list from the oldest header at one header per cycle and compares each with the post's key and wildcards one cycle later. The first header that matches is removed, its counters are decremented and its sequence is returned for the type 2 completion. A scan that reaches the end of the list returns a miss, and the engine then appends the post. A header with an uncorrectable error is removed as it is passed, without a decrement because its key cannot be trusted, and is reported with type 7 (its sequence as read, status 2). The scan goes on past it. Single errors are corrected and counted, and are not written back.

A next pointer with an uncorrectable error ends the list at that header, so the headers behind it are lost. The engine reports this on event pulse 7 and the lost slots stay out of use until the next core reset.

Spill ring
~~~~~~~~~~

The spill path is not built yet. Its interface is fixed in Internal interfaces. The ring and its rules are as follows. Headers beyond the on-chip capacity are written to the ring tail, and return to chip from the ring head in order as on-chip space frees, so the chip always holds the oldest headers. A spilled header taken by a post is marked in a deleted map of 32,768 bits, and the head moves past deleted records as soon as they reach it. Headers on their way to or from the SRAM stay in the queue manager's buffers until the transfer completes, and a scan covers those buffers too. A partial write group is flushed after 64 core cycles.

Deleted records behind a live head can fill the ring while it holds few live headers. When deleted records take more than half the ring, the queue manager compacts it by copying live records in order over deleted slots behind the head, updating the map as it goes, and a scan or a return sees each record exactly once during the move.
