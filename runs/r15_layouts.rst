Release 1.5 layouts
===================

Both parts of release 1.5 are laid out anew from the mended RTL: the 117.5 MHz part (``make r15-layout``) with the
1.4 base's settings, spare islands, decap fill and skew trim, and the 125 MHz part (``make r15g-layout``) with the
grade's settings. All runs used four threads.

Targets first
-------------

Before the mend existed, both targets ran on the unmended RTL. The 125 MHz part's final DEF equalled release 1.2's
recorded digest (``4adda833...``), so the new target rebuilds the grade as released. The 117.5 MHz part routed with
a flow setup slack of +0.145 ns and a trimmed skew of 0.405 ns. The first stage of the mend then routed at -0.124 ns
(flow, 125 MHz) and +0.254 ns (117.5 MHz); the 125 MHz part's final timing report read +0.098 ns on a bank read
path. The flow's figure runs below sign-off's on these chips.

125 MHz part
------------

The mended RTL (31,024 cells against 28,070 in 1.2) routed with no router violation. Sign-off on the clean checkout
of b2246b6 ended in SIGNOFF OPEN with 29 checks passing:

.. code-block:: text

    setup_slack_ns=0.135424 hold_slack_ns=0.026398 power_mw=83.102 ir_drop_pct=0.496
    setup func/slow +0.231, shift/slow +0.135 (spi_miso); hold fast +0.026
    SIGNOFF OPEN vpg_chip_r15_125 (not signed off): 29 passed; open: routing

The mend costs the grade slack: 1.2 had +0.208 ns of setup, +0.074 ns of hold at fast and +0.791 ns at
``spi_miso`` in ``shift``. Skew is 0.530 ns (1.2: 0.418 ns) with insertion 2.455 ns, and the vector window's
smaller side at slow is +0.193 ns at port 2 (1.2: +0.188 ns).

117.5 MHz part
--------------

Three faults of the flow showed on this netlist.

The skew trim's second round tried a delay cell on the test multiplexer's ``clk`` input, found that the smallest
moved the SPI registers too far and took it out again. Inserting it had removed the input net's wires, and a round
that adds no cell routed nothing, so the extraction stopped (``RCX-0577``, ``clknet_leaf_2__00674_`` open). A round
that adds no cell now routes any net left without wires (``flow/clock_trim.tcl``).

Sign-off's clock check then failed on the clock slew at typical:

.. code-block:: text

    fail slew/func/typ_1p20V_25C: 153.95 ps (at most 150), u_core.g_bank[3].u_bank.u_sram.addr_local[3]$_DFF_PN0_/CLK; 7 of 10539 pins over

A ``sg13g2_buf_1`` leaf (``clkbuf_leaf_36``) drove seven of bank 3's macro-side registers, at 0.245 ns at the slow
corner on extracted wires. Three fixes were tried:

.. list-table::
   :header-rows: 1

   * - fix
     - result
   * - the leaf one size up after the trim, others locked
     - the ``buf_2`` found room only 287 um away; with the cells within 10 um free to move, 404 um, and none moved
   * - the tree built without ``buf_1``
     - skew 1.032 ns before the trim, 0.772 ns after two rounds, setup -0.309 ns (flow): dropped
   * - leaves over 0.19 ns on the tree stage's estimate one size up, after power recovery
     - three leaves resized, trimmed skew 0.400 ns, flow setup +0.141 ns, worst clock slew 146.8 ps at typical

The last is kept (``clock_leaf_slew`` in ``flow/settings.tcl``, off unless a part's settings set it; 0.19 ns in
``r15/settings.tcl``). A step placed before power recovery found nothing, since recovery sizes the leaves down
afterwards. The tree stage's estimate reads about 7% below a fresh session's on the same database (0.198 against
0.213 ns for bank 3's leaf), so the bound is set on the tree stage's own figures.

Sign-off on the development build of 617c112 (with ``--record``, since no row existed) ended in SIGNOFF OPEN
with 28 checks passing: setup +0.143 ns, hold +0.072 ns, 68.4 mW at parallel BIST, drop 0.55%, clock slew
146.8 ps. The clean checkout of 617c112 built the same chip and ended in SIGNOFF FAIL on ``record`` alone beside
the routing row, since its ``runs/signoff.csv`` had no row for the part yet:

.. code-block:: text

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vpg_chip_r15: run once with --record, and commit it
    SIGNOFF FAIL vpg_chip_r15 (not signed off): 28 passed; failed: record; open: routing

Sign-off then ran again on that clean build at 829736d, which adds the row and changes no flow file, and ended in
SIGNOFF OPEN with the same figures:

.. code-block:: text

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF OPEN vpg_chip_r15 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Its release run failed on ``routing:top_layer`` alone with 29 checks passing. The own checks of ``make signoff-r15``
on 617c112 passed 15 and failed ``r15-bench-open``, the listed miss; ``make handoff-r15`` wrote every view. The
125 MHz part's release run failed on the routing row alone as well.

Weak points
-----------

The 117.5 MHz part's vector window sits off centre: at slow the setup side is +0.290 to +0.327 ns and the hold
side +1.388 to +1.437 ns on every port, against +0.785 and +0.785 ns on the 1.4 base. The cause was not found in
the time. Banks 0 to 3 of the 117.5 MHz part lag their capture registers by up to 0.19 ns (read slack +0.273 ns),
and banks 2 and 4 of the 125 MHz part by up to 0.21 ns (read slack +0.228 ns), flow figures from
``flow/bank_clock_report.tcl``. The clock slew of 146.8 ps leaves 3 ps to sign-off's limit.
