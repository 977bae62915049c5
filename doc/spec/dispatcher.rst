Dispatcher
----------

The dispatcher (``tm_dispatcher``) reads crossing words from the inbound crossing FIFO, checks the sequence of every header, post, cancel and resume, and keeps the accepted records in the input buffer until their engine takes them. It holds the inbound link state of the unit: the expected sequence ``E``, the acknowledge, the replay request and the state-lost flag. Link-control records from the ASIC do not enter the buffer and are handed to the completion arbiter in the next cycle.

The dispatcher takes a crossing word on every cycle outside reset. It never pushes back on the crossing FIFO, so a link-control record is never held behind a record that waits for buffer space.

The crossing word comes from the FIFO's distributed RAM without a register (see Crossing FIFOs and their flush), so a word is taken on the first core edge after its write pointer has passed the two synchronizer flops. The path from the FIFO's read pointer through the RAM into the input buffer is therefore a single core cycle. To keep it short, a word is accepted on an equality compare of its sequence with ``E``, and the subtraction that finds duplicates feeds only the counters and the replay request. The receiver writes every frame but training with its CRC syndrome in bits 159:144, so the dispatcher also judges the CRC. The zero test of the syndrome runs beside the sequence compare and adds only an input to the accept term.

Sequence check
~~~~~~~~~~~~~~

Every crossing word of types 1 to 4 with a zero syndrome is compared with ``E``. The distance ``d = (sequence - E) mod 4096`` decides its fate.

.. table:: Outcome of a crossing word

   ==============  ===========================  ==============================================  ========================
   Type            Sequence                     Action                                          Event pulse
   ==============  ===========================  ==============================================  ========================
   any             any, syndrome not zero       dropped, the replay request is set              ``count_crc_error``
   1 to 4          ``d = 0``, buffer not full   written to the input buffer, ``E`` advances,    ``count_accepted``
                                                the replay request and state lost are cleared
   1 to 4          ``d`` from 3,584 to 4,095    dropped as a duplicate (the 512 values          ``count_duplicate``
                                                before ``E``)
   1 to 4          any other ``d``              dropped, the replay request is set              ``count_sequence_error``
   1 to 4          ``d = 0``, buffer full       dropped, the replay request is set              ``count_sequence_error``
   0               not used                     dropped, an idle frame                          none
   5               not used                     fields handed to the arbiter                    none
   6 to 15         not used                     dropped                                         ``count_protocol_error``
   ==============  ===========================  ==============================================  ========================

The rows below the first apply only to words with a zero syndrome. A failed idle frame is therefore also taken as a lost frame, as is a failed frame whose type field was corrupted. A good idle frame gives no pulse at all, not even ``inbound_frame``, so the arbiter's count of 64 inbound frames between link-control frames counts only frames that carry something.

While the replay request is set, every sequenced frame other than ``E`` is dropped, and duplicates are still counted as duplicates. A frame with sequence ``E`` ends the wait whether it is the replay or not. The request is a level (``replay_pending``) that the arbiter reports in every link-control word while it is set. It is asked for once, in the sense that further losses during the wait change nothing, because the frame that is missing is still ``E``.

A frame with sequence ``E`` that finds the input buffer full lies beyond the 512 frames that the acknowledge allows the ASIC to send, so we treat it as a frame with an unexpected sequence and let the replay bring it again. A working ASIC never sends one. Take ``E = 1000`` with 512 records held behind a stalled engine and the acknowledge at 488. Frame 1000 is dropped, the request names 1000, and once the engine has taken some records the ASIC replays 1000 and it is accepted.

The duplicate range equals the window of 512 frames and is an eighth of the sequence space. The link model showed that a window of at most half the space, with the duplicate range equal to it, never takes an old frame for a new one.

Input buffer
~~~~~~~~~~~~

The input buffer is a FIFO of 512 records (``tm_bypass_fifo``). Each entry holds the engine (2 bits), the event type (3 bits) and the record (128 bits). The engine is computed as the record is written, from the context hash for types 1 to 3 and from bits 1:0 for a resume, as described under Records. The storage is a 512 x 133 RAM in four block RAMs, followed by a two-entry register stage that feeds the engine ports.

A record written while nothing is stored ahead of it goes straight into the register stage, so it is valid at its engine port in the cycle after the crossing word was taken. A backlog leaves at one record per cycle. The RAM is read only when the register stage will have room for the data, so a read never needs a register of its own. The buffer counts its records in the RAM and the stage together and holds exactly 512.

