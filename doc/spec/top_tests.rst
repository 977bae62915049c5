Top-level tests
---------------

The top-level testbench (``tb/top/tb_top.v``) drives tm_top only at its pins. An ASIC model sends the inbound link bit by bit and decodes the outbound link bit by bit, an SPI master reaches the registers, and the pipelined NoBL SRAM model of the controller's testbench (512K x 36, with its timing checks) sits behind short board traces on the SRAM pins. Every event is applied to the sequential reference model in link order as it is queued, and every completion that the ASIC model accepts is taken from the reference. At the end of a run nothing may be outstanding in any engine.

ASIC model
~~~~~~~~~~

The inbound clock runs at 300 MHz with its edges in the middle of each bit. Its frequency drifts against the oscillator as a triangle between -200 and +200 ppm with a period of 40 us. Each data lane has a static skew of a whole number of bit times between -3 and +3 against the frame lane, drawn once per run, and lanes 0 and 19 always take the two extremes.

The model keeps a replay buffer indexed by sequence and never has more than 512 frames unacknowledged. It sends training frames until a link-control word reports the inbound link trained, and then sends from the last acknowledge it received. The remaining rules are ours, because the interface document leaves them open.

* A replay request is obeyed once for each expected sequence it names. The same sequence is obeyed again only after 2 us, so that the level-sensitive request bit does not restart a replay on every link-control frame.
* The replay timer is 10 us without a move of the acknowledge while frames are unacknowledged, and it replays from the acknowledge.
* Outbound frames are acknowledged after every 16 accepted frames, and otherwise within 1 us of the last one. A frame that fails its CRC or arrives out of sequence gets one link-control record with the replay bit set, repeated after 2 us if the frame has still not come.
* A rising edge of state lost restarts the inbound sequence at zero and the expected outbound sequence at zero.

The outbound receiver samples each lane a quarter bit after each clock edge, takes beat alignment from the rising frame lane and checks the length, CRC and sequence of every frame. Every beat must start a frame or continue one, so an idle frame must be the single beat of the link specification, and any other beat is a framing error. Duplicates within 128 sequences are discarded.

Latency
~~~~~~~

Latency runs from the first bit of a header's inbound frame on the earliest lane to the end of the last bit of the completion frame that carries its match. The 400 ns limit covers only a header whose receive is in the window and that no search of its engine holds back, so a header is measured when all of the following hold:

* its frame was sent once,
* its receive is among the first 32 posted entries of its engine when the header is applied to the reference in link order,
* no search of its engine can still be running when its first bit arrives.

A search is started by a post while any header of its engine is stored (a filter collision can start a scan even when nothing matches), by a header or cancel that goes past the window, and by a resume. The specification gives one cycle per entry searched and no fixed cost, so we take a search of ``n`` entries to hold its engine for ``n + 32`` core cycles from its own first bit at the pins, and searches of one engine to run one after another. A post that scans 10 stored headers therefore hides the headers of its engine for the next 467 ns. The rule leaves out some headers that the unit could commit during a search. A search that takes longer than this in the RTL would let a held-back header be measured, so a latency failure is read against the engine's own trace before it is called a design fault. Each run reports how many first-window headers it left out.

Random traffic keeps every engine searching most of the time, so the latency runs end with 16 headers into emptied lists. Each header hits a receive posted at least 3 us earlier. The scenarios edge and edgespread run the edge of the arrival envelope on an idle unit instead: 32 receives per engine are posted, and then the headers that take them are queued at once, so the ASIC sends the longest burst that the envelope allows and the rest at its sustained rate. They do this five times, each time one inbound frame (13.3 ns) later, because the core clock repeats against the inbound frames every 66.7 ns, and they check that every header was measured and that the longest burst sent back to back was exactly the envelope's 13. The scenario burst16 sends 16 headers into one engine truly back to back, beyond the envelope, fifteen times at offsets a third of a frame apart, with the ASIC's bucket made 16 deep and the envelope check left out for that run. With the RTL, the testbench also stamps each header where it enters and leaves the inbound crossing FIFO and where its completion enters and leaves the outbound crossing FIFO, and reports these stages for the worst header. ``+latency_trace`` prints every measured header, and ``+offset_ps=N`` delays the bursts by N ps.

