Tag-matching unit specification
===============================

The tag-matching unit sits beside the adapter ASIC and keeps the MPI posted-receive and unexpected-message lists for it. The ASIC sends every arriving message header and every receive that the host posts or cancels over one inbound LVDS link, in one ordered stream. The unit matches them and returns a 64-bit completion for each match, cancel and rejection over an outbound LVDS link. The assignments are exactly those of a plain sequential matcher that reads the inbound stream in link order.

The communicator context of each event selects one of four match engines. A context never changes engine and each engine handles its own events in link order, so the four engines together behave like one sequential matcher. Each engine owns the posted list of its contexts (2,048 entries) and a queue manager that owns their unexpected headers (1,024 on chip, more in the external SRAM).

This document fixes the record and frame formats, the units and the interfaces between them, the engine loop, the resets and the rates. What the ASIC and the board controller see at the pins is in the interface document. The derivation of each size and margin is given where the size is set.

Units and clocks
----------------

.. table:: Units

   ======================  ========  ========================================================
   Unit                    Clock     Contents
   ======================  ========  ========================================================
   Link receiver           rx        gearing, per-lane alignment, framing, CRC check
   Inbound crossing FIFO   rx, core  frames into the core domain, flushed as one unit
   Dispatcher              core      sequence check, input buffer, acknowledge, engine select
   Match engine (4)        core      input FIFO, window, batch loop, posted list, searches
   Queue manager (4)       core      unexpected list, counting filters, spill buffers
   Completion arbiter      core      round-robin merge, outbound frames, replay buffer
   Outbound crossing FIFO  core, tx  frames into the transmit domain
   Link transmitter        tx        framing, CRC, gearing, training pattern
   SRAM controller         sram      request and response FIFOs, bursts, SRAM bus
   Register block          ctrl      SPI slave, registers, counters, interrupts, error log
   ======================  ========  ========================================================

.. table:: Clocks

   ======  =========  =================================================  ==============================
   Clock   Frequency  Source                                             Timing target (one unit alone)
   ======  =========  =================================================  ==============================
   rx      150 MHz    forwarded 300 MHz clock, ECLKSYNCB, CLKDIVF /2     200 MHz
   tx      150 MHz    PLL A 300 MHz edge clock, ECLKSYNCB, CLKDIVF /2    200 MHz
   core    90 MHz     PLL B                                              120 MHz
   sram    125 MHz    PLL C, with a phase-shifted copy for read capture  167 MHz
   ctrl    50 MHz     PLL A                                              67 MHz
   ======  =========  =================================================  ==============================

Every unit is timed alone about a third faster than its clock, because placement in the full device costs that much. All pairs of clocks are asynchronous. Every crossing, with its synchronizer and the routed delay bound, is listed in the clock and reset plan.

Records
-------

Every inbound frame carries one 128-bit record. Bit 127 is sent first.

.. table:: Header record

   ========  =====================  =======================================
   Bits      Field                  Use
   ========  =====================  =======================================
   127:112   context                communicator context, selects the engine
   111:88    source                 source rank
   87:56     tag                    message tag
   55:32     sequence               the ASIC's handle for the message
   31:0      descriptor             passed through, not used for matching
   ========  =====================  =======================================

.. table:: Post record

   ========  =====================  =======================================
   Bits      Field                  Use
   ========  =====================  =======================================
   127:112   context                never a wildcard
   111:88    source                 ignored when any-source is set
   87:56     tag                    ignored when any-tag is set
   55:32     receive handle         returned in the completion
   31        any-source
   30        any-tag
   29:0      zero
   ========  =====================  =======================================

.. table:: Other inbound records

   ============  ====================================================================
   Record        Fields
   ============  ====================================================================
   Cancel        context 127:112, receive handle 55:32, other bits zero
   Resume        engine 1:0, other bits zero
   Link control  outbound acknowledge 127:118, outbound replay request 117,
                 outbound retrain request 116, other bits zero
   ============  ====================================================================

A post matches a header when the contexts are equal, the sources are equal or the post has any-source set, and the tags are equal or the post has any-tag set. The 72 compared bits (context, source, tag) are the match key. A cancel matches the posted entry with the same context and receive handle. The ASIC must keep receive handles unique among the live posts of one context.

The engine of a header, post or cancel is the XOR of the eight 2-bit groups of its context (``engine = c[1:0] ^ c[3:2] ^ ... ^ c[15:14]``). A resume record names its engine directly.

Completions
-----------

.. table:: Completion (64 bits)

   ======  ================  ====================================================
   Bits    Field             Use
   ======  ================  ====================================================
   63:60   type              see the table below
   59:58   engine            engine that produced it
   57:56   status            0 clean, 1 single-bit error corrected in the consumed
                             entry, 2 entry lost to an uncorrectable error
   55:32   receive handle    of the post or cancel, zero where not applicable
   31:8    header sequence   of the header, zero where not applicable
   7:0     spare             zero
   ======  ================  ====================================================

