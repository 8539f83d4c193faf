Sign-off of release 1.3
=======================

Release 1.3 comes from commit 9310d4d. A fresh clone of it beside the locked limits, with an empty build folder, ran
``make signoff-lowpower``, then ``signoff run signoff/vpg_chip_lowpower.toml --release --out
build/signoff/vpg_chip_lowpower_release`` (started once the first run's report was written), ``make
handoff-lowpower`` and ``make lowpower-port-window eco-port-window``. The whole chain took 77 minutes at four threads
a step. The final DEF equals the development build's byte for byte.

make signoff-lowpower
---------------------

.. code-block:: text

    OPEN  routing      5 of 6 items passed, 717 s
    SIGNOFF OPEN vpg_chip_lowpower (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    Power compare: PASS standard cells at full load, 69.6% of 1.1, at most 85%
    Power compare bad: PASS, the comparison fails a full load at 0.90 of the base
    slow_1p08V_125C setup, slack_slow.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 92 drivers unannotated
    fast_1p32V_m40C hold, slack_fast.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 92 drivers unannotated
    Clock check: PASS in every mode and corner
    Clock gating: PASS 97.7% of the flip-flops behind clock gates, at least 90%
    IR margin: PASS, mbist at 1.25 times its power: VDD and VSS within 2.0% of 1.2 V
    13 passed, 0 failed

Sign-off passed 29 checks with the lock: bench, coverage (100% of lines, 99.66% of branches), mutants (27 of 30
and 16 of 20), gate-level simulation, size, equivalence of the 1.3 netlist with the 1.1 RTL, crossings, slack,
clocks, electrical, power, drop, antennas, DRC and LVS with density on, goals and the record among them. The one
open row is ``routing:top_layer``, the tool row that the releases share (below).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (``runs/signoff_eco.rst``)
     - 1.3
   * - setup slack, every mode, slow
     - +0.173 ns
     - +0.296 ns (BIST compare of bank 0)
   * - hold slack, slow and fast
     - +0.152 and +0.039 ns
     - +0.130 and +0.049 ns
   * - scan shift setup and hold
     - +0.809 and +0.039 ns
     - +0.939 and +0.049 ns
   * - vector window at the pins, smaller side at slow and fast
     - +0.648 and +1.053 ns
     - +0.791 and +1.044 ns
   * - power at parallel BIST (sign-off, typical, SRAMs included)
     - 73.4 mW
     - 67.3 mW
   * - sign-off's clock power at parallel BIST
     - 10.89 mW
     - 4.75 mW
   * - static drop at parallel BIST
     - 0.43%
     - 0.39%
   * - clock slew at the registers, typical (limit 150 ps)
     - 60 ps
     - 133 ps
   * - sign-off ``clock_skew_ns``
     - 1.093 ns
     - 0.939 ns
   * - sign-off cell area
     - 1,005,352 um2
     - 952,063 um2

The 13 own checks were the power compare and its bad input, the flow-to-sign-off correlation, the clock check in
every mode and corner (skew 0.479 ns in ``func`` and ``mbist``, 0.575 ns in ``shift``, insertion 2.406 ns, pin
registers within 0.134 ns) and its bad input, floorplan and scan chain lengths (2,579 to 2,580), wiring and its bad
input, the four-state reset check of the 1.1 RTL, scan shift through all four chains, BIST at 8.51 ns on the final
netlist, the fault bench (5 of 5), and ``make checks``: idle 7.5% and one port 28.6% of full load, full load dropping
less than parallel BIST, 0.585% on VDD and 0.481% on VSS at 1.25 times parallel BIST, 97.7% of flops (10,076 of
10,317) behind gates, no SRAM enabled without an access, and utilization. These power checks read the compare's
run set and its typical extraction.

Release run
-----------

.. code-block:: text

    FAIL  routing      5 of 6 items passed, 391 s
    SIGNOFF FAIL vpg_chip_lowpower (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

A release allows nothing open, so the routing tool row fails it. Every other check passed.

Hand-off
--------

``make handoff-lowpower`` ended with ``Handoff: every view and the power reports of idle one_port workload mbist in
build/lowpower/handoff``: GDS, LEF, netlist, Liberty and SPEF at slow, typical and fast, the four mode SDC files,
``power_<run>.rpt``, ``split_<run>.rpt`` and ``gates_<run>.txt`` of the four runs, and ``power_compare.txt``.

Vector window and strobe bound
------------------------------

The flow's port window report, slow corner, smaller side of the window and the strobe's bound within its cycle (ns):

.. list-table::
   :header-rows: 1

   * - port
     - 1.1 window
     - 1.3 window
     - 1.1 strobe
     - 1.3 strobe
   * - 0
     - 0.672
     - 0.822
     - 0.281
     - 0.985
   * - 1
     - 0.727
     - 0.789
     - 0.322
     - 1.020
   * - 2
     - 0.652
     - 0.820
     - 0.244
     - 0.906
   * - 3
     - 0.765
     - 0.825
     - 0.562
     - 0.911

The 1.3 windows are off centre by at most 0.093 ns (port 1, setup +0.975 against hold +0.789 ns). At the fast
corner the smaller sides are +1.043 to +1.107 ns.

Open
----

* ``routing:top_layer``: tried again with signoff 1.6d on the 1.3 chip, the same 80 nets, the bond pads on
  TopMetal2. ``make check-wiring`` stands in.
* Clock skew in ``shift`` is 0.575 ns against 0.6 ns, since the SPI registers take ``clk`` through the test
  multiplexer, which the tree builder does not balance.
* Power recovery by sizing found nothing that held (``runs/lowpower_power.rst``).
