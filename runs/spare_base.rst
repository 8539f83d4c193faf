Release 1.4's base: spare cells and decap fill
==============================================

The base is the 1.1 RTL laid out with the 1.3 settings (``lowpower/settings.tcl``), with spare cell islands,
routing room over them and decap cells in the free sites. ``spare/settings.tcl`` holds the base's own settings, and
each new flow step acts only under them, so the four released layouts keep their digests. The revision that the
base must carry (``runs/metal_revision.rst``) was tried on each routed base before the next change, as finding M3 of
the design review asks.

Spare islands
-------------

``flow/spares.tcl`` places the islands in the floorplan step, before global placement, as fixed cells, so the
placer works round them. Each island is one row of cells with two free sites after each spare. Its inputs are tied
to the island's own ``tielo`` cells, at most eight inputs to a tie cell (the Liberty fanout limit), and its outputs
are left open. The combinational spares and the tie cells are ``dont_touch``, so repair leaves them alone.

.. list-table::
   :header-rows: 1

   * - islands
     - where
     - cells of each island
     - flops
   * - 69
     - a 200 um grid over the standard-cell area; 31 grid points fall on macros or their halos and are skipped
     - 2 ``inv_2``, 2 ``nand2_1``, 2 ``nor2_1``, 1 ``a21oi_1``, 1 ``mux2_1``, 1 ``xor2_1``, 1 ``buf_8``, 2
       ``sdfrbpq_1``, 4 ``tielo``
     - clock, reset and scan inputs tied low, off the chains
   * - 5
     - beside the four fail synchronizers and the register file, at their places in the 1.3 layout
     - 2 ``inv_2``, 3 ``nand2_1``, 3 ``nor2_1``, 2 ``a21oi_1``, 2 ``mux2_1``, 2 ``xor2_1``, 1 ``buf_8``, 2
       ``sdfrbpq_1``, tie cells for the rest
     - always-on clock, the register file's reset and the scan enable, on the chains

This gives 913 spares and 301 tie cells, 2.1% of the 42,382 other standard cells of the base (fill and decap
left out). The mix covers the common fixes (an inverter pair, a gate of each polarity, an AND-OR-invert, a
multiplexer, an XOR and a strong buffer for a long net) and the revision's patch, which the mapping below sized:
four XORs, seven multiplexers and a few NAND, NOR and inverters near the register file and the synchronizers.

The flops are the design's scan flop with reset. A revision register needs a clock, a reset and scan, and a
clock leaf costs power whether the flop is used or not. Only the ten flops of the five revision islands are
clocked, on the always-on tree next to the register file's sticky bits (``u_core.u_reg_file.fail_q[0]``), with
that register's reset and on the scan chains, so that a revision's register is tested by scan and takes a load enable
from a spare multiplexer. The 138 grid flops have their clock tied, draw no clock power and stay off the chains; a
revision that needs one routes a clock leaf to it. The chains hold 2,581 to 2,582 registers, within one of each
other, with the ten clocked spares among them.

Routing room and the revision's nets
------------------------------------

Global routing keeps four fifths of the Metal2 to Metal4 tracks free over each island and 10 um round it
(``set_global_routing_region_adjustment`` in every routing session of the base). This is the partial blockage: the
base's own nets route elsewhere where they can, the tie nets still reach their pins, and the revision routes without
the adjustment. A revision may change only nets without Via4 or Metal5 shapes, so the base also routes the nets that
the planned revision taps or rewires below Via4 (``flow/spare_access.tcl``, in the last route repair pass, every
other wire held). On the final base four nets needed it.

Decap fill
----------

Route repair fills the free sites with ``decap_8``, then ``decap_4``, and plain fill where no decap fits, after the
last repair and detailed route, as the releases place their plain fill. On the first base that was 46,523
``decap_8`` and 6,940 ``decap_4`` (399,944 sites, 72% of the 553,633 free sites) beside 71,469 ``fill_2`` and
10,751 ``fill_1`` in gaps of one to three sites; this record first gave 353,421 sites and 70%, which the counts do
not bear out. On the trimmed base it is 46,681 ``decap_8`` and 6,693 ``decap_4`` (400,220 sites, 73% of the
551,622 free sites) beside 70,425 ``fill_2`` and 10,552 ``fill_1``, counted in its final DEF with the sites of each
cell (eight, four, two and one).

The flow's comment that decap cells break Metal1 spacing next to their neighbours had no run behind it. Three runs
say otherwise:

- The router's own check after decap placement on the released 1.3 database (``detailed_route -check_only``): 0
  violations.
- The same check after decap placement on the final base (``5_repair_drc.rpt``): 0 violations.
- Sign-off's DRC deck (591 KLayout rules, density on) and LVS on the GDS of the first routed base: both pass with
  0 findings (``signoff run ... --only drc,lvs``, 1,492 s and 1,551 s).

No rule conflicts with a neighbour, so nothing needed fixing; the comment in ``flow/route_repair.tcl`` now only
says that decap goes first where the settings list it.

Trial revisions on the routed bases
-----------------------------------

Each row is a development build of the base, then ``make metal-eco`` with the revision's real patch on it. The
first base ran sign-off's function, equivalence and layout checks before anything was built on it: 24 checks
passed and only the ``routing:top_layer`` tool row was open. Equivalence, the RTL compare, structure and gate-level
simulation took the spares as built, so no spare needed naming in the configuration.

