Release 1.2: the 125 MHz grade
==============================

Release 1.2 is a second part of the mardin-pg chip whose core runs at 125 MHz (8.000 ns) with the release 1.1
function. The package, pinout, pad ring, die, macros, register map and firmware are those of 1.1, and so is
everything at the pins and over SPI that ``doc/interface.rst`` gives. It is a new implementation from RTL, not an
ECO. It comes from commit 7bfdeb7.

What the grade is
-----------------

* RTL: ``rtl/`` with ``eco/rtl.patch`` and then ``grade125/rtl.patch``, applied to a copy (``make grade-src``).
  The grade's only RTL change makes BIST compare each bank's read a cycle later from the capture register, with
  the engine's tail one cycle longer (``runs/grade125_bist_compare.rst``).
* Constraints: ``constraints/vpg_chip_125.{func,mbist,shift}.sdc`` set the core period to 8.000 ns and read the
  release's files, whose one-cycle bounds (fail flags, reset, SPI crossings) follow the period. Scan shift keeps
  40 ns.
* Cases: ``tests/cases/*_125.hex``, written by the generator at 8.000 ns (``grade125/model.patch``), with every
  coverage claim checked at both periods (``runs/grade125_cases.rst``). Sign-off's parallel-BIST run is
  ``+test=mbist``, whose case file holds the same words as ``mbist_125.hex``.
* Layout: the 1.0 floorplan and flow with ``grade125/settings.tcl``: extraction and estimates at sign-off's RC
  at each corner (``runs/rc_correlation.rst``); bank macros' clocks taken earlier in their branches; at every
  data and strobe pad a ``buf_8`` beside its register, with the register's other loads behind a ``buf_2``; a
  ``buf_1`` before port 2's strobe driver; and route repair's hold delay, if any, in front of a pad driver
  (``runs/grade125_trial.rst``).
* Sign-off configuration: ``signoff/vpg_chip_125.toml``, which includes the locked limits.

What was signed off
-------------------

From a clean checkout of 7bfdeb7 (``runs/signoff_125.rst``):

* ``make signoff-125``: SIGNOFF OPEN with 29 checks passing and ``routing:top_layer`` open. Bench,
  coverage (100% and 99.66%), mutants (27 of 30 and 16 of 20), gate-level simulation, equivalence, crossings,
  slack in every mode and corner at 8.000 ns (setup +0.208 ns, hold +0.182 ns at slow and +0.074 ns at fast),
  clocks, power (81.9 mW at parallel BIST), drop (0.49%), DRC, LVS and antennas with density on, and the record
  all pass. All 15 of the project's own checks on the grade passed: the case files at both periods and the
  claim check on a bad input, the parallel-BIST case compare and its bad input, the flow-to-sign-off correlation,
  the clock check in every mode and corner and its bad input, floorplan, wiring and its bad input, the
  four-state reset check, scan shift through all four chains, BIST at 8.000 ns on the final netlist, the fault
  bench, and power, drop at 1.25 times, gating and memory enables.
* The release run: ``signoff run signoff/vpg_chip_125.toml --release`` ended in SIGNOFF FAIL on the
  ``routing:top_layer`` row alone, with 29 checks passing, since a release allows nothing open.
* ``make handoff-125``: wrote every view, listed below.

Releases 1.0 and 1.1 stand as released: from a clean checkout of the same commit, the final DEF and GDS of
both equal the digests taken before the grade's first change, ``make signoff`` ended in SIGNOFF OPEN with 29
checks and all ten own checks passing, and ``make signoff-eco`` in SIGNOFF OPEN with 30 checks and all eleven
own checks passing, both on the routing row alone, as recorded (``runs/release_layouts.rst``).

Views
-----

``make handoff-125`` writes into ``build/grade125/handoff/``, by the 1.0 rule on the grade's final database: the
GDS with seal ring and fill, the LEF abstract, Liberty and SPEF at the slow, typical and fast corners (one
corner to a session), the final netlist, the SDC of each mode (the grade's files and the release files that
they read) and the power reports. It fails if a view is missing or empty.

What is open
------------

* ``routing:top_layer``, the fault of the check that releases 1.0 and 1.1 share: its 80 items are the 80 bond
  pads on TopMetal2. ``make check-wiring`` stands in.
* The vector window's smaller side at P = 2 is +0.188 to +0.359 ns at the slow corner in the flow, and each strobe
  leaves its pin at least 0.345 ns inside its cycle. The strobe delay steps of about 0.2 ns leave ports 0 and 2
  up to 0.1 ns off centre.
* Sign-off's parallel-BIST workload is the run that the locked limits name, ``test=mbist``; the grade plays it
  from the 8.51 ns case file, whose words equal the 8.000 ns case's.
* The route repair's own rounds extract at nominal capacitance; on this chip they changed nothing.
* The fault bench and the four-state reset check keep their 8.51 ns clock, which in zero-delay simulation sets
  only the ratio to the SPI clock.
* Sign-off's ``clock_skew_ns`` reads 1.093 ns across the ``sclk`` rise and fall groups, as in 1.0 and 1.1; the
  project's clock check by edge reads skew 0.418 ns over every sink, macros counted, and insertion 2.200 ns (``clk``, slow).
