Release 1.1 runs from a clean checkout
======================================

Commit 5ee5f9f
--------------

Runs from clean checkouts of commit 5ee5f9f, each with an empty build folder, beside the locked limits, so that
the lock check compared them. ``make signoff`` ran in one checkout, and ``make signoff-eco``, the release run of
the ECO configuration and ``make handoff-eco`` in a second one, in that order, at the same time.

``make signoff``, release 1.0::

    SIGNOFF OPEN vpg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels,
    faults
    10 passed, 0 failed

``make signoff-eco``. The stage's log::

    ECO cones: 20 added, 8 changed, 0 removed registers, 84 cone cells
    ECO: 20 registers and 84 cone cells added, 40 dead cells swept
    ECO: 3 buffers keep the fanout of layout nets within 8
    ECO: 284 new or resized cells placed
    ECO: 505 nets routed again
    ECO: 6 cells resized by setup repair, 15 nets routed again
    Route: 0 violations after the ECO's detailed routing

The sign-off command::

    PASS  bench        15 of 15 items passed, 28 s
    PASS  slack        57 of 57 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  frozen       7 of 7 items passed, 297 s
    PASS  gatesim      22 of 22 items passed, 391 s
    PASS  mutants      2 of 2 items passed, 461 s
    OPEN  routing      5 of 6 items passed, 798 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF OPEN vpg_chip_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels,
    faults

The open row is ``routing:top_layer``, the same 80 bond-pad ports as on every earlier run. The goals group
passed: 274 cells added (at most 560) and 961 nets rerouted (at most 1,600). Figures: setup slack +0.173 ns
(func and mbist, slow), hold slack +0.152 ns at slow and +0.039 ns at fast, shift +0.809 and +0.039 ns, output
checks of the vector ports +0.692 and +0.648 ns at slow and +1.109 and +1.053 ns at fast, power 73.4 mW at
parallel BIST, drop 0.426%, cell area 1,005,352 um2, cells removed 40, resized 16, moved 2, coverage 100% and
99.66%, mutants 90% and 80%, ``clock_skew_ns`` 1.093 ns. The own checks::

    Frozen table: the committed one matches this ECO run
    PASS scan chain lengths: 2579 to 2580, within one register   (and 9 floorplan checks)
    XCHECK PASS
    Clock check: PASS in every mode and corner                   (clk rise skew 0.404 ns, insertion 2.187 ns, slow)
    Clock check on the unbalanced tree: FAIL, as it must
    SCAN chain 3: 2579 registers, 66 of 66 bits out after 2578 cycles
    BIST 47546 ns, 5587 cycles from the write to the end of the first idle poll
    the fault bench failed as it must
    Power: PASS idle standard cells at 7.0% of full load, at most 15%
    Power: PASS one port at 28.6% of full-load core power with the SRAMs (estimate), at most 40%
    IR: PASS, full load drops less than parallel BIST on VDD and VSS
    IR margin: PASS, mbist at 1.25 times its power: VDD and VSS within 2.0% of 1.2 V   (0.627% and 0.514%)
    Clock gating: PASS 97.6% of the flip-flops behind clock gates, at least 90%
    11 passed, 0 failed

Both makes exit with status 2, since each exits 0 only on SIGNOFF PASS.

``signoff run signoff/vpg_chip_eco.toml --release --out build/signoff_release_eco``, after ``make
signoff-eco`` in the same checkout::

    FAIL  routing      5 of 6 items passed, 793 s
    PASS  drc          3 of 3 items passed, 1718 s
    PASS  lvs          22 of 22 items passed, 1832 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF FAIL vpg_chip_eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels,
    faults

A release allows nothing open, so the routing row fails there. Everything else passed, the lock among them.

``make handoff-eco`` ended with status 0 and listed every view in ``build/eco/handoff/``: the GDS (121.3 MB), the
LEF, the final netlist, Liberty and SPEF at the slow, typical and fast corners, the four SDC files and the three
power reports. ``make signoff`` and ``make signoff-eco`` took about an hour each, side by side, and the release
run 31 minutes.

The clean-checkout sign-off of the commit before this one's fix, eb14257, was stopped after its gatesim check
failed on the final netlist (``runs/eco_function_reuse.rst``). ``.ci/run`` with an empty HOME passed on eb14257 (6
passed, 0 failed, in 5 minutes 51 s), and again on eb67f55, the commit that records these runs (6 passed, 0
failed, in 5 minutes 54 s).

Commit 8b75736, the earlier candidate
--------------------------------------

Four runs were made from clean checkouts of commit 8b75736, each with an empty build folder, beside the locked
limits, so that the lock check compared them. ``make signoff`` ran in one checkout, and ``make signoff-eco``,
the release run of the ECO configuration and ``make handoff-eco`` in a second one, in that order.

``make signoff``, release 1.0. The 1.0 chip was rebuilt from the frozen RTL and scripts::

    SIGNOFF OPEN vpg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels,
    faults

