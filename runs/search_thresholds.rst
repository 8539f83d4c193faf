Release 1.8: the search's thresholds and the layouts
====================================================

Thresholds toward a port without markers
----------------------------------------

The search keeps, for each marker of port p and each other port q, whether p's markers up to it name q
(``need_q``) and where they meet it (``further_q``). In release 1.7 these loaded only while both ports held
markers. When q held none, p kept the values of its earlier markers, also after its own markers changed, and a
stale need toward q cleared p's ready flags for as long as q stayed absent. We saw it after a ``STOP`` of port 0
behind its ``REP`` while port 3 waited for it at ``SYNC 1001``: port 3 got ``SYNC_ERR`` as it should, but in the
next run ports 2 and 3 met three ``SYNC 1100`` lines, port 3's markers still needed port 0, and the search passed
port 2 alone through all three lines while port 3 stayed at its first and got ``SYNC_ERR``. The assertion that
guards the thresholds skipped every pair in which either port held no markers, so it could not see this.

The load condition now takes either port's markers, ``(markers_moved_q[p] || markers_moved_q[q]) && (marked[p]
|| marked[q])`` (``r15/rtl3.patch``, both parts), so a port's thresholds follow its own markers whether or not the
other port holds any, and ``thresholds_right`` compares every pair in which the reading port holds markers. On
the old load the wider assertion stops ``sync_search`` in its first row of seven at port 0, several sections
before the new ones.

``sync_search`` now plays that input on both parts: the ``STOP`` of port 0 with port 3 waiting at ``SYNC 1001``
and the ``STATUS`` read and clear, then ports 2 and 3 with three ``SYNC 1100`` lines, port 3 last after a
``REP`` of 60, 80 and 99 at P = 2. ``make r15-bench-thresholds-before`` runs it on both parts' sources with the
old load condition and assertion put back (``tests/cases/thresholds_fault.patch``) and requires a failure at the
pins in each of those sections. It joins CI and both parts' own checks.

.. list-table::
   :header-rows: 1

   * - step-3 sections (``REP`` of n at port 3)
     - old load (both parts)
     - mended (both parts)
   * - n = 60, 80, 99
     - port 3 plays n vectors, not n + 8; release figure 8 against 4 (two ERROR lines a section)
     - every port on one edge, figure 2, skew 0

Mutants
-------

In release 1.7 sign-off's mutant draw on the 117.5 MHz part caught 25 of 30 mutants over all modules, where the bar
is 26. Three new inputs catch two of the survivors and one of the control draw's, each passing without its mutant and
failing with it on sign-off's mutant model (``r15/bench3.patch`` and ``r15/125/bench3.patch``). Sign-off at
fc76268 then caught 27 of 30 (90%) and 15 of 20 (75%) on that part:

.. list-table::
   :header-rows: 1

   * - mutant
     - new input (run)
     - with the mutant
   * - round-4 term of the copy of port 0's passes that port 3 reads, inverted (``clock_ctrl.sv``, ``view``)
     - the rows of eight in changing orders with ports 1 to 3 renamed 2, 3 and 1, so that port 1 arrives last
       (``sync_search``, P = 2 and 3)
     - the ports deadlock, 15 ERROR lines
   * - the group link from port 1 to port 0 of a running search stuck at 0 (``scope``)
     - ports 2 and 3 search three ``SYNC 1100`` lines while port 1 waits at its ``SYNC 0011`` row and port 0
       arrives at its own (``sync_search``)
     - port 0 is left behind, 2 ERROR lines
   * - the lead rule's head condition stuck at 1 (``port_out.sv``, control draw)
     - port 2 starts on a ``VEC`` whose first word holds one vector while the others start on the bank of its
       second word, at four bank positions (``underrun``)
     - port 2 runs dry and sets ``UNDERRUN``, 8 ERROR lines

