Completion arbiter
------------------

The completion arbiter (``tm_arbiter``) merges the completions of the four engines, packs them into outbound frames of one to four, numbers each frame with a 10-bit sequence and writes it to the outbound crossing FIFO. Every completion frame stays in the replay store until the ASIC acknowledges it, and a replay request from the ASIC resends the unacknowledged frames in order. Link-control frames carry the dispatcher's view of the inbound link back to the ASIC.

Merge and frames
~~~~~~~~~~~~~~~~

The merge (``tm_completion_merge``) gives every engine a queue of 16 completions of its own, in distributed RAM. An engine's ``completion_ready`` comes from a flip-flop that is set while its queue has room at the next edge, and it is held low during a core reset. It never depends on any engine's ``completion_valid``, and all four engines can hand over a completion at the same edge. We chose this because the engines sit far apart on the die and a ready that depended on all four valids formed a loop from one engine through the round-robin pick and back into that engine's output FIFO, which was the worst core path of two routed seeds. The frame builder takes the head round-robin: each slot takes the head of the first engine after the one served last whose queue holds a completion or which hands one over in this cycle, so a waiting engine is passed over at most three times. A completion whose queue is empty is offered straight from the engine's output register, and when it is taken it is written into its queue and read out at the same edge. The order of one engine's completions is kept, and completions of different engines interleave. The merge reports the number of completions it holds (``stored``) and whether any is taken in the current cycle (``arriving``).

The frame builder (``tm_frame_builder``) starts a frame whenever none is in progress and one of the following is ready, in this order of priority:

#. a link-control frame that is due,
#. a replay of the next unacknowledged frame,
#. a new frame, when the queue holds a completion, no replay is running and fewer than 128 frames are unacknowledged.

A new frame carries as many completions as are available when its start word is written, at most four. A completion that the merge takes in that cycle counts as available. When several engines hand one over in the same cycle, only one of them counts for that frame, which keeps the count a small table on the path from the engines. A frame is a start word followed by one word per further slot, each an 88-bit crossing word. The start word holds type, sequence and slot count minus one in bits 79:64 and the first slot in bits 63:0, a slot word holds zeros in bits 79:64 and its slot in bits 63:0, and the last word of a frame carries ``last``, so a frame of one is a single word. The words of a frame are offered on consecutive cycles. With an idle link, a completion taken at clock edge ``k`` is written in its start word at the same edge.

Putting the first slot into the start word saves a core cycle for every frame, because the transmitter can start a frame only once its first slot has crossed. The cost is the path from the engines' output registers through the round-robin pick into the crossing FIFO's RAM and the replay store, which the arbiter's out-of-context run covers only from its input pins.

Link pacing
~~~~~~~~~~~

If frames were written as soon as completions arrived, a busy link would fill the crossing FIFO with frames of one completion (4 beats each, 37.5 M completions/s) instead of frames of four (12 beats, 50 M/s). The arbiter therefore keeps an estimate of the link time still owed to frames already written and starts a new or replayed frame only when the link would otherwise fall idle before that frame reaches the transmitter. The tx clock is exactly 5/3 of the core clock, because both come from the oscillator through PLLs, so we count in thirds of a beat. A core cycle is 5 thirds, and a frame of one to four slots takes 12, 21, 30 or 36 thirds (4, 7, 10 or 12 beats) of link time.

The estimate, ``link_backlog``, is the time until the transmitter has loaded the last beat of every frame written so far. The transmitter starts a frame once its start word has crossed, so a frame of any length cannot be loaded earlier than ``READY_THIRDS`` after its start word, and its other slots follow while its first beats go out. When a frame starts, the backlog becomes the larger of the old backlog and ``READY_THIRDS``, plus the frame's own length. It then falls by 5 every cycle. The update is applied one cycle after the start word, and no frame is paced in that cycle, so every choice sees every frame written before it.

A new or replayed frame is started when the backlog is at most ``PACE_LIMIT`` thirds, whatever its length, because further slots no longer delay its start at the transmitter. The backlog falls in steps of 5, so with ``PACE_LIMIT = READY_THIRDS + 15`` the link still owes more than ``READY_THIRDS + 10`` when the start word is written, which covers the estimate's own rounding and a synchronizer that resolves a cycle late. The frame is then ready at the transmitter before the link needs it, and every completion that arrived until that point is in it.

