Release 1.6: rows of up to eight SYNC lines
===========================================

Release 1.6 widens the sync search of release 1.5 to rows of up to eight ``SYNC`` lines and makes its marker logic
stand still with idle ports, on both parts: ``vpg_chip_r15``, the 117.5 MHz part with the 1.4 revision's function,
and ``vpg_chip_r15_125``, the 125 MHz grade with the 1.2 function. Both are new layouts from RTL with the package,
pinout, pad ring, die, macro places, chains and root gates of release 1.5, and both keep their ``ID``.

What changed
------------

The RTL (``r15/rtl2.patch`` on both parts, ``runs/sync_rows.rst``):

* A port takes in up to eight ``SYNC`` lines of a row at once (four in release 1.5), so a row of five to eight
  lines releases in one search and every port of it starts on one edge.
* Each prefetch buffer registers the order of every marker among the run's markers of its mask, renewed on the
  edge of every move, so the sync logic's meetings compare registered masks and orders.
* The search runs two rounds a cycle and settles as soon as every arrived port of it has passed its whole run.
  A search of R rounds has a release figure of 1 + R/2, rounded up, or 1 + (R + 1)/2 where a port of it stays
  waiting: at most 4 up to six rounds. Rows that meet in the same order take one round a line, so rows of up to
  six lines release within 4 and rows of seven and eight with 5; rows that the four ports meet in changing orders
  take up to two rounds a line, and release with figures of up to 9 for eight lines.
* A port's own marker flags load only after an edge of its root gate, and the meetings of two ports only after an
  edge of either's gate while either holds markers, so the marker logic stands still with idle ports and with
  ports that play no ``SYNC``.

The specification (interface specification, Output timing, Starting and stopping, Syncs) states the sustained
class with its loop and row limits, a ``START`` at a port's ``END`` at P = 3 and more, ``SYNC`` lines across
``LOOP`` and ``NOP`` lines, and the search's rounds and figures.

The bench adds rows of four to eight lines to ``sync_row``, a sweep of the buffer head for rows of six lines,
arrivals 0 to 16 cycles after a move-up, and rows of three lines among four ports that meet in changing orders.
``sync_row_open`` holds the searches over the bound: rows of seven and eight lines in the same order (figure 5),
rows of four, five, six and eight lines in changing orders (figures 5, 6, 7 and 9), and rows of three in which a
port stays waiting (figure 5); it fails (``make r15-bench-open``, outside CI and sign-off's runs).
``r15/sync_rounds.py`` counts the search's rounds and finds the sequences that take the most. ``make
r15-bench-rows-before`` holds the rows of five and six failing on release 1.5's RTL.

The layouts: merged clock gates take at most 64 registers; the 117.5 MHz part builds its tree with the builder's
default edges; the skew trim takes out delay cells that land far from their drivers and lets nearby cells make
way; the 125 MHz part's repairs price area lower, and a route ECO buffers two long wires of the search's advance
and sizes one inverter. The second build of both parts, from the same RTL, fills Activ and GatPoly with a tile of
one Activ bar and one poly bar 0.5 um apart (two Activ bars 0.8 um from the poly before), which takes GatPoly from
14.51% and 14.58% to 16.3% and 16.4% with Activ at 36.4% and 36.1%, and the 117.5 MHz part's last repair pass puts
a buf_8 at the ``test_mode`` pad's core-side pin, whose own output had driven 1.9 mm of wire to the reset bypasses
and the test clock multiplexer at 1.327 ns of slew. Sign-off's time-outs are doubled for the gate-level runs of
the longer ``sync_row``. A skew trim of the 125 MHz part to 0.55 ns reached 0.527 ns but left the strobes of ports
2 and 3 up to 0.139 ns over their bound, and is not used; the 125 MHz part's route ECO sizes 10 cells of the
routed tree instead, which brings its skew from 0.624 to 0.589 ns.

Results
-------

Figures from the second build of both parts, signed off with ``--record``, the 117.5 MHz part at commit 1159160
and the 125 MHz part, after the route ECO on its tree, at 58b86d4, whose successors up to the release change
records and documents alone, on the RTL of b875b12 (``runs/sync_rows.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz part
     - 125 MHz part
   * - sign-off
     - SIGNOFF OPEN: 28 checks passed, ``routing`` open on its tool row alone; setup +0.214 ns, hold +0.084 ns,
       75.9 mW at parallel BIST
     - SIGNOFF OPEN: 28 checks passed, ``routing`` open on its tool row alone; setup +0.020 ns, hold +0.063 ns,
       92.5 mW at parallel BIST
   * - DRC with density, LVS, antennas, equivalence
     - clean (GatPoly 16.3%, Activ 36.4%)
     - clean (GatPoly 16.4%, Activ 36.1%)
   * - setup and hold, flow's timing at slow and fast
     - +0.198 ns, +0.083 ns
     - +0.011 ns, +0.074 ns
   * - clock insertion and skew (``make check-clock``, slow); a port's pin registers
     - 2.636 ns, 0.526 ns; within 0.156 ns
     - 2.863 ns, 0.589 ns; within 0.152 ns
   * - idle, one port, gating
     - 11.1%, 30.4%, 96.0%
     - 12.7%, 32.5%, 97.2%
   * - static drop at parallel BIST (sign-off), at 1.25 times it (own check)
     - 0.44% on VDD; within 2.0%
     - 0.53% on VDD; within 2.0%
   * - core utilization (limit 60%)
     - 61.1% placed, missed
     - 61.9% placed, missed
   * - coverage, lines and branches; mutants, all and control
     - 99.8% and 99.0%; 86.7% and 70%
     - 99.8% and 98.5%; 86.7% and 70%
   * - flow slack against sign-off, 200 worst endpoints within 50 ps
     - setup 196 of 200 (the flow 0.071 ns optimistic at port 2's root gate enable, 0.084 ns
       pessimistic at port 3's ``run_beyond_q``), hold 200 of 200: the check fails
     - setup 199 of 200 (the flow 0.075 ns slower at port 3's ``run_order_q[13]``), hold 200 of 200: the check
       fails
   * - bench
     - every ``r15`` run passes; ``sync_row_open`` fails (figures 5 to 9)
     - the same

Limits and open items
---------------------

* Searches of seven rounds and more release with figures of 5 to 9 against 4 on both parts (``make
  r15-bench-open``): rows of seven and eight lines in the same order, rows of four lines and more that the four
  ports meet in changing orders, and rows of three in which a port stays waiting. Every port of a release starts
  on one edge.
* Core utilization is over the floorplan check's 60% on both parts.
* The 125 MHz part's flow setup slack is +0.011 ns, and its skew rests on 10 clock cells that its route ECO names
  by instance.
* The flow's slack misses sign-off's by more than 50 ps on a few of the 200 worst setup endpoints of each part.
* ``routing:top_layer`` stays a fault of the check, as in every release.

Building
--------

``make signoff-r15`` and ``make signoff-r15-125`` lay out each part, run sign-off with ``signoff/vpg_chip_r15.toml``
or ``signoff/vpg_chip_r15_125.toml`` and the project's own checks. ``make handoff-r15`` and ``make handoff-r15-125``
write the views.