The ASIC model keeps the interface document's arrival envelope with a token bucket. It holds at most ``1 + (ENVELOPE_BURST - 1) (1 - 13.3 / ENVELOPE_PERIOD)`` tokens, 6.6 for the 13 and 25 ns of the envelope, plus 0.01 for the rounding of the frame time, and earns one token per ``ENVELOPE_PERIOD``. A token is spent by every event that completes at once, which is a header, a cancel, a resume or a post that takes a stored header, and not only by headers, because every completion uses the same outbound link. Replayed frames spend tokens as well. The testbench checks the envelope again at the pins from the first bit of every such event, with one bit time of slack, so a latency failure can never come from traffic outside the envelope. ``ENVELOPE_BURST`` and ``ENVELOPE_PERIOD`` are parameters of ``tb_top``, which is how other envelopes were measured.

Test cases
~~~~~~~~~~

Event lists (``.evt``) anywhere under ``tests/cases`` are replayed through the pins. Scripted link cases (``.scn``) in ``tests/cases/toptb`` use the same lines and also the directives below. An unknown directive, or a directive of a scripted case in an event list, fails the run. Every number is hexadecimal, directive arguments included (``! wait C8`` leaves 200 core cycles).

.. table:: Directives

   ==================  ===========================================================================
   Directive           Action
   ==================  ===========================================================================
   ``wait N``          let every queued event leave, then send idle frames for N core cycles
   ``crc N``           send the next N events first with a bad CRC
   ``drop N``          leave the next N events off the wire on their first transmission
   ``deaf N``          ignore the next N replay requests, so that the replay timer must act
   ``stall NS``        send idle frames for NS nanoseconds
   ``clockstop NS``    stop the inbound clock for NS nanoseconds, then wait for retraining
   ``frameloss``       break the frame-lane pattern once, then wait for retraining
   ``rxreset``         reset the rx domain through COMMAND, then wait for retraining
   ``txreset``         reset the tx domain through COMMAND
   ``outretrain``      set the outbound retrain bit in a link-control record
   ``drain``           wait until no completion is outstanding
   ``timer``           check that the ASIC has replayed on its timer
   ``pending N``       start the next ``clockstop``, ``frameloss`` or ``rxreset`` while N queued
                       events are still unsent, instead of after every queued event has left
   ``repeat N``        send the next header or post line N times, adding 0 to N-1 to its tag and
                       to its header number or handle
   ``random N``        send N random events as in the mixed scenario
   ``full``            wait for 512 unacknowledged frames at the ASIC and check that they came
   ``request``         check that the ASIC has replayed on a replay request since the last check
   ``duplicates N``    check that DUPLICATES reads at least N
   ``occupancy``       once every completion is in, check that OCCUPANCY_0 to OCCUPANCY_3 equal
                       the reference's posted and stored counts
   ==================  ===========================================================================

The event list ``tests/cases/enginetb/append_during_removal.evt`` comes from the engine testbench's generator and also runs here. On each engine in turn it posts 72 receives, 32 for the window and 40 for the RAM list, then sends a header whose receive is RAM entry k and 24 posts of other keys right behind it, and then cancels every receive, for k of 1 to 24, six on each engine. The header searches alone, so the posts are appended while its walk goes on, and the removal of its receive meets an append for some k. The posts arrive one frame (13.3 ns) apart, a little slower than one per core cycle, and at the pins the removal still falls in the cycle of an append of the fifth or a later post on every engine. Every cancel must return type 3, which the reference checks, and nothing may be outstanding at the end. The case takes about 340 us of simulated time.

Every counterexample of the link model (``tests/cases/models/link-NAME.txt``) must have a scripted case ``tests/cases/toptb/link-NAME.scn``. A counterexample without one counts as a failed test. A record lost or taken twice shows as an unexpected completion, an outstanding one or an occupancy that differs from the reference, and each case ends with ``drain`` and ``occupancy``.

