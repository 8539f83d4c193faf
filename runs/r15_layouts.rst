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

Sync search
-----------

The sync search (``sync_row``, ``runs/sequencer_mend.rst``) takes the 125 MHz part from 31,024 to 35,729 cells
in sign-off's count of the synthesized netlist, and the 117.5 MHz part to 35,812 in synthesis. Both parts were
laid out again at each of its steps, from clean builds or from copies of them in which the content stamps rerun
every stage whose inputs changed, four threads a run:

.. list-table::
   :header-rows: 1

   * - commit
     - 117.5 MHz part
     - 125 MHz part
   * - 4264516, first search
     - flow setup -0.031 ns; sign-off: ``spi_miso`` in ``shift`` -0.138 ns, slew at port 0's root gate ``SCE``
       2.546 ns (at most 2.507) in every mode
     - slack and electrical passed; control mutants 55% (11 of 20), ``GFil.g`` (GatPoly 15.0%)
   * - 26fdb4a, search fixes
     - flow setup +0.266 ns (stopped, superseded)
     - flow setup +0.068 ns (stopped, superseded)
   * - 0425461, start lead
     - flow setup +0.162 ns; sign-off: ``spi_miso`` in ``shift`` -0.042 ns; GatPoly 14.9% in the GDS
     - every check but ``GFil.g`` (GatPoly 15.0%) and ``record`` passed, setup and hold among them
   * - fe4228d, fill gap (copies of the builds above, the changed stages rerun); e70ebd5, records
     - SIGNOFF OPEN, 29 passed; the project's power check failed, idle at 17.8% of full load (kept)
     - SIGNOFF OPEN, 29 passed; the power check failed, idle at 16.0%
   * - be7eca6, gated marker meetings
     - flow setup -0.222 ns after the route ECO, strobe bound -0.18 ns: the clock tree 0.4 ns later (stopped)
     - flow setup +0.065 ns, clean build
   * - 0a91ef7, tree cells sized (117.5 MHz part only)
     - flow setup +0.069 ns, but the SPI registers at 3.800 ns of insertion in ``shift`` (3.5 ns limit): withdrawn
     - the tree stage rerun with the same result; sign-off failed on ``record`` alone (``excepted_endpoints``
       1464 against 1512), all 17 own checks passed, idle at 9.6%; ``--record``: SIGNOFF OPEN, 28 passed
   * - 76e2ada and 51d1962, the gating on the 125 MHz part alone, its record
     - 76e2ada: the build of e70ebd5 copied, no stage rerun; SIGNOFF OPEN, 29 passed; own checks as at e70ebd5,
       and ``r15-bench-unmended`` failed, as the 125 MHz part's gating patch did not apply to the unmended sources
       (renamed in 1d96c2a, where CI ran it)
     - 51d1962: the build of 0a91ef7 copied, the tree stage rerun to the same database; SIGNOFF OPEN, 29 passed;
       16 own checks passed and ``r15-bench-unmended`` failed in the same way; ``make handoff-r15-125`` wrote
       every view

The ``spi_miso`` output is timed only in ``shift``, where the SPI clock launches it on its falling edge, and the
repair passes load the ``func`` constraints, so no repair sees it. The slew at the port 0 root gate's ``SCE`` pin
was within the limit in the repair passes and over it in sign-off. Both are left to a route ECO on the last repair
pass (``flow/route_eco.tcl``, fc8229f and 0bb63ad): every buffer between the ``spi_miso`` pad and its register takes
``sg13g2_buf_8`` (``load_slew15581`` from ``buf_1`` and ``load_slew15580`` from ``buf_2`` on this netlist), and
``SCE`` gets a ``sg13g2_buf_4`` of its own at its pin. The changed cells are placed with every other cell locked,
and only their nets are routed again. The flow's setup figure stays +0.162 ns and the router reports no violation
after the ECO.

Both parts missed the kit's least global GatPoly density of 15% by a little: the new cells leave less free area for
the fill tiles. The kit's rules keep GatPoly fill 1.1 um from drawn Activ, GatPoly and contacts, and Activ fill
1.1 um from drawn GatPoly, but set no space between the two fills. A part may now set the gap between the poly and
Activ bars of the main tile (``GDS_FILL_GAP``, ``flow/gds_fill.py``), and both 1.5 parts take 0.8 um, the least
space between two GatPoly fill shapes: the tile narrows from 14.42 to 13.82 um, and the densities rise from 36.5%
and 14.9% to 36.8% and 15.1% (117.5 MHz) and from 35.9% and 15.0% to 36.2% and 15.3% (125 MHz). The earlier
releases keep the 1.1 um tile: the new script, run on the 1.4 base's final DEF without the option, wrote a GDS
equal to the base's recorded digest (``e697f911...``).

