Clock skew in every mode
========================

The whole sign-off run of a2f166b reported ``clock_skew_ns`` 1.049 ns, while the project's clock check, which
then measured ``clk`` alone in func at the slow corner, read 0.428 ns. The limit is 0.6 ns.

Where sign-off's figure comes from
----------------------------------

Sign-off records the arrival at every register clock pin of each clock, in each mode and corner, and its figure
is the widest spread of one clock. Reading its timing records of that run (func and mbist alike):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clock
     - sinks
     - spread (ns)
     - earliest and latest pin
   * - func, slow
     - ``sclk``
     - 140
     - 1.049
     - ``u_spi_slave.shift_in[29]`` (1.071, rising edge) and ``u_spi_slave.shift_out[29]`` (2.121, falling edge)
   * - func, slow
     - ``clk``
     - 10,157
     - 0.437
     - ``g_port[3].u_sequencer.host_addressed_q`` (2.092) and ``g_bank[0].u_bank.u_sram.addr_local[4]`` (2.529)
   * - shift, slow
     - ``clk``
     - 10,297
     - 1.021
     - ``g_port[3].u_sequencer.host_addressed_q`` (2.092) and ``u_spi_slave.shift_out[29]`` (3.113, falling edge)

So the 1.049 ns is ``sclk`` in func at the slow corner, between a register that the rising edge clocks and one
that the falling edge clocks. Split by edge, the same records give 0.064 ns for the 108 rising-edge ``sclk``
registers and 0.004 ns for the 32 falling-edge ones.

The gap between the two groups is the input pad. The SG13G2 input pad cell's delay from ``pad`` to ``p2c`` at
the slow corner, with the 1 ns input transition that the constraints give, is 0.12 to 0.13 ns rising and 1.19 to
1.25 ns falling (its Liberty table: 0.13 ns rising and 1.18 ns falling at 1.2 ns of transition). An early-arrival
path report of the falling edge to ``shift_out[29]`` shows 1.186 ns in the pad and 0.81 ns below it, and a late
one to ``shift_in[29]`` 0.129 ns in the pad and 0.96 ns below it. The tree below the pad is therefore slightly faster to the falling
group, and the whole spread is the pad's duty-cycle distortion.

The other contributions the issue names:

- Derates. Sign-off applies the 5% OCV derate. The project's check, on the same database, reads the ``sclk``
  groups at 1.038 to 1.101 ns rising and 2.102 to 2.105 ns falling without derate, and 1.156 and 2.210 ns as the
  latest arrivals with a 5% late derate. The derate scales arrivals, so it adds at most 5% of the spread
  (0.02 ns on ``clk``, 0.05 ns across the two ``sclk`` groups).
- Macro clock pins. Sign-off's figure leaves the twelve ``A_CLK`` pins out. The project's check counts them, and
  none is the earliest or latest sink in any group, so they add nothing.
- Shift-mode clock into the SPI registers. In shift mode the 108 rising-edge SPI registers take ``clk`` through
  the test clock mux and arrive at 2.152 to 2.216 ns, inside the core's 2.092 to 2.529 ns, so they add nothing.
  The 32 falling-edge registers take the falling edge of ``clk`` through the ``clk`` pad's slow fall and give
  sign-off's shift figure of 1.021 ns.

The check
---------

``make check-clock`` now loads the routed chip once for each of func, mbist and shift at the slow and fast
corners (six sessions side by side, one corner each) and measures every clock from a chip port: its sinks are
all register and macro clock pins that it reaches in that mode, grouped by the pad edge that clocks them, and
judged on insertion delay from the port (at most 3.5 ns) and skew within a group (at most 0.6 ns). The plan,
section Clock tree, gives which sinks and derates count and why the two groups of one clock are listed but not
judged as skew.

On the a2f166b database, func at the slow corner::

    clock  edge   sinks  earliest    macros         insertion              skew
    clk    rise   10169     1.939        12   2.367 (  2.486)   0.428 (  0.450)
    sclk   rise     108     1.038         0   1.101 (  1.156)   0.062 (  0.065)
    sclk   fall      32     2.102         0   2.105 (  2.210)   0.002 (  0.003)
    sclk: falling group 2.102 to 2.105 ns against rising 1.038 to 1.101 ns; input pad 0.123 ns rising,
    1.249 ns falling (not judged as skew)

``make check-clock-bad`` shows the check failing. It puts one BIST register behind six delay cells
(tests/cases/clock_unbalanced.tcl) and runs the check on that database::

    clk    rise   10169     1.939        12   5.524 (  5.800)   3.585 (  3.764)
    FAIL: clk rise insertion 5.524 ns; clk rise skew 3.585 ns

A first version of the check dropped that register silently, because its walk down the tree did not pass
through delay cells. The walk now passes them, and a sink that the clock reaches but the walk does not find is
a fault of its own.

Could the groups be balanced?
-----------------------------

Delaying the rising-edge SPI branch by about 1 ns would bring the two ``sclk`` groups together in func at the
slow corner, and a standard-cell delay shrinks faster towards the fast corner than the pad's offset does (0.86
ns there), so all three corners would come within 0.6 ns. Shift mode rules it out. There both groups hang below
the test clock mux on ``clk``, and the rising group must stay with the core registers that share ``clk`` with it,
while the falling group trails them by the ``clk`` pad's own offset. No tree change meets both, so the tree is
left as built and the groups are measured apart.

Result on 9cb549d
-----------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ``clk`` rise insertion / skew (ns)
     - ``clk`` fall
     - ``sclk`` rise
     - ``sclk`` fall
   * - func, mbist
     - slow
     - 2.357 / 0.449
     - none
     - 1.070 / 0.171
     - 2.075 / 0.002
   * - func, mbist
     - fast
     - 1.029 / 0.188
     - none
     - 0.464 / 0.066
     - 1.301 / 0.001
   * - shift
     - slow
     - 2.357 / 0.449
     - 2.974 / 0.002
     - no clock
     - no clock
   * - shift
     - fast
     - 1.029 / 0.196
     - 1.691 / 0.001
     - no clock
     - no clock

Every group meets both limits in every mode. The typical corner was not run, since it lies between the two.
