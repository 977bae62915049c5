Test plan
=========

The unit is verified at two levels. The engine testbench drives one match engine through its event port, and the top-level testbench drives the whole device at its pins through an ASIC model. Both check every completion against the sequential reference model, which follows the specification's Sequential rules and nothing else. Each unit also has its own testbench, and the protocol models are checked by ``make model``.

.. include:: spec/engine_tests.rst

.. include:: spec/top_tests.rst

Tests of the spill path
-----------------------

The queue manager's testbench (``tb/engine_unit/tb_queue_spill.v``) puts a model of the spill port behind one queue manager and checks every scan against a reference list of the stored headers in arrival order, with the full capacity of 1,024 headers on chip and 32,768 in the ring. Each case is selected by ``+case=NAME``. ``test-engine-unit`` runs basic, r6 and r3 in Icarus, ``test-spill`` runs them and capacity in Verilator, and ``run-spill`` adds r7 and s5, which take two to three minutes each in Verilator.

.. table:: Spill-path cases

   ===========================================================================  =========  ======
   Case                                                                         Name       Review
   ===========================================================================  =========  ======
   1,324 headers stored, 300 of them spill, posts take headers from the list    basic
   and the ring while spilled ones return, then everything is drained in order
   A post takes a spilled header whose delete never reaches the SRAM, and a     r6         R6
   second post with the same key follows at once
   A header spills and is read back before its write group has been flushed,    r6         R6
   and a lone write leaves after 64 cycles
   One and two flipped bits in spilled records                                  r6
   Two flipped bits in the third record of a return group: two records join     r6
   the list, the third is lost with its sequence, the rest return later
   An SRAM reset alone while a scan read and spilled writes are in flight,      r3         R3
   with a request in the first ready cycle after the restart
   1,024 headers on chip and 32,768 live in the ring is full, one taken from    capacity   S5
   the middle and one more stored: the full ring compacts and is full again
   Then the oldest header taken on chip and one more stored: the store gets a   capacity
   return of one record at once, and the next post finds the header
   1,024 stale headers on chip, then 32,768 header-post pairs that spill and    r7         R7
   are taken at once, then one more header: no overflow, no compaction
   One live record at the ring head and deleted records behind it: compaction   s5         S5
   runs while posts go on, a scan during the move takes a moved record once,
   and compaction ends while pairs still arrive
   ===========================================================================  =========  ======

Each test is run against planted faults in the log, the map, the ring scan, returns, compaction and the count, and every planted fault must fail its own check (``tb/engine_unit/run_spill.sh``).

The engine testbench repeats the cases r6, r7 and s5 through one engine's event port, checked against the sequential reference (tests spill_r6, spill_r7 and spill_s5 in Engine verification). spill_r6 runs in ``test-engine`` and ``test-engine-verilator``, and the other two in ``run-engine-spill``.

The top-level testbench repeats these cases through the pins, with the SRAM controller, the pin model of the SRAM and resets of every domain. Posts for headers behind 1,024 stale ones scan the chip for about 12 us each, so ``run-top-long`` runs them with 64 pairs and ``run-spill-full`` runs R7 and S5 at full size, in about two hours (see Spill path under resets and link loss in the top-level tests).

.. table:: Spill-path cases at the pins

   ===========================================================================  ==============  ======
   Case                                                                         Scenario        Review
   ===========================================================================  ==============  ======
   An sram reset while headers spill, and sram and rx resets and a frame-lane   spillreset      R3
   loss with replay while the ring returns, with a lone header read back
   inside its write hold first
   rx, tx, sram and ctrl resets in both phases and a clock loss, then every     spillresetfull  R3
   header taken back
   Core resets while headers spill and while the ring returns, then the ring    spillcore       R3
   filled and read back again
   64 pairs behind stale headers, 64 deleted records behind a live ring head,   spillorder      R6, R7,
   the lone header and two posts for one key                                                    S5
   The full ring with a live head compacts after one record behind it is        spillcompact    S5
   taken and one more header stored
   1,024 stale headers, then 32,768 pairs, so the ring wraps: the ring ends     spillorder r7   R7
   empty and no header overflows
   A live ring head and 16,800 pairs behind it: compaction starts past half     spillorder s5   S5
   the ring deleted and leaves the live record with its later pairs
   ===========================================================================  ==============  ======

Tests of headers behind searches
--------------------------------

