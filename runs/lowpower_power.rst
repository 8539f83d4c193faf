Power of release 1.3 against 1.1
=================================

Release 1.3 lays out the 1.1 RTL again at 8.51 ns to draw less core power. The released 1.1 chip was measured first,
what makes its clock tree heavy was named, and then the layout flow changed one step at a time, with a layout of the whole
chip after each step. This record gives the measurement, the cause, each change with its estimate and its result, and
the final compare.

How both chips are measured
---------------------------

``make lowpower-compare`` extracts each routed database once with sign-off's rules and cut resistances at the
typical scale (``flow/extract_typical.tcl``, the procedure that the 1.2 flow and sign-off use), plays the same four
bench runs of the 1.1 bench (``+test=idle``, ``one_port``, ``workload``, ``mbist``) on each final netlist, and runs the
same scripts on both: ``checks/power.tcl`` for the analysis at the typical corner and ``checks/power_split.tcl`` for
the split by unit, by kind, by clock gate and by tree level. The 1.1 chip is ``build/eco/layout`` (final DEF equal to
the release digest), the 1.3 chip ``build/lowpower/layout``. The files go into ``build/lowpower/compare/1.1`` and
``1.3``, so the released targets' own checks keep reading the flow's SPEF and keep their recorded figures. The 1.3
chip's own power checks (``make signoff-lowpower``) read this same run set. ``checks/power_compare.py`` judges the
targets, and ``make lowpower-compare-bad`` raises the 1.3 full load to 90% of 1.1's in a copy and must see it fail.

The figures below come from the development build of commit f914f78 (the 1.3 layout settings that the release
keeps) with the scripts of e1a366e. The clean checkout of the release commit 9310d4d gave the same final DEF and the same compare table, line for line
(``runs/signoff_lowpower.rst``).

The released 1.1 chip
---------------------

