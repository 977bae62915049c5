Link receiver and transmitter
-----------------------------

The receiver and the transmitter hold only gearing, alignment, framing and CRC. Sequence state lives in the core domain, so either link can be reset or retrained without losing a record. This section describes both as built and fixes the rules that the specification leaves open.

Gearing and bit order
~~~~~~~~~~~~~~~~~~~~~

Each inbound lane passes through a DELAYF with a static tap value (0 by default) into an IDDRX2F. The forwarded clock drives an ECLKSYNCB and a CLKDIVF divides it by two to give the 150 MHz rx clock. The outbound side is the mirror image, with one ODDRX2F per lane fed from the 300 MHz edge clock of PLL A through an ECLKSYNCB and a CLKDIVF. We take Q0 of IDDRX2F as the earliest of its four bits and D0 of ODDRX2F as the first bit sent, following the generic DDR X2 interface description in the Lattice technical note "ECP5 and ECP5-5G High-Speed I/O Interface". Q0 therefore lands in the most significant bit of a lane nibble, which matches the "most significant bit first" rule of the frame formats. The simulation models make the same choice, and the model testbench checks that a word sent through ODDRX2F comes back through IDDRX2F in time order.

The forwarded outbound clock is an ODDRX2F with the constant word 0101, so its edges line up with the data transitions. Neither link slips words with ALIGNWD. Alignment is done in the fabric, bit by bit.

The CLKDIVF and IDDRX2F resets of the receiver (``phy_reset``) must not come from the rx domain reset, because holding the divider in reset stops the rx clock and the rx reset could then never be released.

Training and alignment
~~~~~~~~~~~~~~~~~~~~~~

Every lane keeps its last 17 bits in a shift register, four new bits per rx cycle. Training runs in three steps.

#. Hunt. The frame lane is examined at four word phases. A phase is taken when its 4-bit window reads 1111 and 0000 alternately for 16 cycles in a row.
#. Align. For 32 cycles every data lane compares seven windows, from three bits earlier to three bits later than the frame lane window, with the frame lane window. A window survives only if it matched in every cycle. A frame-lane window that stops alternating sends training back to the hunt.
#. Decide. When every data lane has exactly one surviving window, its position is stored, the link is trained and ``lane_aligned`` is all ones. Otherwise ``lane_aligned`` shows which lanes were ambiguous or empty and training starts again.

The training pattern repeats every eight bits and the search covers seven positions, so exactly one window survives on a lane with a skew of up to three bit times in either direction. A skew of four bits would match both neighbours of the right window and is rejected. Any of the eight bit phases of the frame against the rx clock is found by the hunt together with the beat order. Training takes about 55 rx cycles once training frames arrive. Fractions of a bit time are not corrected. The ASIC centres the forwarded clock in the data eye, and every lane's delay line sits at one fixed tap, so the sample point at the IDDRX2F depends on the edge clock's insertion delay, which the LVDS link timing budgets document leaves open.

Framing and CRC
~~~~~~~~~~~~~~~

Once trained, the frame lane window marks beat 0 (1111) and beat 1 (0000). The CRC is linear in the frame bits, so we register two 16-bit terms of every beat in the cycle it is in the beat register: the term of its 64 data bits taken as beat 1, and the term of its last 16 bits taken as beat 0. The first 64 bits of beat 0 stand 80 bits ahead of the place of beat 1's data bits, so their term is the first of the two carried over 80 zero bits, a fixed XOR of its 16 bits. In the next cycle that carried term, beat 0's other term and the received CRC, which is in the beat register in that cycle whenever the beat is beat 1, are summed into a register. One cycle after beat 1, the data term of beat 1 is added to that sum without a register, which gives the CRC syndrome, zero for a good frame. Neither register takes a tree over all 80 bits of a beat, because such a tree missed the 200 MHz target. The receiver reaches 218.9 MHz alone on seed 1 with this split, against 212.8 MHz with the former nine 16-bit parts.

