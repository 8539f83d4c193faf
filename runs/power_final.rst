Power split and drop margin of the final layout
===============================================

These are the power reports of the final layout with their split into clock tree, registers, other logic, SRAMs
and pads, and the static drop of each core rail at 1.25 times the heaviest workload. The layout is the copy of
``6_final.v``, ``6_final.def`` and ``6_final_slow.spef`` built at commit 9cb549d. ``git rev-parse --short HEAD``
read 018e185 at the power and first drop runs, 194cdbc when the drop was run again with the fix below, and
a35233b at the last ``make checks``. None of the commits in between touched ``checks/``, and the testbench runs
were made once, at 018e185. Every figure below was read from that copy with::

    make -j2 checks LAYOUT_DIR=<layout copy> POWER_DIR=build/power_work HANDOFF_DIR=build/handoff_work

Power split
-----------

The testbench runs ``idle``, ``one_port``, ``workload`` and ``mbist`` on the final netlist, and the analysis
works at the typical corner with the extracted wires, as ``runs/power_checks.rst`` describes. The cells are sorted
the same way the analysis does. A cell whose outputs all lie on clock nets belongs to the clock tree, and the
switching of a net goes with the cell that drives it. The clock tree is counted from the clock pad's output to
the register clock pins, root and inferred gates included, as the plan counts it. It holds 1,680 clock gates,
827 buffers, 3,479 inverters and the test clock mux. The 10,298 registers keep the internal power of their own
clock pins. The nets from the ``clk`` and ``spi_sclk`` pads into the tree (0.0049 mW) are switched by the pads
and stay in the pads' row. The sort must give back the analysis' own groups within 0.1%, and the ratio check
fails if the split does not add up to its figures.

.. list-table:: Total power in mW, typical corner
   :header-rows: 1

   * - part
     - idle
     - one port
     - full load
   * - clock tree
     - 0.9561
     - 3.6229
     - 11.3549
   * - registers
     - 0.5191
     - 2.4377
     - 8.2377
   * - other logic
     - 0.0039
     - 0.4435
     - 1.9266
   * - standard cells
     - 1.4792
     - 6.5042
     - 21.5192
   * - SRAMs (estimate)
     - 0.0036
     - 1.1066
     - 4.9318
   * - core (estimate)
     - 1.4828
     - 7.6107
     - 26.4510
   * - pads
     - 0.0117
     - 28.9161
     - 133.3714

.. list-table:: Full load in mW
   :header-rows: 1

   * - part
     - internal
     - switching
     - leakage
   * - clock tree
     - 6.1642
     - 5.1890
     - 0.0017
   * - registers
     - 7.7459
     - 0.4846
     - 0.0072
   * - other logic
     - 0.4121
     - 1.5106
     - 0.0039
   * - SRAMs (estimate)
     - 4.9282
     - 0.0000
     - 0.0036
   * - pads
     - 13.5987
     - 119.7727
     - 0.0001

The SRAM row takes its internal power from the counted accesses and the typical Liberty's fixed energy per
edge, so it and every core figure are estimates. The analysis alone gives the SRAMs 0.2231 mW at full load. The
pads' figure includes their I/O supply. Their Liberty gives internal energy on ``iovdd`` as well as ``vdd``, and
nearly all of their 119.77 mW of switching at full load goes into the 10 pF board loads at 3.3 V. The hand-off reports in
``HANDOFF_DIR`` carry the same split for each run, with the internal, switching and leakage columns.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - idle standard cells against full load
     - 15%
     - 6.9% (1.4792 of 21.5192 mW)
   * - one port against full-load core power, SRAMs included
     - 40%
     - 28.8% (7.6107 of 26.4510 mW, estimate)

Heaviest workload
-----------------

Parallel BIST draws 89.06 mW of core power (18.51 mW of standard cells and 70.55 mW of SRAMs, an estimate),
and four-port full load 26.45 mW. ``checks/ir_margin.py heaviest`` picks the run from these figures, so the
margin is judged at parallel BIST.

Static drop
-----------

