Flow timing against sign-off's parasitics
=========================================

At 125 MHz the grade has far less slack to spare than release 1.0 had, so the layout flow must read the
routed chip as sign-off does. It did not: release 1.1's flow read 1.0's worst path (``addr_q[2]`` to
``response_q[20]`` in ``u_core.u_bridge``) 0.63 ns faster than sign-off did (``runs/eco_fail_stop.rst``). The
two were compared endpoint by endpoint on the routed 1.1 chip, the causes found, and the grade's flow given an
extraction and wire estimates that follow sign-off's.

How sign-off builds each corner
-------------------------------

Sign-off extracts the routed layout once, at nominal, with the kit's OpenRCX rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, the same content as the platform's
``rcx_patterns.rules``). Before that it sets the resistance of each cut layer to the technology LEF's value.
Couplings under 0.1 fF are grounded. The three corner files are then that one SPEF with only ``*C_UNIT``
changed, so every capacitance scales and no resistance does:

.. list-table::
   :header-rows: 1

   * - corner
     - capacitance scale
     - resistance
   * - slow (1.08 V, 125 C)
     - 1.12
     - nominal
   * - typical
     - 1.00
     - nominal
   * - fast (1.32 V, -40 C)
     - 0.88
     - nominal

.. list-table:: Resistance per cut (ohm)
   :header-rows: 1

   * - cut
     - sign-off and technology LEF
     - platform's setRC.tcl
   * - Cont
     - 22
     - not set
   * - Via1 to Via4
     - 20
     - 2
   * - TopVia1
     - 4
     - 0.4
   * - TopVia2
     - 2.2
     - 0.22

Sign-off's extractor passes over special nets. The 80 nets from the chip ports through the bond pads to the pad
cells are special, so its SPEF holds 43,684 nets and those 80 are loaded by their pins alone.

Timing runs one mode and one corner to a session: that corner's Liberty, the database, the SPEF, the SDC read
from the project's root, every clock propagated, on-chip variation, recovery, removal and clock-gating checks
on, and the SPEF read again after the SDC. Its views are the flow's, apart from the pad library (from the PDK)
and the 512x64 SRAM (from the platform). These differ from the flow's copies only in ``dont_use`` flags, an
analog pad cell and the form of one capacitance limit, so no delay differs.

What the grade's flow does
--------------------------

``flow/signoff_rc.tcl`` holds the rules file, the cut resistances and the corner scales, and two procedures:

* ``extract_signoff_parasitics`` sets the cuts, extracts once, writes the nominal SPEF of the non-special nets
  into the layout folder, writes one copy per loaded corner with its own ``*C_UNIT`` and reads each with
  ``read_spef -corner``. It serves one or both corners. In a session with both loaded, the worst setup at slow
  (+0.158 ns) and hold at fast (+0.038 ns) were those of the one-corner sessions, and a net's wire load stood
  1.12 to 0.88 between them.
* ``set_signoff_wire_rc`` sets the estimates before routing at each loaded corner: ``set_layer_rc`` for Metal1
  to Metal5 and the cuts, and ``set_wire_rc`` for signal and clock wires, each capacitance times the corner's
  scale.

Both call the router's hook ``match_signoff_extraction`` (``tools/``), which selects the extraction engine
whose capacitance agrees with sign-off's extractor (see the causes below).

The estimate values come from ``flow/fit_wire_rc.py``, which writes ``grade125/wire_rc.tcl``. It reads the
routed DEF and the nominal SPEF of the 1.1 sign-off run. For each routed net it sums the wire length on every
metal layer and counts the vias on every cut layer. From the SPEF it takes the net's total capacitance and the
sum of its resistors. A least-squares fit over the 37,799 signal nets then gives each layer's capacitance per
micron, and its resistance per micron once the vias, at sign-off's cut values, are taken off. Signal and clock
wires get their own nets' totals over their routed length. Their resistance leaves the vias out, because the
router's estimates add vias at the cut values, while their capacitance keeps the average via and pin-access
load. The layer fit leaves 16.8% of capacitance and 1.4% of resistance unexplained, which is the per-pin load
that no per-length value can carry.

.. list-table:: Nominal values (ohm/um, fF/um)
   :header-rows: 1

   * - wire
     - resistance
     - capacitance
     - setRC.tcl resistance
     - setRC.tcl capacitance
   * - Metal1
     - 0.691
     - 0.104
     - 8.55
     - about 0
   * - Metal2
     - 0.445
     - 0.156
     - 2.54
     - 0.169
   * - Metal3
     - 0.445
     - 0.146
     - 1.54
     - 0.183
   * - Metal4
     - 0.442
     - 0.170
     - 0.631
     - 0.166
   * - Metal5
     - 0.442
     - 0.127
     - 0.684
     - 0.0857
   * - signal
     - 0.453
     - 0.150
     - 2.07
     - 0.173
   * - clock
     - 0.456
     - 0.124
     - 2.49
     - 0.145

