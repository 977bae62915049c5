Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete cases through it and reported the faults R1 to R14, each with its failing case. A second review of the plan added the cases S1 to S5. Two later changes to the engine were reviewed the same way before their RTL was kept. The first failed (row T1) and was dropped. The second (row T2) keeps a match row per queued event instead of comparing the batch with the whole window in C0, and its review found no functional fault. Every fix is in the specification. Each row names the test or run that covers it, and a row marked open has no passing test or run yet and is also listed in the README's known issues.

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
     - ``make model`` (link-one-sided-flush); ``test-link`` FIFO resets; ``test-sram`` sram reset; ``test-top`` scenario rxreset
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
     - ``test-sram`` per-port order; the queue managers' spill path is not built
     - open
   * - R7
     - Deleted spill records are reclaimed only when they return, so the ring fills with dead records
     - high
     - Deleted map of 32K bits, ring head skips deleted records, filters gate ring scans
     - spill path not built
     - open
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
     - spill path not built; rule in the queue manager section
     - open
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

The link model also showed that a window of half the sequence space is already safe, so the eighth chosen for R1 has a margin of four. The engine model found three rules that the plan left open, and each is now in the specification: a window hit waits during a deep search while the unexpected list is full, a header in overflow waits while any search is pending, and a scan decides whether the posted list is full from the count at its launch.