.. table:: Completion types

   ====  ===================  ========================  =================================================
   Type  Name                 Fields                    Produced when
   ====  ===================  ========================  =================================================
   1     match on arrival     handle, header sequence   a header takes a posted receive
   2     match on post        handle, header sequence   a post takes a stored unexpected header
   3     cancel done          handle                    a cancel removes its posted receive
   4     cancel miss          handle                    a cancel finds no posted receive
   5     post rejected        handle                    the posted list is full, or the engine rejects posts
   6     header overflow      header sequence           no unexpected space, or the engine is in overflow
   7     uncorrectable error  handle or sequence        a stored entry is lost to a double-bit error
   8     resume done          none                      a resume record has taken effect
   9-15  reserved             none                      kept for probe and receive credits
   ====  ===================  ========================  =================================================

A header that becomes unexpected produces no completion. It produces one later, of type 2, when a post takes it.

An engine emits each completion when its event commits. Completions of one engine can therefore leave in another order than their events, for example a window hit that commits while an earlier header's deep search is still running. The ASIC pairs completions with its events by receive handle and header sequence. Type 5 and type 6 completions of one engine leave in event order among themselves, because the ASIC resends the rejected events in that order.

Inbound link
------------

The inbound link has 20 data lanes, a frame lane and a forwarded clock, all LVDS at 600 Mb/s. The forwarded clock runs at 300 MHz and is centered in the data eye by the ASIC. Each lane goes through IDDRX2F gearing, which gives four bits per lane on each 150 MHz rx cycle, so a beat is 80 data bits. A frame is two beats (160 bits).

.. table:: Inbound frame (160 bits, bit 159 first)

   ========  ============  ===================================================
   Bits      Field         Use
   ========  ============  ===================================================
   159:156   type          0 idle, 1 header, 2 post, 3 cancel, 4 resume,
                           5 link control, 15 training, others reserved
   155:144   sequence      12-bit frame sequence, types 1 to 4 only
   143:16    record        one record
   15:0      CRC           CRC-16 over bits 159:16
   ========  ============  ===================================================

Beat 0 carries frame bits 159:80 and beat 1 carries bits 79:0. Within a beat word ``W[79:0]``, lane ``i`` carries ``W[79-4i:76-4i]``, most significant bit first in time. The frame lane carries 1111 during beat 0 and 0000 during beat 1 of every frame, so its pattern never stops while the link is up. The ASIC sends idle frames when it has nothing else to send.

The CRC is CRC-16/CCITT (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR), computed most significant bit first over the 144 bits before it. The outbound link uses the same CRC.

A training frame carries 1111 on every lane, frame lane included, during beat 0 and 0000 during beat 1. Its type field therefore reads 15, which no other frame uses. The receiver aligns each lane to this pattern. It tolerates a static skew of up to three bit times between any lane and the frame lane, in either direction, and any phase of the frame against the rx clock.

Frames of types 1 to 4 are sequenced. The dispatcher holds the expected sequence ``E``. A frame with sequence ``E`` is accepted and ``E`` advances. A frame with a sequence in the 512 values before ``E`` is a duplicate and is discarded. Any other sequence, or a CRC error, means that a frame was lost. The dispatcher then drops every sequenced frame until one with sequence ``E`` arrives, and sends one replay request naming ``E`` at once. The ASIC replays from ``E``, and it also replays on its own timer when a request is lost. Idle and link-control frames carry no sequence and are never replayed. Reserved types are dropped and counted as protocol errors.

The inbound acknowledge is the sequence of the oldest frame still in the dispatcher's input buffer, so frames are acknowledged as they leave it toward the engines. The ASIC keeps at most 512 frames unacknowledged, which is the depth of the input buffer, so the buffer never overflows and the acknowledge also acts as the credit. 512 is an eighth of the sequence space, so an old frame is never taken for a new one.

Four CRC errors within 1 us, or a frame-lane pattern other than 1111 followed by 0000, make the receiver drop its alignment and start training again. The loss of the forwarded clock does the same, through the rx reset. The unit then reports the inbound link as untrained in its link-control frames and raises an interrupt. The ASIC sends training frames until it sees the link reported trained again, and then replays from the last acknowledge it received.

Outbound link
-------------

The outbound link has 6 data lanes, a frame lane and a forwarded clock. The transmitter uses ODDRX2F gearing, so a beat is 24 bits at 150 MHz. The forwarded clock is edge aligned with the data, and the ASIC receiver shifts it by the figure assumed in the interface document.

.. table:: Outbound frame

   =============  =============  ===================================================
   Position       Field          Use
   =============  =============  ===================================================
   bits 0 to 3    type           0 idle, 1 completions, 2 link control, 15 training
   bits 4 to 13   sequence       10-bit frame sequence, type 1 only
   bits 14 to 15  count          number of 64-bit slots minus one
   next 64 x N    slots          completions or one link-control word
   then           pad            zeros to the last 16 bits of the last beat
   last 16 bits   CRC            CRC-16 over all bits before it
   =============  =============  ===================================================