The values were checked on the routed 1.1 chip. Estimated from its global routes at the slow corner, the nets'
capacitance came to 699 pF against sign-off's 685 pF (setRC.tcl: 604 pF), and the resistors' sum to 1.12
times sign-off's (setRC.tcl: 0.84 times). Estimated from the placement, 174 of sign-off's 200 worst setup
endpoints at slow and 197 of the 200 worst hold endpoints at fast fell within 50 ps of sign-off, against 139
and 169 with setRC.tcl.

The grade's flow carries no extra uncertainty, and no margin on chosen registers.

Measurement
-----------

``flow/slack_endpoints.tcl`` times a routed database at one corner and one mode, as sign-off does, with either
the flow's extraction (``FLOW_RC=flow``) or the grade's (``FLOW_RC=signoff``). It writes the worst setup slack
of every endpoint at slow, or the worst hold slack at fast, with the number of drivers left without
parasitics. ``flow/correlate_slack.py`` compares that file with sign-off's ``sta.tsv`` at sign-off's 200 worst
endpoints, and at the flow's 200 worst that sign-off also times. It lists the largest gaps and fails when one
exceeds 50 ps, when an endpoint is missing, or when either file is cut off or has a line that it cannot read.
It was seen to fail on each of these inputs: a missing file, a flow file without its end line, one with a
slack that is not a number, one with a row fewer than its end line counts, a cut-off sign-off table, files of
two different corners, an endpoint removed, and one slack moved by 143 ps.

Before: the routed 1.1 chip
---------------------------

The database is ``build/eco/layout/6_final.odb``, whose DEF has the same checksum as the clean-checkout 1.1
build whose sign-off they were compared against (setup +0.173 ns at slow, hold +0.039 ns at fast), in the func mode.
Gaps are the flow's slack less sign-off's (ns).

.. list-table::
   :header-rows: 1

   * - extraction
     - setup at slow, within 50 ps
     - setup gaps
     - hold at fast, within 50 ps
     - hold gaps
     - ``addr_q[2]`` to ``response_q[20]``
   * - sign-off
     -
     -
     -
     -
     - +1.087
   * - (a) the flow's
     - 187 of 200
     - -0.000 to +0.367
     - 200 of 200
     - -0.032 to +0.028
     - +1.615
   * - (b) the grade's
     - 200 of 200
     - -0.020 to +0.012
     - 200 of 200
     - -0.003 to +0.003
     - +1.091
   * - (b) with the router's default engine
     - 199 of 200
     - -0.061 to +0.000
     - 200 of 200
     - -0.005 to +0.005
     - +1.056

``correlate_slack.py`` on (b)::

    slow_1p08V_125C setup, slack_slow.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 91 drivers unannotated
      the flow's 200 worst add 1 endpoints, 1 within 50 ps, and 3 that sign-off does not time
      worst slack: sign-off +0.173 ns, flow +0.158 ns
    fast_1p32V_m40C hold, slack_fast.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 91 drivers unannotated
      worst slack: sign-off +0.039 ns, flow +0.038 ns
    PASS

On ``addr_q[2]`` to ``response_q[20]`` at slow the flow's extraction read the data 0.50 ns faster than sign-off
(arrival 8.009 against 8.664 ns, launch clock 2.073 against 2.231 ns). The last stage alone, a ``nand4_1``
driving 0.09 pF, took 1.41 ns against 1.55 ns. The grade's extraction gives 8.638 ns and 2.211 ns. Sign-off's
stage figures were read from an OpenROAD session on its own database, slow SPEF and SDC, which gave its slack
to the picosecond.

Causes
------

