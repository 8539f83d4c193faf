First synthesis and FIFO depth
==============================

The first full synthesis of the RTL at commit 22916e5, at the slow corner with the functional constraints, on 4
threads. Each run took under five seconds. The chip was synthesized at five FIFO depths to choose ``FIFO_DEPTH``
against the requirements' estimate of 31,000 cells. Slack is synthesis's own figure, with ideal clocks and wires by
fan-out, and area includes the twelve SRAMs and the 96 pads.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - cells
     - cells without buffers and inverters
     - registers
     - area (um2)
     - worst slack (ns)
   * - 6
     - 30,080
     - 21,800
     - 6,499
     - 3,309,229
     - -1.795
   * - 7
     - 31,706
     - 22,895
     - 6,851
     - 3,339,417
     - -1.410
   * - 8
     - 33,890
     - 24,002
     - 7,211
     - 3,369,592
     - -1.261
   * - 10
     - 37,220
     - 26,305
     - 7,923
     - 3,428,526
     - -1.063
   * - 12
     - 40,164
     - 28,204
     - 8,627
     - 3,482,511
     - -0.959

Each FIFO word adds about 1,700 cells across the four ports (1,050 without buffers), not the 700 that the plan
estimated. Depth 7 comes nearest 31,000 (31,706), ahead of depth 6 (30,080). The choice is not final, for the
reason below.

No clock gate was inferred. The netlist holds only the seven instantiated root gates, and the log says
``no clock gates: no enable can be taken``. With a trial constraint file that has one clock and an input delay on
every input, the same RTL got 887 inferred gates over 4,878 register bits and fell to 22,966 cells at depth 8,
since the enable multiplexers go. Adding only ``set_max_delay -from rst_n`` to that file, or leaving ``rst_n``
untimed, removed every gate again. The reset reaches every clear through the test-mode bypass, so synthesis
seems to treat every clear as untimed. Timing ``rst_n`` as a clk input within the full functional constraints
still gave no gate, so some other part of them blocks gating too, and that is not found yet. Until it is, the 90%
gating target is not met and the cell counts above are high by roughly a third.

The worst paths at depth 8 run inside the sequencers, from ``queue_head_q`` to ``loop_count_q`` and
``fetch_pc_q``, about 1.26 ns short:

::

    Endpoint u_core.g_port[3].u_sequencer.loop_count_q[2][11]$_DFFE_PP0P_/D, slack -1.2605
    Startpoint u_core.g_port[3].u_sequencer.queue_head_q[1]$_DFF_PP0_/CLK, rising edge of clk

The synthesized netlist at depth 8 was proved equal to the RTL (exit 0, 92 macros and signal pads compared at
their pins). The early sign-off checks of the constraints (lock, sdc, constrained, exceptions) passed on this
netlist in all three modes, run with a trial sign-off configuration that adds the I/O cells' Liberty to each
corner and a period limit for the ``spi_cs`` clock. Not yet run: layout, timing with a clock tree, and the
equivalence of a placed netlist with scan.
