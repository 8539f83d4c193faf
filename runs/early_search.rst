Release 1.8: the early search and the layouts of both parts
==========================================================

Rows of eight in changing orders
--------------------------------

Rows of eight ``SYNC`` lines that the four ports meet in changing orders take the search 16 rounds after the last
port arrives. At four rounds a cycle the search was done four cycles after the arrival and released a cycle later,
so every port started on E+4, a release figure of 5 against the architecture's 4, at every period and on both
parts. Six rounds a cycle missed setup by 2.6 ns after routing, and tables folded into themselves each cycle did
not route (``runs/sync_search.rst``).

The rounds need not wait for the arrival. Where a search group has nothing that can pass before its last port
arrives, that port's row is known once it has loaded its last vector before the row, and the search's result
with the port counted as present is the one that the search would reach after the arrival. The search now counts
such a port from the edge that loads its last vector before a complete row (``r15/rtl5.patch`` and
``r15/125/rtl5.patch``):

* The port buffers show the search the run behind a vector word that is still playing, so the thresholds of the
  row load a cycle before the row reaches the head (``search_valid``, ``search_mask``, ``search_order``).
* A port is due from the cycle in which it pops its last word before a complete run until it waits there
  (``due``, from ``port_out``). With no arrival, release, move up or stop in that cycle and nothing that the
  pair logic or a search could act on, a due port in a search group starts an early search, and it counts as
  present from the next edge (``counted_q``).
* The result is applied only once every counted port has arrived, and a cycle after the last arrival at the
  earliest, as for a search that starts then. Any other arrival, a release, a move up or a stop anywhere drops the
  early search at the next edge, where the search logic stands as it would have without it, so the pair logic and
  any search that the arrivals start act on the same edge as without the early search.
* The rounds settle when the fourth round adds nothing (the third before), so a search where a port stays waiting
  needs R + 1 rounds to see that it is done, and a due port whose row holds three or more lines makes its group a
  search group early.

With the last vector at period P the figure is the larger of 2 and 2 - P + R/4, rounded up, so 16 rounds release
within 4 at every period.

.. list-table::
   :header-rows: 1

   * - rows of eight in changing orders, port 3 last (``sync_search``, both parts)
     - before
     - early search
   * - after a REP of 60 to 99, P = 2, 3, 4 and 4, 4, 3, 3; the renamed rows (port 1 last)
     - 5
     - 2
   * - after a VEC of eight and a VEC of one or four vectors, P = 2
     - 5
     - 4
   * - the same, P = 3
     - 5
     - 3
   * - the same, P = 4
     - 5
     - 2

Over all 18 bench runs of both parts no release came later than before and 302 of each part's releases came
earlier (rows in ``sync``, ``sync_row``, ``sync_search`` and ``traffic``), with every other line of the logs the
same. A first draft let an early search start in the cycle in which ports of another group arrived. Since one search
runs at a time, the search of that group waited until the early one was applied, and ports 2 and 3 of
``sync_search``'s joined search released with figure 6 (3 before). An early search therefore starts only in a cycle without any arrival.

``sync_search`` now fails on any release over 4, and ``make r15-bench-rows-eight-before`` requires figure 5 in all
25 sections of rows of eight, and figure 4 in the three sections of three-port rows behind a ``REP``, on both
parts' sources without the early search.

Layouts
-------

Both parts were laid out anew from the new RTL with release 1.8's flow. The first routed setup repair stopped both
parts on an internal error of the router in its buffer placement (an index out of bounds), as the settle check on
a later round did in release 1.6 (``runs/sync_rows.rst``). The 125 MHz part's first pass, repeated on a copy with
sizing alone, finished at -0.139 ns, and with cell moves kept out but buffering kept in it stopped the same way. The
routed repairs of both parts now size cells alone (``route_repair_buffering 0``).

.. list-table::
   :header-rows: 1

   * - slow corner, flow
     - 117.5 MHz part
     - 125 MHz part
   * - setup at global route, after its repair
     - -0.311 ns (-0.275 ns for the layout of 8d58e34)
     - -0.982 ns (-0.411 ns)
   * - setup and hold on the final chip
     - +0.145 ns, +0.259 ns
     - +0.044 ns, +0.075 ns (hold +0.053 ns fast)
   * - clk insertion and skew (``check-clock``), every mode
     - 2.758 ns, 0.440 ns
     - 2.608 ns, 0.535 ns (0.578 ns in shift)

