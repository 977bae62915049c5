Clock and reset plan
====================

Every clock except link receive comes from the 25 MHz board oscillator through three EHXPLLL. The link receive clock is the 300 MHz forwarded clock of the inbound link. Both links run their gearing on a 300 MHz edge clock and their logic on that clock divided by two, and every pair of domains is asynchronous.

Clocks
------

.. table:: Clocks

   ================  =========  ===========================================================  ===========================
   Net               Frequency  Source                                                       Logic
   ================  =========  ===========================================================  ===========================
   clk_tx_edge       300 MHz    PLL A CLKOP                                                  transmit ECLKSYNCB
   clk_tx            150 MHz    transmit edge clock, CLKDIVF /2 (in ``link_tx_phy``)         ODDRX2F, ``link_tx``
   clk_ctrl          50 MHz     PLL A CLKOS                                                  register block, SPI slave
   clk_core          90 MHz     PLL B CLKOP                                                  dispatcher, engines, arbiter
   clk_sram          125 MHz    PLL C CLKOP                                                  SRAM clock forwarding
   clk_sram_capture  125 MHz    PLL C CLKOS, 6 ns after clk_sram                             SRAM read capture
   rx_clk (pin)      300 MHz    forwarded clock, receive ECLKSYNCB                           IDDRX2F
   clk_rx            150 MHz    receive edge clock, CLKDIVF /2 (in ``link_rx_phy``)          ``link_rx``
   ================  =========  ===========================================================  ===========================

The PLLs take their feedback from CLKOP. With an input of 25 MHz the settings below give the planned VCO frequencies, each inside the ECP5 range of 400 to 800 MHz.

.. table:: PLL settings

   =====  ========  =========  =========  =====================  =====================  =======
   PLL    CLKI_DIV  CLKFB_DIV  CLKOP_DIV  CLKOP                  CLKOS                  VCO
   =====  ========  =========  =========  =====================  =====================  =======
   A      1         12         2          300 MHz                50 MHz (CLKOS_DIV 12)  600 MHz
   B      5         18         5          90 MHz                 unused                 450 MHz
   C      1         5          4          125 MHz                125 MHz (CLKOS_DIV 4)  500 MHz
   =====  ========  =========  =========  =====================  =====================  =======

PLL B divides its reference by five because 90 MHz is not a whole multiple of 25 MHz, so its phase detector runs at 5 MHz. The read capture copy of PLL C has a coarse phase three VCO cycles later than CLKOP (CLKOS_CPHASE 5 against 2), which is 6 ns or 270 degrees at 125 MHz. That is the capture point derived in the SRAM interface timing budget, and the setting follows the budget whenever it changes. The SRAM clock leaves through an ODDRX1F inverted, as the budget assumes.

Each clock is constrained in ``constraints/tm_top.lpf`` with ``FREQUENCY``, the oscillator and the forwarded clock on their ports and the PLL outputs on their nets. nextpnr also derives the PLL and divider outputs from the settings, and ``make pack`` fails when any constraint of the file is not applied to the design.

Resets
------

Each domain has its own ``reset_sync``, which asserts its reset at once and releases it on the second clock edge after all of its inputs are low. The reset inputs are combined without a clock in front of the synchronizer, and every input is a flop output, a pin or a PLL lock.

.. table:: Reset of each domain

   ==============  ==============  ==================================================================
   Reset           Synchronizer    Asserted by
   ==============  ==============  ==================================================================
   rst_gearing     clk_ctrl        RESET_N, PLL A not locked
   rst_gearing_rx  clk_ctrl        rst_gearing, released one ctrl cycle later
   rst_ctrl        clk_ctrl        RESET_N, PLL A not locked, soft reset of ctrl
   rst_tx          clk_tx          rst_gearing, soft reset of tx
   rst_rx          clk_rx          rst_gearing_rx, loss of the forwarded clock, soft reset of rx
   rst_core        clk_core        RESET_N, PLL B not locked, soft reset of core
   engine_reset    clk_core        rst_core, one core cycle later, one flop per engine
   rst_sram        clk_sram        RESET_N, PLL C not locked, soft reset of sram
   ==============  ==============  ==================================================================

