Latency
-------

The latency that matters is that of a header whose receive lies in the window when it is compared and that needs no replay, from the first bit of its inbound frame to the last bit of its completion frame. The top-level testbench measures it at the pins for every such header and time-stamps each one at the crossing FIFOs and the engine ports, so every figure below comes from a simulation of the RTL and not from the plan. With ``+latency_trace`` it prints the figures and stages of every measured header.

.. table:: Latency of a lone header on an idle unit (top-level testbench, first header of the burst in scenario single)

   =================================  ========  ==============  ==========================================================================================
   Stage                              Clock     ns              What sets it
   =================================  ========  ==============  ==========================================================================================
   pins to the inbound crossing FIFO  rx        64.2            two beats on the wire, gearing, alignment, the CRC sum with its difference, the FIFO write
   inbound crossing                   rx, core  24.8 to 30.3    Gray pointer through two core flip-flops, the dispatcher reads the RAM directly
   dispatcher and engine              core      77.8            one dispatcher cycle and six engine cycles, up to the arbiter's take
   arbiter                            core      11.1            start word in the take cycle, slot word one cycle later
   outbound crossing                  core, tx  22.8 to 25.0    Gray pointer through two tx flip-flops, whole frame visible
   transmitter to the last bit        tx        33.3            at most one idle beat, four beats, ODDRX2F
   total                                        234.0 to 239.5
   =================================  ========  ==============  ==========================================================================================

The total is below the 294 ns that the plan budgeted, which leaves about 160 ns of the 400 ns limit for queueing. The receiver, the engine's input and output and the transmitter each pass a lone event straight through. The engine section gives its six cycles and the bypasses that make them, and the link section the receiver and transmitter timing.

Queueing comes from the outbound link. Completions leave at best every 20 ns in frames of four, and a frame of one takes 26.7 ns. At the rated load of 32 M matches/s (`make run-top-long`) a header arrives every 31.25 ns, the link keeps up, and the worst of 100,000 headers took 346.9 ns in one context and over four engines alike.

In a burst of headers that arrive back to back, every 13.3 ns, the backlog on the outbound link grows with each header. The testbench ends scenarios mixed, single and stall with a burst of 16 first-window headers. Spread over the four engines (mixed and stall) the worst header takes 387.3 ns. Into one engine (single) the worst takes 420.6 ns and two of the 16 exceed the limit. These figures and the table below come from the run at d07f4f4. Since ee80f19 bring-up reads three more registers, which moves the burst against the clocks, and the same scenarios give 393.9 ns (mixed and stall) and 419.0 ns (single, again two of 16 over). There the engine commits its batches four cycles apart, and the completions of one commit reach the arbiter on consecutive cycles. The first header goes alone, the second arrives 44 ns after it and goes alone as well because the link is free, and the frames that follow carry two, three and four completions:

.. table:: Burst of 16 into one engine (scenario single)

   ========================  ==========================  ===========================
   Frame                     Completions                 Worst latency in the frame
   ========================  ==========================  ===========================
   1                         1                           234  .0 ns
   2                         1                           267  .3 ns
   3                         2                           307  .3 ns
   4                         3                           353  .9 ns
   5                         4                           393  .9 ns
   6                         4                           420  .6 ns
   7                         1                           393  .9 ns
   ========================  ==========================  ===========================

Two changes to the arbiter were tried and not kept. Holding a new frame while more completions of a commit were on their way, so that frames followed the commits (1, 3, 3, 4, 4, 1), made the burst worse, 440.6 ns with 7 of 16 over, because the transmitter sends a frame only once all of it has crossed, so every held cycle and every extra slot delays the frame's first completion while the link is idle. Counting a completion that the engine announces for the next cycle in the frame started now gave 413.9 ns with 3 over, and it needed a new engine output, so it was left out as well. A schedule model of this burst, written for the study and not kept in the repository, which reproduces the measured figures to within a few nanoseconds, finds no grouping of the completions below 407.3 ns with the present arrival times.

``tb/top/burst_schedule.py`` repeats that study from a trace of the testbench (``+latency_trace`` with the stage probes, which print when each header's completion left its engine). It tries every grouping of the burst into frames of one to four, starts each frame as soon as its last completion has left the engine, and reports the best worst case. It knows the future, so no arbiter can do better. On the RTL of 134ea21 it gives 403.4 ns for the present transmitter, which sends a frame only once all of it has crossed. A transmitter that starts a frame once its first slot has crossed, with the later slots following on consecutive core cycles, gives 390.1 ns at best, and the pacing rules that we tried in a cycle model of such an arbiter, written for this study and not kept, did no better than about 403 ns. The engine already delivers the completions of the burst on consecutive cycles after its second batch, so the link itself is the limit. Because every nanosecond taken out of the fixed path ahead of the link comes off every header, the burst needs about 20 ns less fixed latency in addition to such a transmitter before it meets the limit with a margin, and the scenario stays a listed miss.

A header that is queued in its engine behind a search, or behind an event that waits for a search, waits until the search ends. Deep searches and scans take one cycle per entry, so such a header is outside the limit, as the interface document states.
