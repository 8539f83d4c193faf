Release 1.2: the 125 MHz grade
==============================

Release 1.2 is a second part of the mardin-pg chip whose core runs at 125 MHz (8.000 ns) with the release 1.1
function. The package, pinout, pad ring, die, macros, register map and firmware are those of 1.1, and so is
everything at the pins and over SPI that ``doc/interface.rst`` gives. It is a new implementation from RTL, not an
ECO. This note describes the state at the end of its first session: the grade is built and closes timing in the
development build, but it has no release commit and is not signed off.

What the grade is
-----------------

* RTL: ``rtl/`` with ``eco/rtl.patch`` and then ``grade125/rtl.patch``, applied to a copy (``make grade-src``).
  The grade's only RTL change makes BIST compare each bank's read a cycle later from the capture register, with
  the engine's tail one cycle longer (``runs/grade125_bist_compare.rst``).
* Constraints: ``constraints/vpg_chip_125.{func,mbist,shift}.sdc`` set the core period to 8.000 ns and read the
  release's files, whose one-cycle bounds (fail flags, reset, SPI crossings) follow the period. Scan shift keeps
  40 ns.
* Cases: ``tests/cases/*_125.hex``, written by the generator at 8.000 ns (``grade125/model.patch``), with every
  coverage claim checked at both periods (``runs/grade125_cases.rst``).
* Layout: the 1.0 floorplan and flow with ``grade125/settings.tcl``: extraction and estimates at sign-off's RC
  at each corner (``runs/rc_correlation.rst``), bank macros' clocks taken earlier in their branches, a strong
  driver at every data and strobe pad and a delay cell that centres each port's window
  (``runs/grade125_trial.rst``).
* Sign-off configuration: ``signoff/vpg_chip_125.toml``, which includes the locked limits.

What was run
------------

On the development build of commit 6870245, sign-off's run of every check but the decks passed 24 checks, with
setup slack +0.085 ns and hold slack +0.017 ns in every mode and corner at 8.000 ns, bench, coverage (100% and
99.66%), mutants (27 of 30 and 16 of 20), gate-level simulation and equivalence included. The clock check
passed in every mode and corner (skew 0.414 ns over every sink, macros counted, insertion 2.205 ns). The flow's
slack lies within 20 ps of sign-off's at the 200 worst setup and the 200 worst hold endpoints
(``runs/signoff_125.rst``).

Releases 1.0 and 1.1 stand as released. From a clean checkout of 5d59345, after the grade's changes to shared
files, ``make signoff`` ended in SIGNOFF OPEN with 29 checks and all ten own checks passing, ``make
signoff-eco`` in SIGNOFF OPEN with 30 checks and all eleven own checks passing, both on the routing row alone,
and both final DEF and GDS equal the digests taken before the grade (``runs/release_layouts.rst``).

What is open
------------

* The clean-checkout ``make signoff-125``, ``make handoff-125`` and the release run were started on 3a1b180 and
  stopped unfinished at the end of the session. DRC, LVS and the hand-off views of the grade have not been made.
* ``routing:top_layer``, the fault of the check that releases 1.0 and 1.1 share. ``make check-wiring`` stands in.
* ``power`` and ``ir``: the locked workload names the 1.0 run ``test=mbist``, which the grade's locked bench
  cannot have without playing the 8.51 ns case. ``make checks`` stands in on the grade's ``mbist_125`` run.
* The window at P = 2 has +0.032 ns on its smaller side at port 2 at the slow corner (flow), and port 2's strobe
  bound +0.010 ns (flow; sign-off does not time it).
* The shared flow scripts changed after 5d59345 only inside the grade's settings; the digest compare on the last
  commit has not been run.