Every frame except a training frame (beat 0 all ones, beat 1 all zeros) is written into the inbound crossing FIFO in the cycle after beat 1, as a crossing word of 160 bits: the syndrome in bits 159:144 and the frame's type, sequence and record in bits 143:0. The write decision is registered with beat 1 and does not wait for the CRC, so idle frames are written too, and the dispatcher judges the syndrome. A word with a syndrome other than zero is a lost frame for the dispatcher, whatever its type, and a good idle frame is dropped there without a count. We chose this over the former receiver, which compared the syndrome, replaced the type of a failed frame with 14 and dropped good idle frames itself, because that needed two more rx cycles before the write. The receiver still registers the syndrome and its compare in the two cycles after the write for its own error window.

The FIFO takes the crossing word at the rx clock edge 32.5 to 34.2 ns after the last bit of the frame has ended on the frame lane at the pins, which is five rx cycles (33.3 ns) within one bit time. The testbench fails any word taken later than 35.2 ns, and a run with a limit of 31 ns must fail. ``frame_valid`` is high for one cycle per frame and is not held. When the FIFO is not ready in that cycle the frame is lost and ``overrun`` pulses three cycles later, unless the lost frame was an idle frame with a good CRC. The dispatcher then sees a sequence gap and asks for a replay.

Retraining
~~~~~~~~~~

The receiver drops its alignment, drops any partial frame, pulses ``retrain`` and starts the hunt again when either of the following happens:

* four CRC errors within 150 rx cycles (1 us), counted as the ages of the last three errors, so a fourth error retrains only if the first of the four was less than 150 cycles earlier,
* a frame-lane window other than the expected 1111 or 0000 while trained, which also pulses ``pattern_error``.

Three CRC errors within 1 us, or four spread over more than 1 us, only pulse ``crc_error`` and are passed on with their syndrome. An rx reset, including one caused by the loss of the forwarded clock, also starts training again but does not pulse ``retrain``.

Clock-loss detection
~~~~~~~~~~~~~~~~~~~~

``rx_clock_monitor`` divides the rx clock by 16 with a counter that is never reset, synchronizes its top bit into the core domain and counts core cycles between its edges. With no edge for 90 core cycles (1.0 us at 90 MHz) it raises ``rx_clock_lost``, which the top level ORs into the asynchronous input of the rx reset synchronizer. The divider edges come every 53 ns, so a running clock never reaches the timeout. The request is released by the second divider edge after the clock returns, and the rx reset is released two rx cycles later through its synchronizer. The testbench measures detection between 0.9 and 1.3 us after the clock stops and release within 0.3 us of its return.

Note that while the rx clock is stopped the rx flops hold their last values, including ``trained``. The core domain must therefore treat the link as untrained while ``rx_clock_lost`` is set.

Crossing FIFOs and their flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``async_fifo`` is a Gray-pointer FIFO with valid and ready on both sides. With ``READ_REGISTER`` set, which is the default, the read side has one output register and the FIFO holds 2^DEPTH_LOG2 + 1 words. With ``READ_REGISTER`` clear the head word is read from the memory without a register. It is then valid at the read port in the cycle after the second synchronizer flop has taken the write pointer, one read cycle earlier, and the FIFO holds 2^DEPTH_LOG2 words. The memory must be distributed RAM for this, because its read is asynchronous, so the option suits shallow FIFOs only. The data path then runs from the memory write through the reading unit's logic to its registers. A word is taken on the third read-clock edge after its write at the earliest, which is more than two read periods later, so that path must settle within two read periods (22.2 ns for the core clock) rather than the one period of the faster clock that a Gray pointer gets. The FIFO is reset as one unit. A reset of either side starts a four-phase handshake with the other side, which turns busy when the request arrives, clears its own pointer and acknowledges. The side that was reset clears its pointer only when the acknowledge arrives, so a pointer never jumps while the far side can act on it. The request and the pointer pass separate synchronizers, which can take them a cycle apart, so a side leaves busy only when the handshake has completed and its synchronized copy of the far pointer reads zero. A cleared pointer only loses bits, so that copy cannot read zero before every bit has arrived. Busy means ready or valid low, and it lasts from a side's own reset or the far request until then. Words written before a reset of either side are either read before the read side takes the flush or never, and no word is read twice. The wait for the zero pointer adds nothing when the pointer arrives with the last edge of the handshake, and one cycle when it arrives a cycle later. The first transfer after a reset ends is accepted on the first cycle in which the port's ready is high. The handshake flops start at zero from configuration and are not reset, because a reset in mid-handshake would break its four phases. The write side's full flag is a flop, computed from the next write pointer and the synchronized read pointer, so after a read has freed a word the FIFO can look full for one more write cycle, never the other way round. Each side's busy flag is the OR of its reset, the two synchronized handshake bits and one flop that stands for its local handshake flops and the wait for the zero pointer, so that ready and valid are one LUT away from flops.