.. table:: Scripted link counterexamples

   ===============================  ============================================================================
   Case                             Script
   ===============================  ============================================================================
   link-r1-acknowledge-held         six headers search 600 posts of engine 0, so 1,100 posts behind them fill
                                    the window, then the frame lane breaks, DUPLICATES must reach 448, and
                                    4,700 frames in all wrap the sequence
   link-r2-loss-then-later-frame    after 500 random events a post fails its CRC ahead of the header that must
                                    take it, and a replay request must act, then again with the first request
                                    ignored
   link-r2-tail-loss                the last frame before 13 us of idle is left off the wire, so only the ASIC
                                    timer recovers it
   link-r3-rx-reset-stale-fifo      eight blocks of 512 posts and the 512 headers that take them, with an rx
                                    reset in the third block, so the sequence wraps twice, then an rx reset
                                    on an idle link, then an rx reset and a 2 us clock stop each with 300
                                    random events still queued
   ===============================  ============================================================================

The scripts differ from the step lists in three places. The acknowledge of R1 is held at about 1,100 rather than at 0, because only a search can stall an engine from the pins. The tail frame of R2 is dropped rather than corrupted, because the receiver passes a corrupted frame on as a lost frame, which starts a replay request at once. The R3 resets land while frames arrive in every cycle, which makes the first rx cycle after the reset busy, but the level of the crossing FIFO at that moment is not controlled, and the engines are not stalled around the resets.

Test plan
~~~~~~~~~

Each scenario runs on its own with 400 random events unless stated. Every run also checks that the link trains after reset, that IDENT reads back, that LANE_ALIGNED, CORE_STATUS and LINK_ERRORS show every lane aligned, a short buffer and no link error after training, that no completion is unexpected, that nothing is outstanding at the end, that the outbound link has no CRC, framing or sequence error (except where the transmitter is reset), that no frame on the outbound link ran out of slots at the transmitter, that the inbound acknowledge never moves backwards, that every SRAM control is known, with ADV/LD_N and ZZ low, and that MISO is known during data bits.

