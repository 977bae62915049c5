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

Once trained, the frame lane window marks beat 0 (1111) and beat 1 (0000). The CRC is linear in the frame bits, so we split the 144 covered bits into nine 16-bit parts and register each part's contribution in the cycle its beat is in the beat register. The five parts of beat 0 are summed in the next cycle, and that sum, the four parts of beat 1 and the constant term of the initial value are summed one cycle after beat 1. The difference between that sum and the received CRC is registered in the same cycle, and the crossing word is written a cycle later. No XOR tree has more than 16 inputs, because one 80-bit tree per beat missed the 200 MHz target. A frame whose beat 0 is all ones and whose beat 1 is all zeros is a training frame and is dropped without a CRC check. An idle frame with a good CRC is dropped. Every other frame is written into the inbound crossing FIFO as a crossing word, with type 14 when its CRC fails. A failed idle frame is therefore also passed on as type 14, which the dispatcher treats as a lost frame.

The FIFO takes the crossing word at the rx clock edge 45.8 to 47.5 ns after the last bit of the frame has ended on the frame lane at the pins, which is seven rx cycles (46.7 ns) within one bit time. The testbench fails any word taken later than 48.5 ns. ``frame_valid`` is high for one cycle per frame and is not held. When the FIFO is not ready in that cycle the frame is lost and ``overrun`` pulses in the next cycle. The dispatcher then sees a sequence gap and asks for a replay.

Retraining
~~~~~~~~~~

The receiver drops its alignment, drops any partial frame, pulses ``retrain`` and starts the hunt again when either of the following happens:

* four CRC errors within 150 rx cycles (1 us), counted as the ages of the last three errors, so a fourth error retrains only if the first of the four was less than 150 cycles earlier,
* a frame-lane window other than the expected 1111 or 0000 while trained, which also pulses ``pattern_error``.

Three CRC errors within 1 us, or four spread over more than 1 us, only pulse ``crc_error`` and are passed on as type 14. An rx reset, including one caused by the loss of the forwarded clock, also starts training again but does not pulse ``retrain``.

Clock-loss detection
~~~~~~~~~~~~~~~~~~~~

``rx_clock_monitor`` divides the rx clock by 16 with a counter that is never reset, synchronizes its top bit into the core domain and counts core cycles between its edges. With no edge for 90 core cycles (1.0 us at 90 MHz) it raises ``rx_clock_lost``, which the top level ORs into the asynchronous input of the rx reset synchronizer. The divider edges come every 53 ns, so a running clock never reaches the timeout. The request is released by the second divider edge after the clock returns, and the rx reset is released two rx cycles later through its synchronizer. The testbench measures detection between 0.9 and 1.3 us after the clock stops and release within 0.3 us of its return.

Note that while the rx clock is stopped the rx flops hold their last values, including ``trained``. The core domain must therefore treat the link as untrained while ``rx_clock_lost`` is set.

Crossing FIFOs and their flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``async_fifo`` is a Gray-pointer FIFO with valid and ready on both sides. With ``READ_REGISTER`` set, which is the default, the read side has one output register and the FIFO holds 2^DEPTH_LOG2 + 1 words. With ``READ_REGISTER`` clear the head word is read from the memory without a register. It is then valid at the read port in the cycle after the second synchronizer flop has taken the write pointer, one read cycle earlier, and the FIFO holds 2^DEPTH_LOG2 words. The memory must be distributed RAM for this, because its read is asynchronous, so the option suits shallow FIFOs only. The data path then runs from the memory write through the reading unit's logic to its registers. A word is taken on the third read-clock edge after its write at the earliest, which is more than two read periods later, so that path must settle within two read periods (22.2 ns for the core clock) rather than the one period of the faster clock that a Gray pointer gets. The FIFO is reset as one unit. A reset of either side clears that side's pointer and starts a four-phase handshake with the other side, which clears its own pointer and acknowledges. A side keeps ready or valid low from its own reset until both phases of the handshake it is part of have completed, so neither side works against a stale copy of the other pointer. Words written before a reset of either side are either read before the read side takes the flush or never, and no word is read twice. The first transfer after a reset ends is accepted on the first cycle in which the port's ready is high. The handshake flops start at zero from configuration and are not reset, because a reset in mid-handshake would break its four phases. The write side's full flag is a flop, computed from the next write pointer and the synchronized read pointer, so after a read has freed a word the FIFO can look full for one more write cycle, never the other way round. Each side's busy flag is the OR of its reset, one flop that stands for its local handshake flops and the two synchronized handshake bits, so that ready and valid are one LUT away from flops.

