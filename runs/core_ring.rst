Release 1.8: the core ring's TopMetal2 space and the layouts with the wider ring
==============================================================================

The rule
--------

The kit's layout rules ask 5.0 um of space beside a TopMetal2 line wider than 5.0 um where the two run side by
side for more than 50 um (SG13G2 layout rules, section 5.25 TopMetal2, the recommended rule TM2.bR; inductor
regions are left out). The core ring is two 10 um lines, VDD outside and VSS inside, on TopMetal1 up the west and
east sides and on TopMetal2 along the south and north sides. They stood 3.0 um apart (``core_ring_spacing`` in
``flow/settings.tcl``), so each TopMetal2 side broke the rule over the inner line's length of about 2,050 um.

Sign-off's DRC runs the kit's deck with its recommended rules, TM2.bR among them, and passed release 1.8's first
layouts. The rule is now also held by the project's own deck, ``checks/wide_metal_space.drc``,
which sign-off's DRC runs with the kit's deck on every part (``[decks] own`` in
``signoff/vpg_chip.common.toml``, items ``own/wide_metal_space/TM2.bR``) and ``make check-wide-space`` runs on a
part's GDS among its own checks (``make r15-check-wide-space``, ``make r15g-check-wide-space``). The deck keeps
the parts of the merged TopMetal2 wider than 5.0 um, takes every pair of facing edges under 5.0 um apart with a
projection over 50 um, and marks each such gap that runs beside a wide part for more than 50 um.
``checks/drc_markers.py`` reads its report and fails on a missing report, a report without the rule and any
marker.

.. list-table::
   :header-rows: 1

   * - input
     - deck
     - markers
   * - the 117.5 MHz part's GDS built at 346bb52 (ring lines 3.0 um apart)
     - ``checks/wide_metal_space.drc``, 19 s
     - 2: (1375.92, 348.38) and (1375.92, 2403.46) in ``vpg_chip``, the middle of the gap on the south and north
       sides
   * - the same GDS
     - the kit's deck, table ``topmetal2`` with its recommended rules (``run_drc.py --table=topmetal2``), 168 s
     - none
   * - two 10 um TopMetal2 lines 3.0 um apart over 100 um, alone in a cell
     - the kit's deck, table ``topmetal2``
     - none
   * - a 10 um line beside a 4 um line, 3.0 um apart over 100 um
     - the kit's deck, table ``topmetal2``
     - 1
   * - the five line pairs of ``tests/cases/wide_metal_space.py`` (``make check-wide-space-bad``)
     - ``checks/wide_metal_space.drc``
     - 2, the two pairs that break the rule (10 um lines 3.0 um apart over 2,000 um, and a 10 um line 3.0 um
       from a 4 um one over 100 um); none on the 10 um pair 5.0 um apart, on a run of 40 um and on two 4 um lines

The kit's deck measures TopMetal2 against its own wide parts, and on these inputs it marked a wide line beside a
narrow one but not two wide lines facing each other, which is the ring's case; its log shows TM2.bR executed in
each of these runs and in sign-off's DRC. The project's deck is written from the rule's text; ``make
check-wide-space-bad`` joins CI.

The change
----------

Release 1.8's parts set ``core_ring_spacing`` to 5.0 um in their own settings (``r15/settings.tcl``,
``r15/125/settings.tcl``). The base settings keep 3.0 um, since the chips of releases 1.0 to 1.7 were released so
and their final DEF and GDS are held to recorded digests (``make check-release-layouts``, and the base under the
1.4 metal revision); their GDS keep the rule broken, a known issue. The 5.0 um stood in the base settings for the
layouts of 8d58e34, whose effective settings the parts' own settings give again. On the south side the ring's TopMetal2 lines now lie at y = 334.88 to 344.88 um
(VDD) and 349.88 to 359.88 um (VSS); before, VDD lay at 336.88 to 346.88 um. The ring still fits the 40 um
between core and pads (3 um offset, two 10 um lines and 5 um between them).

The layouts with the wider ring
-------------------------------

With the ring change the placement of both parts came out different from the same netlists, and both were
routed and repaired afresh: the tree stage's setup on the 117.5 MHz part read +0.183 ns against +0.223 ns on the
build of 346bb52. Sign-off's slack and electrical checks on the first layouts,
with release 1.8's route ECOs:

.. list-table::
   :header-rows: 1

   * - part
     - sign-off's slack and electrical checks, ring lines 5.0 um apart
     - route ECO added
   * - 117.5 MHz
     - ``spi_miso`` 0.010 ns late in shift behind a buf_8 pad driver (the falling-edge SPI registers at 3.35 ns
       in shift, 3.01 ns before); nine SCE pins at up to 2.71 ns of slew behind one scan enable buf_1, against
       2.507 ns
     - the pad's drivers take a buf_16, ``max_cap2611`` a buf_4
   * - 125 MHz
     - the search's settle register 0.086 ns late; ``spi_miso`` 0.022 ns late in shift behind a buf_4; 15 SCE pins
       at up to 2.61 ns behind three scan enable buf_1 cells
     - three cells of size 1 on the settle path take size 4, the pad's drivers a buf_8, the three buffers a buf_4

