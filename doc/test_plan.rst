Test plan
=========

The unit is verified at two levels. The engine testbench drives one match engine through its event port, and the top-level testbench drives the whole device at its pins through an ASIC model. Both check every completion against the sequential reference model, which follows the specification's Sequential rules and nothing else. Each unit also has its own testbench, and the protocol models are checked by ``make model``.

.. include:: spec/engine_tests.rst

.. include:: spec/top_tests.rst

Planned tests for the spill path
--------------------------------

The queue managers' spill path is not built yet. When it is, the engine testbench gains an SRAM model behind the spill ports and the following directed cases, each checked against the reference model with the full unexpected capacity of 1,024 headers on chip and 32,768 in the ring.

.. table:: Spill-path cases

   ===========================================================================  ======
   Case                                                                         Review
   ===========================================================================  ======
   A post takes a spilled header whose delete has not reached the SRAM, and a   R6
   second post with the same key follows at once
   A header spills and is read back before its write group has been flushed     R6
   1,024 stale headers on chip, then 32,768 header-post pairs that spill and    R7, S5
   are consumed at once, then one more unexpected header: no overflow
   One live spilled record at the ring head and the ring full of deleted        S5
   records: compaction runs, and a scan during the move sees each record once
   An SRAM reset alone in mid-spill, with a request in the first cycle after    R3
   spill_restart
   ===========================================================================  ======
