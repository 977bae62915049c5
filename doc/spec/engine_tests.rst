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
   ``event_pulses`` 6              one per injected double error
   ``event_pulses`` 7              none
   ``spill_request_valid``         never asserted while the spill path is absent
   ``event_ready`` in reset        never high
   ==============================  =================================================================

A watchdog fails the test when events are queued or completions are outstanding and neither an event nor a completion has moved for 20,000 core cycles. The longest legal pause is a deep search of 2,048 entries, well inside that. The test then resets the engine and goes on with the next one.

Every test resets the engine first and presents its first event in the first cycle after the reset ends. Event gaps and ``completion_ready`` stalls are random in the traffic tests, including stalls of 50 to 600 cycles that fill the completion FIFO and push back on the input. Each seed gives the same events in Icarus and Verilator.

Tests
~~~~~

.. table:: Engine tests

   ======================  ===========================================================================  ===========
   Test                    What it checks                                                               Review
   ======================  ===========================================================================  ===========
   reference self-test     hand-worked completions for matches, wildcards, order of stored headers,     none
                           cancels, both full lists, both flags, ECC outcomes and the pairing rules.
                           Five copies of the reference with a planted fault must each fail it.
   random                  random posts, headers, cancels and resumes over five contexts of the         R5, R8, R11
                           engine, 20% wildcard posts, small source and tag sets so that most events
                           match, phases that grow and shrink both lists
   single_context          the same in one context                                                      R11
   reset_mid_traffic       reset with events in the input FIFO and completions waiting, four times.     none
                           After it the lists, the flags and ``completion_valid`` must be clear, no
                           completion from before the reset may appear, and new traffic must match.
   cancels                 cancel hits in the window, at the first RAM entry, deep and at the tail;     R8
                           misses for a handle never posted, one already cancelled and one of another
                           context; one handle live in two contexts; cancels inside header batches
   conflicts               two, three and four same-key headers at every set of batch positions,        none
                           with the shared receive at slot 0, 13 or 31 and further receives for the
                           losers, and a wildcard receive claimed by four different headers. Two deep
                           searches ahead of each batch let it queue up whole.
   batch_posts             random batches of four posts and headers in one context with an empty RAM    R11
                           list, posts of every wildcard kind, headers ahead of and behind the posts
                           they match. A post that scans the unexpected list holds the loop so that
                           each batch queues up whole.
   posted_full             2,048 live entries, rejection and ``post_reject``, the persistence case of   R4
                           the sequential rules, cancels and deep matches while rejecting, resume,
                           and capacity again after 60 removals at random positions
   unexpected_full         1,024 stored headers, ``overflow``, posts and cancels during overflow,       R4
                           alternating type 5 and type 6 with both lists full, resume and resend
   deep_search             a window miss and a later hit on slot 31, 0 or 16 in one batch, with more    R5
                           hits behind them, then a 1,500-entry list with deep hits, a full miss and
                           window hits, each list drained in order afterwards
   r8_latency              a lone window hit on an idle engine completes within 6 core cycles; a        R8
                           window hit behind a deep search of 558 entries, and behind a scan of
                           990 stored headers, completes within 15 core cycles and before the
                           searching event
   cancel_during_search    the cancel example of the match engine section, with and without a later     R8
                           entry that the second header must take
   same_key                512 headers of one key against 512 older receives, at least 32 M/s           R11
   ecc                     three single and three double errors injected into RAM entries. A single     none
                           error gives status 1 when the entry is consumed by a deep search, from the
                           window after refill, or by a cancel. A double error gives one type 7,
                           found by a deep search, by refill and by a cancel's search.
   replay                  every ``.evt`` file under ``tests/cases``, once for each engine              models
   rate_alternating        post then header in one context at full input rate                           R11
   rate_same_key           same-key headers against receives posted first                               R11
   rate_stale              as rate_alternating with eight stale unexpected headers stored, four of      R10
                           them in the traffic's context
   ======================  ===========================================================================  ===========

Latency bound
~~~~~~~~~~~~~

A header that hits the window while an earlier event searches must not wait for the search. The test measures from the cycle the header is accepted on the event port to the first cycle its completion is valid, with ``completion_ready`` held high, and the bound is 15 core cycles. We derive it from the six cycles of a window hit on an idle engine (see the match engine's Latency), plus one cycle in the input FIFO register, which a header right behind the searching event may have to pass, plus one iteration (four cycles) in which the searching event leaves the batch, plus four cycles of margin. The scan case gives 14 cycles in Icarus (seed 1) and 15 in Verilator (seed 2), so it uses all of the margin there. Both searches in the test take far longer than the bound, so an engine that waits for the search fails clearly. The test first checks the six cycles themselves with a lone window hit on an idle engine.

ECC injection
~~~~~~~~~~~~~

The testbench pulses ``inject_single`` or ``inject_double`` only after every earlier post has been written, and then posts one receive while the window is full, so the injection lands in exactly that entry. It then tells the reference with ``expect_corrected`` or ``expect_lost``. A lost entry stays outstanding until the engine reads it, so the waits in that test do not count it as work in flight, but the end check does.

Event-list files
~~~~~~~~~~~~~~~~

The reader accepts the four record lines and one directive, ``! wait N``, which leaves N core cycles without events. N is hexadecimal like every other number in the file. A line with an unknown letter or directive, a missing or extra field, a character that is not a hexadecimal digit, a value wider than its field, or a wildcard flag other than 0 or 1 fails the file at that line. Events of other engines are skipped, so the files are replayed on each engine in turn.

Rates
~~~~~

The rate tests run in Verilator with ``completion_ready`` held high and the event port driven at full rate, so that only ``event_ready`` limits the input. The rate is the number of matches divided by the cycles from the first accepted event of the measured traffic to the last completion taken, and it must be at least 32 M matches/s at 90 MHz (0.356 matches per cycle). The same-key rate counts only the header phases of its rounds of 1,024 posts followed by 1,024 headers. The figures are recorded in the engine rate run record.
