First routed chip: clock tree, routing and GDS
==============================================

The layout flow was taken from the placed design to a routed chip and a GDS with seal ring and fill. The
netlist changed five times during this work (33,000 cells with 7 clock gates at first, then the clock-gated
netlists with 830 to 1,385 gates and 8,569 registers), and each change reran the flow from the floorplan. The
figures below are from the last netlist unless a row says otherwise.

Clock tree
----------

The root clock gates (those that the clk pad drives, 38 in the last netlist) are placed in a row at the middle of
the hub, and every data and strobe register of a port is placed in the outermost row in front of its pad. The
tree starts at the clk pad at the middle of the north side, its trunk (five nets down to the first branch) is
routed on Metal4 and Metal5 through the centre gap, and each port's pin registers hang on a buffer of their own
below the port's gate.

The first tree copied 28 clock gates and left 811 ps of skew by the builder's own report. Without gate copies and
with a skew aim of 0.3 ns, the registers lay 0.21 ns apart at placement. Once synthesis began to infer clock
gates, the data registers of a port sat behind three inferred gates and the strobe register directly on the
port's gate, and the builder balanced these sub-branches only coarsely: ports 0 and 3 came out 0.218 and 0.210 ns
apart on extracted wires, and the clock check failed. The flow now puts a buffer in front of each early
sub-branch until the port's registers lie within 0.06 ns at placement (16 buffers on this netlist).

.. list-table:: Clock check on the routed chip (``make check-clock``), slow corner, extracted wires, no derates
   :header-rows: 1

   * - figure
     - limit
     - before balancing
     - after balancing
     - final chip
   * - insertion delay from the pad
     - 3.5 ns
     - 2.117 ns
     - 2.157 ns
     - 2.211 ns
   * - skew over 8,441 clock pins
     - 0.6 ns
     - 0.447 ns
     - 0.478 ns
     - 0.543 ns
   * - largest clock fanout
     - 8
     - 8
     - 8
     - 8
   * - pin register spread, ports 0 to 3
     - 0.2 ns
     - 0.218, 0.081, 0.151, 0.210 ns
     - 0.098, 0.143, 0.101, 0.106 ns
     - 0.110, 0.151, 0.109, 0.090 ns
   * - macros with A_CLK and A_BIST_CLK apart
     - 0
     - 0
     - 0
     - 0

The check was also run on the placed database, which has no tree. It failed as it should, with an insertion
delay of 23.85 ns, a skew of 22.58 ns, a fanout of 448 and no branch of their own for the pin registers, and
exited with FLW-0071.

Hold at the vector outputs
--------------------------

On the first routed chip every data output of every port carried three hold cells (about 0.5 to 0.9 ns) between
its register and its pad. With both corners in one session, the strobes' generated clocks take latencies that
mix the corners, and hold repair saw misses that neither corner has alone. The wires from the pin registers to
their pads are now kept from repair in the sessions with both corners, and the flow reports timing one corner to
a session. Alone at the slow corner, five data outputs of port 3 then missed hold against their strobe by up to
0.07 ns (sign-off: 0.084 ns on eight outputs). A repair on extracted wires at the slow corner alone, after
detailed routing, now lets the data wires take delay cells and leaves the strobe wires as they are.

Figures
-------

.. list-table:: Runs of the layout flow (setup and hold worst slack in ns; overflow against the adjusted
   capacity, with free tracks left on every edge)
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS (slow)
     - hold WNS slow / fast
     - overflow
     - router DRC
     - cell area
   * - first netlist, 7 clock gates
     - final
     - -0.110 / -0.57 (both corners loaded)
     - 0.157 / 0.071, with hold cells on every data output
     - 698 tracks on 672 edges
     - 0
     - not recorded
   * - 8,569 registers, kept pin wires
     - final, clock check failed
     - 0.208 / 0
     - -0.061 / 0.070
     - 562 tracks on 544 edges
     - 0
     - 2,238,964 um2, 58%
   * - with pin branch balancing
     - final, clock check passed
     - -0.004 / 0.00
     - -0.068 / -0.004
     - 638 tracks on 610 edges
     - 0
     - 2,240,726 um2, 58%
   * - with the slow-corner repair after routing
     - final
     - -0.004 / 0.00
     - 0.057 / 0.023
     - 638 tracks on 610 edges
     - 0
     - 2,240,909 um2, 58%
   * - with the slew margin of 50%
     - final
     - 0.183 / 0
     - 0.118 / 0.068
     - 581 tracks on 566 edges
     - 0
     - 2,244,706 um2, 58%
   * - with the shift hold repair
     - GDS
     - 0.145 / 0
     - 0.045 / 0.069
     - 581 tracks on 566 edges
     - 0
     - 2,245,115 um2, 58%

About 1,200 delay cells stand in the design, 560 of them on SRAM inputs. Those lie 40 to 86 um in front of the
macros' pin edges, in the rows of the bank channels.

GDS and fill
------------

The GDS is streamed from the final DEF with the kit's cell, I/O, bond pad and SRAM layouts, and the kit's seal
ring and metal fill are added. The kit's fill of Activ and GatPoly had run for 25 minutes on this die without
ending, so those two layers are filled in tiles outside every placed cell, 1.1 um from the cell outlines. Before
fill the die had 26.9% Activ and 10.1% GatPoly against minimum global densities of 35% and 15%. Five tile shapes
were tried on the free area (1.6 mm2):

