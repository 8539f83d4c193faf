Release 1.8: the search's thresholds and the early search
=========================================================

Release 1.8 mends two faults of release 1.7's sync search on both parts, ``vpg_chip_r15`` (117.5 MHz, the 1.4
revision's function) and ``vpg_chip_r15_125`` (125 MHz, the 1.2 function), so that every release of the bench
comes within figure 4, and lays both out anew, with the core ring's VDD and VSS lines 5.0 um apart. The package,
pinout, pad ring, die, macro places, chains and root gates are those of release 1.7, and both parts keep their
``ID``.

What changed
------------

The RTL (``r15/rtl3.patch``, ``r15/rtl5.patch`` and ``r15/125/rtl5.patch``, both parts,
``runs/search_thresholds.rst`` and ``runs/early_search.rst``):

* A port's search thresholds toward another port (``need_q``, ``further_q``) load while either port holds
  markers, so they follow the port's own markers whether or not the other port holds any. In release 1.7 they
  loaded only while both did, and after a ``STOP`` of a partner a port's stale need toward it could let the
  search release the port's other partners without it.
* ``thresholds_right`` compares every pair in which the reading port holds markers.
* Where nothing of a search group can pass before its last port arrives, the search counts that port as present
  from the edge that loads its last vector before a complete row, so the rounds run during that vector's period,
  and applies the result once the port has arrived. The port buffers show the search the run behind a playing
  vector word (``search_valid``, ``search_mask``, ``search_order``), and each port reports when it is due at its
  row (``due``). Any other arrival, release, move up or stop drops the early search at the next edge.
* The rounds settle when the fourth round of a cycle adds nothing.

The bench:

* ``sync_search`` plays the input that showed the threshold fault, a ``STOP`` of port 0 while port 3 waits for it
  at ``SYNC 1001`` and then three ``SYNC 1100`` lines at ports 2 and 3, and ``make r15-bench-thresholds-before``
  holds those sections failing at the pins with the old load condition (``tests/cases/thresholds_fault.patch``).
* ``sync_search`` lists no section as a miss, so any release over 4 fails it. It plays the rows of eight
  ``SYNC`` lines that four ports meet in changing orders with the last port behind ``REP`` lines at P = 2, 3, 4
  and 4, 4, 3, 3 and behind fetched vectors at P = 2, 3 and 4, and ``make r15-bench-rows-eight-before`` holds all
  25 such sections at figure 5, and the three-port rows behind a ``REP`` at 4, without the early search.
* ``sync_search`` and ``underrun`` hold inputs that catch surviving mutants: rows of eight with ports renamed,
  searches that port 0 joins through port 1 over rows of three and five lines, three-port rows behind a ``REP``
  with the bound of 2 that the interface specification gives there, and a port that starts on a word of one
  vector while the others start on the next bank.

The layouts:

* The core ring's two 10 um lines stand 5.0 um apart, as the kit's recommended rule TM2.bR asks beside TopMetal2
  lines wider than 5.0 um over runs of more than 50 um; at 3.0 um they broke it along the south and north sides.
  The project's own deck ``checks/wide_metal_space.drc`` holds the rule, in sign-off's DRC and in ``make
  check-wide-space`` (``runs/core_ring.rst``).
* Setup is repaired at global route on both parts, where the search's nets from the port buffers detour round the
  crowded hub.
* In shift both parts hold ``spi_mosi`` low, as the tester does (``constraints/vpg_chip_r15.shift.sdc``), so hold
  repair no longer puts about 3 ns of delay cells in front of the SPI registers, which broke MOSI's setup in func.
* The tree stage moves the test clock multiplexer's clk input 0.5 ns up the tree and holds the rising-edge SPI
  registers where they were with buffers below the multiplexer, so the falling-edge SPI registers stay within the
  insertion limit in shift.
* The routed repairs size cells and insert no buffers, since the router stopped on an internal error placing
  buffers on the early search's netlists. The 125 MHz part's repair prices the wires by sign-off's rules over three
  passes and keeps a setup margin of 0.25 ns.