At four-port full load the standard cells draw 21.34 mW (the flow's own SPEF gave 21.45 mW). By unit and kind:

.. code-block:: text

    unit         clock tree    registers  other logic     total mW
    port 0           2.1215       1.4969       0.3397       3.9581
    port 1           2.3111       1.6307       0.4418       4.3835
    port 2           2.1938       1.7282       0.4913       4.4133
    port 3           2.4472       1.8668       0.5256       4.8396
    banks 0-3        0.6145       0.4979       0.0240       1.1364
    banks 4-7        0.4204       0.3339       0.0173       0.7715
    BIST             0.0255       0.0008       0.0001       0.0264
    hub              0.0940       0.3184       0.0186       0.4311
    SPI              0.2218       0.3263       0.0042       0.5523
    shared           0.6771       0.0000       0.1474       0.8245
    total           11.1269       8.1999       2.0100      21.3368

The clock tree is half of it, and most of the tree toggles in every cycle in which a port's root gate is open:

.. list-table::
   :header-rows: 1

   * - clock tree part, workload
     - cells
     - mW
   * - always toggling (trunk, tree above the gates, root gates, ungated leaves)
     - 768
     - 7.23
   * - inferred clock gates
     - 1,673
     - 3.13
   * - tree below the inferred gates
     - 3,442
     - 0.76

A closed inferred gate whose clock runs draws about 1.7 uW from its CLK pin alone, so 1,673 gates cost some 3 mW
whether they open or not. The 9,228 registers behind inferred gates see a clock edge in 4.1% of cycles and draw
1.61 mW. The 1,089 registers behind no inferred gate (pin registers, FIFO heads, the always-on hub and SPI) draw
3.77 mW, and the rest of the register figure is data. In the tree by level, the inferred gates sit at levels 9 to 13
(1,175 of them at level 11), and the always-toggling levels 10 to 12 drive 12.0 pF of pins, 8.2 pF of it the gates'
CLK pins, and 9.6 pF of wire. The idle run draws 1.50 mW, 0.68 mW of it in the shared upper tree.

Why there are so many gates
---------------------------

Synthesis infers gates per enable, but it splits each enable's registers into sets of at most eight, the fanout
limit of ``sg13g2_slgcp_1``'s output, and mostly five or six. The synthesized 1.1 netlist holds 1,685 gates, 1,678 of
them inferred, on 330 enable nets. ``set_clock_gating -max_bits 32`` and ``64`` (with and without free trees) still gave sets of
at most eight (1,228 gates). The layout's repair then buffers enable nets with many gates, which splits the 330 into
464 nets in the 1.1 chip (453 in 1.2's, 140 of them behind a ``buf_1``). Tracing each enable net up through buffers
gives 323 sources.

The inverters come from the clock tree builder. It treats each gate's output as a clock net of its own and gives it a
root cell and a leaf cell, ``clkbuf_0_<net>`` and ``clkbuf_leaf_0_<net>``, even for five registers. In the 1.2 netlist
1,576 gates drive a single ``inv_1``, which drives an ``inv_4`` or larger at the registers. So every gate adds a CLK
pin to the always-toggling tree and two inverters below it.

Changes, estimates and results
------------------------------

Each trial is a full layout of the chip, judged on the workload run at the typical scale with the flow's own setup
and hold after route repair, and on ``make check-clock``. The trials ran in ``build/lp_try/``. Each row keeps the
settings of the row above.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - estimate made beforehand
     - workload cells mW
     - clock tree mW
     - flow setup / fast hold, ns
     - clock check
   * - 1.1
     - released chip
     -
     - 21.34
     - 11.13
     - +0.173 / +0.039 (sign-off)
     - skew 0.404 ns
   * - 1
     - one inferred gate per enable source (``flow/gate_merge.tcl``), grade pin drivers, sign-off RC
     - 3.8 mW, from 1,355 fewer gates at about 2.8 uW each, read on one gate of 1.1
     - 16.29
     - 6.31
     - +0.163 / +0.040
     - not run
   * - 2
     - early bank clocks, setup margin 0.25 ns, route repair at each corner's scale in passes slow, fast, slow,
       power recovery after the tree
     - none for power; about 0.15 ns of setup from the early bank clocks
     - 16.28
     - 6.30
     - +0.317 / +0.061
     - pass, skew 0.585 ns
   * - 3
     - tree builder aims at 0.3 ns edges at the registers
     - none made beforehand
     - 14.68
     - 4.75
     - +0.356 / +0.052
     - fail: shift skew 0.636 ns, port 3 pins 0.206 ns
   * - 4
     - 0.2 ns edges in place of 0.3 ns (kept)
     - between trials 2 and 3
     - 14.85
     - 4.89
     - +0.292 / +0.049
     - pass, skew 0.479 ns
   * - 5
     - route repair also gives spare slack to area
     - at most 0.2 mW, a tenth of the other logic
     - 14.83
     - 4.89
     - -1.035 / +0.049
     - pass

Gate merging (trial 1). The floorplan step merges inferred gates that share a clock, the test enable (``scan_en``)
and an enable source through buffers, and removes the enable buffers left without loads: 1,678 gates became 323.
The tree builder then gives each gate a subtree that toggles only while it is open. The estimate counted the gates
alone. The result is 5.05 mW, more than estimated, because the always-toggling tree also shrank: it now reaches 330
gates and the ungated registers, with the gates at levels 7 to 11. In the final chip the gates sit a median 13.5 um
from the centre of their registers (90% within 93 um). The 16 gates whose registers span over 800 um are the pin
registers along each pad side and FIFO or sequencer words.

Timing (trial 2). Without a margin the first layout read +0.163 ns, below 1.1's +0.173 ns, on BIST's compare of a
bank read. The bank macros' clocks taken earlier in their branches (the 1.2 step) and a setup margin of 0.25 ns at
the tree and in route repair gave +0.317 ns in the flow and +0.323 ns at sign-off, for no power. Route repair now
extracts with the kit's rules scaled to its corner (``signoff_rules_at``, exactly 1.12 times nominal capacitance on
every net at slow), repairs setup and hold at slow, then hold at fast, then checks slow again.

The tree (trials 3 and 4). With no slew aim the builder made edges of 85 ps at the registers from 17 levels, mostly
``inv_8`` and larger (798 ``inv_8``, 69 ``inv_16``, 62 ``buf_16``), far sharper than the slow corner's 2.5 ns limit less
the flow's 50% slew margin. An aim of 0.3 ns cut the always-toggling part from 4.71 to 3.48 mW, but moved the
tree 0.5 ns later (insertion 2.79 ns), and the SPI registers, which take ``clk`` through the test multiplexer in
shift, stayed early, so shift skew reached 0.636 ns, and port 3's pin registers spread 0.206 ns. At 0.2 ns the tree
has 2,393 cells in 15 levels, insertion 2.406 ns and skew 0.479 ns (func, slow), and the always-toggling part
draws 3.58 mW. No estimate was made before trial 3. Afterwards, from trial 2's split, the always-toggling cells'
internal power (2.15 mW) was the part that the cell sizes set, and it fell to 1.35 mW.

Sizing (trials 2 and 5). ``repair_timing -recover_power 100`` after the tree, with the pin registers, their pad
drivers and the pin branch cells kept out, took every move back, so it changes nothing on this chip. Route repair's
recovery gave 0.01 mW and broke setup by 1.035 ns in its last pass, so it is not used. The 1.3 chip keeps the first
step, which the flow logs as a sizing step that found nothing. The other logic draws 1.85 mW against 2.01 mW in 1.1.

The 1.3 chip
------------

.. code-block:: text

    workload   standard cells               21.3368     14.8452     0.696
    workload   clock tree                   11.1269      4.8884     0.439
    workload   registers                     8.1999      8.1058     0.989
    workload   other logic                   2.0100      1.8511     0.921
    workload   clock, always toggling        7.2302      3.5779     0.495
    workload   clock, inferred gates         3.1333      0.6475     0.207
    workload   clock, below gates            0.7635      0.6629     0.868
    Power compare: PASS standard cells at full load, 69.6% of 1.1, at most 85%
    Power compare: PASS idle standard cells, 1.1149 mW against 1.4975 mW
    Power compare: PASS one-port core power, 5.6644 mW against 7.5002 mW, SRAMs estimated
    Power compare: PASS idle against full load, standard cells at 7.5%, at most 15%
    Power compare: PASS one port against full load, core power with the SRAMs (estimate) at 28.6%, at most 40%

.. list-table::
   :header-rows: 1

   * - run
     - 1.1 standard cells, mW
     - 1.3 standard cells, mW
     - 1.3 / 1.1
   * - idle
     - 1.50
     - 1.11
     - 0.745
   * - one port
     - 6.39
     - 4.56
     - 0.713
   * - full load
     - 21.34
     - 14.85
     - 0.696
   * - parallel BIST
     - 18.15
     - 12.08
     - 0.666

The register figure stays (8.20 and 8.11 mW), as the review foresaw: the data path already loads only on a valid word.
What is left in the tree is the always-toggling part (3.58 mW), which the ungated registers and the 330 gates need.
Sign-off's power at parallel BIST, SRAMs included, reads 67.3 mW against 1.1's 73.4 mW.

A change for a later functional release
----------------------------------------

Each bank's BIST expansion registers in ``u_sram`` (``addr_local``, ``data_local``, ``read_local``, ``write_local``,
``men_local``, ``clear_local``, ``compare``, ``expected``, ``reduce``, ``bist_enable``, ``bist_fail``; 80 registers in
all, ``nibble_mismatch`` aside) have no enable of their own and load in every cycle in which their bank group's gate
is open. On the 1.1 chip at full load they draw 0.37 mW. An enable from ``A_BIST_EN`` would put them behind inferred
gates and save about that much, some 2.5% of the 1.3 full load. It changes the RTL, so it waits for a release whose
bench can test it.

Not done
--------

The splits attribute a logic cell to the unit of the registers that it feeds, so the crossbar and the FIFO heads count
with their ports. Idle figures of a few microwatts per port differ by factors of three between the chips and are
noise in the bench's idle window. No trial was judged at placement: a whole layout took about six minutes, so each
was judged routed.