.. list-table::
   :header-rows: 1

   * - base
     - trial revision
     - what it showed
     - change for the next base
   * - islands, room at half the tracks
     - 38-cell patch; stopped before any change
     - 9 of the nets that the patch taps had every copy on Metal5: the port 2 and 3 synchronizer outputs, the
       port 1 and 2 write enables and address bits 1, 3, 6, 7 and 12
     - route the revision's nets below Via4 in the base
   * - those nets below Via4
     - 93 nets routed, 1 violation left after three passes
     - Metal1 spacing at the output of ``spare_read_mux2_1_1``, where two used spares abutted
     - two free sites after each spare
   * - spares two sites apart
     - 93 nets, 4 violations in the first pass
     - a held net with Metal5 shapes (``capture_q[26]`` of bank 5) crossed the pins of island 05_03 on Metal2;
       the base's setup fell to +0.091 ns, since bank 3's macro clock found only full nets between its branch and
       one 0.7 ns too early
     - four fifths of the tracks kept; a macro branch may take the early net through buffers; spares under held
       wires taken last
   * - all of those
     - 20-cell patch, 59 nets, 0 violations in one pass
     - sign-off's equivalence, frozen and slack checks pass on the revision; shift hold 0.029 ns at fast on both
     - shift hold repaired with 0.15 ns in hand at global route
   * - first base (628f71e)
     - 20 cells, 60 nets, 0 violations
     - setup +0.375 ns and hold +0.087 ns on the base, +0.367 ns and +0.087 ns on the revision, in sign-off's
       timing groups; clock skew 0.586 ns and insertion 2.422 ns, over 1.3's figures
     - macro margin 0.25 ns and a skew trim on the routed chip (below)
   * - trimmed base (4ec8ec7)
     - 20 cells, 60 nets, 0 violations
     - setup +0.333 ns and hold +0.072 ns on both chips (sign-off); skew 0.402 ns (base) and 0.404 ns (revision),
       insertion 2.371 ns
     -

The 38-cell patch decoded the register space from 16 address bits and the bridge state, so it tapped 18
high-fanout nets and put 1.4 ns on the SPI read path (sign-off setup -0.90 ns). The base already has those
decodes, so the final patch reads three of its nets instead (``runs/metal_revision.rst``).

Clock tree against 1.3
----------------------

The target is 1.3's clock figures or better in every mode, judged per clock edge group by ``make check-clock``
(slow corner, extracted wires). The first base missed two of them; the trimmed base meets both
(``runs/clock_trim.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - first base (3dd5281) and its revision
     - trimmed base (development build of 12f5c09)
     - limit
   * - ``clk`` rising skew, ``func`` and ``mbist``
     - 0.479 ns
     - 0.586 ns, bank 2's macro clock (1.835 ns) to bank 4's ``wdata_high_q[16]`` (2.422 ns)
     - 0.402 ns, 1.969 to 2.371 ns
     - 0.6 ns
   * - ``clk`` rising skew, ``shift``
     - 0.575 ns
     - 0.586 ns, the same two sinks; the SPI registers at 1.957 to 2.022 ns
     - 0.402 ns; the SPI registers at 1.969 to 2.022 ns
     - 0.6 ns
   * - insertion, ``clk``
     - 2.406 ns
     - 2.422 ns
     - 2.371 ns
     - 3.5 ns
   * - port pin registers
     - 0.134 ns
     - 0.142 ns at most (port 3)
     - 0.145 ns at most (port 3)
     - 0.2 ns

On the first base the skew came from the macro branches, which led their registers by up to 0.59 ns, as the floor
allowed (the latest register less the 0.6 ns limit plus a 0.15 ns margin, judged on the placement estimate), and
from the registers' own routed spread. Three attempts at the tree step missed:

- Without the macro steps (the third trial base): bank 3's macro lagged its registers and setup fell to
  +0.091 ns, under 1.1's +0.173 ns, so the steps stay.
- A margin of 0.3 ns in a scratch build: the early moves of the port branches changed, the tree came out
  differently, skew 1.153 ns and setup -0.252 ns (flow). Dropped.
- A margin of 0.25 ns in a scratch build: skew 0.527 ns with a register (``u_core.g_port[0].u_sequencer.queue_head_q[0]``
  at 1.850 ns) the earliest sink, insertion 2.377 ns, setup +0.258 ns (flow). It met insertion but not skew.

The cause of the registers' spread is the estimate that the tree is balanced on: on 1.3 and on the first base alike,
single branches route up to 0.25 ns faster or 0.17 ns slower than their placement estimate, so a tree balanced to
0.38 or 0.48 ns spreads by another 0.1 ns once routed. The fix is a skew trim on the routed, extracted chip, with a
margin of 0.25 ns at the tree step: delay cells behind the early parts of the tree until every sink lies within
0.42 ns of the latest (``flow/clock_trim.tcl``, ``runs/clock_trim.rst``). Only early sinks move, so insertion stays
as the tree built it.

In shift the SPI registers take ``clk`` through the test multiplexer, whose ``clk`` input the tree hangs near the
root, and in the trimmed build without a cell there they were the earliest sinks (1.858 ns, shift skew 0.512 ns).
A move of that input down the tree at the tree step finds nothing to move, since the placement estimate puts the
SPI registers mid-range (2.10 to 2.14 ns against 1.44 to 3.00 ns). The trim therefore puts a delay cell on the
multiplexer's ``clk`` input after routing: it moves the SPI registers in shift alone and leaves the SPI
interface's sclk paths untouched, so that interface's timing allows the fix at its cause.

The first base's macro steps left three tree buffers without loads (``clkbuf_leaf_3__00678_``,
``clkbuf_leaf_12__00680_``, ``clkbuf_leaf_26__00679_``): the first move up a branch orphaned the branch's old net,
and the clean-up after the steps looked only at the net that the branch last left. The clean-up now starts at the
branch's first net, and the trimmed base has no tree buffer without loads.