The layouts of fe4228d passed sign-off, but the project's power check found idle standard-cell power over its
15% target on both parts: the search's marker meetings clocked on every edge (``runs/sequencer_mend.rst``). With
them gated (be7eca6) the 117.5 MHz part's tree came out about 0.4 ns later at every sink (2.68 to 3.48 ns on the
tree stage's estimate against 2.33 to 3.10 ns at 0425461), and the strobes left their pins 0.18 ns late on the
flow's timing. The clock path to the latest register showed why: a ``sg13g2_buf_8`` at the third level drove five
loads of the trunk at 0.35 ns of slew, and the ``sg13g2_buf_4`` behind it took 0.49 ns; at 0425461 the same level
was a ``sg13g2_buf_16``. A second attempt (0a91ef7) let the tree stage also size up tree buffers and inverters whose
loads see edges slower than ``clock_leaf_slew`` on its estimate. On the same placement that took the flow's setup
figure from -0.222 to +0.069 ns and the strobe bound from -0.18 to +0.07 ns, but the tree stayed 0.47 ns later at
the slowest register (insertion 3.196 against 2.723 ns), and the trim then took the falling-edge SPI registers in
``shift`` to 3.800 ns, over the clock check's 3.5 ns. The change was withdrawn (76e2ada): the 117.5 MHz part keeps
the sources and layout of e70ebd5 and its idle power miss, and only the 125 MHz part, whose tree did not move
(flow setup +0.065 ns), takes the gating (``r15/125/rtl.patch``).

Final runs
----------

The 117.5 MHz part, ``make signoff-r15`` on the build at 76e2ada (a copy of the build of e70ebd5):

.. code-block:: text

    PASS  electrical   28 of 28 items passed, 193 s
    PASS  slack        57 of 57 items passed, 204 s
    PASS  power        4 of 4 items passed, 875 s
    PASS  ir           2 of 2 items passed, 1095 s
    PASS  drc          3 of 3 items passed, 2078 s
    PASS  lvs          22 of 22 items passed, 2609 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF OPEN vpg_chip_r15 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    Power: FAIL idle standard cells at 17.8% of full load, at most 15%
    Power: PASS one port at 34.5% of full-load core power with the SRAMs (estimate), at most 40%

The 125 MHz part, ``make signoff-r15-125`` on the build at 51d1962 (a copy of the build of 0a91ef7):

.. code-block:: text

    PASS  electrical   28 of 28 items passed, 130 s
    PASS  slack        57 of 57 items passed, 142 s
    PASS  power        4 of 4 items passed, 801 s
    PASS  ir           2 of 2 items passed, 968 s
    PASS  drc          3 of 3 items passed, 1888 s
    PASS  lvs          22 of 22 items passed, 2347 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF OPEN vpg_chip_r15_125 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    Power: PASS idle standard cells at 9.6% of full load, at most 15%
    Power: PASS one port at 34.1% of full-load core power with the SRAMs (estimate), at most 40%

Sign-off figures: the 117.5 MHz part setup +0.168 ns (``func``, slow), ``shift`` +0.708 ns, hold +0.107 ns (fast),
71.1 mW at parallel BIST, drop 0.42%, clock slew 141.1 ps at typical; the 125 MHz part setup +0.116 ns, ``shift``
+0.396 ns, hold +0.062 ns, 86.5 mW, drop 0.52%, clock slew 59.3 ps. The GDS densities are Activ 36.8% and GatPoly
15.1% (117.5 MHz) and Activ 36.2% and GatPoly 15.3% (125 MHz). The release runs (``--release``) were not run on these
builds.

Weak points
-----------

On these layouts the 117.5 MHz part's vector window is centred (smaller side +0.764 ns at slow and +1.043 ns at
fast, ``make r15-port-window``), where the layout of 617c112 had it off centre; the 125 MHz part's smaller side is
+0.207 ns at port 2 (1.2: +0.188 ns). The bank clock report and the pin registers' skew were not run on these
layouts. The 117.5 MHz part's clock slew of 141.1 ps leaves 9 ps to sign-off's limit.