Positions count from the first bit sent. A frame with one, two, three or four slots takes 4, 7, 10 or 12 beats. An idle frame is a single beat of zeros (type 0) with no slot, pad or CRC, so a completion frame that becomes ready waits at most one beat. Lane ``i`` carries ``W[23-4i:20-4i]`` of each beat word, most significant bit first. The frame lane carries 1111 in the first beat of a frame and 0000 in its other beats. A training frame carries 1111 and then 0000 on every lane for two beats.

.. table:: Outbound link-control word

   ======  ===================  ===========================================================
   Bits    Field                Use
   ======  ===================  ===========================================================
   63:52   inbound acknowledge  sequence of the oldest frame in the input buffer
   51      replay request       set while the dispatcher waits for sequence ``E``
   50:39   expected sequence    ``E``
   38      inbound trained      receiver aligned and framed
   37      state lost           set from a core reset until the first accepted frame
   36:0    zero
   ======  ===================  ===========================================================

Completion frames carry a 10-bit sequence. The ASIC acknowledges them in its inbound link-control records with the next sequence it expects, and asks for a replay with the same record. The completion arbiter keeps every unacknowledged frame in its replay buffer and holds at most 128 frames unacknowledged, an eighth of the sequence space. The transmitter sends an idle frame whenever no other frame is ready.

Internal interfaces
-------------------

Every interface inside one clock domain is a valid and ready handshake. A transfer happens on a clock edge where both are high. Resets are active high and synchronous to the domain's clock, released through that domain's reset synchronizer.

.. table:: Crossing word between the link receiver and the dispatcher (160 bits)

   ========  ========  ===========================================================
   Bits      Field     Use
   ========  ========  ===========================================================
   159:144   syndrome  CRC syndrome of the frame, zero when the CRC is good
   143:140   type      inbound frame type as received
   139:128   sequence  as received
   127:0     record    as received
   ========  ========  ===========================================================

Training frames are not passed on. Every other frame is, idle frames included, and the dispatcher drops a good idle frame and takes any frame with a syndrome other than zero as lost, so that it sees the loss in order.

.. table:: Event from the dispatcher to an engine

   ===================  ======  ====================================================
   Signal               Width   Use
   ===================  ======  ====================================================
   event_valid          1
   event_ready          1       low while the engine's input FIFO is full or in reset
   event_type           3       1 header, 2 post, 3 cancel, 4 resume
   event_record         128     the record as received
   ===================  ======  ====================================================

.. table:: Completion from an engine to the arbiter

   ===================  ======  ====================================================
   Signal               Width   Use
   ===================  ======  ====================================================
   completion_valid     1
   completion_ready     1
   completion           64      see Completions
   ===================  ======  ====================================================

.. table:: Spill interface between a queue manager and the SRAM controller

   ======================  ======  ===============================================================
   Signal                  Width   Use
   ======================  ======  ===============================================================
   spill_request_valid     1
   spill_request_ready     1
   spill_request_write     1       1 write a record, 0 read one
   spill_request_index     15      record index in the engine's ring
   spill_request_epoch     1       the queue manager's current epoch
   spill_request_data      144     header 127:0 and its 16 check bits, writes only
   spill_response_valid    1       read data; the queue manager always accepts it
   spill_response_index    15      index of the read
   spill_response_epoch    1       epoch of the request that it answers
   spill_response_data     144
   ======================  ======  ===============================================================

A record is four 36-bit SRAM words at address ``{engine, index, word}``. Each queue manager's requests complete in the order issued. Writes have no response, so a write counts as complete when a later read of the same queue manager is answered. The request ports are not ready from an SRAM reset until the controller's restart. The engines carry only the request and response ports, so the top level passes the restart on as a response with the epoch that the queue manager is not using. On that response the queue manager flips its epoch and issues again every read that was not answered and every write issued after its last answered read (see SRAM controller, In the top level).

.. table:: Outbound crossing word (88 bits)

   ======  ========  ================================================================
   Bits    Field     Use
   ======  ========  ================================================================
   87      start     first word of a frame
   86      last      last word of a frame, also set on the start word of a frame of one
   85:80   zero
   79:64   head      type, sequence and count in a start word, zero in a slot word
   63:0    data      one slot, the first slot in a start word
   ======  ========  ================================================================

.. include:: spec/link.rst

.. include:: spec/dispatcher.rst

.. include:: spec/engine.rst

.. include:: spec/queue_manager.rst

.. include:: spec/arbiter.rst

.. include:: spec/sram.rst

.. include:: spec/registers.rst

.. include:: spec/resets.rst

.. include:: spec/models.rst

.. include:: spec/latency.rst