.. list-table::
   :header-rows: 1

   * - cause
     - effect in (a)
     - status
   * - RC: no corner scale, so wire capacitance was 12% low at slow and 14% high at fast
     - the largest term: (b) without the scale left 194 of 200 setup endpoints within 50 ps, up to +0.402
       (``u_core.g_port[0].u_fifo.filled_q[3]``, +0.367 in (a))
     - fixed, a SPEF for each corner
   * - RC: cuts at a tenth of sign-off's resistance. setRC.tcl's ``set_layer_rc -via`` is stored on the
       technology layers, which the extraction reads, so the flow extracted with it too
     - (b) with those cuts: 200 of 200 within, up to +0.041
     - fixed, the cuts are set before each extraction and in the estimates
   * - RC: the router's default extraction engine reads 2.3% more nominal capacitance than sign-off's
       extractor (626 against 612 pF), 5% on the median net and most on short ones. The engine of e6c046fa
       reads 614 pF, 1.3% on the median net
     - up to 61 ps pessimistic on long setup paths (``filled_q[3]``)
     - fixed by the hook, with the engine named in ``tools/``
   * - Pads: the router extracts the 80 special port nets, about 1.6 pF of pad-cell metal each, which sign-off
       leaves to their pins (0.24 pF on ``clk``)
     - 1.86 pF on ``clk`` put 6 ps on the clock pad in (a), and 50 ps with the slow corner's scale, which
       launch and capture mostly cancel. The strobe output checks moved by up to 0.37 ns
     - fixed, the SPEF leaves special nets out. The 91 drivers without parasitics are the 7 input ports and
       the pads' pad pins on those nets, as at sign-off
   * - Generated strobe clocks: the router reports the output check of the four ``port*_strobe`` ports, which
       carry the strobe clocks, and sign-off reports no check there
     - in the flow's 200 worst at +0.244 to +0.562 ns (a) and +0.371 to +0.411 ns (b), with no sign-off figure
     - remains, listed by ``correlate_slack.py`` as not timed by sign-off and not failed
   * - Corners loaded together, generated clocks' latency
     - none here: each measurement loads one corner, as sign-off does
     - the stage scripts that load both corners are not measured
   * - Macros' views, derates, annotation coverage
     - none: the same delays, the same SDC derates of 5%, every non-special net annotated at both
     - none needed

After: the grade's routed chip
------------------------------

