Top-level tests
---------------

The top-level testbench (``tb/top/tb_top.v``) drives tm_top only at its pins. An ASIC model sends the inbound link bit by bit and decodes the outbound link bit by bit, an SPI master reaches the registers, and a pipelined SRAM model (512K x 36, one cycle of pipeline) sits on the SRAM pins. Every event is applied to the sequential reference model in link order as it is queued, and every completion that the ASIC model accepts is taken from the reference. At the end of a run nothing may be outstanding in any engine.

ASIC model
~~~~~~~~~~

The inbound clock runs at 300 MHz with its edges in the middle of each bit. Its frequency drifts against the oscillator as a triangle between -200 and +200 ppm with a period of 40 us. Each data lane has a static skew of a whole number of bit times between -3 and +3 against the frame lane, drawn once per run, and lanes 0 and 19 always take the two extremes.

The model keeps a replay buffer indexed by sequence and never has more than 512 frames unacknowledged. It sends training frames until a link-control word reports the inbound link trained, and then sends from the last acknowledge it received. The remaining rules are ours, because the interface document leaves them open.

* A replay request is obeyed once for each expected sequence it names. The same sequence is obeyed again only after 2 us, so that the level-sensitive request bit does not restart a replay on every link-control frame.
* The replay timer is 10 us without a move of the acknowledge while frames are unacknowledged, and it replays from the acknowledge.
* Outbound frames are acknowledged after every 16 accepted frames, and otherwise within 1 us of the last one. A frame that fails its CRC or arrives out of sequence gets one link-control record with the replay bit set, repeated after 2 us if the frame has still not come.
* A rising edge of state lost restarts the inbound sequence at zero and the expected outbound sequence at zero.

The outbound receiver samples each lane a quarter bit after each clock edge, takes beat alignment from the rising frame lane and checks the length, CRC and sequence of every frame. Duplicates within 128 sequences are discarded.

Latency
~~~~~~~

Latency runs from the first bit of a header's inbound frame on the earliest lane to the end of the last bit of the completion frame that carries its match. It is measured for every header whose frame was sent once and whose receive is among the first 32 posted entries of its engine when the header is applied to the reference in link order. The runs that enforce the 400 ns limit keep at most 32 posted entries and 16 stored headers per engine, so no search can delay a measured header. With the RTL, the testbench also stamps each header where it enters and leaves the inbound crossing FIFO and where its completion enters and leaves the outbound crossing FIFO, and reports these stages for the worst header.

The ASIC model keeps the interface document's arrival envelope with a token bucket of 16 tokens refilled every 20 ns. A token is spent by every event that completes at once, which is a header, a cancel, a resume or a post that takes a stored header, and not only by headers, because every completion uses the same outbound link. Replayed frames spend tokens as well.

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
   ==================  ===========================================================================

Every counterexample of the link model (``tests/cases/models/link-NAME.txt``) must have a scripted case ``tests/cases/toptb/link-NAME.scn``. A counterexample without one counts as a failed test.

Test plan
~~~~~~~~~

Each scenario runs on its own with 400 random events unless stated. Every run also checks that the link trains after reset, that IDENT reads back, that no completion is unexpected, that nothing is outstanding at the end, that the outbound link has no CRC, framing or sequence error (except where the transmitter is reset), that the SRAM pins stay idle and that MISO is known during data bits.

.. table:: Top-level tests

   ======================  ===========================================================================  ==========
   Test                    Checks                                                                       Review
   ======================  ===========================================================================  ==========
   mixed                   random headers, posts and cancels with wildcards over eight contexts on      R9, R12
                           all engines; latency of first-window headers within 400 ns
   single                  the same in one context                                                      R9, R11
   stall                   the same with random ASIC stalls of 0.1 to 1.3 us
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
   cases                   every ``.evt`` under ``tests/cases`` and every ``.scn`` of our own           R2, R3
   four-state              Icarus, no control output of tm_top X or Z from 5 us after reset for
                           20 us, an SPI read included
   rated, spread (long)    Verilator, 100,000 post and header pairs at 32 M matches/s in one context    R11
                           and spread over four engines; the ASIC queue stays under 64 events, the
                           match rate between the first and last completion is within 1% of the
                           offered rate, and latency
   ======================  ===========================================================================  ==========

The core reset is tested only between bursts, with every list emptied first, because a core reset loses the lists by design and the reference model has no reset.

The testbench is proved against a behavioural model of the unit (``tb/top/toptb_unit_model.v``) with six planted faults: a wrong handle, a lost completion, a completion 300 ns late, no link interrupt, no inbound CRC check and a completion sent twice. A seventh makes IRQ_N unknown for the four-state test. Each fault must make its run fail, and so must bad case files (an unknown directive, a short line, a missing file) and an offered load of 40 M matches/s, which the inbound link cannot carry.

.. table:: Make targets

   ==================  =====================================================================
   Target              Runs
   ==================  =====================================================================
   ``test-top``        every scenario and case against the RTL in Icarus (CI)
   ``test-top-x``      the four-state test against the RTL in Icarus (CI)
   ``test-top-self``   every scenario against the unit model, and each planted fault (CI)
   ``run-top-long``    the rated runs against the RTL in Verilator (full runs)
   ==================  =====================================================================