``REGISTERED_VALID``, which applies only with ``READ_REGISTER`` clear, makes the read valid a flop of its own (``head_valid``). The read side then takes the write pointer and both handshake bits through a third synchronizer flop, and ``head_valid`` is set one cycle ahead from the second stage, so it equals in every cycle the valid that the direct read would give from the third stage. A word therefore becomes valid one read cycle later than without the option. The read reset clears ``head_valid`` asynchronously, because a flop set at the clock cannot know that the reset will arrive, and no word may be offered in the first cycle of that reset. The FIFO testbench checks the equality in every read cycle and runs its other checks in all three read modes.

The FIFO testbench also resets each side alone while the first synchronizer flop of the flush request and acknowledge, or of chosen pointer bits, takes each change one edge late, so that all or part of the pointer change arrives an edge ahead of the handshake, or the whole of it an edge behind. A write reset is made with the FIFO caught up at a pointer other than zero and a read reset with the FIFO full, and in every read mode the read side must offer no word before the first write after the reset and never a word written before it, while every word accepted after the reset must arrive once and in order.

The inbound FIFO is 16 words of 160 bits and the outbound FIFO 16 words of 88 bits, both in distributed RAM with ``READ_REGISTER`` clear. The dispatcher registers the inbound head word straight from that RAM, and the transmitter writes the outbound head word straight into its frame image. The outbound FIFO also has ``REGISTERED_VALID`` set, so the transmitter decides to take a word from flops only (``head_valid`` and the two collector flops behind ``word_ready``), and neither the tx reset nor the flush handshake lies on the path into the enables of the frame image. This costs one tx cycle on every outbound word. The outbound data path runs from the RAM write in the core domain to the image in the tx domain. A word is taken on the fourth tx edge after its write at the earliest, so that path must settle within three tx periods (20.0 ns), and the inbound one within two core periods. The receiver writes at most one word every two rx cycles (75 M words/s), idle frames included, and the dispatcher takes a word on every core cycle outside reset (90 M words/s), so the inbound FIFO holds only the few words that arrive while the write pointer passes the synchronizers. Frames that arrive while the core domain is in reset or the FIFO is flushing find it not ready and pulse ``overrun``, and sequenced frames among them are replayed like any lost frame.

Transmitter
~~~~~~~~~~~

The transmitter writes crossing words straight from the outbound FIFO's RAM into a 288-bit frame image. A frame is a start word, which holds the head (type, sequence, slot count) and the first slot, followed by one word for each further slot, and its last word carries ``last``. The image holds the next frame. When the sender starts that frame, the image moves into a send register and is free for the frame after it, and slots of the frame on the wire that arrive later go straight to the send register. A slot taken in the cycle the frame starts lands in the image and moves in the next cycle, which is early enough because no beat before the fourth needs it. The CRC is computed one word behind the collection, over the head and first slot in one step and over each further slot in the next, and it is registered for the last beat a cycle before that beat is loaded.

At the end of every frame the sender starts, in this order of priority:

#. a training frame, while training is pending or running,
#. the frame in the image, when it may start,
#. an idle frame.