``make correlate-slack`` on the grade's routed chip of commit 6870245 against the sign-off run of the same
database (every check but the decks, the run that recorded the grade's figures in ``runs/signoff.csv``), func
mode, one corner a session:

.. list-table::
   :header-rows: 1

   * - corner
     - within 50 ps
     - flow minus sign-off
     - worst slack, sign-off and flow
   * - slow, setup
     - 200 of 200
     - -0.020 to +0.007 ns, median -0.003
     - +0.085 and +0.010 ns
   * - fast, hold
     - 200 of 200
     - -0.004 to +0.007 ns, median 0.000
     - +0.017 and +0.016 ns

The flow's worst setup endpoint is ``port2_strobe`` at +0.010 ns, the bound that each strobe leave its pin
within its cycle, which sign-off does not time; the four strobe ports are listed as untimed by sign-off and are
the only endpoints of the flow's 200 worst that sign-off leaves out. The largest gaps are on ``capture_q`` of
banks 1 and 7, where the flow reads up to 20 ps less than sign-off. The path from ``addr_q[2]`` to
``response_q[20]`` is no longer near the worst at 8.000 ns (the read mux into ``response_q`` has +1.673 ns in
the flow), so it was not reported again. The bar of 50 ps is met at every one of the 400 endpoints.

After: the released grade
-------------------------

``make grade-correlate``, which ``make signoff-125`` runs after the sign-off command, on the clean checkout of
7bfdeb7 (the release 1.2 chip, with the pin timing of ``runs/grade125_trial.rst``), against that run's sign-off,
func mode, one corner a session:

.. list-table::
   :header-rows: 1

   * - corner
     - within 50 ps
     - flow minus sign-off
     - worst slack, sign-off and flow
   * - slow, setup
     - 200 of 200
     - -0.021 to +0.006 ns, median -0.002
     - +0.208 and +0.207 ns
   * - fast, hold
     - 200 of 200
     - -0.004 to +0.007 ns, median +0.001
     - +0.074 and +0.072 ns

The flow's worst setup endpoint is now a data pin of port 0 at +0.207 ns, as at sign-off, and ``port2_strobe``
(+0.345 ns) is the one endpoint of the flow's 200 worst that sign-off does not time. The largest setup gaps are
again on ``capture_q`` of banks 1 and 7, up to 21 ps below sign-off. Into ``response_q[20]`` both read the
path from ``addr_q[9]`` as the worst: +1.906 ns at sign-off and +1.942 ns in the flow. The path from
``addr_q[2]`` reads +3.185 ns in the flow; sign-off's tables keep only the worst path of each endpoint, so
they give no figure for it.

Release 1.3
-----------

The 1.3 flow extracts as the grade's does, and its route repair now extracts at its corner's scale too: it writes
a copy of the kit's rules with every capacitance scaled (``signoff_rules_at``), and the extraction of the routed
chip with that copy gave 1.1200 times the nominal capacitance on all 40,195 nets at slow. Route repair runs at slow,
then at fast, then at slow again. ``make lowpower-correlate`` compares the 1.3 chip with its own sign-off run in
``func``. On the development build of f914f78, whose layout the release keeps:

.. code-block:: text

    slow_1p08V_125C setup, slack_slow.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 92 drivers unannotated
      worst slack: sign-off +0.296 ns, flow +0.292 ns
      flow minus sign-off: least -0.017, median -0.002, most +0.012 ns
    fast_1p32V_m40C hold, slack_fast.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 92 drivers unannotated
      worst slack: sign-off +0.049 ns, flow +0.049 ns
      flow minus sign-off: least -0.006, median +0.001, most +0.006 ns

The largest setup gaps are BIST's compare registers of banks 1 and 4, 17 ps below sign-off. 92 drivers have no parasitics,
one more than on the grade's chip; the section on release 1.4 below lists them all. The clean checkout of 9310d4d gave the
same counts (``runs/signoff_lowpower.rst``).

Release 1.4
-----------

The base and the revision use the 1.3 extraction. ``make spare-correlate`` and ``make metal-correlate`` compare
each chip with its own sign-off run in ``func``. On the trimmed base and its revision, in the clean-checkout runs
of 4ec8ec7 (``runs/signoff_spare.rst``):

.. code-block:: text

    base      slow_1p08V_125C setup: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 995 drivers unannotated
      worst slack: sign-off +0.333 ns, flow +0.339 ns
      flow minus sign-off: least -0.017, median +0.000, most +0.014 ns
    base      fast_1p32V_m40C hold: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 995 drivers unannotated
      worst slack: sign-off +0.072 ns, flow +0.074 ns
      flow minus sign-off: least -0.009, median +0.001, most +0.007 ns
    revision  slow_1p08V_125C setup: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 977 drivers unannotated
      worst slack: sign-off +0.333 ns, flow +0.338 ns
      flow minus sign-off: least -0.017, median +0.000, most +0.014 ns
    revision  fast_1p32V_m40C hold: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 977 drivers unannotated
      worst slack: sign-off +0.072 ns, flow +0.074 ns
      flow minus sign-off: least -0.009, median +0.001, most +0.007 ns

On the first base, the development builds of 3dd5281, against the sign-off record runs of the same builds:

.. code-block:: text

    base      slow_1p08V_125C setup: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 998 drivers unannotated
      worst slack: sign-off +0.375 ns, flow +0.365 ns
      flow minus sign-off: least -0.030, median +0.002, most +0.019 ns
    base      fast_1p32V_m40C hold: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 998 drivers unannotated
    revision  slow_1p08V_125C setup: 200 of 200 within 50 ps, 980 drivers unannotated
    revision  fast_1p32V_m40C hold: 200 of 200 within 50 ps, 980 drivers unannotated

The 92 drivers without parasitics on the 1.3 chip are now listed (``slack_slow.tsv.unannotated`` beside the
slacks). None of them has a routed wire:

* 80 are the ``pad`` pins of the signal pads, which drive the chip's ports. A pad and its bond pad abut, so the
  net from the pin to the port has no wire to extract, and the SDC gives its load.
* 11 are the input ports, whose nets reach only an input pad's ``pad`` pin through its bond pad, for the same
  reason.
* 1 is ``_34311_``, a ``tielo`` of synthesis that tied the test enables of the inferred clock gates. The floorplan
  step moves every test enable to ``scan_en``, which leaves the tie cell without a load.

The trimmed base adds 903 open spare outputs to the 92 (995); the first base also had three tree buffers that its
macro steps left without loads (998, ``runs/spare_base.rst``). The revision takes 20 spare outputs into use and
leaves two of the islands' tie cells without a load (977). The power checks now count only the
drivers that have a load to wire among them (``checks/parasitics.tcl``), which leaves the 11 input ports on every
chip.

Not checked
-----------

* In releases 1.2 and earlier the route repair's own rounds (``repair_routed_timing``) extract inside the router
  at nominal capacitance, so they see the slow corner's wires 12% lighter than sign-off does. Only the report
  after repair takes the corner SPEF. Release 1.3 extracts them at the corner's scale.
* The mbist and shift modes and the typical corner were not compared.
* Only worst slack per endpoint was compared; slews and limits were not.
* The estimate values were checked on the routed 1.1 chip alone, not on a grade run before routing. Estimated
  from global routes, setup at slow read a median 56 ps below sign-off, and up to 1.6 ns low on a few
  endpoints that have over 0.7 ns at sign-off (the enable of port 0's clock gate, +1.469 ns there). The
  estimated routes differ from the real ones there, which no per-micron value mends.
* The extraction engine of e6c046fa was judged by capacitance totals and slack only, in sessions of a few
  seconds. Its handling of layout faults was not checked.
