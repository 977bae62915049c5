Test plan
=========

The unit is verified at two levels. The engine testbench drives one match engine through its event port, and the top-level testbench drives the whole device at its pins through an ASIC model. Both check every completion against the sequential reference model, which follows the specification's Sequential rules and nothing else. Each unit also has its own testbench, and the protocol models are checked by ``make model``.

.. include:: spec/engine_tests.rst

.. include:: spec/top_tests.rst

Tests of the spill path
-----------------------

The queue manager's testbench (``tb/engine_unit/tb_queue_spill.v``) puts a model of the spill port behind one queue manager and checks every scan against a reference list of the stored headers in arrival order, with the full capacity of 1,024 headers on chip and 32,768 in the ring. Each case is selected by ``+case=NAME``. ``test-engine-unit`` runs basic, r6 and r3 in Icarus, ``test-spill`` runs them and capacity in Verilator, and ``run-spill`` adds r7 and s5, which take two to three minutes each in Verilator.

.. table:: Spill-path cases

   ===========================================================================  =========  ======
   Case                                                                         Name       Review
   ===========================================================================  =========  ======
   1,324 headers stored, 300 of them spill, posts take headers from the list    basic
   and the ring while spilled ones return, then everything is drained in order
   A post takes a spilled header whose delete never reaches the SRAM, and a     r6         R6
   second post with the same key follows at once
   A header spills and is read back before its write group has been flushed,    r6         R6
   and a lone write leaves after 64 cycles
   One and two flipped bits in spilled records                                  r6
   An SRAM reset alone while a scan read and spilled writes are in flight,      r3         R3
   with a request in the first ready cycle after the restart
   1,024 headers on chip and 32,768 live in the ring is full, one taken from    capacity   S5
   the middle and one more stored: the full ring compacts and is full again
   1,024 stale headers on chip, then 32,768 header-post pairs that spill and    r7         R7
   are taken at once, then one more header: no overflow, no compaction
   One live record at the ring head and deleted records behind it: compaction   s5         S5
   runs while posts go on, a scan during the move takes a moved record once,
   and compaction ends while pairs still arrive
   ===========================================================================  =========  ======

Each test is run against planted faults in the log, the map, the ring scan, returns, compaction and the count, and every planted fault must fail its own check (``tb/engine_unit/run_spill.sh``).
