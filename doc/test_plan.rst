Test plan
=========

The unit is verified at two levels. The engine testbench drives one match engine through its event port, and the top-level testbench drives the whole device at its pins through an ASIC model. Both check every completion against the sequential reference model, which follows the specification's Sequential rules and nothing else. Each unit also has its own testbench, and the protocol models are checked by ``make model``.

.. include:: spec/engine_tests.rst

.. include:: spec/top_tests.rst
