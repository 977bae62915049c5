Latency
-------

The latency that matters is that of a header whose receive lies in the window when it is compared and that needs no replay, from the first bit of its inbound frame to the last bit of its completion frame. The top-level testbench measures it at the pins for every such header and time-stamps each one at the crossing FIFOs and the engine ports, so every figure below comes from a simulation of the RTL and not from the plan. With ``+latency_trace`` it prints the figures and stages of every measured header.

.. table:: Latency of a lone header on an idle unit, measured on the RTL of this change (19 frames of one in the scenarios single, mixed, stall, edge and edgespread)

   =================================  ========  ==============  ==========================================================================================
   Stage                              Clock     ns              What sets it
   =================================  ========  ==============  ==========================================================================================
   pins to the inbound crossing FIFO  rx        50.8            two beats on the wire, gearing, alignment, the CRC sums, the FIFO write a cycle after beat 1
   inbound crossing                   rx, core  23.2 to 33.1    Gray pointer through two core flip-flops, the dispatcher reads the RAM directly
   dispatcher and engine              core      77.8            one dispatcher cycle and six engine cycles, up to the arbiter's take
   arbiter                            core      0.0             start word with the first slot written at the take
   outbound crossing                  core, tx  13.9 to 18.3    Gray pointer through two tx flip-flops, the transmitter writes the RAM word into its image
   transmitter to the last bit        tx        40.0            the load a cycle after the image write, four beats, ODDRX2F
   total                                        205.7 to 220.0
   =================================  ========  ==============  ==========================================================================================

The same header took 239.0 ns before this change (64.2, 32.1, 77.8, 11.1, 20.6 and 33.3 ns in the stages above, first header of the burst in scenario single), and the earlier record gives 234.0 to 239.5 ns. The outbound crossing now ends where the transmitter takes the word, one tx cycle before the load, which the old stage boundary at the FIFO's read register did not separate. Three things take the time out, all on registers and FIFO stages that the path did not need.

* The receiver writes the crossing word one cycle after beat 1 instead of three. The word carries the CRC syndrome, and the dispatcher tests it for zero beside its sequence compare. Idle frames are written as well and dropped by the dispatcher, because the write can no longer wait for the CRC (13.3 ns).
* The start word carries the first slot. The merge offers a completion straight from the engine's output register when its queue is empty, so a lone completion leaves the arbiter in the cycle it is taken (11.1 ns).
* The outbound FIFO is read without a register and the transmitter writes the word straight into its frame image. Its load decision now starts at flops of its own, and the register moved from the FIFO into the transmitter, so this costs nothing.

The engine and the inbound crossing are unchanged. The engine section gives its six cycles, and the link section the receiver and transmitter timing.

A later change made the outbound FIFO's read valid a flop of its own, so that the transmitter's load starts at registers. The valid now comes one tx cycle later, which adds 6.7 ns to every header. The idle figure above was not measured again, and by construction it is now 212.4 to 226.7 ns. The burst figures below were measured with it.

Bursts
~~~~~~

Queueing comes from the outbound link. Completions leave at best every 20 ns in frames of four, and a frame of one takes 26.7 ns, so each header of a back-to-back burst, one every 13.3 ns, finds the link later than the one before it. The transmitter now starts a frame once its start word has crossed, and the later slots follow on consecutive core cycles while its first beats go out, so a frame no longer waits for its last completion. The arbiter starts a frame when the link would otherwise fall idle, and takes every completion that is there at that moment.

The testbench ends the scenarios mixed, single and stall with 16 first-window headers into emptied lists, and the scenarios edge and edgespread send, on an idle unit, the longest burst that the arrival envelope allows and then headers at its sustained rate, five times at five phases of the inbound frames against the core clock. The ASIC model keeps the envelope, so in mixed, single and stall the last three of the 16 headers follow the burst of 13 at the sustained rate. The scenario burst16 sends 16 first-window headers into one engine truly back to back, beyond the envelope, at fifteen phases a third of a frame apart, with the ASIC's bucket made 16 deep for it.

.. table:: Worst first-window header in a burst, at the pins

   =======================================================  ===================  ===================  =================
   Scenario                                                 Before this change   This change          Headers over 400
   =======================================================  ===================  ===================  =================
   single, 16 headers into one engine                       419.0 ns             379.0 ns             0 of 16
   mixed and stall, 16 headers over four engines            393.9 ns             367.2 ns             0 of 17
   burst16, 16 back to back into one engine, 15 phases      419.0 ns (single)    394.2 ns             0 of 240
   edge, 13 back to back then one per 25 ns, one engine     not run              393.4 ns             0 of 160
   edgespread, the same over four engines                   not run              373.3 ns             0 of 640
   =======================================================  ===================  ===================  =================

The column of this change gives the figures with the registered outbound valid and the engine's slow-path queue, from ``test-top`` on the commit that lands them. Before the registered valid they were 387.5 ns for burst16, 386.7 ns for edge, 366.6 ns for edgespread and 360.6 ns for mixed and stall.

Into one engine the 16 headers of single go out in frames of 1, 1, 2, 2, 4, 4 and 2 completions. The first frames are small because the engine commits its first batches four cycles apart, and the worst header is the first of a frame of four, which waits for the whole 80 ns of that frame.

``tb/top/burst_schedule.py`` repeats this from a trace of the testbench (``+latency_trace`` with the stage probes, which print when each header's completion left its engine). It tries every grouping of the burst into frames of one to four and starts each start word as soon as every completion of its frame can follow in turn, so it knows the future and no arbiter can do better. On the burst of single it gives 356.9 ns for the transmitter as built and 367.9 ns for one that waits until a frame has crossed whole, against the 379.0 ns measured. The arbiter's pacing therefore leaves about 22 ns against a schedule that knows which completions come next.

The envelope was found by running the edge scenario with other bursts and rates. A burst of 14 into one engine followed by the sustained rate gave 387.7 to 401.0 ns over 15 phases, and bursts of 15 and 16 followed by it gave 407.7 ns at the first phase tried, while 13 stayed at 387.7 ns or below in all 15 phases. A burst of 16 alone, with nothing behind it, stays within the limit (burst16, 387.5 ns), so the bound comes from the headers that follow a burst and not from the burst itself. After a burst, one header every 20 ns is what the link carries in frames of four, and because not every frame is full the backlog then grows. A burst of 12 followed by one header per 20 ns over four engines reached 440.9 ns after 128 headers. One every 25 ns (40 M/s) keeps every header within the limit. The interface document states the envelope that follows, 13 back to back and then one per 25 ns, with its arithmetic.

The margin at the edge is 6.6 ns into one engine and 26.7 ns over four engines. An engine iteration that grows by one core cycle adds about 11 ns to every header, which the edge in one engine would no longer meet, so the envelope would then have to be narrowed and measured again.

At the rated load of 32 M matches/s (`make run-top-long`) a header arrives every 31.25 ns, inside the envelope, and the link keeps up. The last full-length runs, before this change, gave a worst of 346.9 ns over 100,000 headers, and they have not been repeated on this change.

Searches
~~~~~~~~

A header that is queued in its engine behind a search, or behind an event that waits for a search, waits until the search ends. Deep searches and scans take one cycle per entry, so such a header is outside the limit, as the interface document states.
