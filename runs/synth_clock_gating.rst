Synthesis: inferred clock gates
===============================

The first synthesis inferred no clock gate below the seven root gates, and its log said that no enable could
be taken. The RTL as it stood after commit eef45e4 was synthesized with cut-down constraint files, about five
seconds a run, adding one group of constraints at a time.

.. list-table::
   :header-rows: 1

   * - constraints
     - inferred gates
   * - clocks and the test straps' case analysis
     - 0
   * - the same, with an input delay on ``rst_n`` alone, or on the fail flags, or on the SPI inputs
     - 0
   * - the same, with an input delay on ``rst_n`` and ``test_mode``
     - 823
   * - the full functional file, with ``rst_n`` bounded by a maximum delay
     - 0

Every register's clear comes from the reset synchronizer, whose output is a test-mode mux between the
synchronized reset and the pad. Synthesis keeps the enable multiplexer of any register behind a clear that it
cannot time, and with ``rst_n`` bounded as an asynchronous input, or ``test_mode`` untimed, it could time none.

Fix. The functional constraints now time ``rst_n`` and ``test_mode`` to ``clk`` when the synthesis script reads
them (it sets ``::synthesis_reset_timed`` first), which is what the synchronizer's output is in operation.
Every other reader still bounds ``rst_n`` as an asynchronous input. In the same branch the SPI reset latch's
paths are cut, because synthesis timed them from the far edge of the latch's gate clock, missed by 38.8 ns and
then relaxed the whole core clock (FLOW-042).

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - buffers and inverters
     - registers
     - clock gates
     - worst slack (ns)
   * - before (functional constraints as committed)
     - 38,620
     - 10,901
     - 8,227
     - 7
     - -0.601
   * - after (commits 690ee5a and 5fc4661)
     - 29,280
     - 4,932
     - 8,455
     - 830
     - -0.533

The register counts differ because the sequencer was being changed between the two runs. The gates took the
enable multiplexers away, so the count fell by about 9,300 cells, and the estimate's miss of the clock fell
from 38.83 ns to 0.14 ns. The worst path is still in the sequencer. Gated flops were not counted here; the
share behind gates is measured on the final netlist.
