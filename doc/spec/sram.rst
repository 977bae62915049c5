SRAM controller
---------------

The controller (``tm_sram_controller``) carries the spill traffic of the four queue managers to a 512K x 36 pipelined synchronous SRAM of the NoBL kind (late write, no bus turnaround inside the part). A spilled header is one record of four 36-bit words at SRAM address ``{engine, index, word}``, and record bits ``36w+35:36w`` are word ``w``. The controller sits mostly in the sram domain (125 MHz). Its request arbiter and the core sides of its two crossing FIFOs are in the core domain.

Operation
~~~~~~~~~

Requests of the four spill ports are arbitrated in the core domain and written into one request FIFO (``async_fifo``, 16 words plus its output register, 163 bits: port, write, index, epoch and data). The arbiter keeps one direction, reads or writes, as long as a request of that direction waits at any port, and takes the ports round-robin within it. Its grant is registered one cycle ahead of use, so ``spill_request_ready`` is high only for the granted port and only while that port is valid. It turns to the other direction when nothing of the current one waits, or after 16 records in a row while the other direction waits. Bursts are therefore as long as the traffic allows, and at least four records long whenever four records of one direction are waiting, which is the case at full load. The 144 data bits of each word are kept in block RAM (four EBRs in 512 x 36 mode) and the rest in distributed RAM. The block RAM is read one read-side cycle ahead, at the address that the read pointer takes on that edge, so the output register loads in the same cycle as from distributed RAM and the crossing takes no longer. A word is visible to the reader two read edges after its write at the earliest, so the block RAM is never read in the cycle of its write.

The sram side takes the FIFO in order and sends every record as four back-to-back words, word 0 first. Records of the same direction follow each other without a gap. When the direction changes between two records that would otherwise be back to back, one idle cycle is left on the bus. The timing budget shows that the bus needs exactly that cycle in both directions. A read record comes back as four words, is assembled and goes to the core domain through one response FIFO (162 bits: port, index, epoch and data, its data in block RAM like the request FIFO), which delivers it on ``spill_response_valid`` of its port.

Every SRAM output is registered in its pin's I/O cell. The address and controls run on ``clk_sram``. The SRAM clock is ``clk_sram`` inverted and forwarded by ODDRX1F, so the SRAM samples each address in the middle of its cycle. The data pins keep their output, output enable and input registers in the I/O cell as well, and because an ECP5 I/O cell has one clock, all three run on ``clk_sram_capture``, the copy of ``clk_sram`` that lags it by 270 degrees (6 ns). Write data is launched one ``clk_sram`` cycle after its address and taken by the capture clock 6 ns later, so it reaches the pins two cycles after the address, as the late write needs. Read data is captured on the capture clock, passes a register on its falling edge and is taken into ``clk_sram`` half a capture period later.

.. table:: Word timing, in clk_sram cycles from the address leaving its I/O register

   ====================================  ======  ====================================================
   Event                                 Cycle   Note
   ====================================  ======  ====================================================
   address and controls at the pins      0
   SRAM registers the address            0.5     inverted clock
   write data at the pins                1.75    capture clock, held for one cycle
   SRAM takes write data                 2.5
   read data in the input register       2.75    capture clock
   read data in ``clk_sram``             4
   record written to the response FIFO   8       for word 0 of a four-word read at cycle 0
   ====================================  ======  ====================================================

``sram_adv_ld_n`` and ``sram_zz`` are tied low, because every cycle loads its own address and sleep is never used. The address is zero in every cycle without a command, so that it never follows the unknown FIFO output of simulation before the first request. The byte writes are all asserted from the address cycle of a write to its data cycle, so that a part which samples them with the data works as well. ``sram_oe_n`` is asserted for the two cycles after each read address, which covers the read data phase at the SRAM.

Ports
~~~~~

The four spill ports are flattened: port ``p`` uses bit ``p`` of the 1-bit signals and slice ``p`` of the wider ones (``spill_request_index[15p+14:15p]``, ``spill_request_data[144p+143:144p]``). The response index, epoch and data are the same on all four slices, and only ``spill_response_valid`` selects the port.

