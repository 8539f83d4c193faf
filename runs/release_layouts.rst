Release layouts before the 125 MHz grade
========================================

The 125 MHz grade shares the flow scripts, make and constraints with releases 1.0 and 1.1, so the digests of
both released layouts were taken from a clean build before the grade's first change. A later change to a shared file is kept only
if both layouts still give the same digests.

The build was a fresh clone of commit 2a80eee with an empty build folder, running ``make gds eco-gds`` at four threads
(about 30 minutes). ``flow/layout_digest.py`` takes the SHA-256 of each final DEF as it stands. A GDS carries the time
it was written in its library and cell headers, so for the GDS the digest is taken over every record with those dates
cleared. Two clean builds of the 1.0 and 1.1 GDS, written at different times from commit 5ee5f9f and from 2a80eee,
gave the same digests.

.. list-table::
   :header-rows: 1

   * - release
     - view
     - SHA-256
   * - 1.0
     - 6_final.def
     - ed71d762e4b14d95424ad3fcf5f39a4af8ca490254c7175c76213b35778147e0
   * - 1.0
     - vpg_chip.gds, dates cleared
     - b4f7a35004ab36e09c8f7627beac9e65a19f88aaa433f87cbbab6e1328d6a71f
   * - 1.1
     - 6_final.def
     - 074e7604efe05daa117582e5c1426d93c1e3bb47f82ed016782b5d64b7e06175
   * - 1.1
     - vpg_chip.gds, dates cleared
     - a3ee771c7bda0d15492147cbc351fee8a895ce8bf5ef317c9e09fe8f01a9c500

The DEF digests equal those of the release 1.1 clean-checkout build of 5ee5f9f. The raw GDS files differ between
builds (for 1.0, 681e41cd... here against a681d354... there) only by those dates.

``make check-release-layouts`` rebuilds both layouts and compares them with ``runs/release_layouts.sha256``.
``make check-release-layouts-bad`` moves one placed cell of the 1.0 DEF by one site and must see the DEF digest change,
which it did on this build (``moved ANTENNA_1 by 480 database units``).

The compare after the grade's last change is recorded below.

After the grade
---------------

A fresh clone of commit 5d59345, which holds the grade's changes to the shared SDC (``core_period``), flow
scripts (the grade's settings, off unless given), make rules and sign-off configurations (the release modes
moved to ``vpg_chip.modes.toml``), ran ``make signoff``, ``make signoff-eco`` and then ``make
check-release-layouts check-release-layouts-bad`` in one empty build folder:

.. code-block:: text

    SIGNOFF OPEN vpg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    10 passed, 0 failed
    SIGNOFF OPEN vpg_chip_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
    11 passed, 0 failed
    Release layouts: 1.0 and 1.1 equal their recorded digests
    Release layouts: the moved component changes the 1.0 DEF digest, as it must

Both releases end as recorded for 1.1 (``runs/signoff_eco.rst``), with their record checks passing.

Release 1.2
-----------

