SRAM interface timing budget
============================

The SRAM is a 512K x 36 pipelined NoBL synchronous SRAM at 125 MHz (T = 8 ns). The controller registers every output in the I/O cells, forwards ``clk_sram`` inverted through ODDRX1F, and runs the data pins (output, output enable and input registers) on ``clk_sram_capture``, which lags ``clk_sram`` by the capture phase chosen below. All times are from a rising edge of ``clk_sram`` at the I/O cells, in ns. Every figure marked (A) is assumed, because no part number, board or I/O characterization is fixed yet, and must be confirmed against the chosen SRAM data sheet and the board layout.

Assumed figures
---------------

.. table:: Figures used by the budget

   =======================================================  ===========  ===
   Figure                                                   Value        
   =======================================================  ===========  ===
   FPGA I/O register clock to pad, any SRAM output          1.5 to 3.0   (A)
   Skew between any two SRAM outputs of the FPGA            0.5          (A)
   FPGA pad to input register                               0.8 to 1.5   (A)
   FPGA input register setup, hold                          0.3, 0.3     (A)
   PLL C phase error between CLKOP and CLKOS                0.2          (A)
   Board trace delay, each way                              0.3 to 0.6   (A)
   Board skew between the clock and any other SRAM trace    0.2          (A)
   SRAM clock to output (tCO)                               2.6 max      (A)
   SRAM output hold (tDOH)                                  1.0 min      (A)
   SRAM clock to low impedance (tCLZ)                       1.0 min      (A)
   SRAM clock to high impedance (tCHZ)                      2.6 max      (A)
   SRAM output enable to high impedance (tOEHZ)             2.6 max      (A)
   SRAM setup of address, controls, byte writes and data    1.2          (A)
   SRAM hold of the same                                    0.3          (A)
   =======================================================  ===========  ===

The SRAM figures are those of a 250 MHz speed grade run at 125 MHz. The pipelined NoBL behaviour assumed is: a command is registered on a rising clock edge, read data leaves the output register on the next edge, and write data is taken on the second edge after its address.

Address and controls
--------------------

The SRAM clock rises T/2 after the ``clk_sram`` edge that launched the address, plus the same pin and trace delays, so the address is sampled in the middle of its cycle. Only the skews count.

* Setup margin: T/2 - 0.5 - 0.2 - 1.2 = 2.1 ns.
* Hold margin: T/2 - 0.5 - 0.2 - 0.3 = 3.0 ns.

Write data
----------

Write data is launched on the capture clock T + 6 after its address and is taken by the SRAM at 2.5T. It stays on the pins for one cycle.

* Setup margin: 2.5T - (T + 6) - 0.5 - 0.2 - 0.2 - 1.2 = 3.9 ns.
* Hold margin: (2T + 6) - 2.5T - 0.5 - 0.2 - 0.2 - 0.3 = 0.8 ns.

Write data hold is the smallest margin of the interface. A later capture phase would widen it, at the cost of read hold.

Read capture and the capture phase
----------------------------------

Data of a read whose address left at 0 is valid at the input registers from 1.5T + 3.0 + 0.6 + 2.6 + 0.6 + 1.5 = 20.3 at the latest until 2.5T + 1.5 + 0.3 + 1.0 + 0.3 + 0.8 = 23.9 at the earliest, a window of 3.6 ns. Its centre is 22.1, which is 2T + 6.1. We capture at 2T + 6, that is 270 degrees after ``clk_sram`` (three VCO cycles of PLL C at 500 MHz, so ``CLKOS_CPHASE`` must be ``CLKOP_CPHASE`` + 3 with ``CLKOS_FPHASE`` 0).

* Setup margin: 22.0 - 0.2 - 20.3 - 0.3 = 1.2 ns.
* Hold margin: 23.9 - 22.0 - 0.2 - 0.3 = 1.4 ns.

A capture at 90 degrees (2 ns), the setting before this budget, misses the window. The testbench shows it, and also that 4.5 ns breaks the write data hold at the SRAM.

Turnaround
----------

The SRAM stops driving at most tCHZ after the edge that follows its last data edge. With the last read address at 0, that is 2.5T + 3.0 + 0.6 + 2.6 = 26.2 at the SRAM. A write placed right after the read would drive its data from 2T + 6 + 1.5 = 23.5, which overlaps by 2.7 ns. One idle cycle moves the write data to 31.5, 5.3 ns clear (4.7 ns at the FPGA end of the trace).

Write data of a write at 0 is driven until 2T + 6 + 3.0 = 25.0 at the FPGA pins. A read placed right after it would have the SRAM drive from 2.5T + 1.5 + 0.3 + 1.0 = 22.8 at the SRAM, which overlaps. One idle cycle moves that to 30.8, 5.2 ns clear. ``sram_oe_n`` cannot replace the idle cycle, because read data enabled after the FPGA has let go arrives after the capture edge. So the bus needs one idle cycle per change of direction, in either direction.

Efficiency
----------

A record is four words. With one idle cycle per change of direction, bursts of four records give 16 / 17 = 0.94 words per cycle when reads and writes alternate, and even single records alternating give 4 / 5 = 0.80, above the 0.70 of the plan. The testbench measures 0.967 to 0.971 words per cycle at full load with runs of 4 to 11 records per port, so the 70% budget and its 87.5 M words/s hold with margin.

Crossings inside the FPGA
-------------------------

Two paths cross between ``clk_sram`` and ``clk_sram_capture``, whose phase is fixed, and nextpnr reports them without timing them against a period.

.. table:: Phase crossings at 125 MHz

   ==============================================  ==========  ======  =================================
   Path                                            Time        Bound   Routed (in context, seed 1)
   ==============================================  ==========  ======  =================================
   clk_sram to capture (write data, enable)        6.0 ns      5.0 ns  2.67 ns
   capture falling edge to clk_sram (read data)    6.0 ns      5.0 ns  0.94 ns
   ==============================================  ==========  ======  =================================

The bounds leave 1 ns of the 6 ns for clock skew, phase error and setup. Hold is 2 ns plus the path on both, because the opposite clock edge comes 2 ns before the launch. ``make pins-sram`` checks both against their bounds.

Top-level model
---------------

The top-level testbench uses the SRAM model of the controller's testbench with the figures above. The FPGA side of that simulation is RTL, whose I/O registers switch with no delay, so the pin model adds the FPGA pad delays as well as the board traces. By default it uses the middle of each assumed range: 2.25 ns from I/O register to pad on the forwarded clock and every output, 0.45 ns of trace each way and 1.15 ns from pad to input register. ``+sram_corner=slow`` and ``+sram_corner=fast`` select the two corners of the controller's testbench instead.

The pad delays cannot be left out. With the traces alone, read data of an address that left at 0 is valid at the input registers from 1.5T + 0.45 + 2.6 + 0.45 = 15.5 until 2.5T + 0.45 + 1.0 + 0.45 = 21.9, which ends 0.1 ns before the capture edge at 22.0. The window above assumes at least 2.9 ns of pad and trace delay around the loop, and the model without pad delays had 0.9 ns, so every read was captured as unknown bits. With the nominal delays the window is 18.9 to 25.3, which leaves 3.1 ns of setup and 3.3 ns of hold at the capture edge.

What was not checked
--------------------

No figure of this budget comes from a data sheet or a board. The spill traffic of real queue managers runs through the pins in the top-level testbench, in CI only at the nominal delays. No make target runs the top level in the slow or fast corner. IBIS simulation, signal integrity and the PLL phase error were not examined. nextpnr does not time the pins, so the I/O register clock to pad and the pad to register delays are assumptions, not tool figures.
