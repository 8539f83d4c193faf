Sign-off of release 1.4
=======================

Release 1.4 comes from commit 628f71e. Two fresh clones of 52b807a beside the locked limits, each with an empty
build folder and four threads a step, ran the base and the revision side by side:

* ``make signoff-spare``, then ``signoff run signoff/vpg_chip_spare.toml --release --out
  build/signoff/vpg_chip_spare_release`` (started once the first run's report was written) and ``make
  handoff-spare``;
* ``make signoff-metal``, which rebuilds the base and compares it with its recorded digests first, then
  ``signoff run signoff/vpg_chip_metal.toml --release --out build/signoff/vpg_chip_metal_release`` and ``make
  handoff-metal``.

A third clone, of 3dd5281 (the same layout scripts), ran ``make check-release-layouts check-release-layouts-bad``.
CI (``.ci/run`` with an empty HOME) passed on 52b807a with 14 steps.

The base's run is the release's: 628f71e differs from 52b807a only in the records and in the make rule of
``signoff-metal``, which now synthesizes the revision's RTL first. The revision's first run stopped there (below),
so its clone was moved to 628f71e and ran ``make signoff-metal`` again in the same build folder, where make's
content stamps rebuilt what had changed.

The base: make signoff-spare
----------------------------

.. code-block:: text

    OPEN  routing      5 of 6 items passed, 585 s
    SIGNOFF OPEN vpg_chip_spare (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    Power compare: PASS standard cells at full load, 102.2% of 1.3, at most 103%
    Power compare: PASS idle against full load, standard cells at 8.0%, at most 15%
    Power compare: PASS one port against full load, core power with the SRAMs (estimate) at 28.6%, at most 40%
    slow_1p08V_125C setup, slack_slow.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 998 drivers unannotated
    fast_1p32V_m40C hold, slack_fast.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 998 drivers unannotated
    Clock check: PASS in every mode and corner
    PASS scan chains: lengths [2581, 2582, 2582, 2582], every scan register chained
    IR margin: PASS, mbist at 1.25 times its power: VDD and VSS within 2.0% of 1.2 V
    Clock gating: PASS 96.3% of the flip-flops behind clock gates, at least 90%
    12 passed, 0 failed

Sign-off passed 29 checks with the lock: bench, coverage (100% of lines, 99.66% of branches), mutants (27 of 30
and 16 of 20), gate-level simulation, size, equivalence of the base with the 1.1 RTL, the RTL compare, structure,
crossings, slack, clocks, electrical, power, drop, antennas, DRC (591 rules with density, 0 findings) and LVS, goals
and the record. Equivalence, structure and LVS took the 913 spares and 301 tie cells as built. The one open row is
``routing:top_layer``, the tool row that the releases share. All 12 of the project's own checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (``runs/signoff_lowpower.rst``)
     - 1.4 base
   * - setup slack, every mode, slow
     - +0.296 ns
     - +0.375 ns (BIST compare of bank 5)
   * - hold slack, every mode and corner
     - +0.049 ns
     - +0.087 ns (port 0's sequencer write data into its SRAM, fast)
   * - power at parallel BIST, typical
     - 67.3 mW
     - 67.7 mW (leakage 0.055 mW)
   * - static drop at parallel BIST
     - 0.39%
     - 0.44%
   * - standard cells at full load, against 1.3 in one run set
     -
     - 15.17 mW, 102.2% (limit 103%)
   * - flops behind clock gates
     - 97.7%
     - 96.3% (the 148 spare flops have no gate)

The release run, ``signoff run signoff/vpg_chip_spare.toml --release``, passed the same 29 checks and ended in
``SIGNOFF FAIL vpg_chip_spare (not signed off): 29 passed; failed: routing``, since a release allows nothing
open. ``make handoff-spare`` wrote every view into ``build/spare/handoff/``: GDS, LEF, netlist, Liberty and SPEF
at the slow, typical and fast corners, the constraints of each mode and the power reports of the idle, one-port
and full-load runs.

The revision: make signoff-metal
--------------------------------

The first run, at 52b807a, rebuilt the base equal to its digests and built the revision, but sign-off's size,
equivalence and gate-level checks found no ``build/metal/synth/vpg_chip.v``, since the make rule did not
synthesize the revision's RTL (SIGNOFF FAIL, 26 passed, failed: gatesim, size, equiv and record). After the
rule's fix, the run at 628f71e gave:

.. code-block:: text

    Base layout: the rebuilt base equals its recorded digests
    OPEN  routing      5 of 6 items passed, 592 s
    SIGNOFF OPEN vpg_chip_metal (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
    Base layout: the moved component changes the base's DEF digest, as it must
    Mask changes: PASS, 10 layers changed, all of them allowed
    Mask changes: FAIL, instances added, removed or moved in vpg_chip        (the moved-cell copy, as it must)
    Nets: PASS id_read_n is _17648_, proved
    Nets: PASS idle is _03837_, proved
    Nets: PASS register_space is _03832_, proved
    slow_1p08V_125C setup, slack_slow.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 980 drivers unannotated
    fast_1p32V_m40C hold, slack_fast.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 980 drivers unannotated
    Clock check: PASS in every mode and corner
    XCHECK PASS
    SCAN PASS
    IR margin: PASS, mbist at 1.25 times its power: VDD and VSS within 2.0% of 1.2 V
    Clock gating: PASS 96.3% of the flip-flops behind clock gates, at least 90%
    15 passed, 0 failed

Sign-off passed 30 checks: the revision's bench (16 runs), coverage (100% and 99.66%), mutants (27 of 30 and 16 of
20), equivalence with the patched RTL synthesized as for 1.1 (10,328 registers' next states), the RTL compare,
gate-level simulation, frozen against the base (base layers, pins, pin order, outline, and Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2 unchanged), the goals (0 cells added, removed, resized and moved, 60 nets
rerouted against 130), slack (setup +0.368 ns, hold +0.087 ns), power (67.7 mW), drop (0.44%), DRC (591 rules with
density, 0 findings) and LVS. The one open row is ``routing:top_layer``. All 15 own checks passed, among them the
mask change list, which holds Metal1 to Metal4 and Via1 to Via3 alone.

``make handoff-metal`` wrote every view into ``build/metal/handoff/``, with the mask change list.

Release runs
------------

Each configuration's ``--release`` run had its own ``--out``. A release allows nothing open, so both fail on the
``routing:top_layer`` row:

.. code-block:: text

    SIGNOFF FAIL vpg_chip_spare (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL vpg_chip_metal (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

The revision's first release run at 628f71e stopped at once with ``SIGNOFF ERROR``: its ``--out`` still held files
of the stopped run at 52b807a. It ran again into a new folder.

The tool row
------------

``routing:top_layer`` reports the chip's 80 signal ports as nets above Metal5: each port's only shape is its 70 um
bond pad on TopMetal2, as in every release. It was tried again with signoff 1.6d on both 1.4 chips with the same
result, and ``make check-wiring`` stands in (both chips pass it, and its bad input fails).

Not run
-------

``make signoff``, ``signoff-eco``, ``signoff-125`` and ``signoff-lowpower`` were not run again in this release. Their
chips rebuilt byte for byte equal to the released ones (``runs/release_layouts.rst``).
