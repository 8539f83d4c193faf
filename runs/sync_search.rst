Release 1.7: a faster sync search
=================================

Release 1.6 searched rows of up to eight ``SYNC`` lines in two rounds a cycle, so a search of R rounds released
with a figure of 1 + R/2, and where a port stayed waiting its settle check read the first round of a cycle, which
cost a cycle more. Rows of seven and eight lines in one order released with figure 5, and rows that four ports
meet in changing orders with figures up to 9 (16 rounds for rows of eight). A search passes a sync at most one
round after the last of the syncs ahead of it at its named ports, so its rounds are bounded by its longest chain
of syncs that pass: 16 for rows of up to eight lines, and 15 where a port stays waiting. Figure 4 for all of them
takes 16 rounds in the three cycles after the last arrival.

The bench run ``sync_search`` holds every release of the bench that the search works out with ports waiting at
their rows, each bound to figure 4: the rows of seven and eight behind words, rows of seven and eight at port 0
behind a ``REP`` (P = 2, 3, 4), the rows of four to eight lines in changing orders (P = 2, 3, 4), rows in which
port 1 moves up and keeps waiting (P = 2, 3 and four seeded sets of 2 to 4), and a row of three at port 0 with a
``STOP`` of port 2 on each edge from E-3 to E+3. ``make r15-bench-search-before`` holds its 18 sections of the
rows at port 0, the changing rows of four and eight lines and the moved-up rows failing on release 1.6's RTL of
both parts (figures 5, 5, 9 and 5).

Attempts
--------

Every attempt keeps the search's rule and changes how many rounds a cycle it runs. Figures are the 117.5 MHz part's
flow setup slack at the slow corner, from the stage named.