Commit 7bfdeb7, release 1.2, holds every later change to shared files: ``flow/cts.tcl`` (the grade's early tap
and pin drivers), ``flow/route_repair.tcl`` (where the grade's hold delay goes at a pad driver), the make rules
and the clock check's bad input (``tests/cases/clock_unbalanced.tcl``). Each change to a flow script acts only
under a grade setting, which the releases leave off. A fresh clone of 7bfdeb7 beside the locked limits ran
``make check-release-layouts check-release-layouts-bad``, then ``make signoff`` and ``make signoff-eco``, in
one empty build folder:

.. code-block:: text

    Release layouts: 1.0 and 1.1 equal their recorded digests
    Release layouts: the moved component changes the 1.0 DEF digest, as it must
    SIGNOFF OPEN vpg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    10 passed, 0 failed
    SIGNOFF OPEN vpg_chip_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
    11 passed, 0 failed

Both releases end as recorded, each with its record check passing: 1.0 with setup +0.142 ns and hold
+0.015 ns, 73.4 mW and a drop of 0.43%; 1.1 with setup +0.173 ns and hold +0.039 ns, 274 cells added and 961
nets rerouted, 73.4 mW and 0.43%.

Before the low-power build
--------------------------

Release 1.3 shares the flow scripts, make and constraints with the three releases, so the digests of the 1.2
chip joined the record before the low-power build's first change. They were taken from the clean build of the
release commit 7bfdeb7 (a fresh clone beside the locked limits, empty build folder) that ran ``make
signoff-125`` and ``make handoff-125`` for release 1.2 (``runs/signoff_125.rst``):

.. list-table::
   :header-rows: 1

   * - release
     - view
     - SHA-256
   * - 1.2
     - 6_final.def
     - 4adda83351e2b15d78bc6b69cacaa7db138628d6b7f5865b691e7f8475b81237
   * - 1.2
     - vpg_chip.gds, dates cleared
     - c23ad5444a3813f329e83b5d825c4d5b4e037cf526b9e7ff7c28123d3e450f09

``make check-release-layouts`` now also rebuilds the 1.2 chip (``make grade-gds``) and compares all six
digests. Its run after the low-power build's last change is recorded below.

After the low-power build
-------------------------

Commit 7d9af8a holds the low-power build's last change to files that the three releases read: the flow scripts
(``flow/setup.tcl``, ``floorplan.tcl``, ``cts.tcl``, ``route_repair.tcl``, ``signoff_rc.tcl``), the layout hooks
and the route repair rule. Each new step acts only under a setting that the releases leave off. Between 7d9af8a and
the release commit 9310d4d only new files and new make rules were added (``git diff --stat`` lists additions
alone, in the Makefile, ``checks/``, ``lowpower/`` and ``runs/``). A fresh clone of 7d9af8a beside the locked limits
ran ``make signoff``, ``make signoff-eco``, ``make signoff-125`` and then ``make check-release-layouts
check-release-layouts-bad`` in one empty build folder:

.. code-block:: text

    SIGNOFF OPEN vpg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    10 passed, 0 failed
    SIGNOFF OPEN vpg_chip_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
    11 passed, 0 failed
    SIGNOFF OPEN vpg_chip_125 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    15 passed, 0 failed
    Release layouts: 1.0, 1.1 and 1.2 equal their recorded digests
    Release layouts: the moved component changes the 1.0 DEF digest, as it must

All three releases end as recorded, each with its record check passing. The development build of the release
commit also rebuilt the 1.0 and 1.1 final DEF equal to their digests.

Before the spare-cell base
--------------------------

Release 1.4's base shares the flow scripts, make and the 1.3 settings with the four releases, so the digests of
the 1.3 chip joined the record before the base's first change. They were taken from the clean build of the
release commit 9310d4d (a fresh clone beside the locked limits, empty build folder) that ran ``make
signoff-lowpower`` and ``make handoff-lowpower`` for release 1.3 (``runs/signoff_lowpower.rst``). The
development build of 9310d4d gave the same two digests.

.. list-table::
   :header-rows: 1

   * - release
     - view
     - SHA-256
   * - 1.3
     - 6_final.def
     - 37704db21a083f664b309e794e40c9c73aa46d6ca36730f51fcb6f519190da7f
   * - 1.3
     - vpg_chip.gds, dates cleared
     - 3072b33538dfcd15d5bd4a1781eb85a046ad916048bf9cf9d77f5d9e24b7ea13

``make check-release-layouts`` now also rebuilds the 1.3 chip (``make lowpower-gds``) and compares all eight
digests.

Release 1.4's base
------------------

The base's final DEF and GDS joined the record at its sign-off, so that ``make signoff-metal`` proves the revision
against the base that was signed off and not against a rebuilt one (design review M4). ``make check-spare-layout``
rebuilds the base and compares both digests, and ``make signoff-metal`` runs it first. ``make
check-spare-layout-bad`` moves one component of the base's DEF by a site and must see the digest change. ``make
check-release-layouts`` now compares all five layouts.

.. list-table::
   :header-rows: 1

   * - release
     - view
     - SHA-256
   * - 1.4 base
     - 6_final.def
     - 8754230eda2d8bce83f944c4e92da15384f7b0167b3fcfb32ad9e2cf36406a4f
   * - 1.4 base
     - vpg_chip.gds, dates cleared
     - 26a297dcb8675030203c9fcb7d27084727dcd53e3b1506bdfd4ea3e93d1ab762

Both were taken from the development build at four threads a step, whose base scripts and settings are those of
628f71e. That base missed 1.3's clock figures, and the skew trim (``runs/clock_trim.rst``) changed it, so its
digests gave way to the trimmed base's before that base's sign-off, from the development build of 12f5c09 (commit
a6176e3):

.. list-table::
   :header-rows: 1

   * - release
     - view
     - SHA-256
   * - 1.4 base, trimmed
     - 6_final.def
     - 6a3dc461a728a5482e80fcbb8910681008ba82dd209d3d122f3cc6844da0d1b9
   * - 1.4 base, trimmed
     - vpg_chip.gds, dates cleared
     - e697f9115f740102ff9740035c3da014345205677bf1e6b1792cb4b58e138e72

After release 1.4's base and revision
-------------------------------------

Commit 3dd5281 holds every change of release 1.4 to files that the earlier releases read: ``flow/setup.tcl``,
``floorplan.tcl``, ``scan_stitch.tcl``, ``cts.tcl``, ``shift_hold.tcl``, ``route_repair.tcl``, ``picture.tcl``,
the new ``spares.tcl``, ``spare_access.tcl`` and ``metal_ports.tcl``, the synthesis script and the make rules. Each
new step acts only under a setting of the base's. Later commits changed only checks, records and make rules of the
1.4 targets. A fresh clone of 3dd5281 beside the locked limits ran ``make check-release-layouts
check-release-layouts-bad`` in one empty build folder, which rebuilt all five chips from synthesis:

.. code-block:: text

    Release layouts: 1.0, 1.1, 1.2, 1.3 and the 1.4 base equal their recorded digests
    Release layouts: the moved component changes the 1.0 DEF digest, as it must

So the first base's digests, taken from the development build, were those of a clean build too.

After the clock skew trim
-------------------------

Commit a6176e3 holds the trim's changes to files that the earlier releases read: ``flow/settings.tcl`` (new
settings, the trim off), ``cts.tcl`` (the macro list taken before the macro moves, and the removal of tree buffers
without loads, which acts only under the base's macro steps), ``route_repair.tcl`` (the trim, only under
``clock_trim_skew``), ``eco_route.tcl`` (an option for jumpers alone, off by default) and the route repair rule's
inputs. The release commit 4ec8ec7 changes only records after it. A fresh clone of a6176e3 beside the locked
limits ran ``make check-release-layouts check-release-layouts-bad`` in one empty build folder:

.. code-block:: text

    Release layouts: 1.0, 1.1, 1.2, 1.3 and the 1.4 base equal their recorded digests
    Release layouts: the moved component changes the 1.0 DEF digest, as it must

So the trim leaves the four released layouts as they were, and the trimmed base's digests, taken from the
development build, are those of a clean build too.

Clean checkouts of d8bfa93 (before the trim) ran ``make signoff``, ``signoff-eco``, ``signoff-125`` and
``signoff-lowpower``, and clean checkouts of a6176e3 ran them again (``runs/signoff_spare.rst``).
