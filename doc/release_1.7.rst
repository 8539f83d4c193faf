Release 1.7: a faster sync search
=================================

Release 1.7 speeds up the sync search of release 1.6 on both parts: ``vpg_chip_r15``, the 117.5 MHz part with the
1.4 revision's function, and ``vpg_chip_r15_125``, the 125 MHz grade with the 1.2 function. Both are new layouts
from RTL with the package, pinout, pad ring, die, macro places, chains and root gates of release 1.6, and both keep
their ``ID``.

What changed
------------

The RTL (``r15/rtl3.patch`` on both parts, ``runs/sync_search.rst``):

* The search runs four rounds a cycle (two in release 1.6). Each marker keeps, for each port that it or a marker
  ahead of it names, a flag per position of that port's run that tells whether a meeting marker lies there or
  beyond, so a round is an AND-OR over the named ports' passes with no decoder in front of it.
* The ports' presence enters once a cycle, as a ready flag per marker, from a copy of the arrival flags.
* On the 117.5 MHz part (``r15/rtl4.patch``), each round builds a port's passes once for every other port that
  reads them, so a pass drives the eight markers of one port.
* The settle check compares the third round with the second, beside the fourth, and a search whose every port has
  passed its whole row after the fourth round is done at once.
* A stop of a port that the search counted clears its passes on the edge on which the stop is registered, and the
  rounds go on without the port; release 1.6 abandoned the search and held its ports for a cycle.

A search of R rounds has a release figure of 1 + R/4, rounded up, or 1 + (R + 2)/4 where a port stays waiting:
at most 4 for up to 12 rounds, or 10. Rows of up to eight lines in one order release within 3, rows of three to
six lines that the four ports meet in changing orders within 4, and the rows of eight in changing orders (16
rounds) with figure 5, a listed miss against the architecture's 4.

The specification (interface specification, Syncs and SYNCs in a row) gives these figures. The bench run
``sync_search`` holds every release of the bench that the search works out with ports waiting at their rows, and
joins CI and sign-off's runs, where its release figures reach sign-off's goal on the release figure.
``make r15-bench-search-before`` holds it failing on release 1.6's RTL.

The 117.5 MHz part's layout keeps its cell sizes (no power recovery) and prices area lower in repair, as the
125 MHz part does.

Results
-------

Figures from sign-off with ``--record`` on the 117.5 MHz part's layout of d7cb0bb (run at 6fe2d75) and the 125 MHz
part's of 3a25604 (run at 915245c), and from the project's own checks on the same layouts (``runs/sync_search.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz part
     - 125 MHz part
   * - sign-off
     - SIGNOFF FAIL: 23 checks passed; mutants (83.3% against 85%), clocks (one pin at 153.98 ps against 150 ps,
       typical) and electrical (two buffers on bank 0's address bits up to 385.8 fF against 300 fF) failed; routing,
       slack (``spi_miso`` in shift) and goals open on their rows; setup +0.014 ns in func, hold +0.004 ns, 74.9 mW at
       parallel BIST
     - SIGNOFF OPEN: 27 checks passed, ``routing`` open on its tool row and ``goals`` on the release figure (5
       against 4); setup +0.068 ns, hold +0.083 ns, 89.3 mW at parallel BIST
   * - DRC with density, LVS, antennas, equivalence
     - clean
     - clean
   * - scan shift, setup and hold (sign-off)
     - ``spi_miso`` -0.148 ns, a listed miss; hold +0.004 ns
     - +0.427 ns, +0.083 ns
   * - clock insertion and skew (``make check-clock``, slow); a port's pin registers
     - 3.284 ns, 0.588 ns, but 3.765 ns for the SPI registers' falling edge in shift, a listed miss; within
       0.102 ns
     - 2.464 ns (3.165 ns falling in shift), 0.453 ns; within 0.096 ns
   * - vector window, smaller side at slow and fast; strobe against its cycle (flow)
     - +0.784 ns (port 1), +1.071 ns; -0.011 ns at port 1, where sign-off's setup at the pin passes
     - +0.217 ns (port 2), +0.532 ns; +0.273 ns (port 2)
   * - idle, one port, gating
     - 13.5%, 32.3%, 95.4%
     - 13.9%, 32.8%, 97.2%
   * - static drop at 1.25 times parallel BIST (own check)
     - within 2.0%
     - within 2.0%
   * - starting utilization; placed (floorplan check, limit 60%)
     - 58.6%; 63.0%, missed
     - 59.0%; 64.3%, missed
   * - coverage, lines and branches; mutants, all and control
     - 99.4% and 98.6%; 83.3% and 70%, the first missed
     - 99.6% and 98.3%; 86.7% and 75%
   * - flow slack against sign-off, 200 worst endpoints within 50 ps
     - setup 198 of 200, hold 200 of 200: the check fails
     - setup 198 of 200, hold 200 of 200: the check fails
   * - bench
     - every r15 run passes, ``sync_search`` with its listed miss (release 5 for the rows of eight in changing
       orders)
     - the same

Limits and open items
---------------------

* The bench's rows of eight ``SYNC`` lines that four ports meet in changing orders release with figure 5 on both
  parts, as would any search of 13 to 16 rounds, or 11 to 15 where a port stays waiting.
* Starting utilization is over the requirement's 52% on both parts, and the placed utilization over the
  floorplan check's 60%.
* On the 117.5 MHz part ``spi_miso`` misses its shift output bound by 0.148 ns, the SPI registers' falling-edge
  insertion in shift is 3.765 ns against 3.5 ns, and one clock pin's edge is 153.98 ps against 150 ps at the
  typical corner; the tree's latest registers sit at 3.28 ns, and the skew trim lifts the rest to within 0.55 ns of
  them. Two repair buffers on bank 0's address bits drive up to 385.8 fF against 300 fF, and the mutant draw over
  all modules catches 25 of 30 (83.3% against 85%), with one survivor in the copies of the search's rounds.
* The flow's slack misses sign-off's by more than 50 ps on a few of the 200 worst setup endpoints.
* ``routing:top_layer`` stays a fault of the check, as in every release.

Building
--------

``make signoff-r15`` and ``make signoff-r15-125`` lay out each part, run sign-off with ``signoff/vpg_chip_r15.toml``
or ``signoff/vpg_chip_r15_125.toml`` and the project's own checks. ``make handoff-r15`` and ``make handoff-r15-125``
write the views.
