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

Spill ring
~~~~~~~~~~

The spill path is not built yet. Its interface is fixed in Internal interfaces. The ring and its rules are as follows. Headers beyond the on-chip capacity are written to the ring tail, and return to chip from the ring head in order as on-chip space frees, so the chip always holds the oldest headers. A spilled header taken by a post is marked in a deleted map of 32,768 bits, and the head moves past deleted records as soon as they reach it. Headers on their way to or from the SRAM stay in the queue manager's buffers until the transfer completes, and a scan covers those buffers too. A partial write group is flushed after 64 core cycles.

Deleted records behind a live head can fill the ring while it holds few live headers. When deleted records take more than half the ring, the queue manager compacts it by copying live records in order over deleted slots behind the head, updating the map as it goes, and a scan or a return sees each record exactly once during the move.