* The 125 MHz part trims its routed clock tree by taking early branches' own buffers down in size
  (``clock_trim_sizing``), since the tree is balanced on placement estimates that read the hub's clock wires up
  to 0.3 ns fast, and added trim cells find no site in the hub. On these layouts its skew is inside the aim of
  0.57 ns and the trim resizes nothing.
* The route ECO gives ``spi_miso``'s pad a buf_16 driver on the 117.5 MHz part and a buf_8 on the 125 MHz part.

Results
-------

Figures from sign-off with ``--record`` at 6710c34 (117.5 MHz part) and 93832c0 (125 MHz part) on both parts' layouts built at edd1cc4, whose final DEF and
GDS have the same digests as those built at 9684fd7 (later commits leave the layouts' inputs unchanged), and from
the project's own checks on the same layouts (``runs/early_search.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz part
     - 125 MHz part
   * - sign-off
     - SIGNOFF OPEN: 28 checks passed, ``routing`` open on its tool row
     - SIGNOFF OPEN: 28 checks passed, ``routing`` open on its tool row
   * - setup and hold (sign-off, every mode and corner)
     - +0.154 ns (shift +0.728 ns), +0.065 ns
     - +0.089 ns (shift +0.743 ns), +0.056 ns
   * - DRC with density and the own deck, LVS, antennas, equivalence
     - clean
     - clean
   * - TopMetal2 space beside wide lines (``make check-wide-space``)
     - 0 markers
     - 0 markers
   * - clock insertion and skew (``make check-clock``, slow); a port's pin registers
     - 2.758 ns (2.832 ns for the SPI registers' falling edge in shift), 0.440 ns
     - 2.608 ns (3.057 ns falling in shift), 0.535 ns (0.578 ns in shift)
   * - vector window, smaller side at slow and fast; strobe against its cycle (flow)
     - +0.785 ns (port 2), +1.059 ns; +0.588 ns (port 1)
     - +0.206 ns (port 2), +0.518 ns; +0.146 ns (port 2)
   * - power at parallel BIST, static drop
     - 76.9 mW, 0.45%
     - 91.3 mW, 0.53%
   * - idle, one port, gating
     - 12.9%, 30.9%, 95.5%
     - 12.9%, 32.1%, 97.2%
   * - static drop at 1.25 times parallel BIST (own check)
     - within 2.0%
     - within 2.0%
   * - starting utilization; placed (floorplan check, limit 60%)
     - 59.4%; 63.9%, missed
     - 59.8%; 65.2%, missed
   * - coverage, lines and branches; mutants, all and control
     - 99.5% and 98.6%; 86.7% and 75%
     - 99.6% and 98.3%; 86.7% and 80%
   * - flow slack against sign-off, 200 worst endpoints within 50 ps
     - setup 190 of 200, hold 200 of 200: the check fails
     - setup 197 of 200, hold 200 of 200: the check fails
   * - bench
     - every r15 run passes, the largest release figure in ``sync_search`` 4, skew 0
     - the same

Limits and open items
---------------------

* A probe of searches that port 0 joins through port 1 while ports 2 and 3 search found releases over figure 4,
  with the early search and without it (``sync_release_concurrent`` in ``signoff/pending``,
  ``runs/early_search.rst``).
* The early search gives way to any arrival, release, move up or stop in the chip, and a search that then starts
  at the last arrival releases rows of eight in changing orders with figure 5.
* The GDS of releases 1.0 to 1.7 have the core ring's lines 3.0 um apart, which breaks the kit's recommended rule
  TM2.bR.
* Starting utilization is over the requirement's 52% on both parts, and the placed utilization over the
  floorplan check's 60%.
* The flow's slack misses sign-off's by more than 50 ps on a few of the 200 worst setup endpoints.
* ``routing:top_layer`` stays a fault of the check, as in every release.

Building
--------

``make signoff-r15`` lays out the 117.5 MHz part, runs sign-off with ``signoff/vpg_chip_r15.toml`` and the
project's own checks, and ``make handoff-r15`` writes its views; ``make signoff-r15-125`` and ``make
handoff-r15-125`` do the same for the 125 MHz part.
