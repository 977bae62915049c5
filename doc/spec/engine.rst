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

The loop runs iterations of at most four core cycles. An iteration takes a batch of up to four events from the head of the input FIFO, in link order, and every event in it is a header or a post. A cancel or a resume is a batch of its own. The loop then does the following:

#. Compare each header of the batch with the 32 window slots and with each post earlier in the same batch. That is a 4 x 36 match matrix. A batch post column is usable only while the RAM list is empty, because otherwise RAM entries lie between the window and the batch posts.
#. Select the match of each header. Header 0 takes its first match. Header 1 takes its first match other than the pick of header 0. Headers 2 and 3 take their first match and lose if it equals an earlier pick.
#. Commit the longest prefix of the batch whose events keep their results. Winning headers remove their entries and return type 1. Posts are appended to the window top when the RAM list is empty and the window has room, otherwise to the RAM list tail.
#. The first event that did not commit, and every event after it, is taken again in the next batch against the entries that remain.

An event that ends the prefix without being a loser is one of the following. A header with no match while the RAM list is not empty needs a deep search. A post whose counting filter is not zero, or whose key matches a header earlier in the batch, needs a scan of the unexpected list. A header with no match and an empty RAM list is appended to the unexpected list, and a post later in the same batch is cut off so that it sees the new header. In each of these cases the prefix before the event commits.

With a batch of two headers and two posts in four cycles, one engine takes 45 M matches/s. The requirement is 32 M/s for a single context with each receive posted before its header. Headers with the same key and an older posted receive each commit at least two per iteration, because header 1 excludes header 0's pick, which is also 45 M/s.

Searches beside the loop
~~~~~~~~~~~~~~~~~~~~~~~~

Three events need more than the loop. A header that misses the window while the RAM list is not empty runs a deep search of the RAM list. A post whose filter is not zero runs a scan of the unexpected list. A cancel whose receive is not in the window runs a deep search by handle. One search runs at a time. A deep search starts at the head of the RAM list, which is the entry after the window's last entry, and window refill is held until it ends.

While a search is pending the loop goes on with the events behind it. A header that hits the window commits, because the pending event can only take an entry beyond the window, land behind every current entry, or take a stored header. A cancel is compared with the window in event order and removes its receive at once on a hit. The first event that can do neither (a window miss, a post, a cancel that misses the window, a resume) stops the loop until the search ends. The searching event returns its completion when the search ends. Its completion can therefore follow completions of later events.

Take receive R5 (tag 5) in the window, header H1 that misses the window and starts a deep search, then a cancel of R5, then header H2 with tag 5. The cancel removes R5 from the window while H1 searches, and H2 then misses R5, exactly as in the sequential order.

ECC and error injection
~~~~~~~~~~~~~~~~~~~~~~~

Each posted entry in RAM is 98 bits (key 72, any-source, any-tag, handle 24) with 8 SEC-DED check bits. Each next pointer is 11 bits with 5 check bits. Single-bit errors are corrected on every read and counted. A double-bit error in an entry removes the entry with a type 7 completion. A double-bit error in a pointer loses the rest of the list, so the engine reports it on its error output and the unit's error log records it. Window entries are registers and carry no check bits.

The RAM entry holds context in bits 97:82, source in 81:58, tag in 57:26, any-source in 25, any-tag in 24 and the handle in 23:0. The register block can inject a single or a double error into the next entry that an engine writes to RAM. Injection flips bit 97, or bits 97 and 96, after the check bits are computed. The handle is never flipped, so a type 7 completion names the lost receive correctly.

Rates
~~~~~

The rated load is 32 M matches/s at 90 MHz, with each receive posted before its header, both in a single context on one engine and spread evenly over the four engines. The figures measured on the RTL are in the README with the run that made them.