A frame may start once its start word is in, with its other slots still on their way, or else once it is whole. The load decision is taken from flops of the transmitter only (the image state, the frame end and the training flags), never from the FIFO's valid or the tx reset. A frame may start early only when the arbiter is known to write the rest of it on consecutive core cycles, which it does unless the FIFO is full. The transmitter keeps a flag for this (``stream_ok``). It is cleared in every cycle in which a word is waiting and the collector cannot take it, and set again in a cycle in which the FIFO shows no word. Each frame keeps the value of the flag when its start word is taken, and a frame that started without it waits until it is whole. This is enough because the writer can stall only when it sees 16 words outstanding. Since the FIFO was last seen empty with no word refused, the collector has taken every word within a cycle of its valid, so at most about five words are in flight and the writer's stale copy of the read pointer adds at most about seven more. A frame that finds the FIFO full after training or a stop is therefore collected whole before it leaves.

Slot ``k`` (counted from 0) holds frame bits 16 + 64k to 79 + 64k, so slot 1 is first needed in beat 3, slot 2 in beat 6 and slot 3 in beat 8. Written on consecutive core cycles, slot ``k`` is taken by the transmitter 11.1k ns after the start word, give or take one tx cycle for each of the two pointer crossings. Slot 1 is then taken at most three tx cycles after the start word and is needed no earlier than four cycles after it, because the first beat is loaded a cycle after the start word is taken. Slots 2 and 3 have at least one cycle of margin. The sender still checks, for every beat it loads, that the slots which that beat needs have arrived, and for the last beat that the CRC is complete. A frame that misses one is finished with its CRC inverted, so that the ASIC drops it and asks for a replay, and the check pulses ``word_error`` and the internal flag ``starved``. The transmitter and top-level testbenches fail on any pulse of ``starved``. The one case in which this can happen in a working unit is a core reset while the arbiter writes a frame of two or more slots, because the arbiter stops in the middle of the frame. The frame then goes out with an inverted CRC, which costs nothing, because the outbound sequence restarts after a core reset anyway.

The idle frame is a single beat. Its frame lane carries 1111 and its data lanes carry zeros, which reads as type 0 with no sequence, no slot and no CRC. A sequence of idle frames holds the frame lane high, and a frame that may start during an idle frame starts at most one beat later. An idle frame carries nothing, so the ASIC needs no CRC to drop it. It checks that all 24 bits are zero and treats any other beat of type 0 as a corrupted frame. Training frames keep their two beats.

Training is 128 training frames (256 beats) and starts after a tx reset and after each ``retrain_request`` pulse. The frame being sent when the request arrives is finished first, and a request during training restarts the count.

.. table:: Transmitter timing on a free link

   ==============================================  ============================================
   Step                                            Time
   ==============================================  ============================================
   start word written to start word taken          3 to 4 tx cycles (two synchronizer flops,
                                                   the valid flop, the image write)
   start word taken to first beat loaded           1 tx cycle
   first beat loaded to first bit at the pins      1 tx cycle (ODDRX2F)
   start word written to first bit at the pins     at most 40.0 ns
   ==============================================  ============================================

The transmitter testbench decodes every beat at the pins. Once the first frame marker has fixed the beat boundary, each beat must start a frame or belong to the frame in progress, an idle frame must be one zero beat, and every other frame must have the length of its count, a correct CRC and the words that were written for it, and must not start before its start word was written. The testbench measures the last figure above for every frame that finds the link free and fails any that starts more than 41.7 ns after its start word was written. Its source writes the words of a frame on consecutive core cycles and pauses only between frames or when the FIFO is full. The FIFO is the 16-word FIFO of the top level, so it fills during training. The run fails when a started frame ran out of slots, when fewer than 100 frames started before their last slot was in, or when no frame waited until whole after a refused word. A run whose source also pauses inside 30% of its frames must fail on the first of these.

A word that breaks the framing (a slot word outside a frame, a start word inside one, or ``last`` on the wrong word) pulses ``word_error``. A partial frame still in the image is dropped, and one already on the wire is finished with an inverted CRC. The arbiter's replay buffer recovers either. A word whose bits 85:80 are not zero also pulses ``word_error``, but its frame is still sent.

Clock-crossing cells
~~~~~~~~~~~~~~~~~~~~

``sync_bit`` is a two-flop synchronizer for levels. ``pulse_sync`` turns each source pulse into a toggle and each toggle into one destination pulse. Pulses must be at least three destination cycles apart. Its toggle path is never reset, so a reset of one side alone never makes a false pulse, and a pulse that arrives while the destination is in reset is lost. ``reset_sync`` asserts its output asynchronously, releases it two clock edges after its input falls and starts asserted after configuration.