.. list-table::
   :header-rows: 1

   * - search
     - cells after synthesis
     - ``sync_search`` (117.5 MHz sources)
     - layout
   * - six rounds a cycle on binary thresholds (furthest meeting marker per named port)
     - 56,189
     - every section within 4
     - global route -3.030 ns (``arrived_q`` through six rounds to ``settled_q``, 11 ns); stopped in route repair
   * - the same, presence read once a cycle, area priced lower in repair
     - 56,680
     - not rerun (same rule)
     - -2.563 ns after the route ECO
   * - tables folded into themselves each cycle (three rounds on F, F², F⁴: 21 rounds in three cycles)
     - 79,810
     - every section within 4
     - global route failed with congestion at the hub (GRT-0116, 6% of the die over capacity, up to 165% near
       1411, 994 um)
   * - four rounds on binary thresholds
     - 54,241
     - rows of eight in changing orders 5, the rest within 4
     - -1.445 ns after the route ECO (arrival flags fan out for 1.4 ns, then four rounds of 1.5 ns)
   * - four rounds, presence once a cycle, area priced lower
     - 54,488
     - the same
     - -0.963 ns (port 0's marker order), -0.913 ns (``settled_q``), and ``spi_mosi`` -2.778 ns behind ten hold cells
   * - four rounds on thermometer thresholds (a flag per position of each named port), no decoder in front
     - 52,503 (117.5 MHz), 52,377 (125 MHz)
     - rows of eight in changing orders 5, the rest within 4
     - 117.5 MHz: -1.817 ns after the route ECO, power recovery having left chains of buf_1 cells between rounds;
       125 MHz: -0.012 ns after the route repair, +0.049 ns on the flow's extraction of the final chip
   * - the same, each round's passes built once for every reading port
     - 51,685 (117.5 MHz), 51,445 (125 MHz)
     - the same
     - 117.5 MHz without power recovery and with area priced lower: -0.010 ns (port 1's strobe), the search's
       paths met; 125 MHz: -0.529 ns; the latest registers near 3.2 ns on both parts' tree estimate

We take the thermometer thresholds with one set of passes a round on both parts. On the 117.5 MHz part the copies
met the search's paths, but the later tree left port 1's strobe 0.011 ns after its cycle, and sizing the buf_1
cells that clock the strobe register, or its window delay buffer, moved those cells and made the strobe later
(-0.103 ns at port 2, -0.043 ns at port 1). A skew trim aimed at 0.56 or 0.58 ns, in place of 0.55, put a delay
cell on the latest branch (sinks up to 3.712 ns, skew 1.018 ns).

Searches that meet in the same order take one round a line, and rows in changing orders up to two. The rounds and
figures of the bench's rows on both parts, from ``sync_search``:

.. list-table::
   :header-rows: 1

   * - rows
     - rounds
     - release 1.6
     - release 1.7
   * - seven and eight lines in one order (behind words, and at port 0 behind a ``REP``)
     - 7, 8
     - 5
     - 3
   * - four, five and six lines in changing orders
     - 8, 9, 12
     - 5, 6, 7
     - 3, 4, 4
   * - eight lines in changing orders
     - 16
     - 9
     - 5, a listed miss
   * - three lines, port 1 moving up and waiting
     - 5
     - 5
     - 3

The 117.5 MHz part keeps the copies (``r15/rtl4.patch``), and the 125 MHz part one set of passes a round. The
117.5 MHz part's layout takes no power recovery and prices area lower in repair (``r15/settings.tcl``); with power
recovery its settle register missed by 1.8 ns after routing, the rounds' fan-out buffers taken down to buf_1.

Layouts
-------

On the 117.5 MHz part sign-off's slack on the routed chip passed func and mbist at +0.014 ns but failed shift at
``spi_miso`` by 0.80 ns: the last SPI shift register drove the pad across the core from its own output (0.33 pF,
1.04 ns of slew into the pad). The last repair pass's route ECO now puts a buf_8 at that register, which left
-0.148 ns (a buf_16, -0.151 ns). The rest is the shift clock's arrival at the SPI registers, 3.98 ns after the
falling edge, through the test clock multiplexer, which the skew trim lifts to within 0.55 ns of the tree's latest
registers (port 0's buffer registers at 3.28 ns, against 2.64 ns of insertion in release 1.6). The same lateness
gives the clock check's shift mode a falling-edge insertion of 3.765 ns against 3.5 ns. Both stay listed misses.

.. list-table::
   :header-rows: 1

   * - ``spi_miso`` in shift, slow corner
     - sign-off slack
   * - register driving the pad
     - -0.800 ns
   * - buf_8 at the register (route ECO)
     - -0.148 ns
   * - buf_16 at the register
     - -0.151 ns

The clock check's walk from a port's pin registers up the tree stopped at a trim delay cell that the trim put at
the top of port 0's strobe branch, so it found no shared branch; it now passes the trim's cells, as the trim does.

Sign-off
--------

``signoff run`` with ``--record``, each part on its final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz part (layout of d7cb0bb, run at 6fe2d75)
     - 125 MHz part (layout of 3a25604, run at 915245c)
   * - verdict
     - SIGNOFF FAIL, 23 passed; failed mutants, clocks, electrical; open routing, slack, goals
     - SIGNOFF OPEN, 27 passed; open routing, goals
   * - setup, hold
     - +0.014 ns (func), -0.148 ns (shift, ``spi_miso``); +0.004 ns
     - +0.068 ns; +0.083 ns
   * - power at parallel BIST, static drop
     - 74.9 mW, 0.46%
     - 89.3 mW, 0.52%
   * - release figure goal (at most 4)
     - 5
     - 5
   * - coverage, lines and branches
     - 99.4%, 98.6%
     - 99.6%, 98.3%
   * - mutants, all and control
     - 25 of 30 (83.3%), 14 of 20 (70%)
     - 26 of 30 (86.7%), 15 of 20 (75%)

::

    fail slew/func/typ_1p20V_25C: 153.98 ps (at most 150), u_core.u_clock_ctrl.passed_q[11]$_DFF_PN0_/CLK; 1 of 11879 pins over
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst load_slew4506/X 385.8 fF (at most 300), load_slew4514/X 353.6 fF (at most 300)
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    note: survivor 4 (all): clock_ctrl.sv:559: '!view[round-1][p][q][x-1]' inverted

The 117.5 MHz part's clock slew, electrical and mutant rows came into ``signoff/pending`` after its run, so the run
itself ended in SIGNOFF FAIL. The lone leaf (``clkbuf_leaf_87__000674_``, buf_1) and the two address buffers
(``load_slew4506`` and ``load_slew4514``, buf_1) are candidates for the route ECO's sizing, and the surviving mutant
wants a search in which one port's copy of another port's passes decides the release; neither was run. The
correlation of the flow's slack with sign-off's misses on both parts (198 of the 200 worst setup endpoints within
50 ps), as in release 1.6. ``make check-release-layouts`` and ``--release`` runs were not run.