.. table:: Pacing figures

   ===========================================================  ==============================
   Item                                                         Value
   ===========================================================  ==============================
   start word written to first beat loaded, worst case          4 tx cycles, 26.7 ns
   ``READY_THIRDS``                                             12 thirds, 4 beats, 26.7 ns
   ``PACE_LIMIT``                                               27 thirds, 9 beats, 60.0 ns
   ===========================================================  ==============================

A lone completion on an idle link starts at once. On a busy link the completions that arrive while the link still owes more than the threshold wait in the queue and go out together, and the wait costs nothing because the link could not have sent them earlier. At the start of a burst the backlog includes the time the first frame spends on its way to the transmitter, so the next frames are not started early and fill as the burst goes on. Link-control frames are not paced, but their time is counted. In the arbiter testbench under full load every one of 556 frames carried four completions and the crossing FIFO never held more than three words. The estimate does not see idle or training frames of the transmitter, so the FIFO can hold more after training. It fills only when the link stops for long. A frame written then can be split across cycles, and the transmitter sends such a frame only once it is whole (see the link section).

``PACE_LIMIT`` was run from 17 to 37 in steps of 5 on the burst of 16 first-window headers in the top-level scenario single and on the edge of the arrival envelope on an idle unit. 27 gave the lowest worst case in both (379.0 ns in single, 407.7 ns for a burst of 16 on an idle unit), 22 gave 385.7 and 414.3 ns, 32 and 37 gave 392.4 and 421.0 ns, and 17 gave 419.0 ns in single.

Sequence, window and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter keeps three 10-bit sequences: the next new frame ``N``, the acknowledge ``A`` (the oldest unacknowledged frame) and the replay pointer ``R``. ``N - A`` is the number of unacknowledged frames, at most 128. When no replay runs, ``R = N``.

An acknowledge from a link-control record is taken when ``(ack - A) mod 1024`` is at most ``N - A``, which means it names a frame that has been sent or the next one. Any other value is stale and is ignored. When a taken acknowledge lies beyond ``R``, ``R`` moves up to it, so a replay never resends a frame that is already acknowledged.

A record with the replay bit set first applies its acknowledge and then sets ``R`` to ``A``. Frames ``R`` to ``N - 1`` are then sent again from the replay store with their original sequence and slots, and new frames follow once ``R`` reaches ``N``. Replayed frames are paced like new ones, and each one pulses ``count_replay_sent``.

The replay store holds four 64-bit slots for each of the 128 frames that can be unacknowledged, 512 x 64 bits in two block RAMs, addressed by sequence bits 6:0 and the slot. The slot count of each frame is kept beside it in distributed RAM. The budget allowed four block RAMs, and two are enough. A replayed slot is read one cycle before it is sent, so replayed frames also go on consecutive cycles. Between frames the store reads the first slot of frame ``R``, which a replayed start word carries. That read is used only in the next cycle, and only if ``R`` did not move and the same slot was not written at the same edge, so a replay starts at the earliest two cycles after ``R`` has moved. Replays are paced anyway, and a frame of one takes 2.4 core cycles on the link.

The arbiter has its own replay timer, because the last frame before a pause can be lost with nothing behind it to show the loss. When frames are unacknowledged and no acknowledge has moved ``A`` for ``REPLAY_TIMEOUT`` core cycles (900, 10 us), the arbiter replays from ``A``. The ASIC acknowledges within about 1 us, so the timer acts only after a loss. A pulse on ``tx_restart`` after a tx reset does the same at once and also makes a link-control frame due.

Link-control frames
~~~~~~~~~~~~~~~~~~~

A link-control frame has one slot holding the outbound link-control word of the specification, taken when its start word is written. The arbiter remembers the acknowledge, ``E``, replay request, trained and state-lost values of the last one sent. One is due when any of the following holds:

.. table:: Link-control triggers

   ==========================================================  ======================================
   Condition                                                   Reason
   ==========================================================  ======================================
   the end of a core reset                                     reports state lost at once
   replay request set, and not yet reported for this ``E``     asks for the replay
   trained or state lost differs from the last frame           the ASIC leaves or enters training
   the acknowledge has moved by 32 or more                     credit during steady traffic
   the acknowledge has moved and none was sent for 90 cycles   credit within 1 us when traffic is light
   64 inbound frames since the last one                        at least every 64 frames under load
   a pulse on ``tx_restart``                                   state after the outbound link restarts
   ==========================================================  ======================================

