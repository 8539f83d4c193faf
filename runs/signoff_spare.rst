Sign-off of release 1.4
=======================

Release 1.4 comes from commit 4ec8ec7, the base with the clock skew trim (``runs/clock_trim.rst``) and the
revision on it. Two fresh clones of 4ec8ec7 beside the locked limits, each with an empty build folder and four
threads a step, ran the base and the revision side by side:

* ``make signoff-spare``, then ``signoff run signoff/vpg_chip_spare.toml --release --out
  build/signoff/vpg_chip_spare_release`` (started once the first run's report was written) and ``make
  handoff-spare``;
* ``make signoff-metal``, which rebuilds the base and compares it with its recorded digests first, then
  ``signoff run signoff/vpg_chip_metal.toml --release --out build/signoff/vpg_chip_metal_release`` and ``make
  handoff-metal``.

A third clone, of a6176e3, ran ``make check-release-layouts check-release-layouts-bad``; 4ec8ec7 differs from
a6176e3 only in files under ``runs/`` (``git diff --stat a6176e3 4ec8ec7``), none of which the layouts read but
the digests' file, which is unchanged.

Earlier candidates:

* 628f71e, the first base without the trim: both chips ended in SIGNOFF OPEN on the routing row alone, with the
  clock skew (0.586 ns) and insertion (2.422 ns) over 1.3's figures. Its runs are kept below, under "The first
  candidate".
* a6176e3, the trimmed base before its sign-off record: the clean ``make signoff-spare`` ended in ``SIGNOFF FAIL
  vpg_chip_spare (not signed off): 28 passed; failed: record; open: routing``, since sign-off's record check held
  the count of excepted endpoints (1,556) to the first base's 1,552 (``fail excepted_endpoints: 1556, recorded as
  1552``). The trimmed base's record rows were then taken from its development build (``runs/signoff.csv``), and
  the revision's run and the release runs of that clone were stopped. Its own checks of the base all passed (the
  same as below), and ``make handoff-spare`` wrote every view.

The base: make signoff-spare
----------------------------

