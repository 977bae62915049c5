Tag-matching unit interface
===========================

This document describes what the adapter ASIC and the board controller see at the unit's pins and registers. Record, frame and completion formats are defined once, in the specification's Records, Completions, Inbound link and Outbound link sections, and are not repeated here. Figures marked *assumed* are properties of the ASIC or the board that the unit relies on but cannot check.

Pins
----

.. table:: Interfaces

   =================  =======================================================  ==========================
   Interface          Pins                                                     Rate
   =================  =======================================================  ==========================
   Inbound link       20 data pairs, frame pair, forwarded clock pair, LVDS     600 Mb/s per pair
   Outbound link      6 data pairs, frame pair, forwarded clock pair, LVDS      600 Mb/s per pair
   SRAM               19 address, 36 data, clock, 4 byte writes, 5 controls     125 MHz
   Board controller   SPI (SCK, CS_N, MOSI, MISO), IRQ_N                        SCK up to 10 MHz
   Clock and reset    25 MHz oscillator, RESET_N
   =================  =======================================================  ==========================

Every pin, its bank and its I/O standard are listed in the pin plan.

Link bring-up
-------------

After RESET_N is released and the PLLs lock, the unit sends training frames on the outbound link for 256 beats and then idle and link-control frames. The ASIC sends training frames on the inbound link until a link-control frame reports the inbound link trained. It then sends sequenced frames starting at sequence zero, or, after a retraining, starting at the last inbound acknowledge it received.

The link-control word reports state lost from a core reset until the first sequenced frame is accepted. When the ASIC sees state lost it restarts its inbound sequence at zero, discards its inbound replay buffer and reports the loss of every outstanding event to the host. The unit has then lost its posted and unexpected lists, and its outbound sequence restarts at zero.

Inbound link
------------

The ASIC sends one frame every two beats (13.3 ns), idle frames included. Sequenced frames (header, post, cancel, resume) carry consecutive 12-bit sequences. The ASIC may have at most 512 sequenced frames sent and not yet acknowledged. The acknowledge is carried in every outbound link-control word and gives the sequence of the oldest frame that the unit still holds, so every frame before it has left the unit's input buffer and will never be asked for again.

.. table:: Inbound events and the unit's response

   =================================================  ==============================================================
   ASIC sends, or the link does                       Unit does
   =================================================  ==============================================================
   frame with the expected sequence                   takes it, expected sequence advances
   frame with one of the 512 sequences before it      discards it as a duplicate
   frame with any other sequence, or a CRC error      drops it and every later sequenced frame until the expected
                                                      one arrives, and sets replay request with the expected
                                                      sequence in its link-control word
   idle frame                                         checks its CRC only
   link-control record                                takes the outbound acknowledge, replay and retrain fields
   reserved frame type                                drops it and counts a protocol error
   four CRC errors within 1 us, frame-lane error,     reports the link untrained, raises an interrupt, retrains
   loss of the forwarded clock                        from training frames
   =================================================  ==============================================================

The replay request bit stays set in every link-control word until the expected frame arrives. The ASIC replays from the expected sequence once for each new expected sequence that it sees with the bit set, and also replays from its oldest unacknowledged frame when no acknowledge has moved for its replay timer (assumed 10 us). A lost replay request is therefore recovered by the timer. Frames replayed twice are discarded as duplicates, so a replay can start at any sequence between the acknowledge and the expected sequence.

Outbound link
-------------

The unit sends completion frames with consecutive 10-bit sequences, at most 128 unacknowledged. A completion frame carries every completion that is queued when it starts, up to four. Link-control frames are sent when a replay request is pending, when the trained or state-lost flag changes, when the acknowledge has moved by 32 frames since the last one sent, and when it has moved and no link-control frame has been sent for 1 us. Idle frames fill the rest.

An idle frame is one beat long. Its frame lane carries 1111 like the first beat of any frame, and its data lanes carry zeros, so it reads as type 0 with no sequence, no slot and no CRC. Consecutive idle frames therefore hold the frame lane high, and the ASIC must keep the beat boundary it found during training rather than look for a rising edge on the frame lane. Every other frame keeps its length from the count field (4, 7, 10 or 12 beats), and training frames keep their two beats. An idle beat with any data bit set is a corrupted frame, and the ASIC treats it like a frame that failed its CRC. A completion frame that is ready while an idle frame is being sent starts on the next beat.