Its ten own checks passed. The only open item is the routing row, as at 233631a, and the figures match the
record of 1.0 within the record check's 2%.

``make signoff-eco``. The stage's log::

    ECO: 20 registers and 326 cone cells added, 83 dead cells swept
    ECO: 9 buffers keep the fanout of layout nets within 8
    ECO: 532 new or resized cells placed
    ECO: 942 nets routed again
    ECO: 9 cells resized by setup repair, 24 nets routed again
    Route: 0 violations after the ECO's detailed routing

The sign-off command::

    SIGNOFF OPEN vpg_chip_eco (not signed off): 29 passed; open: routing, goals; not applicable: rebuilt,
    levels, faults

Open rows, each in ``signoff/pending``::

    fail top_layer: 80 nets above Metal5: clk on TopMetal2 at 1243.000 2646.000 um, port0_data[0] on TopMetal2
    at 2387.000 2646.000 um, ... and 75 more
    fail nets_rerouted: 1778 (at most 1600)

Figures: setup slack +0.171 ns (func and mbist, slow, ``nibble_mismatch[12]`` of bank 6), hold slack +0.039 ns
(fast), shift +0.791 and +0.039 ns, power 73.4 mW at parallel BIST, drop 0.43%, cell area 1,007,232 um2,
cells added 522, removed 83, resized 19, moved 3, nets rerouted 1,778. The own checks::

    Frozen table: the committed one matches this ECO run
    PASS scan chain lengths: 2579 to 2580, within one register   (and 9 floorplan checks)
    XCHECK PASS                                                  (patched RTL, 2663 cycles after reset)
    Clock check: PASS in every mode and corner                   (clk rise skew 0.380 ns, insertion 2.169 ns)
    Clock check on the unbalanced tree: FAIL, as it must
    PASS signal wiring, PASS port pads; the moved port fails as it must
    SCAN chain 0: 2580 registers, 65 of 65 bits out after 2579 cycles
    SCAN chain 3: 2579 registers, 66 of 66 bits out after 2578 cycles
    SCAN PASS
    BIST 47546 ns, 5587 cycles from the write to the end of the first idle poll
    FAULT PASS on four macros; the fault bench failed as it must with no fault forced
    Power: PASS idle standard cells at 7.0% of full load, at most 15%
    Power: PASS one port at 28.6% of full-load core power with the SRAMs (estimate), at most 40%
    IR: PASS, full load drops less than parallel BIST on VDD and VSS
    IR margin: PASS, mbist at 1.25 times its power: VDD and VSS within 2.0% of 1.2 V   (0.63% and 0.51%)
    Clock gating of build/eco/layout/6_final.v: 10072 of 10317 flip-flops behind sg13g2_slgcp_1 (97.6%)
    Memory: PASS in every power run
    11 passed, 0 failed

``signoff run signoff/vpg_chip_eco.toml --release --out build/signoff_release_eco``::

    FAIL  routing      5 of 6 items passed, 714 s
    FAIL  goals        5 of 6 items passed, 0 s
    SIGNOFF FAIL vpg_chip_eco (not signed off): 29 passed; failed: routing, goals; not applicable: rebuilt,
    levels, faults

The release run treats the two pending rows as failures, and everything else passed, the lock among them.

``make handoff-eco`` ended with status 0 and listed every view in ``build/eco/handoff/``: the GDS (121.8 MB), the
LEF, the final netlist, Liberty and SPEF at the slow, typical and fast corners, the four SDC files and the three
power reports. ``make signoff`` and ``make signoff-eco`` took 53 minutes each and the release run 27.

An earlier clean-checkout run of commit 7e0b684 gave the same layout and figures, and ended in SIGNOFF FAIL on
the record check alone, because ``runs/signoff.csv`` lacked the ECO's ``timed_endpoints`` figure, which the
figure run that wrote the record had left out. The figure was recorded at 8b75736, and the runs above repeat
that one on the commit that carries it.

Repeat on commit ae76d6e, which adds the held-route trial (``runs/eco_held_route.rst``) beside an unchanged
release flow: ``make signoff-eco`` from a clean checkout, with an empty build folder and the locked limits beside
it, ended as on 8b75736::

    OPEN  routing      5 of 6 items passed, 626 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 1778 (at most 1600) [open: ...]
    SIGNOFF OPEN vpg_chip_eco (not signed off): 29 passed; open: routing, goals; not applicable: rebuilt,
    levels, faults
    11 passed, 0 failed

Its figures equal those above: setup +0.171 ns, hold
+0.039 ns at fast, 522 cells added, 1,778 nets rerouted, 73.4 mW, drop 0.426%, clock skew 1.090 ns. The
release run, ``make signoff`` and ``make handoff-eco`` were not repeated on this commit. ``.ci/run`` with an empty
HOME passed on the same commit (6 passed, 0 failed).
