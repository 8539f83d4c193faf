Vector window and strobe bound in the ECO
=========================================

At release 1.0 the vector window against the strobe was lopsided at every port. At port 3 at the slow corner
sign-off read hold +0.015 ns at the pins against setup +0.889 ns at the worst port, and the flow's own timing had
port 3's strobe leaving its pin 42 ps after the cycle that launched it. The ECO's timing round
(``flow/eco_timing.tcl``) leaves the strobe clock branch alone, resizes the port 3 strobe register and puts a
chain of cells between each data register and its pad.

Port 3's strobe register drives its pad, its own toggle logic and a scan input over about 0.5 mm of wire. The
double-drive scan flop moves its strobe 0.61 ns earlier at the slow corner (8.292 to 7.682 ns after its edge)
and sharpens the pad's input edge from 1.07 to 0.45 ns. That move alone centers most of port 3's window, so the
port needed far less data delay than the plan's estimate of 0.6 ns.

The chains were chosen on routed trials of the ECO, judged with ``flow/port_window.tcl`` at the slow corner,
which binds. Each ends in a ``buf_8``, because a sharp edge at the pad's input shortens the pad and its derates
and so widens the window on both sides, by about 0.1 ns against weaker last buffers.

.. list-table::
   :header-rows: 1

   * - port
     - cells from register to pad
   * - 0
     - ``dlygate4sd2_1``, ``buf_8``
   * - 1
     - ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``buf_8``
   * - 2
     - ``dlygate4sd1_1``, ``dlygate4sd1_1``, ``buf_8``
   * - 3
     - ``buf_1``, ``buf_1``, ``buf_8``, where nine bits reuse the delay cells that 1.0 route repair left
       on them, resized to ``buf_1``

Setup and hold at the pins, worst bit of each port, from ``flow/port_window.tcl`` on the routed 1.0 chip and on
the ECO's final database (extracted wires, one corner per session, ns). The strobe column is the slack of the
bound that each strobe leave its pin within the cycle that launched it.

.. list-table::
   :header-rows: 1

   * - port
     - slow setup
     - slow hold
     - fast setup
     - fast hold
     - strobe bound, slow
   * - 0
     - 0.888 to 0.672
     - 0.369 to 0.723
     - 1.200 to 1.109
     - 0.903 to 1.048
     - 0.282 to 0.283
   * - 1
     - 1.234 to 0.727
     - 0.165 to 0.760
     - 1.331 to 1.123
     - 0.830 to 1.068
     - 0.323 to 0.324
   * - 2
     - 1.023 to 0.693
     - 0.188 to 0.640
     - 1.258 to 1.111
     - 0.835 to 1.012
     - 0.245 to 0.230
   * - 3
     - 1.116 to 0.744
     - 0.042 to 0.841
     - 1.268 to 1.139
     - 0.800 to 1.091
     - -0.042 to 0.584

Sign-off reads the same pins within 20 ps of these figures. Its worst output checks over all ports, from the
release run of 1.0 and from the ECO configuration's run on the same build as the table
(``signoff run signoff/vpg_chip_eco.toml --only slack,frozen,goals,electrical``):

.. list-table::
   :header-rows: 1

   * - check
     - 1.0
     - 1.1
   * - output setup, slow
     - 0.889 (port 0, bit 13)
     - 0.692 (port 0, bit 12)
   * - output hold, slow
     - 0.015 (port 3, bit 4)
     - 0.634 (port 2, bit 8)
   * - output setup, fast
     - 1.212 (port 0, bit 13)
     - 1.112 (port 2, bit 12)
   * - output hold, fast
     - 0.859 (port 3, bit 4)
     - 1.049 (port 2, bit 8)

The smaller side of the window is now 0.63 ns at the slow corner against 0.015 ns before, and 1.05 ns at the
fast corner. The bits of one port still differ by up to about 0.1 ns, because of where they sit: port 0's bits
12 and 13 lie about 170 um from their pads, behind macros, and one chain per port cannot remove that. Setup at
the pins fell at both corners, as it must for hold to grow.

The round added 167 cells and resized 10 (the strobe register and the nine reused delay cells). The resized cells
kept their places. The clock check passed in every mode and corner on the ECO's database, and the pin branch of
port 3 moved by 1 ps.

Release database of 5ee5f9f
---------------------------

The cone script of 5ee5f9f copies less of the read mux (``runs/eco_function_reuse.rst``), so the patch's wires
and the routers' moves differ, while the timing round places the same cells. ``flow/port_window.tcl`` on that
commit's ECO database from the clean-checkout ``make signoff-eco`` (one corner per session, ns). ``make
eco-port-window``, added after that commit, runs the same script and gave the same figures on a rebuild of the
same database:

.. list-table::
   :header-rows: 1

   * - port
     - slow setup
     - slow hold
     - fast setup
     - fast hold
     - strobe bound, slow
   * - 0
     - 0.672
     - 0.723
     - 1.109
     - 1.048
     - 0.281
   * - 1
     - 0.727
     - 0.760
     - 1.123
     - 1.067
     - 0.322
   * - 2
     - 0.682
     - 0.652
     - 1.107
     - 1.016
     - 0.244
   * - 3
     - 0.765
     - 0.817
     - 1.147
     - 1.082
     - 0.562

Sign-off's output checks on the same database give a smaller side of 0.648 ns at the slow corner and 1.053 ns at
the fast one (``port2_data[8]``, hold, at both), against 0.634 and 1.049 ns on 8b75736. Port 3's strobe bound
reads +0.562 ns in the flow, against +0.584 ns on 8b75736.