The latency rule of the top-level testbench leaves out every header that a search of its engine may still hold back. The engine with fixed window slots must do better. A header whose receive is among the first 32 live entries of its engine's list when the header arrives, and that needs no replay, completes within 400 ns at the pins even behind a miss, a scanning post, a cancel that misses the window or a resume, outside overflow. Three scenarios mark such headers so that they are measured whatever runs ahead of them. The arrival envelope still holds in all of them. Each scenario reads the latency of every marked header back from the completions at the ASIC, fails if a marked header was not a first-window header or was not measured, and prints the worst figure of each case.

.. table:: Scenarios for headers behind searches

   ======================  ===========================================================================  ==========
   Test                    Checks                                                                       Review
   ======================  ===========================================================================  ==========
   searchwait              engine 3 with 96 stored headers and then 300 posted receives; nine cases,    R8, E1,
                           each on an idle engine, send three first-window headers (the oldest          E10
                           receive, the 30th and the second) right behind a header that searches to
                           the last receive (miss), two such headers (two-misses), a post that scans
                           all stored headers (scan), another post behind it (post-behind-scan), a
                           post behind a miss (post-behind-miss), a cancel of the receive in the
                           middle of the list (cancel), the same behind a miss (cancel-behind-miss),
                           a resume (resume) and a resume behind a miss (resume-behind-miss)
   refillsearch            2,000 receives in engine 3, a header that matches none of them and           E2
                           searches the whole list, then a header for receive 1 (window-hit) and one
                           for receive 33, which is then the 32nd live entry (new-32nd-entry)
   longsearch (long)       Verilator; 2,000 standing receives in engine 3, then 2,048 post and header   E3
                           pairs at 32 M matches/s over the four engines, where engine 3's headers
                           take its oldest receive and its posts go to the tail; 8 us into the load
                           a header that matches nothing searches the whole list. Every header is
                           checked, every engine must take its 512 matches at 8 M/s within 1%,
                           engine 3 may not pause more than 1 us between match completions, and the
                           ASIC queue stays under 64 events
   ======================  ===========================================================================  ==========

``+only=NAME`` runs one case of searchwait after the same set-up. ``+plant=limit`` lowers the limit of the marked headers to 150 ns, below the idle latency. ``test-top`` runs the miss case of searchwait with it and ``run-top-long`` runs longsearch with it, and both runs must fail. ``run-top-long`` also runs longsearch with ``+plant=rate``, a target of 80 M matches/s per engine, which must fail. The unit model serves one event of an engine at a time and holds the engine for a whole search, so ``test-top-self`` requires searchwait and refillsearch to fail on it.

The engine defers misses, scanning posts, cancels that miss the window and resumes to its slow-path queue, and window hits commit past them. While a deep or cancel search is the only walker, entries that its walk has passed land in the window, and posts that a searching header cannot take are appended at once. The rows are from ed08d88, searchwait and refillsearch in Icarus in CI and longsearch in Verilator.

.. table:: Worst marked header on the present engine

   ======================  ==================  =================  ==========
   Scenario                Case                Worst              Result
   ======================  ==================  =================  ==========
   searchwait              miss                285.7 ns           pass
                           two-misses          272.8 ns           pass
                           scan                300.9 ns           pass
                           post-behind-scan    281.0 ns           pass
                           post-behind-miss    274.0 ns           pass
                           cancel              293.0 ns           pass
                           cancel-behind-miss  312.4 ns           pass
                           resume              292.5 ns           pass
                           resume-behind-miss  279.6 ns           pass
   refillsearch            window-hit          253.7 ns           pass
                           new-32nd-entry      373.7 ns           pass
   longsearch              rated-load          314.3 ns           pass
   ======================  ==================  =================  ==========

While refill was held for every waiting miss (up to 0ec0c34), new-32nd-entry took 22,327.0 ns and longsearch failed with 18,399.0 ns, because engine 3 took no event for 18.3 us while its search ran and the other engines then reached 493.8 to 513.7 ns. Now every engine keeps its rate, and the search itself takes about 65 us under the load, because the walk stops to land entries.

.. table:: longsearch per engine on ed08d88

   ======  ==========  ====================  ==============  ============
   Engine  Matches     Rate                  Longest pause   Worst header
   ======  ==========  ====================  ==============  ============
   0       512         8.00 M matches/s      153.3 ns        293.6 ns
   1       512         8.00 M matches/s      173.3 ns        313.4 ns
   2       512         8.00 M matches/s      180.0 ns        314.3 ns
   3       512         8.00 M matches/s      146.7 ns        287.7 ns
   ======  ==========  ====================  ==============  ============

Both refillsearch and longsearch pass. A header whose receive becomes one of the first 32 live entries while a second miss or cancel waits still waits for the searches, and no scenario covers that at the pins.
