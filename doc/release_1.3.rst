Release 1.3: power recovery of the 117.5 MHz part
=================================================

Release 1.3 is a new layout of the release 1.1 chip at the core clock of the requirements (8.51 ns) that draws less
core power. The RTL, the constraints, the bench and its case files are 1.1's, so the behaviour at the pins and over SPI
is the one that ``doc/interface.rst`` gives, and sign-off proves the 1.3 netlist equal to the 1.1 RTL. The package,
pinout, pad ring, 16 mA output pads, die, macros and their places, the four scan chains and the root gates are those
of 1.1. It comes from commit 9310d4d.

What changed
------------

All of it is in the layout flow, under ``lowpower/settings.tcl`` (``runs/lowpower_power.rst``):

* Clock gates. Synthesis splits the registers of each enable over gates of at most eight, and the tree builder puts
  two inverters behind each. The floorplan step now merges the inferred gates that share a clock, the test enable
  (``scan_en``) and an enable source into one gate (1,678 became 323), and the tree builder gives each a subtree that
  toggles only while it is open. 97.7% of the flops stay behind gates.
* The tree. The builder aims at 0.2 ns clock edges at the registers in place of its own 85 ps, which takes the tree
  from 2,789 cells in 17 levels to 2,393 in 15, mostly of smaller inverters.
* Timing. The bank macros' clocks are taken earlier in their branches, as in 1.2, and the tree step and route
  repair keep 0.25 ns of setup margin. Route repair extracts at its corner's capacitance scale, first at slow, then
  hold at fast, then slow again. Extraction and estimates use sign-off's RC at each corner.
* Pins. As in 1.2, a ``buf_8`` beside each data and strobe register drives its pad, the strobe register is a
  double-drive cell, and each pin register's other loads sit behind a ``buf_2``. No strobe delay cell is needed.
* Sizing. Power recovery after the tree offers spare slack to smaller cells with the pin registers, their pad
  drivers and the pin branch cells kept out. It found no move that held on this chip, and route repair's own recovery
  broke setup, so it is not used.

Power
-----

Both chips were extracted alike with sign-off's rules at the typical scale and played the same 1.1 bench runs
through the same scripts (``make lowpower-compare``):

.. list-table::
   :header-rows: 1

   * - run, standard cells at typical
     - 1.1, mW
     - 1.3, mW
     - 1.3 / 1.1
   * - idle
     - 1.50
     - 1.11
     - 74.5%
   * - one port
     - 6.39
     - 4.56
     - 71.3%
   * - four-port full load
     - 21.34
     - 14.85
     - 69.6%
   * - parallel BIST
     - 18.15
     - 12.08
     - 66.6%

At full load the clock tree falls from 11.13 to 4.89 mW: the always-toggling part from 7.23 to 3.58 mW, the
inferred gates from 3.13 to 0.65 mW, and the tree below them from 0.76 to 0.66 mW. The registers stay at 8.2 mW and
the other logic falls from 2.01 to 1.85 mW. One-port core power with the SRAMs' estimate is 5.66 against 7.50 mW,
idle is 7.5% and one port 28.6% of full load, and sign-off's power at parallel BIST is 67.3 mW against 73.4 mW.
The split by unit and gate is in ``runs/lowpower_power.rst``, with a proposal for a later functional release:
enables on BIST's per-bank expansion registers, about 0.37 mW at full load.

What was signed off
-------------------

From a clean checkout of 9310d4d (``runs/signoff_lowpower.rst``):

* ``make signoff-lowpower``: SIGNOFF OPEN with 29 checks passing and ``routing:top_layer`` open. Bench, coverage
  (100% and 99.66%), mutants (27 of 30 and 16 of 20), gate-level simulation, equivalence with the 1.1 RTL,
  crossings, slack in every mode and corner (setup +0.296 ns, hold +0.130 ns at slow and +0.049 ns at fast, against
  1.1's +0.173 and +0.039 ns), clocks, power, drop (0.39%), DRC, LVS and antennas with density on, and the record
  all pass. All 13 of the project's own checks on the 1.3 chip passed: the power compare with 1.1 and its bad input,
  the flow-to-sign-off correlation (200 of 200 setup and hold endpoints within 50 ps), the clock check in every mode
  and corner (skew 0.479 ns in ``func``, 0.575 ns in ``shift``, insertion 2.406 ns) and its bad input, floorplan
  and scan chains, wiring and its bad input, the four-state reset check, scan shift through all four chains, BIST on
  the final netlist, the fault bench, and power, drop at 1.25 times (0.585% on VDD), gating (97.7%) and memory
  enables.
* The release run: ``signoff run signoff/vpg_chip_lowpower.toml --release`` ended in SIGNOFF FAIL on the
  ``routing:top_layer`` row alone, with 29 checks passing.
* ``make handoff-lowpower`` wrote every view.

Releases 1.0, 1.1 and 1.2 stand as released. From a clean checkout of 7d9af8a, which holds the last change to the
files that they read, their final DEF and GDS equal the recorded digests, and ``make signoff``, ``make
signoff-eco`` and ``make signoff-125`` ended in SIGNOFF OPEN on the routing row alone with 29, 30 and 29 checks and
10, 11 and 15 own checks passing, as recorded (``runs/release_layouts.rst``).

Views
-----

``make handoff-lowpower`` writes into ``build/lowpower/handoff/`` the views of the 1.0 rule on the 1.3 chip: the GDS
with seal ring and fill, the LEF abstract, Liberty and SPEF at the slow, typical and fast corners (one corner to a
session), the final netlist and the SDC of each mode. Beside them are the power reports of the four bench runs (idle,
one port, full load and parallel BIST) with the SRAM access counts, each run's split by unit, kind and tree part, the
table of every clock gate with its open cycles, and the compare with 1.1. It fails if a view is missing or empty.

What is open
------------

* ``routing:top_layer``, the fault of the check that every release shares: its 80 items are the 80 bond pads on
  TopMetal2. ``make check-wiring`` stands in.
* Skew in ``shift`` is 0.575 ns, within the 0.6 ns limit by 25 ps, because the SPI registers take ``clk`` through
  the test multiplexer, which the tree builder does not balance.
* Sizing recovered nothing. Power recovery after the tree took every move back, and route repair's recovery broke
  setup by 1.035 ns, so the other logic's 1.85 mW stands as built.
* Sign-off's ``clock_skew_ns`` reads 0.939 ns, taking the ``sclk`` rise and fall groups together. The project's
  clock check judges each edge group.
* The fault bench and the four-state reset check run as in 1.1, and the locked bench's ``+test=mbist`` clear check
  still cannot fail.