.. table:: Top-level tests

   ======================  ===========================================================================  ==========
   Test                    Checks                                                                       Review
   ======================  ===========================================================================  ==========
   mixed                   random headers, posts and cancels with wildcards over eight contexts on      R9, R12
                           all engines, then 16 headers into emptied lists; arrival envelope kept at
                           the pins, latency of measured headers within 400 ns
   single                  the same in one context                                                      R9, R11
   stall                   the same with random ASIC stalls of 0.1 to 1.3 us
   burst16                 no random traffic; fifteen bursts of 16 first-window headers into one        R9
                           engine, truly back to back; every header measured and within 400 ns
   edge                    no random traffic; five rounds of 32 first-window headers into one engine,   R9
                           13 back to back and the rest one per 25 ns; every header measured and
                           within 400 ns, longest back-to-back burst 13
   edgespread              the same with 128 headers over four engines
   crc                     single CRC errors, a lost post followed by the header that must take it,     R2
                           four errors within 1 us with CRC_BURST, retraining and CRC_ERRORS
   window                  a slow engine (six deep searches of 568 entries) holds the ASIC window       R1
                           at 512 frames, then the inbound clock stops for 2 us; retrain, LINK_LOST,
                           replay and 1,700 later matches
   clockloss               inbound clock stopped for 2 us in mid-traffic; LINK_LOST, retraining,        R3
                           no lost or reordered match
   frameloss               one broken frame-lane pattern in mid-traffic, as clockloss
   rxreset                 rx soft reset in mid-traffic while the link carries frames on every cycle    R3
   txreset                 tx soft reset in mid-traffic; 256 beats of training, resend from the         R3
                           outbound acknowledge without a lost or doubled completion
   sramreset               sram soft reset in mid-traffic; nothing changes at the pins                  R3, R6
   ctrlreset               ctrl soft reset in mid-traffic; SPI frame starting in the first ctrl cycle
                           after the reset; SCRATCH and IRQ_MASK back to their reset values
   corereset               core soft reset after the lists are emptied; STATE_LOST, restart at
                           sequence zero, and matching from empty lists afterwards
   spillsmall              1,048 headers into each engine, the last 24 to its ring with a source and    R6, R7
                           tags of their own; posts take ring records out of order and with each
                           wildcard, then the 40 oldest on chip, so the ring returns past its deleted
                           records, then a returned header; OCCUPANCY, each spilled header written
                           once and every read record known at the controller
   spillreset              one engine with 1,024 stale headers on chip and random traffic on the         R3, R6
                           others; a lone header spills and the post behind it frees the chip place
                           that returns it, read within 64 core cycles of its write; 104 more spill,
                           then an sram reset among headers that spill, an sram reset as a return
                           group starts, and an rx reset and a frame-lane loss while posts take
                           stale headers and the ring returns; records in the ring at each, replay
                           after the loss, OCCUPANCY of that engine, no port transfer in reset and a
                           spill request taken in the first cycle after each restart
   cases                   every ``.evt`` under ``tests/cases`` and every ``.scn`` of our own           R2, R3
   four-state              Icarus, no control output of tm_top X or Z from 5 us after reset for
                           20 us, an SPI read included; MISO may be Z only while CS_N is high and
                           in the time step where CS_N falls
   rated, spread (long)    Verilator, 100,000 post and header pairs at 32 M matches/s in one context    R11
                           and spread over four engines; the ASIC queue stays under 64 events, the
                           match rate between the first and last completion is within 1% of the
                           offered rate and at least 99% of 32 M matches/s, and latency
   lead2 to lead64 (long)  Verilator, the rated load in one context with each receive posted 2, 3, 4,   R11, E20
                           5, 6, 8, 32 or 64 events ahead (``+scenario=lead +lead=N``), as in the
                           engine's rate_lead_N tests; every header finds N receives posted with
                           its own the oldest, and the checks of rated
   capacity (long)         Verilator, one context filled with 33,792 headers, then two more returned    R4, R7
                           with overflow, the second after a post freed a place; resume, resend in
                           order and 33,792 posts in blocks of eight, the newest of each block
                           first and a post with both wildcards every sixteenth block; OCCUPANCY
                           after each step and every ring record read back
   spillrate (long)        Verilator, 8,192 headers into each engine (7,168 to its ring), then a        R6
                           post for each; each spilled header written to the SRAM exactly once,
                           every record read back, and at least 10 M records written per second
                           from the first write to the last read at the SRAM pins
   spillresetfull (long)   Verilator, spillreset with 256 headers spilled, rx, tx and ctrl resets       R3, R6
                           among headers that spill, tx and ctrl resets and a clock loss while the
                           ring returns, LINK_LOST after the rx resets and link losses, OCCUPANCY
                           of every engine, and then every header taken back in arrival order
   spillcore (long)        Verilator, core resets while headers spill and while the ring returns;       R3
                           state lost, the reference emptied, then the ring filled and read again
   spillorder (long)       Verilator, 64 header and post pairs behind 1,024 stale headers leave the     R6, R7,
                           ring empty; one live record at the ring head keeps the 64 deleted records    S5
                           of the next pairs behind it until a post takes it; the lone header of R6;
                           two posts for one key take two spilled headers in order and a third waits
                           for the next header; then every header taken back
   spillcompact (long)     Verilator, the ring full (33,792 headers), one record behind its live head   S5
                           taken and one more header stored, so the full ring compacts while a post
                           takes a record from its middle; OCCUPANCY and ring counts after the move
   spillorder r7 (full)    Verilator, ``run-spill-full``, 32,768 pairs behind 1,024 stale headers, so   R7
                           the ring wraps; the ring is empty after them and no header overflowed
   spillorder s5 (full)    Verilator, ``run-spill-full``, one live record at the ring head and 16,800   S5
                           pairs behind it; compaction starts once more than half the ring is
                           deleted and leaves the live record with at most 64 deleted positions
   ======================  ===========================================================================  ==========

Scenario corereset resets the core only between bursts, with every list emptied first. Scenario spillcore resets it in traffic, as described below.

Spill path under resets and link loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spill scenarios use context 0x0042 of engine 3 and move the random traffic to the other three engines. Headers reach the ring only once the chip holds 1,024, so each scenario first fills the chip with stale headers, which cycle over eight tags so that a post for the oldest one finds it at the list head. A post that takes a header still costs its queue manager about 200 ns, and a post for a header behind the stale ones scans the chip for about 11.5 us. That sets the sizes. The CI run keeps the returned headers on chip and checks the lists through OCCUPANCY, while the full run takes every header back in arrival order, so that every record read from the ring after a reset is checked against the reference.