The ASIC acknowledges completion frames with the next sequence it expects, in the outbound acknowledge field of an inbound link-control record. When a completion frame fails its CRC or arrives out of sequence, the ASIC sets the replay request bit in the same record, and the unit resends every unacknowledged frame from the acknowledged sequence in order. A completion is never sent twice in two frames with different sequences. The ASIC can ask for outbound retraining with the retrain bit, and the unit then sends training frames for 256 beats.

Matching as seen by the ASIC
----------------------------

The unit behaves as one sequential matcher that reads the inbound link in sequence order, following the rules in the specification's Sequential rules section. The ASIC must forward the headers of one source and context in their MPI order (assumed), and must keep receive handles unique among the live posts of one context (assumed). Link order is arrival order.

.. table:: Requests that meet on one receive, stored header or resource

   ===========================================================  ==================================================================
   Case                                                         Outcome
   ===========================================================  ==================================================================
   Two headers that match the same posted receive               the header earlier on the link takes it, the later one takes its
                                                                next match or is stored
   A header and a cancel of the receive it matches              link order decides; the loser gets its next match, or cancel miss
   Two posts that match the same stored header                  the post earlier on the link takes it
   A post and a header that match each other                    the header matches the post only if the post is earlier on the
                                                                link, otherwise the post takes the stored header
   Events of different engines                                  independent; their completions leave in any order
   Completions of one engine                                    any order, except that post rejected and header overflow
                                                                completions leave in event order among themselves
   A post after a rejected post, same engine                    rejected until a resume of that engine
   A header after an overflowed header, same engine             returned as overflow until a resume of that engine
   Two engines' completions at the arbiter                      round-robin, one per engine per turn
   A replay request while a replay is running                   the replay restarts from the newly acknowledged sequence
   ===========================================================  ==================================================================

After a post rejected or a header overflow completion, the ASIC sends a resume record for that engine, then sends the rejected posts and overflowed headers again in their original order, and only then newer events of that engine. The resume done completion tells the ASIC that the resume has taken effect, but the ASIC need not wait for it because the unit keeps link order.

Rated traffic and latency
-------------------------

The rated load is 32 M matches/s with each receive posted before its header, both in a single context and spread evenly over the four engines. At that load the inbound link carries 32 M headers and 32 M posts per second, 85% of its 75 M frames/s.

The rated load also assumes that no receive stands in the window for a tag that is never sent. With 32 such receives in one context, every later header of that context misses the window and searches the list, and one engine then sustains 19.3 M matches/s in that context (test rate_standing of the engine testbench at 58d0370 and again at 1f0087a, review row E4). A receive may be posted any number of events before its header. With a lead of two to six events one engine sustains 36.0 M matches/s in one context, and with leads of 8, 32 and 64 41.2 M matches/s (tests rate_lead_2 to rate_lead_64 at 3780330, review row E20). At the pins, with the rated load paced at 32 M matches/s in one context, leads of 2, 3, 4, 5, 6, 8, 32 and 64 meet the rate with every first-window header within 327.0 ns (scenario lead of ``make run-top-long`` at 3780330).

A header whose receive lies in the window when the header is compared, and that needs no replay, must complete within 400 ns from the first bit of its inbound frame to the last bit of its completion frame. The unit meets this limit only within an arrival envelope, because completions leave more slowly than headers can arrive. A header frame can arrive every 13.3 ns. A completion frame of four completions takes 12 beats (80 ns), so completions leave at best every 20 ns, and each header of a back-to-back burst finds the outbound link about 6.7 ns later than the header before it.