.. table:: Ports of tm_sram_controller

   ========================  =====  ===  ======  ===========================================================
   Port                      Width  Dir  Domain  Use
   ========================  =====  ===  ======  ===========================================================
   ``clk_core``              1      in           90 MHz
   ``rst_core``              1      in   core    synchronous reset
   ``clk_sram``              1      in           125 MHz, PLL C CLKOP
   ``clk_sram_capture``      1      in           125 MHz, PLL C CLKOS, 270 degrees after ``clk_sram``
   ``rst_sram``              1      in   sram    synchronous reset
   ``spill_request_valid``   4      in   core    spill interface, one bit per queue manager
   ``spill_request_ready``   4      out  core    at most one bit high, low in either reset
   ``spill_request_write``   4      in   core
   ``spill_request_index``   60     in   core    15 bits per port
   ``spill_request_epoch``   4      in   core
   ``spill_request_data``    576    in   core    144 bits per port
   ``spill_response_valid``  4      out  core    one-cycle pulse, the queue manager always accepts it
   ``spill_response_index``  60     out  core
   ``spill_response_epoch``  4      out  core    epoch of the request answered
   ``spill_response_data``   576    out  core
   ``spill_restart``         1      out  core    one-cycle pulse after an sram reset, to all queue managers
   ``sram_clk``              1      out          forwarded clock, ODDRX1F
   ``sram_address``          19     out  sram    ``{engine, index, word}``
   ``sram_data_out``         36     out  capt.   to the pad's data input
   ``sram_data_oe_n``        36     out  capt.   to the pad's tristate input, 1 releases the pin
   ``sram_data_in``          36     in   capt.   from the pad's data output
   ``sram_bw_n``             4      out  sram
   ``sram_ce_n``             1      out  sram
   ``sram_we_n``             1      out  sram
   ``sram_oe_n``             1      out  sram
   ``sram_adv_ld_n``         1      out          tied low
   ``sram_zz``               1      out          tied low
   ``status_word``           1      out  sram    one pulse per word on the bus
   ``status_burst``          1      out  sram    one pulse per burst (a record after an idle bus cycle)
   ``status_turnaround``     1      out  sram    one pulse per idle cycle left for a direction change
   ========================  =====  ===  ======  ===========================================================

The status pulses can come every cycle, so they must be counted in the sram domain. The top level makes the 36 tristate pads with ``TRELLIS_IO`` (``DIR="BIDIR"``, ``I`` from ``sram_data_out``, ``T`` from ``sram_data_oe_n``, ``O`` to ``sram_data_in``) and connects nothing else to those nets. A tristate written as ``oe ? data : 'z`` puts an inverter in front of the pad's tristate input, and the output enable register then cannot be packed into the I/O cell.

Ordering
~~~~~~~~

Requests of one queue manager complete in the order issued, because one FIFO holds all of them and the sram side serves it in order. A read therefore returns the data of the last write to its record that was issued before it, from any distance, and never data of a later write. Read responses of one port leave in the order of its reads. Requests of different queue managers touch different records, so their relative order is free.

The spill interface has no write response. A write is complete when a response to a later read of the same queue manager arrives. A queue manager that needs to know that its writes are done issues a read, which acts as a fence.

Resets
~~~~~~

An sram reset clears the sram side and both crossing FIFOs, which flush as one unit. Requests in the FIFOs or on the bus are lost, and a write that had left its address may leave its record with undefined data. Nothing is lost for the queue managers, because they keep every request until it completes. ``spill_request_ready`` goes low within four core cycles of the reset and stays low until ``spill_restart`` has been given. The restart pulse leaves the sram domain four cycles after the reset ends, which puts it behind the synchronized reset level in the core domain. On the pulse each queue manager flips its epoch and issues again, in the original order, every request that has not completed (reads without a response and every write after its last answered read). A write issued twice stores the same data twice. Every request taken after the pulse carries the new epoch, and no request taken before the reset is answered after the pulse, so no response after the pulse carries an earlier epoch.