The head of the buffer goes to one engine port at a time, in link order. An engine that does not take its event stops the buffer for all four engines, and the acknowledge stops with it. This is what keeps the credit exact, and the engines' own input FIFOs absorb the short stalls.

Acknowledge and state
~~~~~~~~~~~~~~~~~~~~~

The inbound acknowledge is the sequence of the oldest record still in the input buffer, which is ``E`` minus the buffer level. It is kept as a counter that advances whenever a record leaves for an engine, so an empty buffer gives an acknowledge equal to ``E``. After a core reset ``E`` and the acknowledge are 0, the buffer is empty, the replay request is clear and state lost is set. State lost is cleared by the first accepted frame, and neither a duplicate nor a link-control record clears it.

Link-control records
~~~~~~~~~~~~~~~~~~~~

A link-control record (type 5) is taken at once, whatever the sequence state and the buffer level. In the next cycle ``control_valid`` is high for one cycle with ``outbound_ack`` (record bits 127:118), ``outbound_replay`` (bit 117) and ``outbound_retrain`` (bit 116). The arbiter acts on them as described in its own section. Records taken on consecutive cycles give pulses on consecutive cycles.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. table:: Simultaneous requests

   =====================================================  ========================================================
   Case                                                   Outcome
   =====================================================  ========================================================
   a record leaves in the cycle a new one is accepted     both happen, the level is unchanged, and ``E`` and the
                                                          acknowledge both advance
   a CRC error or a gap while the request is set          counted, and the request stays set for the same ``E``
   link control while the buffer is full or waiting       taken and handed over in the next cycle
   frame ``E`` while the buffer is full                   dropped and counted as a sequence error, request set
   a core reset with records in the buffer                the records are lost with the rest of the matching
                                                          state, and the ASIC restarts at sequence 0 when it
                                                          sees state lost
   =====================================================  ========================================================

Ports
~~~~~

.. table:: tm_dispatcher ports

   ========================  =====  ====  ============================================================
   Port                      Width  Dir   Use
   ========================  =====  ====  ============================================================
   clk, rst                  1      in    core clock and synchronous reset
   in_valid                  1      in    read valid of the inbound crossing FIFO
   in_ready                  1      out   high whenever ``rst`` is low
   in_word                   160    in    crossing word, CRC syndrome in bits 159:144
   event_valid               4      out   bit n is the valid of engine n, at most one bit set
   event_ready               4      in    bit n is the ready of engine n
   event_type                3      out   shared by the four ports
   event_record              128    out   shared by the four ports
   inbound_ack               12     out   sequence of the oldest record in the buffer
   expected_sequence         12     out   ``E``
   replay_pending            1      out   set while the dispatcher waits for ``E``
   state_lost                1      out   set by a core reset until the first accepted frame
   inbound_frame             1      out   pulse for every crossing word taken but good idle frames
   buffer_level              10     out   records in the input buffer, 0 to 512
   control_valid             1      out   pulse for every link-control record
   outbound_ack              10     out   with ``control_valid``
   outbound_replay           1      out   with ``control_valid``
   outbound_retrain          1      out   with ``control_valid``
   count_accepted            1      out   pulse per accepted frame
   count_duplicate           1      out   pulse per duplicate
   count_sequence_error      1      out   pulse per frame dropped for its sequence
   count_crc_error           1      out   pulse per word with a syndrome other than zero
   count_protocol_error      1      out   pulse per word of a reserved type
   ========================  =====  ====  ============================================================

Every output except ``event_valid`` and ``in_ready`` comes straight from a flop, and each event pulse follows the word that caused it by one cycle. During reset ``in_ready`` and ``event_valid`` are low.

Tests
~~~~~

The dispatcher testbench (``tb/core/tb_dispatcher.v``) drives crossing words and four engine ports and keeps its own reference of ``E``, the wait, the buffer level and the expected records. Every record that reaches an engine must be the next accepted record, on the engine that its context hash or resume field names, and every event pulse must match the reference. It covers a transfer in the first cycle after reset, in-order frames on all four engines, duplicates, a lost frame with its single request and the replay that ends it, words with a CRC syndrome (among them one whose type and sequence would otherwise be accepted), good idle words, a replay that overlaps the acknowledge, a stalled engine with 512 records held and the acknowledge still, link-control records with a full buffer, reserved types, 6,000 cycles of random traffic with losses, duplicates, CRC errors and engine stalls over two wraps of the sequence space, and a reset in mid-traffic followed by a transfer in the first cycle after it. The link model's counterexamples for taking a later frame and for an old frame taken as ``E`` appear as the gap case and as the frame 600 values before ``E``, which must count as a sequence error and not as a duplicate.
