Release 1.8: the search's thresholds, and both parts closed again
=================================================================

Release 1.8 mends a fault of release 1.7's sync search on both parts, ``vpg_chip_r15`` (117.5 MHz, the 1.4
revision's function) and ``vpg_chip_r15_125`` (125 MHz, the 1.2 function), and lays both out anew, with the core
ring's VDD and VSS lines 5.0 um apart. The package, pinout, pad ring, die, macro places, chains and root gates are
those of release 1.7, and both parts keep their ``ID``.

What changed
------------

The RTL (``r15/rtl3.patch``, both parts, ``runs/search_thresholds.rst``):

* A port's search thresholds toward another port (``need_q``, ``further_q``) load while either port holds
  markers, so they follow the port's own markers whether or not the other port holds any. In release 1.7 they
  loaded only while both did, and after a ``STOP`` of a partner a port's stale need toward it could let the
  search release the port's other partners without it.
* ``thresholds_right`` compares every pair in which the reading port holds markers.

The bench:

* ``sync_search`` plays the input that showed the fault, a ``STOP`` of port 0 while port 3 waits for it at
  ``SYNC 1001`` and then three ``SYNC 1100`` lines at ports 2 and 3, and ``make r15-bench-thresholds-before`` holds
  those sections failing at the pins with the old load condition (``tests/cases/thresholds_fault.patch``).
* ``sync_search`` and ``underrun`` hold three inputs that catch surviving mutants: rows of eight with ports 1 to 3
  renamed, a search that port 0 joins through port 1, and a port that starts on a word of one vector while the
  others start on the next bank.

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
  insertion limit in shift. The skew trim puts its cells for the SPI registers below the multiplexer too.
* The 125 MHz part's route repair prices the wires by sign-off's rules over three passes, its repairs keep a
  setup margin of 0.25 ns, and it takes the skew trim of the 117.5 MHz part.
* The route ECO sizes four scan enable buffers and gives ``spi_miso``'s pad a buf_16 driver on the 117.5 MHz
  part; on the 125 MHz part it sizes three scan enable buffers, three cells of the search's settle path and one
  fan-out buffer, and gives ``spi_miso``'s pad a buf_8 driver.

The search is the one of release 1.7. Rows of eight ``SYNC`` lines that four ports meet in changing orders still
take 16 rounds and release with figure 5, a listed miss.

Results
-------

Figures from sign-off with ``--record`` at 8d58e34 on both parts' layouts of 8d58e34, which f59fd5b rebuilds to the
same final DEF and GDS digests, and from the project's own checks on the same layouts (``runs/core_ring.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz part
     - 125 MHz part
   * - sign-off
     - SIGNOFF OPEN: 27 checks passed, ``routing`` open on its tool row and ``goals`` on the release figure (5
       against 4)
     - SIGNOFF OPEN: 27 checks passed, ``routing`` open on its tool row and ``goals`` on the release figure (5
       against 4)
   * - setup and hold (sign-off, every mode and corner)
     - +0.106 ns (shift +0.210 ns), +0.025 ns
     - +0.030 ns (shift +0.403 ns), +0.032 ns
   * - DRC with density and the own deck, LVS, antennas, equivalence
     - clean
     - clean
   * - TopMetal2 space beside wide lines (``make check-wide-space``)
     - 0 markers
     - 0 markers
   * - clock insertion and skew (``make check-clock``, slow); a port's pin registers
     - 3.286 ns (3.351 ns for the SPI registers' falling edge in shift), 0.536 ns; within 0.154 ns
     - 2.916 ns (3.383 ns falling in shift), 0.676 ns, a listed miss; within 0.085 ns
   * - vector window, smaller side at slow and fast; strobe against its cycle (flow)
     - +0.236 ns (port 2), +0.958 ns; +0.153 ns (port 1)
     - +0.175 ns (port 2), +0.519 ns; +0.023 ns (port 0)
   * - power at parallel BIST, static drop
     - 75.3 mW, 0.48%
     - 89.8, 0.55%
   * - idle, one port, gating
     - 13.2%, 31.3%, 95.4%
     - 13.7%, 32.9%, 97.2%
   * - static drop at 1.25 times parallel BIST (own check)
     - within 2.0%
     - within 2.0%
   * - starting utilization; placed (floorplan check, limit 60%)
     - 58.7%; 63.0%, missed
     - 59.0%; 64.3%, missed
   * - coverage, lines and branches; mutants, all and control
     - 99.4% and 98.6%; 90% and 75%
     - 99.6% and 98.3%; 90% and 80%
   * - flow slack against sign-off, 200 worst endpoints within 50 ps
     - setup 198 of 200, hold 200 of 200: the check fails
     - setup 199 of 200, hold 200 of 200: the check fails
   * - bench
     - every r15 run passes, ``sync_search`` with its listed miss (release 5 for the rows of eight in changing
       orders)
     - the same

Limits and open items
---------------------

* The bench's rows of eight ``SYNC`` lines that four ports meet in changing orders release with figure 5 on both
  parts, as would any search of 13 to 16 rounds, or 11 to 15 where a port stays waiting.
* On the 125 MHz part clk's registers lie 0.676 ns apart against 0.6 ns at the slow corner.
* The GDS of releases 1.0 to 1.7, and release 1.8's first layouts, have the core ring's lines 3.0 um apart, which
  breaks the kit's recommended rule TM2.bR.
* Starting utilization is over the requirement's 52% on both parts, and the placed utilization over the
  floorplan check's 60%.
* The flow's slack misses sign-off's by more than 50 ps on a few of the 200 worst setup endpoints.
* The route ECOs name cells of these netlists.
* ``routing:top_layer`` stays a fault of the check, as in every release.

Building
--------

``make signoff-r15`` lays out the 117.5 MHz part, runs sign-off with ``signoff/vpg_chip_r15.toml`` and the
project's own checks, and ``make handoff-r15`` writes its views. The 125 MHz part's layout target stops on its clock
check, so ``make signoff-r15-125`` and ``make handoff-r15-125`` stop there too; its sign-off runs as ``signoff run
signoff/vpg_chip_r15_125.toml``, its own checks as ``make r15g-own-CHECK`` and its views as ``make
r15g-own-handoff``.
