Floorplan
=========

The LFE5U-85F is a grid of 127 by 96 tiles. The pins fix the corners of the floorplan: the inbound link enters on the left edge between rows 47 and 77 (bank 6), the outbound link leaves on the right edge between rows 14 and 35 (bank 2), and the SRAM sits at the bottom-right corner (bank 4 and rows 62 to 92 of bank 3). The board controller and the oscillator are at the top right (bank 1).

Fixed sites
-----------

.. table:: Clock sites

   =====================  ===================  =====================================================
   Cell                   Site                 Reason
   =====================  ===================  =====================================================
   PLL A (``pll_a``)      X125/Y4, EHXPLL_UR   fed directly by URC_GPLL1T_IN, next to bank 2
   PLL B (``pll_b``)      X1/Y4, EHXPLL_UL     the core clock goes onto the global network anyway
   PLL C (``pll_c``)      X124/Y94, EHXPLL_LR  next to the SRAM banks
   receive ECLKSYNCB      bank 6 ECLK          fed from the PCLKT6_1 pin without general routing
   transmit ECLKSYNCB     bank 2 ECLK          fed from PLL A
   =====================  ===================  =====================================================

.. table:: Locked logic sites

   ================================  ===================  ===========================================
   Flip-flop                         Site                 Clock
   ================================  ===================  ===========================================
   ``rst_gearing_rx``                X3/Y60, slice A      ctrl (asserted with the gearing reset)
   ``soft_reset_rx_local``           X3/Y59, slice A      ctrl (the rx soft reset, one cycle later)
   ``rx_reset`` first stage          X3/Y62, slice A      rx
   ``rst_rx`` (second stage)         X3/Y62, slice A      rx
   ``rst_rx_local``                  X3/Y64, slice A      rx
   ================================  ===================  ===========================================

The receiver's reset flops are locked beside bank 6 by ``flow/place_resets.py``, which nextpnr runs before placement. The placer otherwise puts them where their other loads pull them, and on some seeds that was the far edge of the die (the gearing-reset copy at X111/Y33 on one seed, the rx synchronizer at X109/Y33 on another). The ctrl to rx crossing of the reset then took 7.01 ns against one rx period of 6.67 ns, and every rx path that starts at the reset crossed the die. Row 62 is the middle of the inbound pins (rows 47 to 77). The three groups sit in tiles of their own, because with all of them in one tile the placer added cells whose clocks and set/reset signals the tile could not share, and nextpnr stopped at its check after placement (run record Seventh full-device place and route). The script stops the run when one of the cells is missing from the netlist, so a renamed flop cannot leave the lock silently unused, and when a site has no slice. Row 58 beside the bank is such a row, and a lock there aborted the static placer on all four seeds before it had placed anything (run record Eighth full-device place and route), so ``soft_reset_rx_local`` sits in row 59.

nextpnr places the PLLs itself during packing. The sites above are the ones it chose on every run so far, and the run records show them in the "placed PLL" lines of the log. The IDDRX2F and ODDRX2F cells sit in the I/O logic of their pins. The link receiver and transmitter logic therefore wants to stay near the left and the upper right edge, the dispatcher near the receiver, and the completion arbiter near the transmitter.

Engine regions
--------------

No region constraint is used so far. The plan is to give each of the four engine and queue-manager pairs a band of the die, placed with the nextpnr pre-place hook (``ctx.createRectangularRegion`` and ``ctx.constrainCellToRegion`` on the cells under ``engines[n]``). Bands that run across the whole width let every engine reach the dispatcher on the left and the arbiter on the right at the same cost, and keep each engine's window, compare array and block RAMs together.

Regions only help once the design fits. The first full-device run did not fit, because the four engines need about 19,700 logic cells each against a plan of 9,000 to 11,000, and the whole design needs 88,624 of the 83,640 logic cells (see the run record First full-device place and route). Until the engines shrink there is no room to leave for the later probe and receive-credit features either, which the plan sets at a tenth of the engines and queue managers. The regions will be sized when a design that fits has been placed once without them. The design fits at 93.7% of the logic cells and has been placed without regions (run records Third and Fourth full-device place and route): the four engines fill the die and run into each other, with the receiver at the left edge next to its pins. One engine alone now routes in about five minutes, but at this density the router finds congestion in nearly every tile of the device, so a region would only move it. No region was tried, and the regions wait until the design is small enough to leave room between the engines. With the match rows the design takes 80.4% of the logic cells and routes on seed 1 without regions (run record Fifth full-device place and route). The static placer gave each engine about a quarter of the die, engines 0 and 3 at the bottom and 1 and 2 at the top, and the worst core path of that run is the completion handshake from engine 0 at the lower left to the arbiter at the upper right. That is the first case for a region: keep the arbiter between the engines, or register the handshake. With the spill path and the slow-path queue the design grew past the device, and the area work brought it back to 94.8% of the logic cells and 200 of 208 block RAMs at 68b79ed (run record Area). Placed without regions, that netlist split engines 1 and 3 into two parts each, and it did not finish routing on any of four seeds (run record Tenth full-device place and route).