Ports
~~~~~

.. table:: link_rx (rx domain)

   ================  =====  ====  =============================================================
   Port              Width  Dir   Use
   ================  =====  ====  =============================================================
   clk, rst          1      in    rx clock and synchronous reset
   lane_bits         84     in    from link_rx_phy, lane i in bits 4i+3 to 4i, frame lane 20
   frame_valid       1      out   crossing word valid for one cycle
   frame_ready       1      in    write ready of the inbound FIFO
   frame_word        160    out   crossing word, CRC syndrome in bits 159:144
   trained           1      out   level, aligned and framed
   lane_aligned      21     out   result of the last alignment, frame lane in bit 20
   crc_error         1      out   pulse per frame that failed its CRC
   pattern_error     1      out   pulse when a frame-lane error drops the alignment
   retrain           1      out   pulse when the alignment is dropped
   overrun           1      out   pulse per frame lost because the FIFO was not ready
   ================  =====  ====  =============================================================

.. table:: link_tx (tx domain)

   ================  =====  ====  =============================================================
   Port              Width  Dir   Use
   ================  =====  ====  =============================================================
   clk, rst          1      in    tx clock and synchronous reset
   word_valid        1      in    read valid of the outbound FIFO
   word_ready        1      out   low while the image holds a frame whose collection is complete
   word              88     in    outbound crossing word
   retrain_request   1      in    pulse from the core domain through pulse_sync
   beat              24     out   to link_tx_phy
   frame_bits        4      out   frame lane nibble, to link_tx_phy
   training          1      out   level, training frames are being sent
   word_error        1      out   pulse per framing error in the crossing words
   ================  =====  ====  =============================================================

.. table:: Gearing and monitor

   ==================  =======================================================================
   Module              Ports
   ==================  =======================================================================
   link_rx_phy         rx_clock_pin, rx_data_pin (20), rx_frame_pin, phy_reset in, clk_rx and
                       lane_bits (84) out, parameter DELAY_TAPS
   link_tx_phy         clk_edge_pll, phy_reset, beat (24), frame_bits (4) in, clk_tx,
                       tx_data_pin (6), tx_frame_pin, tx_clock_pin out
   rx_clock_monitor    clk_rx, clk_core, rst_core in, rx_clock_lost out (core domain),
                       parameter TIMEOUT_CYCLES (90)
   ==================  =======================================================================

.. table:: Clock-crossing cells

   ============  ===========================================================================
   Module        Ports
   ============  ===========================================================================
   sync_bit      clk, rst, d (WIDTH) in, q (WIDTH) out
   pulse_sync    clk_src, rst_src, pulse_src, clk_dst, rst_dst in, pulse_dst out
   reset_sync    clk, rst_in in, rst_out out
   async_fifo    wr_clk, wr_rst, wr_valid, wr_data (WIDTH) in, wr_ready out, rd_clk, rd_rst,
                 rd_ready in, rd_valid, rd_data (WIDTH) out, parameters WIDTH, DEPTH_LOG2 and
                 READ_REGISTER
   crc16_ccitt   crc_in (16), data (WIDTH) in, crc_out (16) out, data[WIDTH-1] first
   ============  ===========================================================================

Simulation models
~~~~~~~~~~~~~~~~~

The behavioural models in ``sim/ecp5`` are for Icarus and Verilator only. DELAYF delays by 25 ps per tap of the loaded value (DEL_VALUE in USER_DEFINED mode, 0 in the other modes) and follows MOVE and DIRECTION. EHXPLLL measures its input period and takes the feedback as CLKOP, so f(CLKOP) = f(CLKI) x CLKFB_DIV / CLKI_DIV and f(VCO) = f(CLKOP) x CLKOP_DIV. Each output is delayed by CPHASE + FPHASE/8 VCO periods from a common reference, so outputs with equal phase settings are aligned, and LOCK rises 16 input cycles after reset. CLKDIVF supports DIV "2.0" only. IDDRX2F ignores ALIGNWD.