A core reset clears the arbiter and the core sides of both FIFOs, and through a two-flop synchronizer it also clears the sram side, so that reads already on the bus are dropped instead of being answered to the fresh queue managers. The spill ports are not ready during a core reset.

The first request after either reset is taken on the first cycle in which ``spill_request_ready`` is high, and the testbench presents one in exactly that cycle.

The response FIFO has no flow control towards the SRAM. The queue managers take every response, so the core side reads the FIFO at up to 90 M records/s while the SRAM fills it at most at 31.25 M records/s. It can be full or busy only while the core side is in reset or flushing, and the sram side is in reset at those times. A read is also not started while the FIFO shows no room.

In the top level
~~~~~~~~~~~~~~~~

``tm_top`` has one controller for the four engines. Engine ``n`` uses spill port ``n``, so its ring is the quarter of the SRAM with address bits 18:17 equal to ``n``. The 36 data pads are ``tm_sram_data_pad``, which is the ``TRELLIS_IO`` above in synthesis and a plain tristate in simulation, because the simulators have no ``TRELLIS_IO`` model. The status pulses are left unconnected, since the register map has no SRAM counters yet.

The engines pass on only the request and response ports, so the top level turns ``spill_restart`` into a response. In the restart cycle ``spill_response_valid`` of every engine is raised, and its ``spill_response_epoch`` is the inverse of that engine's ``spill_request_epoch``. The controller never answers in that cycle, because its FIFOs stay empty until requests of the new epoch are taken after the pulse. A queue manager takes any response with the other epoch as the restart (see Unexpected-queue manager, Request log). This relies on the rule above that no request taken before the reset is answered after the restart, because a late answer with the old epoch would read as a second restart.

Verification
~~~~~~~~~~~~

The testbench (``tb/sram/tb_sram.v``) drives the controller from four queue manager models and runs it against a model of the SRAM with the assumed timing of the SRAM interface timing budget, in a slow and a fast corner of the pin and board delays. It checks every response for data, order and epoch, bus contention at both ends of the traces, setup and hold at the SRAM and at the input registers, the status pulses against the commands that the SRAM saw, and that every request completes.

.. table:: SRAM controller tests

   ========================  ====================================================================  ==========
   Phase or check            What it checks                                                        Review
   ========================  ====================================================================  ==========
   light                     random reads and writes at 35% load, first requests in the first      R6
                             ready cycle after the power-up reset
   full load                 runs of 4 to 11 records of one direction on all four ports, no        R6
                             gaps; bus efficiency at least 0.70 words per cycle
   sram reset                40-cycle sram reset in mid-traffic, restart, epoch flip, reissue;     R3
                             no stale epoch, ready low in reset, first request after it
   core reset                20-cycle core reset in mid-traffic, fresh queue managers; no          R3
                             response to an earlier request, first request after it
   planted faults            twelve faults, each of which must fail its own check                  none
   pins-sram                 every pin register in its I/O cell after place and route, and the     none
                             two phase crossings within their bounds
   ========================  ====================================================================  ==========

The top-level testbench puts ``tb_sram_model`` at the pins of ``tm_top`` (``tb/top/toptb_sram_pins.v``) behind the FPGA pad delays and board traces of the SRAM interface timing budget. The RTL's I/O registers switch with no delay, so the model adds the pad delays itself, at the middle of each assumed range, or at the corners of the controller's testbench with ``+sram_corner=slow`` or ``fast``. Without them read data misses the capture edge (see Top-level model in the budget). The model checks the part's setup, hold and unknown controls and contention at both ends of the traces, and the testbench checks that every read record leaves the controller with known bits. The spillsmall scenario spills 24 headers in each engine and takes them back through the pins in ``test-top``, and the capacity and spillrate runs of ``run-top-long`` use the whole ring. The spill traffic of one queue manager is also checked by its own testbench (see Unexpected-queue manager).

A queue manager model keeps a ring of its requests and a shadow copy of its 64 records. Reads are made only of records already written. A full ring, or the end of a phase, with writes outstanding gets a read, because only a read completes writes.