A soft reset takes effect about 4.1 us after its SPI frame starts. Each disturbance therefore sends its traffic in steps of four events for engine 3 and four random events, 200 ns apart, starting 0.6 us before the reset lands, or 3.1 us before when posts must first free chip places for a return group. The testbench records the ring as the reset lands and checks that it held records, and while reading that the SRAM had read some of them. A link loss comes 1 us into its traffic, so that frames are on the wire, and while reading eight posts go 2 us ahead of it, so that a return group is under way. The ASIC sends nothing while its clock is stopped, so only the frame-lane loss is sure to lose frames, and the replay is checked there. A core reset must raise STATE_LOST, and in the full runs an rx reset and a link loss must raise LINK_LOST, each after IRQ_STATUS was cleared. The CI run leaves those interrupts to scenarios rxreset and frameloss, and reads OCCUPANCY of engine 3 only, to stay within its time.

The sram reset while reading must find the reads of a return group in the spill log at the restart. The engine serves these posts one at a time, about 220 ns each, and a group of eight reads starts only once eight chip places are free, so with a fixed lead the reset can fall in the 1.8 us between two groups. The testbench therefore takes stale headers one at a time until a group reads the ring, which leaves the chip full, and then takes seven more. The post that completes the next group is sent 0.3 us before the end of the reset's SPI frame, so the group starts as the reset lands and its reads wait in the log until the restart. Leads of 0 to 0.6 us passed, and the other posts of the block follow it.

Every port must take nothing while the logic behind it is in reset: the inbound FIFO's write side (rx), its read side, the outbound FIFO's write side and the spill ports (core), the outbound FIFO's read side (tx), the spill ports from an sram reset to the restart, and the SRAM chip enable from the first sram clock edge in reset. After each reset the testbench counts the cycles to the first transfer at each port. The spill ports must find a request waiting in the first cycle after the restart and take it in that cycle, as the SRAM controller section requires. The receiver trains and both crossing FIFOs flush before their first transfer, so for those ports the cycle count is only reported, and the ctrl port is checked by an SPI frame that starts in the first ctrl cycle after the reset. An sram or core reset can cut a spill write between its address and its data. The SRAM pin model then sees a write of undriven data, which it accepts only within four sram cycles after the controller's sram side enters reset, and the record must be written again before any read of it, since every read record must be known.

A core reset follows the interface document's Link bring-up section. The ASIC model idles its link once it sees state lost. The checker takes every completion that arrived before, against the lists as they were, and the reference then drops every expected completion that is still outstanding, empties its lists and applies again the events that the ASIC has not yet sent. The ASIC sends them from sequence zero, and every later completion is checked against lists that started empty.

The scenarios gave the figures below. Each run checks every completion against the reference, so a record read back wrong from the ring would show as an unexpected completion. In every run with an sram reset among spilled headers, two spill writes were cut between address and data and issued again after the restart, and no read record was unknown.

.. table:: Spill runs under resets (Icarus)

   ==============  ======  =========  ============================================================
   Run             Checks  Simulated  Notes
   ==============  ======  =========  ============================================================
   spillreset      43      161 us     about 34 s of Icarus CPU time; the spill port took its
                                      first request in the first cycle after both restarts; rx
                                      took its first frame 127 to 129 rx cycles after its reset,
                                      tx its first word 8 or 9 tx cycles after
   spillresetfull  88      571 us     257 headers spilled, 262 records written (five issued again
                                      after the sram resets) and all read back; 8 frames
                                      replayed after the frame-lane loss, none after the clock loss
   spillcore       49      506 us     4 and 18 expected completions lost with the two core
                                      resets; the dispatcher took its first frame 5 core cycles
                                      after each; the ring filled and read back again after them
   spillorder      40      468 us     4 pairs (``+spill_pairs=4``); ring head and tail equal after
                                      R7, five positions with one live after S5, the lone header
                                      read 40 ns after its write at the SRAM balls
   ==============  ======  =========  ============================================================

