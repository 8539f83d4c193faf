mardin-pg release 1.1
=====================

Release 1.1 is the chip of commit 5ee5f9f. It is **not signed off**: ``make signoff-eco`` ends that commit's
run in SIGNOFF OPEN, with one item open as a fault of the check, and its release run in SIGNOFF FAIL on that
item, since a release allows nothing open. An earlier candidate, commit 8b75736, had a second item open, the
ECO's own goal on rerouted nets.

The change
----------

A DUT that fails must not be driven on, while a second DUT on the other ports keeps running. Bits 19:16 of
``PORT_CFG`` N, the ``FAIL_STOP`` mask, name the ports whose ``FAIL`` bit stops port N. The stop comes three
``clk`` edges after the edge at which the named ``FAIL`` bit sets, so every port that names the failing port
stops on one and the same edge, and the rule is a level, so a port started or armed while a named ``FAIL`` is set
stops before its first vector. The interface specification gives the bits, the latency and every case where
requests meet. In release 1.0 these bits read 0.

The change is a functional ECO on the routed 1.0 chip. The 1.0 RTL, constraints and flow scripts stand as they
were, and ``make signoff`` still rebuilds the 1.0 chip and judges it. The patches to the RTL, the reference model
and the testbench live in ``eco/``, and make applies them to a copy. The ECO stage copies the cones of the 20 new
and 8 changed registers into the routed database, sweeps the dead gates, places only the new and resized cells
with every other cell locked, stitches the new registers into the four scan chains, and routes the changed nets
incrementally before antenna repair, fill and the GDS. The copy stops wherever a net of the patched netlist is
proved equal to one of the layout, by its form or by every combination of its inputs, so it holds 84 cells (the
logic that reads the new registers), and 40 gates are swept.

In the same round the ECO centers each port's vector window against its strobe with delay cells between the
data registers and their pads, and resizes port 3's strobe register, whose strobe had left its pin 42 ps after
its cycle in the flow's own timing. The smaller side of the window at the slow corner grew from +0.015 to
+0.648 ns in sign-off, and port 3's strobe bound reads +0.562 ns in the flow.

What was signed off
-------------------

From clean checkouts of 5ee5f9f beside the locked limits:

- ``make signoff`` (release 1.0) rebuilt the 1.0 chip and ended in SIGNOFF OPEN with 29 checks passing, the lock
  among them, and all ten of its own checks passing, as for 1.0.
- ``make signoff-eco`` passed 30 of the sign-off command's checks on the ECO chip: the bench with
  ``+test=fail_stop`` (periods 2, 3, 17, 20 and 256), coverage (100% of lines, 99.66% of branches), mutants
  (90% of all, 80% of control), gate-level simulation of every run on the synthesized and final netlists,
  equivalence with the resynthesized patched RTL, the RTL compare, crossings, the frozen check against the 1.0
  routed database, the ECO's goals (274 cells added against 560, 961 nets rerouted against 1,600), setup and
  hold in every mode at every corner (worst setup +0.173 ns, worst hold +0.039 ns), clocks, electrical, power
  (73.4 mW at parallel BIST), drop (0.43%), placement, grid, antennas, DRC with density, LVS and the record of
  figures. All eleven of the project's own checks passed on the ECO chip: the frozen table against the stage's
  report, floorplan and chain lengths, four-state reset of the patched RTL, the clock tree in every mode and
  corner and its bad input, wiring and its bad input, scan shift through all four chains, BIST on the final
  netlist and the fault bench, and power, drop at 1.25 times parallel BIST, gating and memory enables.
- ``make handoff-eco`` wrote every view, listed below.
- The release run, ``signoff run signoff/vpg_chip_eco.toml --release``, passed 30 checks, the lock among them,
  and ended in SIGNOFF FAIL on the routing row alone, since a release allows nothing open.

What is open
------------

- ``routing:top_layer``, a fault of the check, open in both releases. It counts the 80 chip ports, whose only
  shapes are their bond pads on TopMetal2, as signal nets above Metal5. ``make check-wiring`` stands in for it.
- Sign-off's ``clock_skew_ns`` reads 1.09 ns across the rising-edge and falling-edge ``sclk`` registers, whose
  offset is the input pad's fall delay less its rise delay. Each edge's registers meet 0.6 ns.
- The ECO's cone script finds the changed registers by random patterns, and only its matches of single nets are
  proved. Equivalence of the ECO netlist with the patched RTL covers the whole result.
- ``+test=fail_stop`` has blind spots at the pins where a period leaves nothing due around the stop edge, and its
  cases at P = 2 bound the vectors of a stopped port rather than count them (README, open items).
- The flow's own timing does not agree with sign-off's. The worst setup slacks differ by only 21 ps, but that
  hides a larger gap on single paths. The flow read the 1.0 worst path (``addr_q[2]`` to ``response_q[20]``)
  0.63 ns faster than sign-off did, so the ECO's setup repair had to take 1 ns of extra setup uncertainty on the
  56 patched and loaded registers to close. The causes are the flow's extraction at nominal capacitance at both
  corners and its via resistance, ten times too low (``runs/rc_correlation.rst``). Release 1.1 keeps that
  extraction, since its layout is released. The ``+test=mbist`` check of the ``BIST_RESULT`` clear by a second
  start still cannot fail, and the testbench is now locked, so it stays listed (``runs/bist_final_netlist.rst``).

The ECO's goal on rerouted nets, open on 8b75736 at 1,778, is met. Three attempts on how the patch is routed had
missed it (``runs/eco_fail_stop.rst``, ``runs/eco_held_route.rst``). The fourth made the patch smaller
(``runs/eco_function_reuse.rst``). Its first form matched nets by random patterns alone, and the gate-level run
of ``+test=fail_stop`` on the final netlist then read ``PORT_CFG`` bits 19:16 as 0, in the clean-checkout
sign-off of eb14257. Each match is now proved.

Hand-off views
--------------

``make handoff-eco`` writes them into ``build/eco/handoff/`` by the 1.0 rule on the ECO database, and fails if
one is missing or empty. The integration notes give each with its corner, mode and use, and their section on
release 1.1 what changed for the firmware, the port timing and scan.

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