The first run of the new margin check scaled every cell of the BIST run by 1.25, and the drop rose by only
1.14 times (VDD 12.49 mV at 1.0 and 14.17 mV at 1.25). A run with every cell set to zero power still showed
5.80 mV on VDD and 4.12 mV on VSS. The grid analysis adds the timing analysis' own power of every cell to the
power that the script sets for it, and the reported total shows only the set power. With the SRAMs' activity
cleared, the zero-power drop fell to 2.49 mV, and with every pin's activity and the clocks cleared, to 1 uV.
The earlier script therefore drew the standard cells once and the SRAMs twice (their counted 70.5 mW and the
analysis' 55.1 mW). The project's zero-power map, which holds the analysis' own power alone, reads the same as the
sign-off run of 018e185 (0.48% and 0.34%, ``runs/signoff_second.rst``).

``checks/ir_drop.tcl`` now takes each cell's power from the analysis, the SRAMs' from their counted accesses
and none for the pads, scales all of them by ``IR_LOAD_SCALE``, and then clears the analysis' activity and
clocks. Only the leakage (0.017 mW) still counts twice, and the script fails if more is left. The drop now
scales with the load, 1.249 times at 1.25 on both rails.

.. list-table:: Worst static drop, 1.2 V supply
   :header-rows: 1

   * - run
     - rail
     - before the fix, 1.0 times
     - after, 1.0 times
     - after, 1.25 times
   * - parallel BIST
     - VDD
     - 10.01 mV (0.834%)
     - 6.70 mV (0.558%)
     - 8.37 mV (0.698%)
   * - parallel BIST
     - VSS
     - 7.77 mV (0.647%)
     - 4.90 mV (0.408%)
     - 6.12 mV (0.510%)
   * - full load
     - VDD
     - 5.80 mV (0.483%)
     - 2.64 mV (0.220%)
     - not run
   * - full load
     - VSS
     - 4.98 mV (0.415%)
     - 1.68 mV (0.140%)
     - not run

::

    IR: mbist load 111.3228 mW, 1.25 times the run's power
    IR: 0.0166 mW of the analysis' own power left beside the set load
    VDD             8.37   0.698     2.00  FILLER_352_2213 (1427.0400, 1697.2200)
    VSS             6.12   0.510     2.00  clkbuf_11_9_0__00670_ (1570.0450, 937.6520)
    IR margin: PASS, mbist at 1.25 times its power: VDD and VSS within 2.0% of 1.2 V

``make check-ir`` still passes, with full load below BIST on both rails. Its figures and those of
``runs/power_checks.rst`` came from the earlier script and read high.

Sign-off's ``ir_drop_pct`` limit is 1.6% at the load itself. Because the drop scales with the load, that is the
same as 2% at 1.25 times, as the plan says. Sign-off judges the analysis' own power at parallel BIST (73.7 mW,
0.43% in the run of a2f166b), with the SRAMs weighed by pin probabilities. The project's figure at 1.0 times, 0.558% at
89.06 mW with the SRAMs counted, is the higher one, and both lie well inside the limit. Sign-off was not run
for this record.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - drop margin
     - the BIST map at 1.25 times with ``IR_MARGIN_PCT=0.5``
     - VDD 0.698%, VSS 0.510%, over 0.5%, exit 2
   * - drop margin (``make check-ir-margin-bad``)
     - ``tests/cases/ir_margin_over``, a VDD node at 1.171 V
     - VDD 2.417%, over 2.0%
   * - drop margin (``make check-ir-margin-bad``)
     - ``tests/cases/ir_margin_empty``, a VDD map with its header alone
     - holds no voltages
   * - drop margin (``make check-ir-margin-bad``)
     - ``tests/cases/ir_margin_missing``, no VDD map
     - cannot read the map

The check also fails on a voltage outside 0 to 1.2 V, which was tried once on a copy of the first case.

Not checked
-----------

The analysis gives no activity to the SRAM outputs and passes that on to the 5,560 cell pins between them and
the next registers, so their power is left out. The wires of those 1,884 nets would switch about 0.12 mW at
full load and 0.005 mW in BIST, from their extracted capacitance and the simulator's toggles, with the cells'
internal power there on top. Glitch power, the SRAMs' input pin energies, current density on the grid and any
corner but typical were not checked. The pads' figure is not split by supply, because the analysis does not
give that split.

On the release commit
---------------------

``make signoff`` from a clean checkout of 233631a, where MOSI is timed from falling ``spi_sclk`` and the layout
moved with it, ran the same checks on its own final netlist:

.. list-table:: mW, typical corner
   :header-rows: 1

   * - part
     - idle
     - one port
     - full load
   * - clock tree
     - 0.9619
     - 3.5023
     - 11.2163
   * - registers
     - 0.5189
     - 2.4332
     - 8.2299
   * - other logic
     - 0.0039
     - 0.4443
     - 1.8690
   * - SRAMs (estimate)
     - 0.0036
     - 1.1066
     - 4.9318
   * - core (estimate)
     - 1.4882
     - 7.4864
     - 26.2470
   * - pads
     - 0.0156
     - 28.9210
     - 133.3794

Idle standard cells are 7.0% of full load and one port 28.5% of full-load core power. Parallel BIST stays the
heaviest run at 88.78 mW of core power. Its drop is 0.501% on VDD and 0.410% on VSS at 1.0 times (full load
0.179% and 0.133%), and 0.627% and 0.513% at 1.25 times, against 2%. Sign-off's own figure in that run is 0.426%
on VDD at 73.4 mW.
