Resets
------

Every domain has its own reset. The RESET_N pin and the lock of the domain's PLL reset every domain. The register block can also reset each domain alone. A reset is asserted asynchronously and released through a two-flop synchronizer in its own domain, and every crossing FIFO is reset as one unit from either side. No port accepts a transfer while the logic behind it is in reset.

.. table:: Reset of one domain alone

   ======  ==================================================  =====================================================================
   Domain  Cleared                                             Kept, and what the rest of the unit sees
   ======  ==================================================  =====================================================================
   rx      alignment, framing, CRC error counter,              The inbound crossing FIFO is flushed from both sides. The link is
           the inbound crossing FIFO                           reported untrained and the ASIC sends training frames, then replays
                                                               from the acknowledge. Sequence state is in the core and nothing is
                                                               lost. A loss of the forwarded clock acts as an rx reset.
   tx      gearing, framing, the outbound crossing FIFO        The outbound replay buffer is in the core. The transmitter sends
                                                               training frames, and the arbiter resends from the last outbound
                                                               acknowledge. Nothing is lost.
   core    all matching state, both link sequence states,      The unit reports state lost in its link-control frames and raises
           both crossing FIFOs toward the core                 an interrupt. The ASIC restarts its inbound sequence at zero.
   sram    controller, its request and response FIFOs          Queue managers keep each request until it completes, flip their
                                                               epoch and issue again. Nothing is lost.
   ctrl    registers to their defaults, SPI slave, error log   Matching goes on. Counters in other domains are kept.
   ======  ==================================================  =====================================================================

The four match engines take the core reset through a flop each, so they enter and leave it one core cycle after the rest of the core domain. In either of those cycles the side that is in reset holds its valid and ready low, so nothing passes between an engine and the rest of the core (Clock and reset plan, Resets).

The first transfer after a reset ends is accepted on the first cycle in which the port's ready is high, and the testbenches make an access in exactly that cycle for every domain.
