mardin-pg release 1.0
=====================

Release 1.0 is the chip of commit 233631a. It is **not signed off**: the sign-off command ends that commit's run
in SIGNOFF OPEN, with one item open as a fault of the check, and its release run in SIGNOFF FAIL, since a release
allows nothing open.

The design
----------

mardin-pg is a four-port vector pattern generator on IHP SG13G2. Four microcoded sequencers each run a program
from their own 256x32 SRAM and play 16-bit vectors with a forwarded strobe, at a period of 2 to 256 core cycles,
from eight shared 512x64 vector banks. Ports sync with each other at program-defined points, a host loads
programs and vectors over SPI, and memory BIST covers all twelve SRAMs. The core runs at 117.5 MHz. The chip is
flat, 2,751.84 um square, with a 96-pad ring, seal ring and metal fill.

What was signed off
-------------------

``make signoff`` from a clean checkout of 233631a rebuilt the chip from the RTL and passed 28 of the sign-off
command's checks: the bench, coverage (100% of lines, 99.66% of branches), mutants (27 of 30 and 16 of 20),
gate-level simulation, equivalence and the RTL compare, crossings, setup and hold in func, mbist and shift at
the slow, typical and fast corners (worst setup +0.142 ns, worst hold +0.015 ns), clocks, electrical, power
(73.4 mW at parallel BIST), static drop (0.43% against 1.6%), placement, grid, antennas, DRC with density, LVS
and the record of figures. All ten of the project's own checks passed on the same chip: the clock tree in every
mode and corner (skew 0.396 ns, insertion 2.180 ns) and its bad input, floorplan, wiring and its bad input,
four-state reset, scan shift through all four chains, BIST on the final netlist and the stuck-bit fault bench,
and power, drop at 1.25 times parallel BIST (0.627% against 2%), gating (97.7%) and memory enables. The figures
and their sources are in the README and ``runs/signoff_release.rst``.

What is open
------------

- ``routing:top_layer``, a fault of the check. It counts the 80 chip ports, whose only shapes are their bond
  pads on TopMetal2, as signal nets above Metal5. ``make check-wiring`` stands in for it: every signal and clock
  wire lies on Metal1 to Metal5, and every port is one bond pad.
- The layout flow's own timing has ``port3_strobe`` 42 ps beyond the one-cycle latency bound that the
  constraints set on each strobe (8.29 against 8.25 ns at the slow corner). Sign-off does not time that bound and
  the specification sets none; the vector window against the strobe passes.
- Sign-off's ``clock_skew_ns`` reads 1.088 ns across the rising-edge and falling-edge ``sclk`` registers, whose
  offset is the input pad's fall delay less its rise delay. Each edge's registers meet 0.6 ns.

Hand-off views
--------------

``make handoff`` writes them into ``build/handoff/`` and fails if one is missing or empty. The integration notes
give each with its corner, mode and use.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout with seal ring and fill
     - ``vpg_chip.gds``
   * - abstract
     - ``vpg_chip.lef``
   * - timing models, one corner to a session
     - ``vpg_chip_slow.lib``, ``vpg_chip_typ.lib``, ``vpg_chip_fast.lib``
   * - final netlist with scan
     - ``vpg_chip.v``
   * - parasitics
     - ``vpg_chip_slow.spef``, ``vpg_chip_typ.spef``, ``vpg_chip_fast.spef``
   * - constraints
     - ``vpg_chip.func.sdc``, ``vpg_chip.mbist.sdc``, ``vpg_chip.shift.sdc``, ``vpg_chip.common.sdc``
   * - power reports
     - ``power_idle.rpt``, ``power_one_port.rpt``, ``power_workload.rpt``