Each route ECO was tried on a copy of the part's database by running the last repair pass and the finish stage
with the new lists, then sign-off's slack and electrical checks (the 125 MHz part's clocks check too): setup
+0.106 ns and hold +0.025 ns on the 117.5 MHz part, +0.030 ns and +0.032 ns on the 125 MHz part, every
electrical item passing. A first trial on the 125 MHz part without one of the three buffers left three SCE pins at
2.52 ns. The repair passes are deterministic: the part's last pass read the same -0.262 ns before the ECO in the
trial as in the layout.

Sign-off of both parts
----------------------

Both parts were laid out by ``make r15-layout`` and ``make r15g-gds`` at 8d58e34, and signed off with ``signoff
run signoff/vpg_chip_r15.toml --record`` and ``signoff run signoff/vpg_chip_r15_125.toml --record`` at 8d58e34; the
own checks, the bench checks of both parts and the correlation ran on the same builds, and ``make handoff-r15`` and
``make r15g-own-handoff`` wrote the views. With the spacing moved into the parts' settings at f59fd5b, ``make
r15-layout`` and ``make r15g-gds`` rebuilt both parts from the floorplan on, and ``flow/layout_digest.py`` gives
the same final DEF and GDS digests as on the build of 8d58e34, so the figures below hold for f59fd5b too.

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz part
     - 125 MHz part
   * - sign-off
     - SIGNOFF OPEN, 27 checks passed; ``routing`` on its tool row, ``goals`` on the release figure
     - the same
   * - setup; shift (``spi_miso``); hold (sign-off)
     - +0.106 ns; +0.210 ns; +0.025 ns
     - +0.030 ns; +0.403 ns; +0.032 ns
   * - DRC: the kit's deck with density, and ``own/wide_metal_space``
     - 0 markers, the own deck passing
     - 0 markers, the own deck passing
   * - ``make check-wide-space`` on the GDS
     - 0 markers
     - 0 markers
   * - power at parallel BIST, static drop (sign-off)
     - 75.3 mW, 0.48%
     - 89.8 mW, 0.55%
   * - mutants, all and control; coverage, lines and branches
     - 90% and 75%; 99.4% and 98.6%
     - 90% and 80%; 99.6% and 98.3%
   * - clock check, slow: insertion (falling SPI registers in shift), skew
     - 3.286 ns (3.351 ns), 0.536 ns: passes
     - 2.916 ns (3.383 ns), 0.676 ns: fails on skew, the listed miss ``clock_skew_r18_125``
   * - idle, one port, gating; drop at 1.25 times parallel BIST
     - 13.2%, 31.3%, 95.4%; 0.704% on VDD
     - 13.7%, 32.9%, 97.2%; 0.795% on VDD
   * - utilization placed (floorplan check) and at the floorplan (``make checks``), against 60%
     - 63.0% and 61.2%: both fail, the listed miss ``utilization_r17``
     - 64.3% and 62.2%: both fail, the same
   * - flow against sign-off, 200 worst setup and hold endpoints within 50 ps
     - 198 and 200: fails
     - 199 and 200: fails
   * - vector window's smaller side, slow and fast; strobe against its cycle (flow)
     - +0.236 ns (port 2), +0.958 ns; +0.153 ns (port 1)
     - +0.175 ns (port 2), +0.519 ns; +0.023 ns (port 0)
   * - other own checks (clock check on a bad tree, wiring and its bad input, xcheck, scan, BIST and its fault bench,
       memory enables, drop against BIST) and the seven r15 bench checks
     - pass
     - pass; the 125 MHz part's workload compare and its bad input pass

Sign-off's summary lines, 117.5 MHz part, without their times (the 125 MHz part's are the same but for the
name)::

    PASS  slack        57 of 57 items passed
    PASS  electrical   28 of 28 items passed
    PASS  clocks       21 of 21 items passed
    OPEN  routing      5 of 6 items passed
    PASS  drc          4 of 4 items passed
    PASS  lvs          22 of 22 items passed
    OPEN  goals        3 of 4 items passed
            fail bench_max_sync_release_cycles: 5 (at most 4) [open: miss: ...]
    SIGNOFF OPEN vpg_chip_r15 (not signed off): 27 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, faults, record

The drc items of each part: ``own/wide_metal_space`` (1 rules ran), ``gds/wires``, ``gds/cells`` and ``deck``
(591 KLayout rules, density).
