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

Each engine with its queue manager is held to a region of the die by ``flow/place_regions.py``, which nextpnr runs before placement (through ``flow/pre_place.py``, together with the reset sites above, because nextpnr runs only the last ``--pre-place`` script it is given). The script creates one rectangle per engine and constrains every cell whose name begins with ``engines[n]`` to it. The units outside the engines are not constrained.

.. table:: Engine regions

   ======  =========  ========  ===========  ==========  ==================================
   Engine  Columns    Rows      Logic cells  Block RAMs  Engine share of the region's cells
   ======  =========  ========  ===========  ==========  ==================================
   0       0 to 72    0 to 54   27,832       60          62%
   1       54 to 126  0 to 54   27,832       58          62%
   2       0 to 72    40 to 95  28,400       90          61%
   3       54 to 126  40 to 95  28,400       87          61%
   ======  =========  ========  ===========  ==========  ==================================

The regions are the four quarters of the die, split at column 63 and between rows 46 and 47, each grown on its inner sides so that neighbours share columns 54 to 72 and rows 40 to 54. One engine with its queue manager packs into 17,391 logic cells and 46 block RAMs (run 26 of the engine record), which would fill a plain quarter (about 20,000 logic cells) to 87%. Quarters give each engine the shortest span, and every quarter holds two of the four block RAM rows (22, 46, 70 and 82). The engines lie over the dispatcher at the left and the arbiter at the right in the same way, so no engine is far from both. The overlap leaves the placer room to put the cells of the other units inside the regions, where they are pulled by their pins (the receiver and dispatcher at the left, the transmitter and arbiter at the upper right, the SRAM controller at the lower right).

The static placer is used with the regions. Its global placement does not see them, but its legaliser only takes sites inside a cell's region and the annealing that follows keeps them there. The analytic placer (``--placer heap``) stopped in its first legalisation with "Unable to find legal placement for all cells" with plain quarters and with the overlapping regions, on the design at 93.5% of the logic cells (run record Eleventh full-device place and route), although it placed one engine alone in a quarter. This is not exact: on one placement a block RAM of engine 1's input FIFO sat at X53/Y46, one column outside its region, and an earlier region for the rx reset flops also left one flop outside. After routing, ``flow/check_regions.py`` reads the routed netlist and fails the run if any engine cell lies outside its region.

Without regions the static placer gave each engine about a quarter of the die while the design took 81% of the logic cells (run record Fifth full-device place and route), but at 97% it split engines 0 and 1 into two parts each, and at 94.8% engines 1 and 3 (run records Eighth and Tenth full-device place and route). The loop nets of a split engine then cross the other engines, and none of those runs finished routing. The later probe and receive-credit features add up to a tenth of the engine and queue-manager logic, about 1,700 logic cells per engine, which the regions can hold (an engine would fill about 68% of its region), but the device as a whole cannot (README, known issues).