The renamed rows release with figure 5 like the other rows of eight and join the listed miss. BIST's clear stuck
at 1 after a start shows only with a failing memory, which the bench could make only by reaching inside the
design, and sign-off's design check refuses that; it stays a survivor. So do a fail synchronizer's second stage
and BIST's done flag without a reset (the running clock clears both during any legal reset), the test clock
multiplexer's clk input inverted (only scan shift on the scan netlist selects it), and, in the control draw, two
that we argue change no pin (``active_q`` of port 1 while stopped, bank 0's read on writes) and two that we did
not settle (a search term of ``port_enable``, and a round-1 term of a copy of port 2's passes, which 96 renamed
and partial-row sections did not reach).

Layouts
-------

Both parts were laid out anew from the mended RTL. With release 1.7's flow, setup on the 117.5 MHz part read
+0.26 ns after the tree but -1.68 ns on the global route estimate: the crowded hub sends the search's nets from
the port buffers round detours that placement does not see, and the flow had no setup repair before detailed
routing, so the routed repairs stopped at -0.918 ns (``able_q`` from port 1's marker registers, behind
``sdfrbpq_1`` and buf_1 cells on a long wire). The 125 MHz part missed by 1.74 ns on ``further_q``. Setup is now
repaired at global route on both parts (``global_route_setup_repair``).

Hold repair in shift had put four ``dlygate4sd3`` cells and one ``dlygate4sd1`` (about 3.3 ns at the slow corner)
between the ``spi_mosi`` pad and the SPI registers, since the shift constraints take every input as changing with
the clk edge, and that broke MOSI's setup bound in func by 0.50 ns (117.5 MHz) and 1.92 ns (125 MHz). In shift
``scan_en`` leaves those data inputs unused, and the tester and the scan shift simulation hold ``spi_mosi`` low
(Integration notes, Scan test), so the parts' shift constraints now say so
(``constraints/vpg_chip_r15.shift.sdc``).

On the 117.5 MHz part the SPI registers take clk in shift through the test clock multiplexer, whose clk input
the tree put on a leaf at 1.7 ns. The falling-edge registers come about 1.1 ns later still, because the clk pad's
falling edge is that much slower than its rising one (0.137 ns rising, 1.261 ns falling at the slow corner), and
in release 1.7 they reached 3.765 ns against the 3.5 ns insertion limit, which also left ``spi_miso`` 0.148 ns
late in shift. The tree stage now moves that input up the tree by up to 0.5 ns (``test_clock_lead``), from 1.764
to 1.273 ns, and five buf_8 cells below the multiplexer hold the rising-edge SPI registers where they were. The
skew trim puts any cell of its own below the multiplexer as well, in front of the rising-edge registers alone.

.. list-table::
   :header-rows: 1

   * - 117.5 MHz part, slow corner
     - release 1.7 flow, mended RTL
     - release 1.8 flow
   * - setup after the tree, at global route after repair, after the routed repairs (flow)
     - +0.26, -1.436, -0.918 ns
     - +0.223, -1.584, +0.198 ns
   * - MOSI setup in func (flow)
     - -0.499 ns behind 3.3 ns of hold cells
     - met, no hold cells
   * - shift, falling-edge SPI registers' insertion (routed, clock check)
     - 3.765 ns in release 1.7
     - 3.009 ns
   * - shift, rising group: insertion and skew (routed, clock check)
     - 3.284 ns, 0.588 ns in release 1.7
     - 2.899 ns, 0.452 ns

On the 125 MHz part the route repair's working parasitics left out the wires' couplings and read -0.194 ns where
the extraction read -0.498 ns, so it stopped short. It now prices the wires by sign-off's rules at its corner over
three passes (slow, fast, slow), as on the 117.5 MHz part, which left -0.293 ns on the flow's extraction and one
endpoint 0.013 ns late in sign-off (bank 6's read bit 25, behind a buf_4 that drives 0.18 pF of wire).

Scan enable is a constant in every mode, so the repairs see no edge on its buffer tree, and the tree stage moved
clock gates up to 1.3 mm away from the buf_1 cells that repair had placed for them. Sign-off then read 2.53 to
2.59 ns of slew at nine pins behind three such buffers on the 117.5 MHz part, against 2.507 ns.

On the 117.5 MHz part the route ECO gives those three buffers a buf_4 (the names are that netlist's), and
sign-off's electrical check then passes. On the 125 MHz part a buf_8 in place of the bank 6 buffer moved it
0.16 pF of wire away from the macro's pin and left that read -0.360 ns, so the part's repairs keep a setup margin
of 0.25 ns instead, as on the 117.5 MHz part, which passed sign-off's slack check (+0.069 ns). One buf_1 that then
drove 0.32 pF against 0.3 pF takes a buf_2 in the route ECO.

The 125 MHz part's clock tree
-----------------------------

On the 125 MHz part clk's registers lie 0.819 ns apart at the slow corner in every mode on the final layout, against
the 0.6 ns of the requirements, and ``make r15g-own-check-clock`` fails; sign-off's clocks check, which judges the
port registers and the edges, passes. Port 3's domain holds the latest registers (its sequencer and buffer, up to
3.062 ns) and the register file and port 3's own pin registers the earliest (from 2.243 ns). Release 1.7's layout
of this part had 0.453 ns. Each attempt below is a full layout of the mended RTL, judged by the clock check on the
routed chip:

.. list-table::
   :header-rows: 1

   * - layout of the 125 MHz part
     - clk skew, slow (routed)
     - setup after the routed repairs (flow)
   * - release 1.7's flow with the shift constraints of release 1.8
     - 0.766 ns
     - -0.403 ns (no setup repair at global route)
   * - release 1.8's flow without the setup margin
     - 0.813 ns
     - -0.041 ns after the route ECO (-0.293 ns before it); one bank 6 read 0.013 ns late in sign-off
   * - release 1.8's flow (final)
     - 0.819 ns
     - -0.040 ns after the route ECO; sign-off +0.069 ns
   * - the same with the 117.5 MHz part's skew trim (0.55 ns, two rounds, trim cells within 40 um)
     - 1.091 ns
     - -1.101 ns
   * - the same with buf_8 and buf_4 alone as trim cells
     - 0.752 ns, insertion 3.522 ns
     - not judged

The setup margin widens the tree stage's spread (0.566 ns without it, 0.781 ns with it, on the tree stage's
estimate), but the routed skew is over the limit either way. The trim lifts early branches with a cell behind their
driver, and on this part most of those cells found no free site near their drivers: the latest branches grew
from 3.058 to 3.36 ns and more in the first round, where a trim cell taken out again leaves its driver's net to be
rerouted round the crowded hub. The skew stays a listed miss of the 125 MHz part (``clock_skew_r18_125`` in
``signoff/pending``).

Figure 4 for rows of eight
--------------------------

A third attempt at the rows of eight in changing orders (16 rounds) counts the last port as present for the
search alone from the cycle after its last load before its row, and holds the search's result until every port
it counted has arrived, so the rounds start up to P - 1 cycles before E. Nothing changes in the rounds. At the
pins of both parts it released the bench's rows of eight with figures 4, 3 and 2 at P = 2, 3 and 4, and every
bench run passed. Where the last port's last pre-sync vector is fetched rather than the last repeat of a ``REP``,
the rows reach the port's registers one cycle after that load, and at P = 2 the release stays at figure 5. So the
attempt narrows the miss without closing it, and it changes how a search treats a ``STOP`` of the counted port on
E for figure-1 releases, which needs a ruling of its own. We did not lay it out, and the rows of eight stay a
listed miss with figure 5.

The same probe also found a difference in release 1.7's pair logic, which release 1.8 keeps: with a ``STOP`` of
one port of a cost-free ``SYNC 0011`` on E, the chip releases the other port, since the release is decided in the
cycle before the stop is registered, while the bench's model counts the stopped port as not arrived and expects
``SYNC_ERR``. The vectors at the pins agree with the model and only the ``STATUS`` read differs. The bench has no
such section, and the interface specification does not say which of the two it means; we list it and leave it.

Sign-off
--------

``signoff run`` with ``--record``, each part on its final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz part (layout of 7f59199, run at fc76268)
     - 125 MHz part (layout of abc66e3, run at abc66e3)
   * - verdict
     - SIGNOFF OPEN, 27 passed; open routing (tool row), goals (release figure 5)
     - SIGNOFF OPEN, 27 passed; open routing (tool row), goals (release figure 5)
   * - setup, hold
     - +0.201 ns (shift +0.726 ns), +0.027 ns
     - +0.069 ns (shift +0.117 ns), +0.046 ns
   * - power at parallel BIST, static drop
     - 75.1 mW, 0.48%
     - 89.8 mW, 0.53%
   * - coverage, lines and branches
     - 99.4%, 98.6%
     - 99.6%, 98.3%
   * - mutants, all and control
     - 27 of 30 (90%), 15 of 20 (75%)
     - 27 of 30 (90%), 16 of 20 (80%)
   * - clock check (own, slow): insertion, skew
     - 2.899 ns (3.009 ns falling-edge SPI in shift), 0.452 ns: passes
     - 3.062 ns (3.303 ns), 0.819 ns: fails on skew

::

    SIGNOFF OPEN vpg_chip_r15 (not signed off): 27 passed; open: routing, goals
    SIGNOFF OPEN vpg_chip_r15_125 (not signed off): 27 passed; open: routing, goals
    OPEN  routing      5 of 6 items passed
            fail top_layer: 80 nets above Metal5: clk on TopMetal2 at 1243.000 2646.000 um, ...

Of the own checks, both parts pass power (idle 13.6% and 13.0% of full load, one port 31.7% and 32.4%), drop,
drop margin, gating (95.4% and 97.2%), memory enables, scan, BIST, the fault bench, wiring and xcheck. Both fail
the floorplan check's utilization (63.1% and 64.3% against 60%) and the slack correlation (4 of the 117.5 MHz
part's 200 worst setup endpoints outside 50 ps, the flow pessimistic; on the 125 MHz part 2 of the flow's own
200 worst), and the 125 MHz part fails the clock check's skew. The hand-off views of both parts were written; the
125 MHz part's with ``make r15g-own-handoff``, since ``make handoff-r15-125`` stops on its layout's clock check.
``make check-release-layouts`` and the ``--release`` runs were not run.
