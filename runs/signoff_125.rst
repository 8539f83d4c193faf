Sign-off of the 125 MHz grade
=============================

Release 1.2 is not signed off. Its clean-checkout runs (``make signoff-125``, ``make handoff-125`` and the
release run) were started from a clone of commit 3a1b180 and stopped before the layout had finished, because the
session's time ran out, so no clean-checkout verdict exists for the grade. What was run is listed here.

Development run
---------------

``signoff run signoff/vpg_chip_125.toml --record --only`` every check but ``drc``, ``lvs``, ``frozen``,
``rebuilt``, ``levels`` and ``faults``, on the routed grade of commit 6870245 in the development build (the
layout that commit 3a1b180 rebuilds, since the flow is deterministic), ended in SIGNOFF PARTIAL with 24 checks
passing and three open on their pending rows:

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  coverage     4 of 4 items passed
    PASS  clocks       21 of 21 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    OPEN  routing      5 of 6 items passed
    SIGNOFF PARTIAL vpg_chip_125 (not signed off): 24 passed; open: routing, power, ir; not applicable: record;
    not run: frozen, drc, lvs, rebuilt, levels, faults

Its figures: setup slack +0.085 ns and hold slack +0.017 ns over every mode and corner at 8.000 ns, 28,042 cells
after synthesis, cell area 1,005,450 um2 and 4.18 m of wire. The run recorded the grade's rows in
``runs/signoff.csv``.

An earlier run of the same kind, before the RTL patch and the fanout fix, failed on setup (-0.062 ns into a BIST
compare register, where the flow read -0.077 ns) and on one clock leaf with a fanout of 9, which the early macro
tap had loaded. Both were fixed (``runs/grade125_trial.rst``).

Open items
----------

* ``routing:top_layer``, the same fault of the check as in releases 1.0 and 1.1: the 80 chip ports are bond pads
  on TopMetal2. ``make check-wiring`` stands in.
* ``power:run`` and ``ir:run``. The locked limits name the heaviest load as the bench run ``test=mbist``, and an
  including configuration cannot override it. The grade's bench is the locked bench, which reads
  ``tests/cases/NAME.hex`` for ``+test=NAME``, so its parallel-BIST run is ``test=mbist_125``, and a run named
  ``test=mbist`` would play the 8.51 ns case. This is a limit that does not fit the grade, not a fault of the
  design. ``make checks`` stands in, on the grade's own ``mbist_125`` run.
* DRC, LVS and the deck checks were not run on the grade's GDS in this session.

Own checks
----------

On the development layout of 6870245, each run by ``make grade-own-CHECK`` or by its own target, every one
passed (``check-clock-bad`` was not run on the grade):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clock``
     - PASS in every mode and corner, skew 0.414 ns and insertion 2.205 ns (``clk``, func, slow)
   * - ``checks``
     - idle standard cells 6.6% of full load, one port 28.3% of full-load core power (SRAMs an estimate),
       memory enables pass in every run, full load drops less than parallel BIST, parallel BIST at 1.25 times
       its power (97.96 mW with the SRAMs) within 2% on VDD and VSS, the margin check fails on its three bad
       inputs, 97.7% of 10,333 flip-flops behind clock gates, utilization 54.8%
   * - ``bist-sim``
     - ``+test=mbist_125`` at 8.000 ns on the final netlist, BENCH PASS, BIST 44,301 ns
   * - ``bist-fault``
     - 5 passed, 0 failed (the fault bench keeps its 8.51 ns clock, which in zero-delay simulation sets only the
       ratio to the SPI clock)
   * - ``scan-sim``
     - SCAN PASS through all four chains (2,583, 2,583, 2,583 and 2,584 registers)
   * - ``xcheck``
     - XCHECK PASS on the grade's RTL (its clock is 8.51 ns, as above)
   * - ``check-floorplan``, ``check-wiring``, ``check-wiring-bad``
     - 19 passed; 2 passed; the moved port fails as it must
   * - ``check-125-cases``, ``check-125-claims-bad``
     - every case equals the generator's at both periods; the bad input stops the generator
