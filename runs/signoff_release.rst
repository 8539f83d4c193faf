Release 1.0 runs
================

Three runs judged commit 233631a, each from a clean checkout with an empty build folder and an empty ``HOME``.

make signoff
------------

``make signoff`` rebuilt synthesis, the layout, the GDS with seal ring and fill, ran the sign-off command and then
the project's own checks, in 46 minutes. The sign-off command ended in::

    SIGNOFF OPEN vpg_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt,
    levels, faults

``lock`` had nothing to compare, since the clean checkout had no locked copy of the limits to compare with. ``frozen``,
``rebuilt``, ``levels`` and ``faults`` have nothing to judge in this configuration. The one open item::

    fail top_layer: 80 nets above Metal5: clk on TopMetal2 at 1243.000 2646.000 um, port0_data[0] on TopMetal2
    at 2387.000 2646.000 um, port0_data[10] on TopMetal2 at 891.000 2646.000 um, ... and 75 more

It stands in ``signoff/pending`` as a fault of the check. The wiring check on the same DEF gave::

    PASS signal wiring: signal and clock wires on Metal1 Metal2 Metal3 Metal4 Metal5
    PASS port pads: 80 signal ports, each one 70 um shape on TopMetal2 over its bond pad

The own checks ended ``10 passed, 0 failed``: check-clock, check-clock-bad, check-floorplan, check-wiring,
check-wiring-bad, xcheck, scan-sim, bist-sim, bist-fault and checks. ``make signoff`` itself exits 1, because it
passes only on SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup slack, func and mbist, slow
     - +0.142 ns
     - sign-off slack
   * - hold slack, slow and fast
     - +0.015 ns (port 3 data against strobe), +0.040 ns
     - sign-off slack
   * - shift setup, slow, and hold, fast
     - +0.812 ns, +0.040 ns
     - sign-off slack
   * - clock insertion and skew, ``clk``, slow
     - 2.180 ns, 0.396 ns
     - make check-clock
   * - IR drop at parallel BIST, VDD and VSS
     - 0.426%, 0.349%
     - sign-off ir
   * - IR drop at 1.25 times parallel BIST, VDD and VSS
     - 0.627%, 0.513% (estimate)
     - make check-ir-margin
   * - power at parallel BIST
     - 73.4 mW
     - sign-off power
   * - idle and one-port ratios
     - 7.0%, 28.5% (estimate)
     - make check-power
   * - clock gating
     - 97.7% (10,056 of 10,297)
     - make check-clock-gating
   * - coverage, lines and branches
     - 100%, 99.66%
     - sign-off coverage
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - sign-off mutants
   * - DRC, LVS, antennas
     - clean, 591 rules with density, 22 of 22 LVS items
     - sign-off drc, lvs, antenna
   * - cells after synthesis, die area
     - 28,034 (sign-off counts 28,006), 7,572,623 um2
     - synthesis summary, sign-off size and goals

make handoff
------------

``make handoff`` in the same checkout wrote every view in 17 seconds, reusing the layout and power runs: the GDS,
the abstract, the final netlist, the timing model and parasitics of the slow, typical and fast corners, each in a
session of its own, the four constraint files and the three power reports. Its check that no view is missing or
empty passed. The three parasitics files carry the same wire values, since the kit's extraction rules hold one
process corner.

signoff run --release
---------------------

``signoff run signoff/vpg_chip.toml --release --out build/signoff_release`` ran on the same build from a second
checkout of 233631a beside the locked limits, so that its lock check compared them. It took 25 minutes and ended
in::

    SIGNOFF FAIL vpg_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels,
    faults

A release allows no open item, so the routing row fails here with the same 80 bond pads and its ``tool:`` reason.
``lock`` passed, as did every other check, the record of figures (27 of 27) and DRC without the kit's extra
rules, which the command leaves out of a release over 10,000 cells. No other item is open.

After these runs, a comment in the sign-off configuration was corrected (the output pads' delay tables reach
15 pF, not 30 pF). It changes no key or value.

Not checked here
----------------

The flow's own timing report reads ``port3_strobe`` 42 ps beyond the strobe latency bound of the constraints,
which sign-off does not time (``runs/mosi_constraint.rst``). Typical-corner clock reports and the drop at full
load times 1.25 were not run.
