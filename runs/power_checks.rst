Power, drop, clock gating and memory enables of the routed chip
================================================================

These are the project's own checks of the targets that sign-off does not measure: idle and one-port power
against full load, the static drop at full load against parallel BIST, the share of flip-flops behind clock
gates, and SRAM cycles enabled without an access. ``make checks`` runs all of them on what the layout flow last
wrote (``6_final.v``, ``6_final.def`` and the extracted ``6_final_slow.spef``) and never reruns the flow. The
figures below are from the routed chip of 05:47, with 10,041 flip-flops and 1,633 clock gates.

Activity
--------

The testbench runs ``+test=idle``, ``+test=one_port``, ``+test=workload`` and ``+test=mbist`` on the final netlist
with the kit's cell models and no cell delays (``tools/power_sim.mk``). A first run must end in ``BENCH PASS`` and
gives the window figures. A second run repeats it, counts the activity of every net from the window's start and
stops at the window's end. The window script checks that it printed the same start figure, had no error and
counted over the whole window. Each net's counts are then written onto every cell pin that the net reaches,
because the analysis takes pin activity and reads nothing from the simulator's net names. Clock pins and the
outputs of the clock gates carry their own counts, so a stopped gated clock counts as stopped. In the idle window
97 of the 10,041 flip-flops see a clock edge and no clock gate output toggles. In the full-load window 8,915
flip-flops are clocked and 1,424 gates toggle.

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - pins with activity
     - pin time unknown
   * - idle
     - 26,649 to 47,924
     - 160,195 of 160,195
     - 3.54%
   * - one port
     - 205,353 to 224,894
     - 160,195 of 160,195
     - 2.47%
   * - full load
     - 341,913 to 377,679
     - 160,195 of 160,195
     - 0.21%
   * - parallel BIST
     - 40,343 to 87,889
     - 160,195 of 160,195
     - 0.38%

Unknown time comes from program and vector words that were never written and from registers that never load
them. Those nets hold still, so they add no switching.

SRAM power
----------

The first full-load analysis gave the twelve SRAMs 0.223 mW, while the 2,196 bank reads of the window alone come
to 4.2 mW at 68.9 pJ each. The typical Liberty gives each SRAM a fixed energy per rising clock edge in each state of ``A_MEN``, ``A_WEN`` and
``A_REN`` (68.9 pJ for a read and 80.0 pJ for a write of a bank, nothing for an enable alone), and the analysis weighs these states with the
product of the pins' static probabilities. A read always comes with its enable, so that product undercounts the
reads by far. The memory-enable script therefore counts each SRAM's clock edges and states in the trace of the
run and adds up the same Liberty energies, and the power check uses that figure. The SRAM input pins' own
energies (at most 0.232 pJ a toggle) are left out of the count. The SRAM figures rest on the Liberty's fixed
energies and are estimates.

.. list-table:: Typical corner, extracted wires, power in mW
   :header-rows: 1

   * - run
     - cells, internal
     - cells, switching
     - cells, leakage
     - cells
     - SRAMs, counted
     - SRAMs, analysis
     - core
   * - idle
     - 0.8578
     - 0.4749
     - 0.0122
     - 1.3450
     - 0.0036
     - 0.0036
     - 1.3485
   * - one port
     - 4.2072
     - 2.1169
     - 0.0123
     - 6.3363
     - 1.1066
     - 0.0233
     - 7.4429
   * - full load
     - 14.0221
     - 6.9832
     - 0.0125
     - 21.0178
     - 4.9318
     - 0.2231
     - 25.9496

The pads draw 133.4 mW at full load by their Liberty, most of it into the 10 pF board loads from the I/O supply,
and are kept out of the core figures.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - idle standard cells against full load
     - 15%
     - 6.4%
   * - one port against full-load core power, SRAMs included
     - 40%
     - 28.7% (29.9% with the analysis' SRAM figure)

The hand-off views ``build/handoff/power_idle.rpt``, ``power_one_port.rpt`` and ``power_workload.rpt`` hold the
analysis' report and the SRAM cycle count of each run.

Static drop
-----------

The drop is solved on VDD and VSS from the routed DEF, with the grid fed at its block pins. The script checks
that these are exactly the bond pads of the four core supply pads of each net. The cells draw the power of the
analysis above, the SRAMs their counted power, and the pads none, since their Liberty figure is mostly their I/O
supply's. Parallel BIST draws 88.3 mW (17.8 mW of cells and 70.5 mW of SRAMs) and full load 25.9 mW. In the
BIST window the analysis alone would give the SRAMs 55.1 mW, so a drop that rests on its SRAM figure reads low
at the BIST load as well.

.. list-table:: Worst static drop at the typical corner, 1.2 V supply
   :header-rows: 1

   * - net
     - full load
     - parallel BIST
   * - VDD
     - 5.60 mV (0.467%)
     - 9.31 mV (0.776%)
   * - VSS
     - 4.97 mV (0.414%)
     - 7.78 mV (0.648%)

Full load drops less than parallel BIST on both rails, so judging the drop at the BIST load covers it. Sign-off's
own power and drop run could not be compared: it stopped at once because its layout export reads no LEF for the
bond pad cell ``bondpad_70x70``, which the routed DEF now instantiates.

Clock gating and memory enables
-------------------------------

9,804 of the 10,041 flip-flops (97.6%) reach ``sg13g2_slgcp_1`` up their clock net through buffers, inverters,
delay cells and the test clock mux. The 237 others are the always-on part and the SPI domain:

.. list-table::
   :header-rows: 1

   * - module instance
     - ungated flip-flops
   * - ``u_core.u_spi_slave``
     - 138
   * - ``u_core.u_clock_ctrl``
     - 48
   * - ``u_core.u_reg_file``
     - 28
   * - ``u_core.u_bridge``
     - 9
   * - the seven synchronizers (fail flags, reset, SPI request and acknowledge)
     - 2 each

Over the whole full-load run the SRAMs are enabled in 3,270 cycles and over the BIST run in 102,422, and in none of
them without a read or a write. In the full-load window the banks are enabled in 192 to 396 cycles each and the
program memories in 163 to 307.

Utilization
-----------

The floorplan script reads 54.3% on the floorplan DEF (830,171 um2 of cells with scan flops and 1,398,773 um2 of
macros on a 2,026.1 um core). The floorplan itself sized the core from the synthesized area, which gave 51.1%
before the scan flops were swapped in.

Bad inputs
----------

Each check was seen to fail once:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - power ratios
     - the full-load figures given as idle, then as one port
     - idle at 100.0%, one port at 100.0%, exit 1
   * - power analysis
     - the net activity as written by the simulator, not moved onto the pins
     - 0.1% of the pins annotated, exit 1
   * - drop
     - the BIST voltages given as full load and the full-load ones as BIST
     - full load drops as much or more on VDD and VSS, exit 1
   * - clock gating
     - a copy of the netlist with every ``sg13g2_slgcp_1`` renamed ``sg13g2_lgcp_1``
     - 0.0% behind clock gates, exit 1
   * - memory enables
     - a copy of the full-load trace without the rising edges of bank 0's ``A_REN``
     - 252 cycles enabled without an access, exit 1
   * - utilization
     - a copy of the layout settings with ``max_place_utilization`` at 0.50
     - FAIL utilization 54.3%, at most 50%

Not checked
-----------

Glitch power is left out, since the simulation has no cell delays. Current density on the grid is not judged.
The drop rests on the typical corner alone, as sign-off's does.