The inbound FIFO is 16 words of 144 bits in distributed RAM (``DEPTH_LOG2`` 4, ``READ_REGISTER`` clear), and the dispatcher registers its head word straight from that RAM. The outbound FIFO is 16 words of 72 bits in distributed RAM with a registered read. The receiver writes at most one word every two rx cycles (75 M words/s) and the dispatcher takes a word on every core cycle outside reset (90 M words/s), so the inbound FIFO holds only the few words that arrive while the write pointer passes the synchronizers. Frames that arrive while the core domain is in reset or the FIFO is flushing find it not ready and pulse ``overrun``, and sequenced frames among them are replayed like any lost frame.

Transmitter
~~~~~~~~~~~

The transmitter reads crossing words into a 288-bit frame image and computes the CRC as they arrive, one word per cycle. A start word gives the head and the slot count, each following word fills one slot, and the word that fills the last slot must carry ``last``. The frame is complete in the cycle its last word is taken. The collector takes no further word while a complete frame waits for the sender, so one frame is collected while the previous one is sent.

At the end of every frame the sender starts, in this order of priority:

#. a training frame, while training is pending or running,
#. the collected frame, when it is complete,
#. an idle frame.

A frame therefore never starts before all its words have arrived. When the last word arrives at a frame boundary, the sender starts the frame in the same cycle. Its first beat is taken from the image and that word, and the shifter loads the rest from the image one cycle later, once the word is in it. The pad stays zero and the CRC is added to the last 16 bits of the last beat as that beat is loaded, so the image needs no extra cycle once it is complete.

The idle frame is a single beat. Its frame lane carries 1111 and its data lanes carry zeros, which reads as type 0 with no sequence, no slot and no CRC. A sequence of idle frames holds the frame lane high, and a frame that becomes complete during an idle frame starts at most one beat later. We chose this over the former four-beat idle frame (type 0 with one zero slot and its CRC), because a frame that missed a boundary by one cycle then waited up to 26.7 ns. An idle frame carries nothing, so the ASIC needs no CRC to drop it. It checks that all 24 bits are zero and treats any other beat of type 0 as a corrupted frame. Training frames keep their two beats.

Training is 128 training frames (256 beats) and starts after a tx reset and after each ``retrain_request`` pulse. The frame being sent when the request arrives is finished first, and a request during training restarts the count.

.. table:: Transmitter timing on a free link

   ==============================================  ============================================
   Step                                            Time
   ==============================================  ============================================
   last word written to first beat loaded          3 to 4 tx cycles (two synchronizer flops,
                                                   the FIFO read register, the load)
   first beat loaded to first bit at the pins      1 tx cycle (ODDRX2F)
   last word written to first bit at the pins      at most 33.3 ns
   ==============================================  ============================================

The transmitter testbench decodes every beat at the pins. Once the first frame marker has fixed the beat boundary, each beat must start a frame or belong to the frame in progress, an idle frame must be one zero beat, and every other frame must have the length of its count, a correct CRC and the words that were written for it. The testbench also measures the last figure above for every frame that finds the link free and fails any that starts more than 35 ns after its last word was written.

A word that breaks the framing (a slot word outside a frame, a start word inside one or ``last`` on the wrong slot) pulses ``word_error`` and the partial frame is dropped. The arbiter's replay buffer recovers it. A word whose bits 69:64 are not zero also pulses ``word_error``, but its frame is still sent.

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
   frame_word        144    out   crossing word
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
   word_ready        1      out   low while a complete frame waits for the sender and during reset
   word              72     in    outbound crossing word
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