The receiver and the rx side of its event synchronizer take ``rst_rx`` through one more rx flop (``rst_rx_local``), so they enter and leave reset one rx cycle after ``rst_rx``, in the same cycle. The synchronizer itself draws its inputs from the register block and the core, and without that flop the placer left it at the far side of the die from the receiver. The write side of the inbound FIFO takes a further copy (``rst_inbound_write``), one rx cycle later again, because the FIFO's memory and write pointer are placed beside the dispatcher in the middle of the die. A frame that the receiver offers in its first reset cycle is therefore still written, and the dispatcher can still take it until the flush request reaches the core side. The dispatcher judges that frame like any other, and discards a replayed copy of it as a duplicate. The receiver cannot offer a frame in the cycle after its own reset ends, because it must train first, so nothing is offered while the FIFO's write side is in reset.

``rst_core`` is the only reset on a global network (DCCA ``core_reset_global``), because it reaches the dispatcher, the arbiter, the register block and the SRAM controller all over the die. Each match engine takes it through a flop of its own (``engines[n].engine_reset``), which the placer puts beside the engine, so the engine's reset loads (about 900 pins, mostly flop resets and clock enables, the rest LUT inputs of its ready and decision logic) are driven from close by and not from the global network. The engines therefore enter and leave reset one core cycle after the rest of the core, and nothing is lost or passed twice in that cycle:

* Dispatcher to engine. The dispatcher's event valid is low while it is in reset, and an engine's event ready is low while the engine is in reset. The inbound FIFO is still flushing when the core reset ends, so no event waits then.
* Engine to arbiter. The arbiter's completion ready is low in reset, and an engine's completion valid is low in its reset.
* Spill requests and responses. The request FIFO's write side is not ready in the core reset, and the engine's request valid is low in its own. The response FIFO's read side is still flushing when the core reset ends. A spill restart from an sram reset that lands in the engine's extra reset cycle is not seen, which costs nothing, because an engine that leaves reset has no request to issue again.
* Register block. An engine's event pulses (counter events and ECC errors) are zero in its reset. Pulses from its extra cycle at the start of a core reset reach the core side of the register block in reset, which ignores them like every event that arrives while its domain is in reset. The injection pulses pass one flop beside each engine, so a pulse in the first cycle after the core reset reaches the engine after its own reset ends.

The engine resets stay on general routing. A DCCA would carry each flop's output to the centre of the die and back down the clock tree, which is the delay that the flop is there to remove, and every load of one engine's reset lies in that engine's part of the die. The design already uses seven of the 16 global networks of the device (``clk_core``, ``clk_rx``, ``clk_ctrl``, ``clk_sram``, ``clk_tx``, ``clk_sram_capture`` and ``rst_core``, as the pack log lists them), and the edge clocks of both links use ECLK resources instead. Four more would fit, but they would buy nothing.

The CLKDIVF dividers and the gearing cells of both links take the gearing reset (``rst_gearing`` for the transmitter, its copy ``rst_gearing_rx`` for the receiver) and never their own domain's reset. A divider held in the reset of the domain that it clocks would stop the very clock that has to release that reset, and the domain would never leave it. Because the gearing reset is one of the inputs of ``rst_rx`` and ``rst_tx``, both link domains stay in reset for two cycles of their divided clock after the dividers start, so a short first cycle of the divider reaches no logic. A soft reset of rx or tx therefore resets the link logic and its crossing FIFO but leaves the divided clock running.

The loss of the forwarded clock is detected in the core domain by ``rx_clock_monitor``. It asserts the rx reset after 90 core cycles (1 us) without an edge of a divided copy of ``clk_rx``, and releases it at the second edge after the clock returns. The divider of the monitor is never reset, because it has to keep running through the rx reset that it causes.

Soft resets come from the register block as 16-cycle pulses of ctrl-domain flops, asserted into the synchronizer of their domain without a clock. The rx soft reset passes one more ctrl flop (``soft_reset_rx_local``) that is locked beside bank 6 with the rx reset synchronizer, because the register block sits at the far edge of the die and the pulse otherwise crossed it within one rx period. The ctrl soft reset resets the register block itself and ends as soon as ``rst_ctrl`` arrives.

A core reset clears both crossing FIFOs toward the core. They do that themselves. A reset of either side starts a four-phase flush handshake, and both sides stay busy until it has finished and both pointers are back at zero (Link receiver and transmitter, Crossing FIFOs and their flush). A core reset therefore also empties the inbound FIFO on the rx side and the outbound FIFO on the tx side, and an rx or tx reset does the same from the other end.

Clock crossings
---------------

Every signal that crosses between domains is listed below. "Bound" is the routed delay that the crossing needs to work, which the place-and-route record checks against nextpnr's cross-domain report.