.. code-block:: text

    OPEN  routing      5 of 6 items passed, 675 s
    PASS  drc          3 of 3 items passed, 1927 s
    PASS  lvs          22 of 22 items passed, 2056 s
    SIGNOFF OPEN vpg_chip_spare (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    Power compare: PASS standard cells at full load, 102.4% of 1.3, at most 103%
    Power compare: PASS idle against full load, standard cells at 8.0%, at most 15%
    Power compare: PASS one port against full load, core power with the SRAMs (estimate) at 28.6%, at most 40%
    slow_1p08V_125C setup, slack_slow.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 995 drivers unannotated
    fast_1p32V_m40C hold, slack_fast.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 995 drivers unannotated
    Clock check: PASS in every mode and corner
    Clock check on the unbalanced tree: FAIL, as it must
    PASS scan chains: lengths [2581, 2582, 2582, 2582], every scan register chained
    IR margin: PASS, mbist at 1.25 times its power: VDD and VSS within 2.0% of 1.2 V
    Clock gating: PASS 96.3% of the flip-flops behind clock gates, at least 90%
    12 passed, 0 failed

Sign-off passed 29 checks with the lock: bench, coverage (100% of lines, 99.66% of branches), mutants (27 of 30
and 16 of 20), gate-level simulation, size, equivalence of the base with the 1.1 RTL, the RTL compare, structure,
crossings, slack, clocks, electrical, power, drop, antennas, DRC (with density) and LVS, goals and the record. The
one open row is ``routing:top_layer``, the tool row that the releases share. All 12 of the project's own checks
passed. ``make handoff-spare`` wrote every view into ``build/spare/handoff/``: GDS, LEF, netlist, Liberty and SPEF
at the slow, typical and fast corners, the constraints of each mode and the power reports of the idle, one-port and
full-load runs.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (``runs/signoff_lowpower.rst``)
     - first base (628f71e)
     - 1.4 base
   * - setup slack, every mode, slow
     - +0.296 ns
     - +0.375 ns
     - +0.333 ns (bank 2's read into its BIST compare)
   * - hold slack, every mode and corner
     - +0.049 ns
     - +0.087 ns
     - +0.072 ns (bank 6's write data into its SRAM, fast)
   * - shift setup (the ``spi_miso`` output) and hold
     - +0.939 and +0.049 ns
     - not recorded
     - +0.468 and +0.072 ns
   * - power at parallel BIST, typical
     - 67.3 mW
     - 67.7 mW
     - 67.8 mW (leakage 0.055 mW)
   * - static drop at parallel BIST
     - 0.39%
     - 0.44%
     - 0.47%
   * - standard cells at full load, against 1.3 in one run set
     -
     - 15.17 mW, 102.2%
     - 15.20 mW, 102.4% (limit 103%)
   * - clock skew and insertion, slow, every mode (``make check-clock``)
     - 0.479 ns (shift 0.575 ns) and 2.406 ns
     - 0.586 and 2.422 ns
     - 0.402 and 2.371 ns

The revision: make signoff-metal
--------------------------------

.. code-block:: text

    Base layout: the rebuilt base equals its recorded digests
    OPEN  routing      5 of 6 items passed, 867 s
    PASS  drc          3 of 3 items passed, 1905 s
    PASS  lvs          22 of 22 items passed, 1971 s
    SIGNOFF OPEN vpg_chip_metal (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
    Base layout: the moved component changes the base's DEF digest, as it must
    Mask changes: PASS, 10 layers changed, all of them allowed
    Mask changes bad: PASS, the compare fails a cell moved by one site
    Nets: PASS id_read_n is _17648_, proved
    Nets: PASS idle is _03837_, proved
    Nets: PASS register_space is _03832_, proved
    Nets: FAIL idle names _03836_, which is not proved to carry it        (the bad input, as it must)
    slow_1p08V_125C setup, slack_slow.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 977 drivers unannotated
    fast_1p32V_m40C hold, slack_fast.tsv: 200 of sign-off's 200 worst endpoints within 50 ps, 0 missing in the flow, 977 drivers unannotated
    Clock check: PASS in every mode and corner
    Clock check on the unbalanced tree: FAIL, as it must
    XCHECK PASS
    SCAN PASS
    Power: PASS idle standard cells at 8.1% of full load, at most 15%
    Power: PASS one port at 28.7% of full-load core power with the SRAMs (estimate), at most 40%
    IR margin: PASS, mbist at 1.25 times its power: VDD and VSS within 2.0% of 1.2 V
    Clock gating: PASS 96.3% of the flip-flops behind clock gates, at least 90%
    15 passed, 0 failed

``make signoff-metal`` first rebuilt the base equal to its recorded digests (design review M4). Sign-off passed 30
checks: the revision's bench, coverage (100% and 99.66%), mutants (27 of 30 and 16 of 20), equivalence with the
patched RTL, the RTL compare, gate-level simulation, frozen against the base (base layers, pins, pin order,
outline, and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged), the goals (0 cells added,
removed, resized and moved, 60 nets rerouted against 130), slack (setup +0.333 ns, hold +0.072 ns), power
(67.8 mW), drop (0.47%), DRC (with density) and LVS. The one open row is ``routing:top_layer``. All 15 own checks
passed; the mask change list holds Metal1 to Metal4 and Via1 to Via3 alone:

.. code-block:: text

    Changed Metal1.drawing 8/0: 243 shapes (121 only in the base, 122 only in the revision)
    Changed Metal2.drawing 10/0: 958 shapes (372 only in the base, 586 only in the revision)
    Changed Metal2.filler 10/22: 636 shapes (303 only in the base, 333 only in the revision)
    Changed Via1.drawing 19/0: 114 shapes (45 only in the base, 69 only in the revision)
    Changed Via2.drawing 29/0: 403 shapes (132 only in the base, 271 only in the revision)
    Changed Metal3.drawing 30/0: 1446 shapes (383 only in the base, 1063 only in the revision)
    Changed Metal3.filler 30/22: 532 shapes (291 only in the base, 241 only in the revision)
    Changed Via3.drawing 49/0: 341 shapes (44 only in the base, 297 only in the revision)
    Changed Metal4.drawing 50/0: 620 shapes (83 only in the base, 537 only in the revision)
    Changed Metal4.filler 50/22: 2931 shapes (1679 only in the base, 1252 only in the revision)
    Mask changes: PASS, 10 layers changed, all of them allowed

Release runs
------------

Each configuration's ``--release`` run had its own ``--out``. A release allows nothing open, so both fail on the
``routing:top_layer`` row:

.. code-block:: text

    SIGNOFF FAIL vpg_chip_spare (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL vpg_chip_metal (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

``make handoff-metal`` wrote every view into ``build/metal/handoff/``, the same as the base's with the mask change
list (``mask_changes.txt``).

The tool row
------------

``routing:top_layer`` reports the chip's 80 signal ports as nets above Metal5: each port's only shape is its 70 um
bond pad on TopMetal2, as in every release. It was tried again with signoff 1.6d on both 1.4 chips, the first and
the trimmed base, with the same result, and ``make check-wiring`` stands in (both chips pass it, and its bad input
fails).

Releases 1.0 to 1.3
-------------------

Their targets ran on fresh clones beside the locked limits, each in an empty build folder:

.. list-table::
   :header-rows: 1

   * - target
     - clean checkout of d8bfa93 (before the trim)
     - clean checkout of a6176e3 (the trim's flow)
   * - ``make signoff`` (1.0)
     - SIGNOFF OPEN, 29 passed, routing open; 10 own checks passed
     - SIGNOFF OPEN, 29 passed, routing open; 10 own checks passed
   * - ``make signoff-eco`` (1.1)
     - SIGNOFF OPEN, 30 passed, routing open; 11 own checks passed
     - SIGNOFF OPEN, 30 passed, routing open; 11 own checks passed (the second run; the first lost its sign-off
       to the memory limit)
   * - ``make signoff-125`` (1.2)
     - SIGNOFF OPEN, 29 passed, routing open; 15 own checks passed
     - SIGNOFF OPEN, 29 passed, routing open; 15 own checks passed
   * - ``make signoff-lowpower`` (1.3)
     - SIGNOFF OPEN, 29 passed, routing open; 13 own checks passed
     - SIGNOFF OPEN, 29 passed, routing open; 13 own checks passed

Each ends as recorded. The first ``make signoff-eco`` at d8bfa93 lost its sign-off to the
machine's memory limit, with three sign-off runs side by side; its second run in the same clone gave the row
above. The runs on a6176e3 shared the machine with the release runs, with their memory score set so that they,
not the release runs, would stop at the limit, which the first ``make signoff-eco`` there did. ``make
check-release-layouts`` on a6176e3 rebuilt all four released chips equal to their digests
(``runs/release_layouts.rst``).

The first candidate: 628f71e
----------------------------

Two fresh clones of 52b807a ran the first base and its revision as above; 628f71e differs from 52b807a only in the
records and in the make rule of ``signoff-metal``, changed there to synthesize the revision's RTL first. The
revision's clone was moved to 628f71e and ran ``make signoff-metal`` again in the same build folder. A third clone,
of 3dd5281, ran ``make check-release-layouts check-release-layouts-bad`` (``runs/release_layouts.rst``). CI
(``.ci/run`` with an empty HOME) passed on 52b807a with 14 steps. That base missed 1.3's clock skew and insertion;
the trim of 4ec8ec7 replaced it.

The first candidate's base
~~~~~~~~~~~~~~~~~~~~~~~~~~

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

The first candidate's revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

The first candidate's release runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each configuration's ``--release`` run had its own ``--out``. A release allows nothing open, so both fail on the
``routing:top_layer`` row:

.. code-block:: text

    SIGNOFF FAIL vpg_chip_spare (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL vpg_chip_metal (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

The revision's first release run at 628f71e stopped at once with ``SIGNOFF ERROR``: its ``--out`` still held files
of the stopped run at 52b807a. It ran again into a new folder.