The table gives the first runs, in Icarus. ``make run-top-long`` runs the same scenarios in Verilator, and on b19d80b every one of them and every plant run behaved as expected (spillresetfull 88 checks in 508 us of simulated time and 9 s of wall time, spillcore 49, spillorder with 64 pairs 41, spillcompact 38). Only longsearch fails there, as listed in the README. The plants reference, resetport and hold of spillreset, ring and half of spillorder, keepstate of spillcore and reference of spillcompact each failed in that run as they must.

Scenario spillcompact also shows what a full ring with one deleted record costs. The store of the next header waits until compaction has moved every record behind the deleted one, about 32,760 moves at one SRAM round trip each. In the run the header reached its engine at 1,942 us and was stored at 12,661 us, and because the engine takes no event while a header waits for the queue manager, its input FIFO filled and the link stopped for all four engines in that time. The scenario waits for that, and for the post that then scans the whole ring for the newest header (about 1.1 ms), before it reads OCCUPANCY.

The stale-chip cases of the review also run at full size at the pins, in ``make run-spill-full``, because each pair behind 1,024 stale headers costs about 12 us of simulated time. Case r7 of spillorder (``+spill_part=r7``) sends 32,768 pairs, so the ring wraps, and must leave the ring empty with no overflow. Case s5 (``+spill_part=s5``) keeps one live record at the ring head and sends 16,800 pairs, so more than half the ring (16,385 records) is deleted behind it. It must see compaction start, which the testbench counts from the queue manager's compaction flag, and must then find the live record alone with at most 64 positions of deleted records behind it. Below that size the same case checks that no compaction started and that every deleted record stays behind the live head.

The four-state test samples every nanosecond. The register block enables MISO from CS_N without a clock, so in the time step where CS_N falls the sample can see CS_N low before the enable has settled. MISO is therefore allowed to be Z while CS_N is high and in that one time step, and X is never allowed.

The testbench is proved against a behavioural model of the unit (``tb/top/toptb_unit_model.v``) with planted faults: a wrong handle, a lost completion, a completion 300 ns late, no link interrupt, no inbound CRC check, a completion sent twice, one acknowledge sent 40 frames back, and idle frames of four beats with a CRC. For the four-state test IRQ_N is made unknown, and in another run MISO is driven only 30 ns after CS_N falls. A posted occupancy one too high must fail ``link-r2-tail-loss``. The model releases MISO while CS_N is high, as the RTL does. Each fault must make its run fail, and so must bad case files (an unknown directive, a short line, a missing file, a repeated cancel, and ``request``, ``duplicates`` and ``full`` where nothing was replayed or sent), traffic sent without the arrival envelope, and an offered load of 40 M matches/s, which the inbound link cannot carry. In ``run-top-long`` the capacity run must fail with a reference that holds one header the unit never saw, the spill rate run with a target of 1,000 M headers/s, each lead run with 20,000 events paced at 30 M pairs/s and with a latency limit of 150 ns (``+plant=limit``), and the long-search run with a latency limit of 150 ns and with a rate target of 80 M matches/s per engine. The spill runs under resets have plants of their own in ``run-top-long``, each of which must fail: spillreset with a reference that holds one stale header the unit never saw (``+plant=reference``), with transfers counted out of reset instead of in it (``+plant=resetport``) and with no time allowed for the lone header's read (``+plant=hold``), spillcore with a reference that keeps its lists through the reset (``+plant=keepstate``), spillorder with one deleted record expected to stay at the ring head (``+plant=ring``), and spillcompact with the reference one header ahead (``+plant=reference``).

.. table:: Make targets

   ==================  =====================================================================
   Target              Runs
   ==================  =====================================================================
   ``test-top``        every scenario and case against the RTL in Icarus (CI)
   ``test-top-x``      the four-state test against the RTL in Icarus (CI)
   ``test-top-self``   every scenario against the unit model, and each planted fault (CI)
   ``run-top-long``    the rated, receive-ahead, spill, spill-under-reset and long-search runs against the RTL in Verilator (full runs)
   ``coverage``        line coverage of the RTL over the top-level and unit testbenches
   ``gate-smoke``      two scripted cases on the synthesized netlist and on the RTL, compared
   ==================  =====================================================================