The idle latency ``L`` is 212.4 to 226.7 ns (the specification's Latency section). If every completion frame were full, a burst of ``N`` back-to-back headers would meet the limit while ``L + 6.7 (N - 1) <= 400``, which allows 28 headers. Two effects that this arithmetic leaves out take most of that room.

* A burst does not start with full frames. The engine commits its first batches a few cycles apart while the link is idle, so the first frames carry one or two completions, and the link loses about 27 ns against frames of four (a burst of 16 goes out as 1, 1, 2, 2, 4, 4 and 2).
* The first completion of a frame of four waits for the whole 80 ns of its frame, 60 ns more than its share.

The measured burst therefore sets the envelope. On an idle unit, 13 back-to-back first-window headers into one engine, followed by one header every 25 ns, complete within 393.4 ns at every phase that was run, a burst of 14 reached 401.0 ns at some phases even before the registered outbound valid added 6.7 ns, and headers every 20 ns after a burst let the backlog grow because not every frame is full.

Every event that completes at once takes an outbound slot, not only a header. Cancels, resumes, rejected posts and posts that take a stored header count as well. Posts that are appended to the posted list produce no completion and only lengthen the spacing. That holds for a few posts only. An engine takes two posts per iteration into a posted list that already reaches into block RAM, so a first-window header behind 4, 8 or 16 posts sent back to back leaves the engine 12, 16 and 24 core cycles after it arrived, against 11 for a header behind none, and the envelope below does not count such bursts of posts (review row E21). The envelope that the ASIC must respect (assumed) is a token bucket over these events: the ASIC holds at most ``B`` tokens, earns one every 25 ns and spends one on every such event, and sends the event only while it holds a whole token. In any interval of length ``T`` there are then no more than ``B + T / 25 ns`` such events. A burst of ``N`` at one frame per 13.3 ns is allowed while ``B - N + (N - 1) x 13.3 / 25 >= 0``, that is ``B >= 1 + (N - 1) x 0.467``. For ``N = 13`` this gives ``B = 6.6``.

.. table:: Arrival envelope (assumed)

   ==============================================  ==================================
   Figure                                          Value
   ==============================================  ==================================
   Tokens held at most (``B``)                     6.6
   One token earned every                          25 ns (40 M events/s)
   Longest back-to-back burst                      13 events (173 ns)
   Worst header at the edge, one engine            393.4 ns (five phases, 160 headers)
   Worst header at the edge, four engines          373.3 ns (five phases, 640 headers)
   ==============================================  ==================================

The rated traffic, with an appended post before every header, sends headers no closer than 26.7 ns apart, which is slower than one per 25 ns and so inside the envelope for any length of time. The envelope is narrower than the burst of 16 at one per 20 ns that the plan derived from its idle latency of 294 ns, because the plan assumed full frames from the first completion. The margin at its edge is 6.6 ns into one engine, so an engine that grows by one core cycle per iteration (about 11 ns) would no longer meet it.

A header that hits the window commits while misses, posts that scan, cancels that miss the window and resumes wait for the engine's search unit, and it keeps the limit behind them (scenario searchwait, 312.4 ns at worst). The limit still assumes three things of the traffic of the same engine, each listed as an open point in the README. No more than four events that need a search lie between a search and the header, because the engine defers one of them per iteration. No more than seven events lie between the header and a waiting post or resume, because only then does the engine see the hit and defer the post. And a receive that moves up into the first 32 live entries during a search lands in the window at once only while that search is the only waiting header or cancel. While a second one waits, refill is held, and the receive lands only when the searches end. The engine also holds every window hit back while a waiting header could overflow the unexpected list (fewer than 528 free places) or while the posted list, with the posts that wait, is within eight entries of full.

Assumed figures
---------------

.. table:: Figures the unit relies on

   ========================================================  ===================  ==============================================
   Figure                                                    Value                Used by
   ========================================================  ===================  ==============================================
   Inbound forwarded clock centred in the data eye           within 150 ps        receiver sampling, no per-lane eye search
   Static skew between any inbound lane and the frame lane   at most 3 bit times  receiver alignment range
   Frequency of the ASIC link clocks against the oscillator  within 200 ppm       crossing FIFO rates
   ASIC outbound receiver shifts the edge-aligned clock      half a bit time      outbound timing
   ASIC replay timer                                         10 us                recovery of a lost replay request
   Board trace delay, each link direction                    at most 2 ns         latency budget
   ========================================================  ===================  ==============================================

The LVDS link timing budgets document derives the setup and hold margins of both links from these figures.

Registers
---------

The board controller reaches the registers over SPI. The SPI frame, the register map and the interrupt rules are in the specification's Register block section. IRQ_N is asserted low while any unmasked interrupt status bit is set.

SRAM
----

The unit drives the SRAM as the spill ring of its four queue managers, each of which owns a quarter of the 512K x 36 array for headers that do not fit on chip. Between requests the chip is deselected and its outputs are off. The bus timing, with the figures assumed for the part and the board, is in the SRAM interface timing budget.