The due flag is a register, so the frame starts one cycle after its trigger when nothing is being sent, and after the frame in progress otherwise. Because the 90-cycle rule counts from the last frame sent, an acknowledge that moves after a quiet microsecond is sent at once, and one that moves by less than 32 within the microsecond after a frame waits until the microsecond has passed. Nothing is sent while nothing changes. The replay request stays set in every frame while the dispatcher waits, and a frame is not repeated for it alone. The ASIC replays again on its own timer if that frame is lost.

Retrain requests
~~~~~~~~~~~~~~~~

A link-control record with the retrain bit set gives one pulse on ``retrain_request``, which the top level passes to the transmitter through a pulse synchronizer. Pulses are at least four core cycles apart so that each one survives the synchronizer, and a second request within that time is sent when the four cycles are over.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. table:: Simultaneous requests

   ======================================================  =========================================================
   Case                                                    Outcome
   ======================================================  =========================================================
   replay request while a replay runs                      the replay restarts at the request's acknowledge after
                                                           the frame in progress
   replay request in the cycle a new frame starts          the new frame is sent and is included in the replay
   acknowledge beyond the replay pointer during a replay   the pointer moves up to it
   stale acknowledge (outside ``A`` to ``N``)              ignored
   link control due while a replay or new frame waits      the link-control frame goes first
   link control due with 128 frames unacknowledged         sent, because it carries no sequence
   ``tx_restart`` during a frame                           the frame is finished, then link control, then replay
   two retrain requests on consecutive cycles              two pulses four cycles apart
   a core reset                                            sequences restart at 0, the queue is emptied, stored
                                                           frames are forgotten, and the first frame is link
                                                           control with state lost set
   ======================================================  =========================================================

Ports
~~~~~

.. table:: tm_arbiter ports

   ========================  =====  ====  ============================================================
   Port                      Width  Dir   Use
   ========================  =====  ====  ============================================================
   clk, rst                  1      in    core clock and synchronous reset
   completion_valid          4      in    bit n from engine n
   completion_ready          4      out   at most one bit set, none during reset
   completion                256    in    engine n in bits 64n+63 to 64n
   inbound_ack               12     in    from the dispatcher
   expected_sequence         12     in    from the dispatcher
   replay_pending            1      in    from the dispatcher
   state_lost                1      in    from the dispatcher
   inbound_frame             1      in    from the dispatcher
   inbound_trained           1      in    receiver trained, synchronized, low while the rx clock is lost
   control_valid             1      in    link-control record from the dispatcher
   outbound_ack              10     in    with ``control_valid``
   outbound_replay           1      in    with ``control_valid``
   outbound_retrain          1      in    with ``control_valid``
   tx_restart                1      in    pulse once the outbound crossing FIFO is flushed after a tx reset
   out_valid                 1      out   write valid of the outbound crossing FIFO, low during reset
   out_ready                 1      in    write ready of the outbound crossing FIFO
   out_word                  88     out   outbound crossing word
   retrain_request           1      out   pulse toward the transmitter
   count_replay_sent         1      out   pulse per replayed frame
   unacknowledged            8      out   ``N - A``, 0 to 128
   ========================  =====  ====  ============================================================

The parameters are ``CONTROL_INTERVAL`` (90), ``REPLAY_TIMEOUT`` (900, at most 1,023) and ``PACE_LIMIT`` (27). ``READY_THIRDS`` (12) is a constant, because it follows from the crossing FIFO and the transmitter. ``out_valid`` and the start word are decided without a clock, so the count in a start word can grow while ``out_ready`` is low. The word written is the one present at the transfer edge.

Tests
~~~~~

The arbiter testbench (``tb/core/tb_arbiter.v``) connects four engine drivers and a model of the crossing FIFO, a link that sends one frame at a time at the real beat rate, and an ASIC receiver. The receiver takes frames in sequence, discards duplicates, asks for a replay on a gap and acknowledges after every 16 frames or within 90 cycles, and it checks that every completion arrives exactly once and in its engine's order. The testbench covers a completion taken in the first cycle after reset, the first frame after reset, all four inputs under light and full load, frames of one to four, a lone completion written in its start word at the edge it is taken, a lost frame and 3% random losses recovered by replay, a replay request during a replay, the window of 128 frames, every link-control trigger with its timing, link control with a full window, retrain requests, ``tx_restart``, the replay timer after a lost last frame, a stopped link with a full crossing FIFO and a reset in mid-traffic. The frame builder and the merge also have testbenches of their own (``tb_frame_builder.v``, ``tb_completion_merge.v``). The merge testbench checks its round-robin order and each engine's order against a reference that includes the completions handed over in the cycle, and it fails unless more than 100 completions left in the cycle they were taken.
