Sign-off of the 125 MHz grade
=============================

Release 1.2 comes from commit 7bfdeb7. From a clean checkout of that commit, ``make signoff-125`` ended in
SIGNOFF OPEN with 29 checks passing and ``routing:top_layer`` the one open row, the same fault of the
check as in releases 1.0 and 1.1, and all 15 of the project's own checks on the grade passed. The release run
``signoff run signoff/vpg_chip_125.toml --release`` ended in SIGNOFF FAIL on that row alone, with the
other 29 checks passing, since a release allows nothing open, and ``make handoff-125`` wrote every view.

Clean checkout of 7bfdeb7
-------------------------

Two fresh clones of commit 7bfdeb7 beside the locked limits, so that the lock check compared them, each with an
empty build folder. In the first, ``make signoff-125`` ran, then the release run (started when
``make signoff-125``'s sign-off report was written, while its own checks ran), then ``make handoff-125``. The
second ran the 1.0 and 1.1 checks of ``runs/release_layouts.rst``.

``make signoff-125``, the sign-off command::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 25 s
    PASS  slack        57 of 57 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  clocks       21 of 21 items passed, 200 s
    PASS  coverage     4 of 4 items passed, 220 s
    PASS  gatesim      22 of 22 items passed, 321 s
    PASS  mutants      2 of 2 items passed, 374 s
    PASS  power        4 of 4 items passed, 395 s
    PASS  ir           2 of 2 items passed, 702 s
    OPEN  routing      5 of 6 items passed, 742 s
    PASS  drc          3 of 3 items passed, 1624 s
    PASS  lvs          22 of 22 items passed, 1827 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF OPEN vpg_chip_125 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt,
    levels, faults

The other 16 passing checks, among them antenna, crossings, rtl, structure, sdc, constrained and goals, are left
out here. Coverage was 100% of lines and 99.66% of branches (the else side of the ``shift_out`` load in
``spi_slave``), and the mutants 27 of 30 and 16 of 20 caught.

Figures: setup slack +0.208 ns and hold slack +0.074 ns over every mode and corner at 8.000 ns (hold +0.182 ns
at slow), 28,042 cells after synthesis, cell area 1,004,827 um2, 4.18 m of wire, 81.9 mW on the parallel-BIST
run ``test=mbist`` at the typical corner (60.0 mW of it in the SRAMs), a static drop of 0.49% (5.9 mV), clock
latency 2.003 ns. The record check compared 27 figures with ``runs/signoff.csv`` and passed. The figures equal
those of the development runs of the same layout below.

The project's own checks in the same make run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-125-cases``, ``check-125-claims-bad``
     - every case file equals the generator's at 8.51 and 8.000 ns; the bad input stops the generator ("the SPI
       reads meet 5 of the 40 cycles of port 1's loop pass")
   * - ``check-125-workload``, ``check-125-workload-bad``
     - ``mbist.hex`` holds the words of ``mbist_125.hex``; the copy with one word changed fails the compare
   * - ``grade-correlate``
     - 200 of 200 setup endpoints at slow within 50 ps (-0.021 to +0.006 ns) and 200 of 200 hold endpoints at
       fast (-0.004 to +0.007 ns), ``runs/rc_correlation.rst``
   * - ``check-clock``, ``check-clock-bad``
     - PASS in every mode and corner: ``clk`` skew 0.418 ns over every sink with the macros and insertion
       2.200 ns at slow, 0.221 and 0.979 ns at fast; each port's pin registers within 0.105 ns. The unbalanced
       tree fails on skew (3.733 ns), as it must
   * - ``check-floorplan``, ``check-wiring``, ``check-wiring-bad``
     - 19 passed, chains of 2,583, 2,583, 2,583 and 2,584 registers; 2 passed; the moved port fails, as it must
   * - ``xcheck``
     - XCHECK PASS on the grade's RTL, 2,663 cycles after reset with no unknown output
   * - ``scan-sim``
     - SCAN PASS through all four chains of the final netlist
   * - ``bist-sim``
     - ``+test=mbist_125`` at 8.000 ns on the final netlist passes, BIST 44,301 ns (5,538 cycles)
   * - ``bist-fault``
     - 5 passed, 0 failed: four stuck bits caught and the negative run failing as it must (the fault bench keeps
       its 8.51 ns clock, which in zero-delay simulation sets only the ratio to the SPI clock)
   * - ``checks``
     - idle standard cells 6.6% of full load, one port 28.3% of full-load core power (SRAMs an estimate), memory
       enables pass in every run, full load drops less than parallel BIST, parallel BIST at 1.25 times its power
       drops 0.718% on VDD and 0.580% on VSS (limit 2%), 97.7% of 10,333 flip-flops behind clock gates,
       utilization 54.8%

15 passed, 0 failed. The make run then exits 1, since it exits 0 only on SIGNOFF PASS.

The release run, ``signoff run signoff/vpg_chip_125.toml --release --out build/signoff/vpg_chip_125_release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        57 of 57 items passed, 163 s
    PASS  gatesim      22 of 22 items passed, 414 s
    FAIL  routing      5 of 6 items passed, 488 s
    PASS  power        4 of 4 items passed, 489 s
    PASS  mutants      2 of 2 items passed, 566 s
    PASS  ir           2 of 2 items passed, 758 s
    PASS  drc          3 of 3 items passed, 1673 s
    PASS  lvs          22 of 22 items passed, 1868 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF FAIL vpg_chip_125 (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt,
    levels, faults

At a release nothing may stay open, so the ``routing:top_layer`` row fails: 80 nets above Metal5, the 80 bond
pads on TopMetal2 (``clk`` at 1243.000 2646.000 um, ``port0_data[0]`` at 2387.000 2646.000 um, and so on). The
other 29 checks passed with the same figures as ``make signoff-125``.

``make handoff-125`` wrote every view into ``build/grade125/handoff/``: ``vpg_chip.gds``, ``vpg_chip.lef``, the final netlist
``vpg_chip.v``, Liberty and SPEF at slow, typical and fast (one corner to a session, the slow and fast SPEF
differing by the corner scale), the SDC of each mode (``vpg_chip_125.{func,mbist,shift}.sdc`` and the release
files that they read, ``vpg_chip.{func,mbist,shift,common}.sdc``) and the idle, one-port and full-load power
reports. Before writing, it ran the clock check (PASS in every mode and corner) and the power ratios (6.6% and
28.3%). It fails if a view is missing or empty, and it ended with status 0.

Open items
----------

* ``routing:top_layer``: the check reports 80 nets above Metal5, which are the chip's 80 signal ports, whose only
  shapes are their bond pads on TopMetal2. It was tried again with signoff 1.6d on this chip, in both runs
  above, with the same 80 nets. It stays a ``tool:`` row, and ``make check-wiring`` stands in (every signal and
  clock wire on Metal1 to Metal5, each port one 70 um shape on TopMetal2 over its bond pad), with ``make
  check-wiring-bad`` failing on a moved port.
* Sign-off's ``clock_skew_ns`` reads 1.093 ns and ``port_skew_ns`` 0.894 ns. As in 1.0 and 1.1, the first takes
  the rising-edge and falling-edge registers of ``sclk`` together (``runs/clock_skew.rst``); the project's clock
  check, by edge, reads 0.418 ns for ``clk`` over every sink with the macros at slow.

Earlier runs of the grade
-------------------------

Each development run below is ``signoff run signoff/vpg_chip_125.toml --record --only`` every check but
``drc``, ``lvs``, ``frozen``, ``rebuilt``, ``levels`` and ``faults``, on the routed grade in the development
build; the flow is deterministic, and a clean checkout rebuilt the same final DEF.

.. list-table::
   :header-rows: 1

   * - layout
     - verdict
     - setup / hold (ns)
     - open rows
   * - 6870245
     - PARTIAL, 24 passed
     - +0.085 / +0.017
     - routing, power, ir
   * - f691b8c (pin timing, ``runs/grade125_trial.rst``)
     - PARTIAL, 24 passed
     - +0.208 / +0.074
     - routing, power, ir
   * - efb35a7 (same layout; ``+test=mbist`` in the bench, ``runs/grade125_cases.rst``)
     - PARTIAL, 26 passed
     - +0.208 / +0.074
     - routing

``power`` and ``ir`` stood open in the first two, on pending rows with the reason "limit:": the locked limits
name the heaviest load as the bench run ``test=mbist``, and the grade's bench then named its parallel-BIST run
``test=mbist_125``. That file holds the same words as ``mbist.hex``, so the grade's bench now plays
``+test=mbist`` and both checks run and pass; the rows are gone.

A first clean checkout of efb35a7 ran ``make signoff-125``: SIGNOFF OPEN with 29 checks passing and routing
open, the same figures as above, and its own check ``check-clock-bad`` failed. Its bad input, a register
clocked behind six delay cells, was written without placing or routing the cells, and the grade's extraction,
which is sign-off's, refused the overlapping metal (``RCX-0577``), so the check stopped with no report. Commit
7bfdeb7 places the cells with every other cell locked and routes their seven nets; the check then failed the
tree on skew, 3.733 ns, as it must (1.0's bad input: 3.567 ns). The runs of efb35a7 were stopped and all were
repeated on 7bfdeb7.

An earlier run on 6870245, before the RTL patch and a fanout fix, failed on setup (-0.062 ns into a BIST compare
register, where the flow read -0.077 ns) and on one clock leaf with a fanout of 9, which the early macro tap had
loaded; both were fixed (``runs/grade125_trial.rst``).
