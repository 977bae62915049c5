Latency
-------

The latency that matters is that of a header whose receive lies in the window when it is compared and that needs no replay, from the first bit of its inbound frame to the last bit of its completion frame. The top-level testbench measures it at the pins for every such header and time-stamps each one at the crossing FIFOs and the engine ports, so every figure below comes from a simulation of the RTL and not from the plan.

.. table:: Latency of a lone header on an idle unit (top-level testbench, scenario single)

   =================================  ========  ============  ========================================================================================
   Stage                              Clock     ns            What sets it
   =================================  ========  ============  ========================================================================================
   pins to the inbound crossing FIFO  rx        70.8          two beats on the wire, gearing, alignment, CRC over two cycles, the FIFO write
   inbound crossing                   rx, core  35.9 to 41.2  Gray pointer through two core flip-flops, then the read
   core: dispatcher, engine, arbiter  core      133.3         one dispatcher cycle, eleven from the engine's event port to its completion, the arbiter
   outbound crossing                  core, tx  20.6          Gray pointer through two tx flip-flops, whole frame visible
   transmitter to the last bit        tx        60.0          end of the current idle frame, four beats, ODDRX2F
   total                                        314 to 326
   =================================  ========  ============  ========================================================================================

The total is above the 294 ns that the plan budgeted. The two largest differences are the engine, which takes eleven core cycles where the plan allowed eight, and the receiver, which spends one more rx cycle since its CRC was split to close timing. The 400 ns limit leaves 74 ns for queueing.

In a burst of headers the inbound stages keep their figures and the extra time appears on the outbound side. A frame starts with whatever completions are queued, so the first frames of a burst carry one or two completions and each completion costs 22 to 27 ns of link time instead of the 20 ns of a four-completion frame. In the testbench's burst of 16 first-window headers into one engine, the fifth header took 413.9 ns and the thirteenth 520.6 ns. The burst of 16 that the interface document allows therefore misses the limit. Closing it needs a shorter path through the engine and frames that fill faster at the start of a burst, and neither has been done yet.

A header that is queued in its engine behind a search, or behind an event that waits for a search, waits until the search ends. Deep searches and scans take one cycle per entry, so such a header is outside the limit, as the interface document states.
