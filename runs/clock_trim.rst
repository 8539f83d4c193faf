Clock skew trim on the routed base
==================================

Release 1.4's first base missed two clock targets of 1.3's figures: skew 0.586 ns against 0.479 ns and insertion
2.422 ns against 2.406 ns (``clk``, rising, slow corner, extracted wires, ``make check-clock``;
``runs/spare_base.rst``). This record finds the cause and gives the fix, a skew trim on the routed database
(``flow/clock_trim.tcl``) that the base's settings turn on.

Cause: the tree is balanced on placement estimates
--------------------------------------------------

The tree builder and the macro and pin branch moves judge arrivals on placement estimates. Each clock sink's arrival
was read on the tree step's database (placement estimates) and on the final database (extracted wires), at the slow
corner without derates, with the clock check's own sink list (a copy of ``flow/clock_report.tcl`` that writes every
sink's arrival; scratch, not committed). The tree does not change between the two but for the route repair's hold
cells, which sit on data nets.

.. list-table::
   :header-rows: 1

   * - layout
     - sinks
     - skew on the estimate
     - skew routed
     - routed less estimate, mean
     - standard deviation
     - range
   * - 1.3 (development build of 9310d4d's settings)
     - 10,189
     - 0.381 ns
     - 0.479 ns
     - -0.116 ns
     - 0.052 ns
     - -0.313 to +0.096 ns
   * - first 1.4 base (development build of 3dd5281)
     - 10,199
     - 0.483 ns
     - 0.586 ns
     - -0.092 ns
     - 0.072 ns
     - -0.250 to +0.174 ns

The error is not one offset but a per-branch one: the routed wires of some branches are up to 0.25 ns faster than
their estimate (port 1's output registers and pin registers) and those of others up to 0.17 ns slower (the register
file's). So a tree balanced to 0.38 or 0.48 ns on the estimate spreads by another 0.1 ns once routed, on 1.3 and on
the base alike. The base's islands and their routing room add detours, and its estimate errors spread wider.

Global-route estimates of the first base (``estimate_parasitics -global_routing`` after the stage's global route)
track the routed arrivals better, with a deviation of 0.033 ns, but read 0.29 ns late on average and still range
over 0.29 ns. So the flow trims the tree where the arrivals are those that sign-off and the clock check see: on the
routed, extracted chip.

The fix: a skew trim after detailed routing
-------------------------------------------

``flow/clock_trim.tcl`` runs in the first route repair pass, before the repairs, when ``clock_trim_skew`` is set
(``spare/settings.tcl``; it is 0, off, for every earlier release). In each of up to two rounds it:

- extracts the wires as the clock check does and takes every ``clk`` sink of ``func`` (register and macro clock
  pins) with its arrival at the slow corner, without derates;
- sets a floor, the latest sink less ``clock_trim_skew`` (0.42 ns), and a ceiling, the latest sink less 0.02 ns;
- walks the tree from the root: a buffer, inverter or clock gate whose sinks all lie below the ceiling once moved
  up to the floor gets one delay cell behind it, taking all its loads, so that the net above it and every other
  branch keep their wires; otherwise its children and its own early sinks are looked at one by one;
- chooses the cell from strong buffers up to delay gates (``clock_trim_cells``), the first whose measured move
  reaches the floor without passing the ceiling;
- moves the SPI registers in ``shift`` too: there they take ``clk`` through the test clock multiplexer, whose
  ``clk`` input hangs near the root. Their shift arrivals are clk's arrival at that input plus each register's sclk
  arrival less sclk's at the other input, and a delay cell on the ``clk`` input alone moves them. The SPI
  interface's sclk paths in ``func`` do not pass that cell, so its timing stays as it was;
- places the new cells next to their drivers with every other cell locked, and routes only the nets that they touch,
  every other wire held (``flow/eco_route.tcl``), with antenna repair by jumpers alone. In two trials a diode cell
  from the router's antenna repair was the trouble: one overlapped a hold cell, the other left shorts on Metal1
  that no later pass cleared.

Only early sinks move: the latest sink, and so the insertion delay, stays where the tree put it. The hold and setup
repairs of the three route repair passes then run on the trimmed tree.

The tree step also changed:

- ``macro_clock_margin`` is 0.25 ns for the base (0.15 ns in 1.3): the bank macros lead the latest register by at
  most 0.35 ns on the estimate, not 0.45 ns. A scratch build of the first base with 0.25 ns alone gave skew 0.527 ns
  and insertion 2.377 ns, with setup +0.258 ns (flow).
- The tree buffers that a macro branch move leaves without loads are now removed from the branch's first net up,
  not from the net that it last left; the first base kept three of them (``clkbuf_leaf_3__00678_``,
  ``clkbuf_leaf_12__00680_``, ``clkbuf_leaf_26__00679_``). The loop over the macros takes its list first, since a
  removal could otherwise end an instance that the loop still holds.

Trials
------

Both trials are scratch builds of the development tree, four threads a step, slow corner, extracted wires.

.. list-table::
   :header-rows: 1

   * - trial
     - routed skew before the trim
     - cells
     - after round 1
     - note
   * - margin 0.15 ns, trim 0.42 ns, cells in front of the node
     - 0.551 ns (1.856 to 2.407 ns)
     - 17
     - 1.977 to 2.555 ns
     - the SPI registers' sclk arrivals were taken for clk's, and the rerouted nets above the nodes moved other
       branches: the latest sink went 0.15 ns later. Stopped.
   * - margin 0.15 ns, trim 0.42 ns, cells behind the node
     - 0.551 ns (1.856 to 2.407 ns)
     - 14
     - 0.430 ns (1.978 to 2.408 ns)
     - round 2 stopped on a diode cell that the antenna repair had placed over a hold cell; insertion 2.408 ns
       would miss 2.406 ns
   * - margin 0.25 ns, trim 0.42 ns, cells behind the node
     - 0.514 ns (1.854 to 2.368 ns)
     - 7
     - 0.403 ns (1.967 to 2.369 ns)
     - the last pass stopped on Metal1 shorts round a diode cell of the trim's antenna repair; hence jumpers alone
   * - the same with jumpers alone (development build)
     - 0.514 ns (1.854 to 2.368 ns)
     - 7
     - 0.404 ns (1.966 to 2.369 ns)
     - ``func`` 0.402 ns and 2.371 ns; ``shift`` 0.512 ns, the SPI registers at 1.858 ns the earliest, hence the
       multiplexer's cell

Result
------

The development build of 12f5c09 (``make spare-layout``, four threads a step), whose layout is the base that
release 1.4 records (``runs/release_layouts.rst``). The trim's log (``route_repair_1.log``):

.. code-block:: text

    Clock trim: round 1 before, 10199 sinks 1.854 to 2.368 ns, skew 0.514 ns
    Clock trim: macro_clock_step7699, sinks 1.882 to 1.882 ns, sg13g2_buf_8 moves them 0.094 ns
    Clock trim: macro_clock_step7701, sinks 1.893 to 1.893 ns, sg13g2_buf_8 moves them 0.094 ns
    Clock trim: clkbuf_1_1__f__00680_, sinks 1.941 to 2.043 ns, sg13g2_buf_8 moves them 0.096 ns
    Clock trim: u_core.g_port_gate\[0\].u_gate.u_cell, sinks 1.870 to 2.150 ns, sg13g2_buf_1 moves them 0.085 ns
    Clock trim: u_core.g_port_gate\[1\].u_gate.u_cell, sinks 1.854 to 2.086 ns, sg13g2_dlygate4sd1_1 moves them 0.189 ns
    Clock trim: u_core.g_port_gate\[2\].u_gate.u_cell, sinks 1.927 to 2.241 ns, sg13g2_buf_8 moves them 0.036 ns
    Clock trim: u_core.g_port_gate\[3\].u_gate.u_cell, sinks 1.884 to 2.196 ns, sg13g2_buf_1 moves them 0.090 ns
    Clock trim: 108 SPI registers in shift at 1.916 to 1.969 ns
    Clock trim: u_core.u_sclk_mux.u_cell/A1, sg13g2_buf_8 moves the SPI registers in shift 0.105 ns
    Clock trim: round 1 adds 8 cells
    Clock trim: round 2 before, 10199 sinks 1.966 to 2.369 ns, skew 0.404 ns
    Clock trim: 108 SPI registers in shift at 2.033 to 2.086 ns
    Clock trim: round 2 adds no cell
    Clock trim: after, 10199 sinks 1.966 to 2.369 ns, skew 0.404 ns

Eight cells (five ``buf_8``, two ``buf_1``, one ``dlygate4sd1_1``): two bank macros that led by more than the
floor, one branch of bank gates, the four port gates (each port's pins, output and sequencer registers) and the test
multiplexer's ``clk`` input. The trim's route closed in one pass with no violation. ``make check-clock`` on the
final database, sinks of every mode:

.. list-table::
   :header-rows: 1

   * - mode
     - slow: earliest, insertion, skew
     - fast: earliest, insertion, skew
     - 1.3, slow
     - first 1.4 base, slow
   * - ``func`` and ``mbist``
     - 1.969, 2.371, 0.402 ns
     - 0.800, 1.039, 0.239 ns
     - 2.406, 0.479 ns
     - 2.422, 0.586 ns
   * - ``shift``
     - 1.969, 2.371, 0.402 ns
     - 0.800, 1.039, 0.239 ns
     - 2.406, 0.575 ns
     - 2.422, 0.586 ns

The port pin registers stay within 0.145 ns of each other (port 3; ports 0 to 2 within 0.073 ns), and the query
that found the first base's three tree buffers without loads finds none. Flow timing of the final database: setup
+0.339 ns at slow, hold +0.268 ns at slow and +0.074 ns at fast.

In ``shift`` the SPI registers now arrive at 1.969 to 2.022 ns, level with the earliest ``func`` sink. The
trimmed build before the multiplexer's cell (the last trial below) had them at 1.858 ns, the earliest sinks, with
shift skew 0.512 ns. The trim's own estimate of their shift
arrivals reads about 0.06 ns late (1.916 ns before the cell against the clock check's 1.858 ns, and 2.033 ns after
it against 1.969 ns): the multiplexer's delay from its ``clk`` input is not the one from its ``sclk`` input that
the estimate borrows. So the trim leaves them at the floor rather than above it. Sign-off's timing in ``shift``
judges the result (``runs/signoff_spare.rst``).

The clean checkouts of 4ec8ec7 (``runs/signoff_spare.rst``) rebuilt this base equal to its recorded digests, and
their clock checks passed in every mode and corner on both chips. The revision reads skew 0.404 ns and insertion
2.371 ns in every mode at the slow corner (its earliest sink bank 2's ``bist_fail`` register at 1.967 ns).