The route ECO lists of the layouts of 8d58e34 named that netlist's cells, and the new layouts needed none of them:
they are kept in ``r15/route_eco_8d58e34.tcl``, which no build reads.

A probe of searches that overlap
--------------------------------

To find inputs that catch the early search's surviving mutants, we swept the shape of ``sync_search``'s joined
search: ports 2 and 3 search rows of three, five or eight ``SYNC 1100`` lines while port 1 waits at its row of
``SYNC 0011`` lines and port 0 arrives at its own after 4 to 17 vectors at P = 2, 3 or 4, ports 1 to 3 at P = 2.
Two variants link ports 1 and 2 by a ``SYNC 0110`` at the end of their rows or at their start. Of the 378
sections on the 117.5 MHz part's sources, many release over figure 4, with and without the early search:

.. list-table::
   :header-rows: 1

   * - rows
     - sections
     - over 4, without the early search (largest)
     - over 4, with it (largest)
   * - plain, three, five and eight lines
     - 126
     - 5 (6)
     - 3 (6)
   * - a ``SYNC 0110`` at the end of ports 1 and 2's rows
     - 126
     - 122 (55)
     - 119 (53)
   * - a ``SYNC 0110`` at their start
     - 126
     - 108 (55)
     - 108 (53)

Five sections release one cycle later with the early search, 293 of the whole run earlier. We have not analysed
why these releases take so long, nor checked each section against the lead rule at the release edge, so they
stand as a listed miss (``sync_release_concurrent`` in ``signoff/pending``). The sweep is not part of the bench.
The joined search with rows of five at P = 2 after 8, 9 and 10 vectors and at P = 3 after 6, where every release
is within 4, is.

Sign-off
--------

Both parts were laid out again from the floorplan once the 125 MHz part's skew trim by sizes was in the flow
(edd1cc4), and their final DEF and GDS came out with the same digests as the first build of these settings
(9684fd7). ``signoff run`` with ``--record`` on those layouts, at 6710c34 on the 117.5 MHz part and at 93832c0 on the
125 MHz part:

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz part
     - 125 MHz part
   * - verdict
     - SIGNOFF OPEN, 28 passed; open routing (tool row)
     - SIGNOFF OPEN, 28 passed; open routing (tool row)
   * - setup (shift), hold
     - +0.154 ns (+0.728 ns), +0.065 ns
     - +0.089 ns (+0.743 ns), +0.056 ns
   * - power at parallel BIST, static drop
     - 76.9 mW, 0.45%
     - 91.3 mW, 0.53%
   * - coverage, lines and branches
     - 99.5%, 98.6%
     - 99.6%, 98.3%
   * - mutants, all and control
     - 26 of 30 (86.7%), 15 of 20 (75%)
     - 26 of 30 (86.7%), 16 of 20 (80%)
   * - cell area, synthesized cells
     - 1,411,364 um2, 53,710
     - 1,451,550 um2, 54,968

The first ``--record`` run of the 117.5 MHz part, at 93832c0 beside the CI run and the other part's, was stopped
by the machine's out-of-memory handler after its drop check, and the part's record comes from a second run alone.
A sign-off run of the 117.5 MHz part on the same layout before that, with the bench of 7c860c2, caught 23 of 30 mutants
over all modules; three of the survivors were in the early search (the cancel's count of port 0, port 0's view
of the run behind a playing word) and in the search's scope (the group link from port 1 to port 0). The sections
of 75d9597 catch each of them on sign-off's mutant model. The fourth new survivor, the ``END`` term in a port's
view of the run behind its head, we argue changes no pin: a port at its ``END`` pops no word and is never due,
and its view only feeds thresholds that need it present.

The project's own checks on both layouts pass the clock check (every mode and corner), wiring, the wide-line
space (0 markers), xcheck, scan shift, BIST and its fault bench, power (idle 12.9% and 12.9%, one port 30.9% and
32.1%), drop and its margin, gating (95.5% and 97.2%) and memory enables, and fail the floorplan check's
utilization (63.9% and 65.2% placed, 62.0% and 63.1% at the floorplan) and the slack correlation (190 and
197 of 200 setup endpoints within 50 ps), as listed. ``make handoff-r15`` and ``make handoff-r15-125`` wrote both
parts' views.