.. table:: Clock crossings

   ====================================  ==============  ==========================================  ==============================
   Signal                                From, to        Synchronization                             Bound
   ====================================  ==============  ==========================================  ==============================
   inbound frames (160 bits)             rx, core        ``async_fifo``, 16 words, Gray pointers,    pointer below one rx period
                                                         two flops, flushed as one unit, read        (6.7 ns), RAM write to the
                                                         without an output register                  dispatcher within two core
                                                                                                     periods (22.2 ns), not timed
   outbound frames (88 bits)             core, tx        ``async_fifo``, 16 words, as above but      pointer below one tx period
                                                         with three flops on the tx side and the     (6.7 ns), RAM write to the
                                                         valid in a flop (``REGISTERED_VALID``)      transmitter's image within
                                                                                                     three tx periods (20.0 ns),
                                                                                                     not timed
   FIFO flush request and acknowledge    both ways       four-phase handshake, two flops each way,   below the faster period
                                                         three toward the outbound read side
   receiver trained                      rx, core        ``sync_bit``, two flops                     none, a level
   CRC burst (retrain not caused by      rx, core        ``pulse_sync``, toggle and two flops        none, pulses at least 48 rx
   the frame lane)                                                                                   cycles apart
   forwarded clock presence              rx, core        ``rx_clock_monitor``, toggle of a free      none, a level
                                                         running divider, two flops, timeout
   outbound retrain request              core, tx        ``pulse_sync``                              none, one pulse per request
   transmitter restart                   tx, core        ``pulse_sync``, toggle and two flops        none, one pulse per tx reset
   spill requests (163 bits)             core, sram      ``async_fifo``, 16 words and its output     pointer below one sram period
                                                         register, Gray pointers, two flops,         (8 ns), block RAM write to its
                                                         flushed as one unit, the 144 data bits      read at least one read period
                                                         in block RAM read a cycle ahead             later, not timed
   spill responses (162 bits)            sram, core      ``async_fifo``, as above                    pointer below one sram period
                                                                                                     (8 ns)
   spill restart                         sram, core      pulse after the sram reset, behind the      none, one pulse per reset
                                                         synchronized reset level
   core reset to the sram side           core, sram      two-flop synchronizer                       none, a level
   SRAM write and read data              sram, capture   I/O cell registers on the 270 degree copy   5 ns each way (SRAM interface
                                                         of the sram clock                           timing budget)
   rx clock lost                         core, rx        asynchronous reset assertion                none
   soft resets                           ctrl, all       asynchronous reset assertion                none
   rst_gearing and rst_gearing_rx        ctrl, rx, tx    asynchronous reset of CLKDIVF, IDDRX2F,     none, the link domains are
                                                         ODDRX2F and of the link domain resets       released two cycles later
   counters, occupancy, core status,     core, ctrl      ``tm_snapshot_crossing``, request and       data below two ctrl periods
   event flags                                           acknowledge, data held stable               (40 ns)
   lane alignment, overrun and CRC       rx, ctrl        ``tm_snapshot_crossing`` in the register    data below two ctrl periods
   error flags                                           block, request and acknowledge through      (40 ns), request below one
                                                         two flops each way, data held stable        rx period (6.7 ns)
   word error flag                       tx, ctrl        as above, from the tx domain                data below two ctrl periods
                                                                                                     (40 ns), request below one
                                                                                                     tx period (6.7 ns)
   receiver trained (its core copy),     core, tx to     ``sync_bit`` in the register block          none, levels
   state lost, transmitter training      ctrl
   clear counters, error injection       ctrl, core      ``pulse_sync`` in the register block        none
   SCK, CS_N, MOSI                       pins, ctrl      ``sync_bit`` in the SPI slave               none
   RESET_N, PLL locks                    pins, all       asynchronous reset assertion                none
   ====================================  ==============  ==========================================  ==============================

The spill request and response FIFOs of the SRAM controller cross between core and sram, and every request and response carries the epoch bit that the specification's Internal interfaces section fixes, so a response issued before an sram reset is never taken as a new one.

nextpnr has no maximum-delay constraint for a crossing, and ``set_false_path`` has no effect in it. It does not time a path between two unrelated clocks against either period, but it reports the longest routed delay for each pair of clocks as a "Max delay" line, which ``flow/report.py`` extracts. The place-and-route record compares each of those delays with the bound above.