.. list-table::
   :header-rows: 1

   * - main tile
     - Activ
     - GatPoly
   * - 10.3 x 6 um, one Activ and one GatPoly bar
     - 35.65%
     - 15.06%
   * - 11 x 6 um, wider GatPoly bar
     - 34.67%
     - 16.32%
   * - 10.6 x 6 um
     - 35.37%
     - 15.47%
   * - 14.42 x 6 um, two Activ bars and one GatPoly bar
     - 35.69%
     - 15.36%

The last was kept, with a small Activ tile in the strips that it leaves. On the chip GDS the densities came out at
Activ 35.5%, GatPoly 15.2%, Metal1 40.9%, Metal2 35.9%, Metal3 44.2%, Metal4 46.0%, Metal5 43.4%, TopMetal1
48.1% and TopMetal2 41.2%. Both front-end layers pass by less than 1%. The local Activ windows, the fill
spacing rules and the rest of the deck were not run.

Sign-off
--------

``signoff run --only slack,electrical,clocks`` was run on the final DEF. The committed configuration cannot read
it yet, because the I/O cells and the bond pad have no LEF there (ODB-0092 on every bond pad). The run below used
a copy of the configuration with a ``[platform]`` table that lists the kit's technology, cell, I/O and bond pad
LEFs and GDS files.

.. list-table:: Sign-off on the final DEF
   :header-rows: 1

   * - check
     - with the slew margin of 50%
     - with the shift hold repair (final)
   * - clocks
     - passed, 27 of 27
     - passed, 27 of 27 (clock_latency_ns 1.956, clock_skew_ns 1.103, port_skew_ns 0.928, clock_slew_ps 56.4)
   * - slack, func and mbist
     - passed: setup 0.166 ns and hold 0.103 ns at slow, hold 0.046 ns at fast
     - passed: setup 0.156 ns and hold 0.024 ns at slow, hold 0.050 ns at fast
   * - slack, shift
     - failed: hold from the fail pads into the first scan register, -1.760 ns (12 endpoints at slow), and
       removal from rst_n, -1.283 ns (98 endpoints)
     - failed: removal from rst_n into the reset synchronizer and the registers behind it, -1.304 ns
       (96 endpoints at slow, 162 at fast); shift hold passes
   * - electrical
     - failed: slew at 2 SRAM data inputs at slow, 0.799 ns against 0.595 ns
     - failed: slew at 4 SRAM data inputs at slow, worst 0.771 ns on bank 2 A_DIN[36] against 0.595 ns

Sign-off's skew figure (1.103 ns) is about twice the clock check's (0.543 ns on the final chip), which leaves out the OCV derates
and the SPI registers that take clk only in shift mode. The difference was not traced further, and the clocks
check itself passed.

Before the slow-corner repair after routing, the same run failed output hold in func and mbist at slow
(-0.084 ns on eight port 3 data outputs) and slew at six SRAM inputs (0.70 ns). The repair cleared the first and
left 12 SRAM inputs over their slew limit (1.005 ns), which the slew margin below brought down to two.

Slew at the SRAM inputs and scan shift
--------------------------------------

The SRAM data inputs that failed slew share a net between bits n and n+32 and are driven by delay cells across
half a macro. Their slew read under 80% of the limit at global route and up to 1.0 ns once extracted. Slew is now
repaired with half of every limit in hand (``slew_margin`` 50), which buffered 264 nets on the clock tree
database, 269 of them into or over the macros, for 0.1% of area. On the routed chip the flow then reported no
slew violation beyond the 69 board-facing pads.

A hold repair with the shift constraints was also tried after global route. It brought the shift hold at the slow
corner from -1.476 ns (TNS -35.9 ns) to -0.022 ns, but to cure the removal misses it put 2.3 ns of delay cells
behind the rst_n pad, and the functional recovery paths from rst_n, bounded to one clk period, then missed by
0.892 ns (TNS -98.3 ns). The shift repair now keeps the reset cone (1,585 nets from rst_n to the reset pins)
out of reach. It added 26 hold cells, on the scan inputs from the fail pads, and the shift hold misses left at
that stage are the removal checks of the reset cone (-1.282 ns at slow).

.. list-table:: Routed chip before and after the slew margin (flow reports at each corner alone, extracted)
   :header-rows: 1

   * - figure
     - margin 20%
     - margin 50%
   * - setup WNS, slow
     - -0.004 ns
     - 0.183 ns
   * - hold WNS, slow and fast
     - 0.057 and 0.023 ns
     - 0.118 and 0.068 ns
   * - SRAM inputs over their slew limit, sign-off
     - 12
     - 2
   * - clock skew, clock check
     - 0.478 ns
     - 0.505 ns
   * - pin register spread, worst port
     - 0.143 ns
     - 0.148 ns
   * - global route overflow against the adjusted capacity
     - 638 tracks on 610 edges
     - 581 tracks on 566 edges
   * - cell area
     - 2,240,909 um2
     - 2,244,706 um2

Open
----

- Four SRAM data inputs (bank 2, among them A_DIN[4] and A_DIN[36] on one net) reach up to 0.77 ns of slew at
  the slow corner, against the macros' 0.595 ns. Slew repair on the routed database stops the place-and-route tool with an
  internal error, so it cannot be mended after routing.
- Removal from rst_n in scan shift misses by up to 1.30 ns. It cannot be padded on the rst_n path without
  breaking the functional bound of one clk period, which the reset tree alone nearly takes. The shift mode's
  zero input delay on rst_n, or the bound, needs a look from the constraints side.
- DRC, LVS and the density deck were not run on the GDS.
