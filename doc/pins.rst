Pin and bank plan
=================

The unit uses 102 ports of the LFE5U-85F in the CABGA756 package on 132 pins. The inbound link enters on the left side, the outbound link leaves on the right side, the SRAM sits at the bottom-right corner and the board controller, the oscillator and the reset come in at the top. Each LVDS pair appears in the RTL as one port, the true side, and the complement pin is implied by ``IO_TYPE=LVDS`` in the constraints.

Banks
-----

.. table:: Bank use

   ====  ===========  =====  ==================================================  ====
   Bank  Side         VCCIO  Use                                                 Pins
   ====  ===========  =====  ==================================================  ====
   1     top, right   3.3 V  oscillator, RESET_N, SPI, IRQ_N                     7
   2     right, top   2.5 V  outbound link, 8 pairs                              16
   3     right, low   2.5 V  SRAM clock, controls, address, data 35:24           41
   4     bottom       2.5 V  SRAM data 23:0                                      24
   6     left, low    2.5 V  inbound link, 22 pairs                              44
   ====  ===========  =====  ==================================================  ====

Banks 0, 7 and 8 are not used. Bank 8 holds the configuration pins.

The reasons for each bank are as follows.

* Bank 6 has 32 differential pairs, two of them PCLK pairs, so all 22 inbound pairs fit in one bank with room to spare. The forwarded clock is on PCLKT6_1, which reaches the bank's edge clock tree directly, so the receiver's ECLKSYNCB is fed without general routing. The frame lane takes the other PCLK pair of the row and the 20 data lanes fill the next ten rows of pairs (both A/B and C/D pairs), so the lanes lie within 30 rows of the clock. Every inbound pair uses the on-chip 100 ohm termination (``DIFFRESISTOR=100``), which the ECP5 offers only on the left and right banks.
* True LVDS outputs exist only on the A/B pairs of the left and right banks. Bank 2 has twelve of them, and the eight that we use are rows 14 to 35, next to PLL A at the upper-right corner, which drives the transmit edge clock. The A/B pair of row 11 carries the URC_GPLL0 input and is left free.
* The SRAM needs 65 signals. The bottom edge offers only bank 4 (24 pins) and the configuration bank, so data bits 23:0 use bank 4 and everything else uses the lower part of bank 3 (rows 62 to 92), next to the bottom-right corner and PLL C. The data bits 35:24 take the three rows nearest bank 4 so that the data bus stays within one corner.
* Bank 1 holds URC_GPLL1T_IN (B29), the dedicated input of the upper-right PLL, where PLL A sits beside the transmit bank. SPI, IRQ_N and RESET_N share the bank at 3.3 V, the level of the board controller. SCK is oversampled by the 50 MHz ctrl clock, so it needs no clock pin.

Banks 2, 3, 4 and 6 run at 2.5 V, the only rail the board routes to them. LVDS inputs and outputs and LVCMOS25 all work at that VCCIO, and the constraints set each bank's VCCIO explicitly so that nextpnr checks the standards against it.

SRAM pins
---------

The SRAM controller drives the address, control and data pins from registers in the I/O cells on the 125 MHz clock and captures read data on the shifted copy (see SRAM controller). While no request is pending the bus is left in a deselect state that is safe for a pipelined synchronous SRAM: CE_N high, ADV/LD_N low so that every clock loads a deselect, WE_N, all byte writes and OE_N high, ZZ low and the data bus released. The clock leaves inverted through an ODDRX1F.

Every SRAM output uses LVCMOS25 with 8 mA drive and fast slew, which suits point-to-point traces at 125 MHz. Drive and slew are assumed board figures, like the pad delays that the SRAM interface timing budget marks as assumed.

Pin check
---------

``flow/check_pins.py`` reads the constraints, the port list of ``tm_top`` and the Trellis device database (``iodb.json`` of the LFE5U-85F, package CABGA756). It fails on any of the following:

* a port without exactly one LOCATE and one IOBUF, or a constraint for a name that is not a port,
* a pin that is not in the package, or a pin used twice, counting the complement of each LVDS pair,
* a port outside its bank (bank 3 only from row 62 down for the SRAM), or a bank whose VCCIO does not suit the I/O standard,
* an LVDS true side that is not PIOA or PIOC, an LVDS output that is not on an A/B pair of a side bank, or an LVDS input without the 100 ohm termination,
* a forwarded clock that is not on a PCLK pair of its bank, or an oscillator that is not on a PLL input of a top bank,
* a clock input without a FREQUENCY constraint.

``make test-flow`` runs the check on the committed constraints and on fifteen altered copies, each of which must fail with its own message. For example, moving ``rx_data[1]`` onto the complement pin of ``rx_data[0]`` gives::

   FAIL rx_data[1]: pin R6 already used by rx_data[0]
   FAIL rx_data[1]: pin T6 already used by rx_data[0]

nextpnr also checks each I/O standard against its pin and bank during packing, which ``make pack`` runs in CI.

Pins
----

The table below is written by ``flow/pin_table.py`` from the constraints and the device database, and ``make test-flow`` fails when it is out of date.

.. include:: pin_table.rst
