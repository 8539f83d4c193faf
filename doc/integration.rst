Integration notes
=================

mardin-pg is a four-port vector pattern generator for a benchtop digital test instrument, built flat on IHP
SG13G2 as one square die of 2,751.84 um with a 96-pad ring, seal ring and metal fill. Each of its four ports runs
a microcoded program and plays 16-bit vectors with a forwarded strobe, the core runs at 117.5 MHz, and a host
loads programs, vectors and registers over SPI. What the chip does at its pins and registers is specified in the
interface specification, and these notes add what a package, board or test engineer needs on top of it.

Every measured figure below comes from the release run of ``make signoff`` on a clean checkout of commit
233631a, or from the final netlist, DEF and scan report of the routed chip that this run built and checked.
Limits, cycle counts and register values are the specification's. The sign-off command timed the three modes at
the slow (``slow_1p08V_125C``), typical and fast (``fast_1p32V_m40C``) corners with extracted parasitics and 5%
OCV. It ended with SIGNOFF OPEN: 28 checks passed, the routing check stays open on the bond pads, and five checks
did not apply. ``make signoff`` then ran the project's own checks on the same chip, and all ten of them passed.
What stays open is described in the last section.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/``. It first brings the layout, the GDS and the timing
reports up to date, then writes the parasitics, timing models and abstract in one session per corner, and at the
end runs ``make check-power`` for the power reports. The target fails, and names the files, when any view is
missing or empty.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
     - mode
     - written by
   * - ``vpg_chip.gds``
     - the chip layout with seal ring and metal fill
     - none
     - none
     - ``make gds``, copied by ``make handoff``
   * - ``vpg_chip.lef``
     - abstract of the chip
     - none (written in the slow session)
     - none
     - ``make handoff``
   * - ``vpg_chip_slow.lib``
     - timing model, written in a session that loads this corner alone
     - ``slow_1p08V_125C``, I/O at ``slow_1p08V_3p0V_125C``
     - func
     - ``make handoff``
   * - ``vpg_chip_typ.lib``
     - timing model, written in a session that loads this corner alone
     - ``typ_1p20V_25C``, I/O at ``typ_1p2V_3p3V_25C``
     - func
     - ``make handoff``
   * - ``vpg_chip_fast.lib``
     - timing model, written in a session that loads this corner alone
     - ``fast_1p32V_m40C``, I/O at ``fast_1p32V_3p6V_m40C``, SRAMs at ``fast_1p32V_m55C``
     - func
     - ``make handoff``
   * - ``vpg_chip.v``
     - the final netlist with scan
     - none
     - none
     - the layout flow (``make final``), copied by ``make handoff``
   * - ``vpg_chip_slow.spef``, ``vpg_chip_typ.spef``, ``vpg_chip_fast.spef``
     - parasitics extracted in each corner's session
     - named by corner, same wire values
     - none
     - ``make handoff``
   * - ``vpg_chip.func.sdc``, ``vpg_chip.mbist.sdc``, ``vpg_chip.shift.sdc``
     - constraints of each mode
     - all
     - func, mbist, shift
     - copied by ``make handoff``
   * - ``vpg_chip.common.sdc``
     - input transition, board load and OCV derates, read by every mode
     - all
     - all
     - copied by ``make handoff``
   * - ``power_idle.rpt``, ``power_one_port.rpt``, ``power_workload.rpt``
     - power of the testbench's idle, one-port and full-load workloads, with the table of SRAM accesses
     - typical
     - func
     - ``make check-power``, called by ``make handoff``

The kit's extraction rules hold one process corner, so the three SPEF files carry the same wire values. Sign-off
derives its own minimum and maximum RC from that corner.

The SDC files must stay together in one folder, because the mbist file reads the func file and both func and
shift read the common file from their own folder. Read them for the routed chip with the Tcl variable
``::clock_tree_built`` set to 1 and every clock propagated, as sign-off does. Without that variable the func
constraints give the strobe clocks a 4.8 ns source latency, which stands in for their flop and pad before the
clock tree exists.

Pads
----

Each side holds 24 pad cells of 80 x 180 um at a pitch of 88 um, with ``sg13g2_Corner`` cells at the corners and
I/O fillers between the pads. Every pad carries a 70 x 70 um bond pad (``bondpad_70x70``) between the pad cell and
the seal ring, centred on the pad. The chip's ports are the TopMetal2 squares of these bond pads. The tables list
each side clockwise, with the bond pad centres in um from the lower left corner of the die, as the final DEF
places them. The netlist uses ``sg13g2_IOPadIn`` for all 11 inputs and ``sg13g2_IOPadOut16mA`` for all 69
outputs.

North side, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slot
     - pad
     - cell
     - bond pad centre (um)
   * - 1
     - ``port0_data[15]``
     - ``sg13g2_IOPadOut16mA``
     - 363, 2646
   * - 2
     - ``port0_data[14]``
     - ``sg13g2_IOPadOut16mA``
     - 451, 2646
   * - 3
     - ``port0_data[13]``
     - ``sg13g2_IOPadOut16mA``
     - 539, 2646
   * - 4
     - ``port0_data[12]``
     - ``sg13g2_IOPadOut16mA``
     - 627, 2646
   * - 5
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 715, 2646
   * - 6
     - ``port0_data[11]``
     - ``sg13g2_IOPadOut16mA``
     - 803, 2646
   * - 7
     - ``port0_data[10]``
     - ``sg13g2_IOPadOut16mA``
     - 891, 2646
   * - 8
     - ``port0_data[9]``
     - ``sg13g2_IOPadOut16mA``
     - 979, 2646
   * - 9
     - ``port0_data[8]``
     - ``sg13g2_IOPadOut16mA``
     - 1067, 2646
   * - 10
     - VSS
     - ``sg13g2_IOPadVss``
     - 1155, 2646
   * - 11
     - ``clk``
     - ``sg13g2_IOPadIn``
     - 1243, 2646
   * - 12
     - ``port0_strobe``
     - ``sg13g2_IOPadOut16mA``
     - 1331, 2646
   * - 13
     - ``port0_fail``
     - ``sg13g2_IOPadIn``
     - 1419, 2646
   * - 14
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - 1507, 2646
   * - 15
     - VDD
     - ``sg13g2_IOPadVdd``
     - 1595, 2646
   * - 16
     - ``port0_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - 1683, 2646
   * - 17
     - ``port0_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - 1771, 2646
   * - 18
     - ``port0_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - 1859, 2646
   * - 19
     - ``port0_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - 1947, 2646
   * - 20
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 2035, 2646
   * - 21
     - ``port0_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - 2123, 2646
   * - 22
     - ``port0_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - 2211, 2646
   * - 23
     - ``port0_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - 2299, 2646
   * - 24
     - ``port0_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - 2387, 2646

East side, north to south
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slot
     - pad
     - cell
     - bond pad centre (um)
   * - 1
     - ``port1_data[15]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 2389
   * - 2
     - ``port1_data[14]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 2301
   * - 3
     - ``port1_data[13]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 2213
   * - 4
     - ``port1_data[12]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 2125
   * - 5
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 2646, 2037
   * - 6
     - ``port1_data[11]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 1949
   * - 7
     - ``port1_data[10]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 1861
   * - 8
     - ``port1_data[9]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 1773
   * - 9
     - ``port1_data[8]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 1685
   * - 10
     - VSS
     - ``sg13g2_IOPadVss``
     - 2646, 1597
   * - 11
     - ``spi_sclk``
     - ``sg13g2_IOPadIn``
     - 2646, 1509
   * - 12
     - ``port1_strobe``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 1421
   * - 13
     - ``port1_fail``
     - ``sg13g2_IOPadIn``
     - 2646, 1333
   * - 14
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - 2646, 1245
   * - 15
     - VDD
     - ``sg13g2_IOPadVdd``
     - 2646, 1157
   * - 16
     - ``port1_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 1069
   * - 17
     - ``port1_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 981
   * - 18
     - ``port1_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 893
   * - 19
     - ``port1_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 805
   * - 20
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 2646, 717
   * - 21
     - ``port1_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 629
   * - 22
     - ``port1_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 541
   * - 23
     - ``port1_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 453
   * - 24
     - ``port1_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - 2646, 365

South side, east to west
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slot
     - pad
     - cell
     - bond pad centre (um)
   * - 1
     - ``port2_data[15]``
     - ``sg13g2_IOPadOut16mA``
     - 2389, 105
   * - 2
     - ``port2_data[14]``
     - ``sg13g2_IOPadOut16mA``
     - 2301, 105
   * - 3
     - ``port2_data[13]``
     - ``sg13g2_IOPadOut16mA``
     - 2213, 105
   * - 4
     - ``port2_data[12]``
     - ``sg13g2_IOPadOut16mA``
     - 2125, 105
   * - 5
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 2037, 105
   * - 6
     - ``port2_data[11]``
     - ``sg13g2_IOPadOut16mA``
     - 1949, 105
   * - 7
     - ``port2_data[10]``
     - ``sg13g2_IOPadOut16mA``
     - 1861, 105
   * - 8
     - ``port2_data[9]``
     - ``sg13g2_IOPadOut16mA``
     - 1773, 105
   * - 9
     - ``port2_data[8]``
     - ``sg13g2_IOPadOut16mA``
     - 1685, 105
   * - 10
     - VSS
     - ``sg13g2_IOPadVss``
     - 1597, 105
   * - 11
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - 1509, 105
   * - 12
     - ``port2_strobe``
     - ``sg13g2_IOPadOut16mA``
     - 1421, 105
   * - 13
     - ``port2_fail``
     - ``sg13g2_IOPadIn``
     - 1333, 105
   * - 14
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - 1245, 105
   * - 15
     - VDD
     - ``sg13g2_IOPadVdd``
     - 1157, 105
   * - 16
     - ``port2_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - 1069, 105
   * - 17
     - ``port2_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - 981, 105
   * - 18
     - ``port2_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - 893, 105
   * - 19
     - ``port2_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - 805, 105
   * - 20
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 717, 105
   * - 21
     - ``port2_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - 629, 105
   * - 22
     - ``port2_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - 541, 105
   * - 23
     - ``port2_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - 453, 105
   * - 24
     - ``port2_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - 365, 105

West side, south to north
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slot
     - pad
     - cell
     - bond pad centre (um)
   * - 1
     - ``port3_data[15]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 363
   * - 2
     - ``port3_data[14]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 451
   * - 3
     - ``port3_data[13]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 539
   * - 4
     - ``port3_data[12]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 627
   * - 5
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 105, 715
   * - 6
     - ``port3_data[11]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 803
   * - 7
     - ``port3_data[10]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 891
   * - 8
     - ``port3_data[9]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 979
   * - 9
     - ``port3_data[8]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 1067
   * - 10
     - VSS
     - ``sg13g2_IOPadVss``
     - 105, 1155
   * - 11
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - 105, 1243
   * - 12
     - ``port3_strobe``
     - ``sg13g2_IOPadOut16mA``
     - 105, 1331
   * - 13
     - ``port3_fail``
     - ``sg13g2_IOPadIn``
     - 105, 1419
   * - 14
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - 105, 1507
   * - 15
     - VDD
     - ``sg13g2_IOPadVdd``
     - 105, 1595
   * - 16
     - ``port3_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 1683
   * - 17
     - ``port3_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 1771
   * - 18
     - ``port3_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 1859
   * - 19
     - ``port3_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 1947
   * - 20
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 105, 2035
   * - 21
     - ``port3_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 2123
   * - 22
     - ``port3_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 2211
   * - 23
     - ``port3_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 2299
   * - 24
     - ``port3_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - 105, 2387

Supplies
--------

Every side carries one core VDD (``sg13g2_IOPadVdd``), one core VSS (``sg13g2_IOPadVss``), one I/O VDD
(``sg13g2_IOPadIOVdd``) and one I/O VSS (``sg13g2_IOPadIOVss``) pad, in slots 15, 10, 20 and 5 of the side. The
core ring and grid are fed from the eight core supply pads alone, and the I/O supplies feed only the pad cells.
The DEF joins the four pads of each supply into one port (``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``) with four
TopMetal2 pin shapes, and LVS compared the chip with these 84 ports. The Verilog netlist has no supply nets, so
there the bond pads of the supply pads connect to constants (``1'b1`` on VDD and IOVDD, ``1'b0`` on VSS and
IOVSS).

Sign-off timed the core at 1.08, 1.20 and 1.32 V and the I/O at 3.0, 3.3 and 3.6 V. Its static drop at the load
of the testbench's BIST run, with all four VDD and all four VSS bond pads taken as ideal sources, was 0.426%
(5.11 mV) on VDD and 0.349% (4.18 mV) on VSS, against its limit of 1.6% at that load. The project's own drop
check, fed the same way, found 0.627% (7.52 mV) on VDD and 0.513% (6.16 mV) on VSS at 1.25 times the power of
parallel BIST, against its limit of 2%. Every core supply pad must therefore be bonded for these figures to hold.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk``
     - pad ``clk``, north slot 11
     - 8.51 ns (117.5 MHz), 40 ns (25 MHz) in scan shift
     - func, mbist, shift
   * - ``sclk``
     - pad ``spi_sclk``, east slot 11
     - 50 ns (20 MHz) at the fastest
     - func, mbist
   * - ``strobe0`` to ``strobe3``
     - generated on ``port0_strobe`` to ``port3_strobe`` from ``clk``, divided by 2
     - 17.02 ns, the shortest strobe period (two core cycles)
     - func, mbist
   * - ``spi_cs``
     - gate of the SPI reset latch, which ``spi_cs_n`` drives
     - 100 ns, the shortest time from one rising ``spi_cs_n`` to the next
     - func, mbist

``clk`` and ``spi_sclk`` are asynchronous to each other. The strobe and ``spi_cs`` clocks are not driven by the
board and serve only to time the data window and the SPI reset latch. In shift mode a test clock mux gives the
SPI registers ``clk``, so ``spi_sclk`` is not used there. The constraints give every input a 1 ns transition and
every clock 0.26 ns of setup and 50 ps of hold uncertainty.

Reset and bring-up
------------------

``rst_n`` is asserted asynchronously and must stay low for at least four ``clk`` cycles with ``clk`` running. The
core leaves reset on the second ``clk`` edge after ``rst_n`` rises. While the core is in reset the SPI bridge drops
writes and returns 0 on reads, and a frame counts only if ``spi_cs_n`` falls at least two ``clk`` cycles after
``rst_n`` rises. The fail flags are asynchronous as well and must be held high for at least two ``clk`` cycles.

A board brings the chip up in this order:

1. Hold ``rst_n`` low for at least four ``clk`` cycles with ``clk`` running, ``scan_en`` and ``test_mode`` low and
   ``spi_cs_n`` high.
2. Release ``rst_n``, wait at least two ``clk`` cycles, and read ``ID`` at ``0x3000``, which returns the release's
   value (interface specification, Releases).
3. Run the memory BIST if wanted (below). It leaves every memory at zero, so it comes before any loading.
4. Load vectors and programs, set each ``PORT_CFG``, and write the ``START`` bits of the ports that should run.

Port timing
-----------

Sign-off timed every output into 10 pF, with the uncertainties above and 5% OCV. The mbist mode gave the same
port figures as func.

Vector data against strobe. The constraints time each data bit against the rising strobe of its own port at the
pins, which must come at least 6.8 ns after the data changes (setup) and at least 6.8 ns before it changes again
(hold). Data launched at ``clk`` edge D meets the strobe that rises from edge D+1, and the hold check is moved
one cycle later, because the next data change comes at D+P with P of at least 2. A positive slack is what the
chip leaves beyond 6.8 ns on that side. The table gives the worst bit of each port.

.. list-table::
   :header-rows: 1

   * - port
     - side
     - setup slack, slow (ns)
     - hold slack, slow (ns)
     - setup slack, fast (ns)
     - hold slack, fast (ns)
   * - 0
     - north
     - 0.889 (bit 13)
     - 0.387 (bit 5)
     - 1.212 (bit 13)
     - 0.935 (bit 11)
   * - 1
     - east
     - 1.282 (bit 4)
     - 0.171 (bit 11)
     - 1.325 (bit 4)
     - 0.874 (bit 6)
   * - 2
     - south
     - 1.039 (bit 1)
     - 0.195 (bit 6)
     - 1.263 (bit 13)
     - 0.868 (bit 0)
   * - 3
     - west
     - 1.191 (bit 6)
     - 0.015 (bit 4)
     - 1.245 (bit 2)
     - 0.859 (bit 4)

The hold slack of port 3 at the slow corner is also the worst hold slack of the whole chip in this run.

MISO. ``spi_miso`` is launched on the falling edge of ``spi_sclk``, and the constraints require it 10 ns before
the next rising edge, which at 20 MHz is 15 ns after the falling one. Sign-off found 6.664 ns of setup slack at
the slow corner and 10.934 ns at the fast one. In the worst path MISO reaches its pin 8.08 ns after the falling
edge at the ``spi_sclk`` pin at the slow corner, and 3.81 ns after it at the fast corner.

MOSI and chip select. A host in SPI mode 0 changes ``spi_mosi`` on the falling edge of ``spi_sclk``, and the chip
samples it on the next rising edge, 25 ns later at 20 MHz. The constraints therefore take ``spi_mosi`` as changing
at most 20 ns and at least 0 ns after a falling edge, which leaves 5 ns for the pad and the path to the shift
register. ``spi_cs_n`` is still timed from the rising edge, with the same 0 to 20 ns. It clears the SPI shift
register and bit counter, so its paths are recovery and removal checks at those registers.

.. list-table::
   :header-rows: 1

   * - input
     - check
     - slack, slow (ns)
     - slack, fast (ns)
   * - ``spi_mosi``
     - setup, from the falling edge
     - 0.999
     - 2.836
   * - ``spi_mosi``
     - hold, from the falling edge
     - 26.824
     - 25.674
   * - ``spi_cs_n``
     - recovery
     - 27.319
     - 28.346
   * - ``spi_cs_n``
     - removal
     - 1.307
     - 0.880

MOSI may thus reach its pin as late as 21.0 ns after the falling edge at the slow corner (22.8 ns at the fast
one). That is the budget for the host's own output delay and the board, and a host that needs more than about
21 ns must run ``spi_sclk`` slower than 20 MHz. Hold is not a concern, because a change on the falling edge comes
half a period after the rising edge that sampled the previous bit. Chip select may fall as late as about 2.7 ns
before the first rising edge, against the 25 ns that the specification asks of the host.

``rst_n`` and the fail flags are asynchronous and have no timing against a board clock.

Memory BIST
-----------

BIST runs over SPI in functional mode and tests all twelve memories at once with March C-. The sequence is:

1. Check that every port is stopped (``RUNNING``, bits 3 to 0 of ``STATUS`` at ``0x3002``, reads 0). A
   ``BIST_START`` while a port runs or while BIST runs is ignored.
2. Write ``0x00000100`` to ``CONTROL`` at ``0x3001`` to set ``BIST_START``. As a frame that is ``0x02``, then
   ``0x3001``, then ``0x00000100``, most significant bit first.
3. Poll ``STATUS`` with read frames (``0x03``, ``0x3002``, eight turnaround bits, then 32 bits from the chip).
   ``BIST_BUSY`` (bit 20) is set while the run lasts, a little over 5,120 core cycles or about 44 us, and
   ``BIST_DONE`` (bit 21) sets at the end.
4. Read ``BIST_RESULT`` at ``0x3003``. Bits 7 to 0 flag a failing vector bank 0 to 7 and bits 11 to 8 a failing
   program memory of port 0 to 3, so 0 means that every memory passed.
5. Write ``0x00200000`` to ``STATUS`` to clear ``BIST_DONE`` if a later run should be told apart.

While BIST runs, ``START`` bits are ignored, SPI writes to the memories are dropped and SPI reads from them return
0. Every memory holds zeros afterwards. In the release run of 233631a the testbench's BIST test passed on the
synthesized and on the final netlist, each from four start states. The project's own BIST run on the final
netlist passed too. It took 5,587 cycles (47,546 ns) from the ``BIST_START`` write to the end of the first idle
poll. The fault bench then forced one stuck read bit at a time into bank 3, bank 7 and the program memories of
ports 0 and 2, and ``BIST_RESULT`` flagged exactly that memory each time (``0x008``, ``0x080``, ``0x100`` and
``0x400``).

Scan test
---------

Scan shift uses the ``clk`` pad at 25 MHz, which the shift constraints time as a 40 ns clock, with ``test_mode``
and ``scan_en`` high and ``rst_n`` held high. Test mode takes every register's reset straight from the pad, so a
reset edge during shift would meet the registers on no defined clock edge. The scan shift simulation holds
``spi_cs_n`` high and ``spi_sclk`` and ``spi_mosi`` low, and captures with one ``clk`` cycle of ``scan_en`` low
and ``test_mode`` still high.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - registers
     - first registers
   * - 0
     - ``port0_fail``
     - ``port0_data[0]``
     - 2,574
     - 14 falling-edge registers of the SPI response
   * - 1
     - ``port1_fail``
     - ``port1_data[0]``
     - 2,574
     - rising edge
   * - 2
     - ``port2_fail``
     - ``port2_data[0]``
     - 2,574
     - rising edge
   * - 3
     - ``port3_fail``
     - ``port3_data[0]``
     - 2,575
     - 18 falling-edge registers of the SPI response

The chains hold 10,297 registers, as the layout flow's scan report of the checked chip lists them. Chains 0 and
3 begin on falling-edge registers, which take a bit applied after a rising edge on the falling edge of the same
cycle. A bit therefore leaves those two chains one cycle sooner than their length, after 2,573 and 2,574 cycles,
and chains 1 and 2 after 2,574. The scan shift simulation of this run saw exactly these counts. Which registers
lead a chain follows the placement and moved between layouts, so test patterns must be built from the scan
report of the chip that is taped out. Every output other than ``portN_data[0]`` holds no defined value in shift.

The shift constraints apply every input 10 ns after the rising edge of ``clk`` and require every output 10 ns
before the next one. In the release run of 233631a the paths from the scan inputs had at least 10.142 ns of
setup slack and 0.118 ns of hold slack (both at the fast corner), and the scan outputs at least 22.092 ns of setup
slack (slow) and 2.404 ns of hold slack (fast).

Power
-----

Power comes from the testbench's own workloads on the final netlist with extracted wires, at the typical corner,
in the clean-checkout run of 233631a. The SRAM figures rest on the typical Liberty's energy per access and are
estimates, and so is every total that holds them. The pads' figure includes their 3.3 V supply and the 10 pF board
loads.

.. list-table:: mW
   :header-rows: 1

   * - part
     - idle
     - one port
     - full load
     - parallel BIST
   * - clock tree
     - 0.96
     - 3.50
     - 11.22
     - 10.99
   * - registers
     - 0.52
     - 2.43
     - 8.23
     - 5.89
   * - other logic
     - 0.00
     - 0.44
     - 1.87
     - 1.35
   * - SRAMs (estimate)
     - 0.00
     - 1.11
     - 4.93
     - 70.55
   * - core (estimate)
     - 1.49
     - 7.49
     - 26.25
     - 88.78
   * - pads
     - 0.02
     - 28.92
     - 133.38
     - 0.05

Parallel BIST is the heaviest core load. The static drop there is 0.501% on VDD and 0.410% on VSS, and 0.627%
and 0.513% at 1.25 times that load. The run record *Power split and drop margin of the final layout* has the
internal, switching and leakage parts.

Release 1.1
-----------

Release 1.1 is the 1.0 chip with the fail stop laid in as an ECO. Its pins, pads and outline are the 1.0 chip's,
its clock tree keeps every buffer with the twenty new registers added as sinks of existing leaves, and every 1.0
cell keeps its place but the gates that the patch swept and two that grew in the ECO's setup repair, which
sign-off's frozen check confirms. The board and package notes above hold unchanged. Figures in this section come from the
clean-checkout runs of release 1.1 that ``runs/signoff_eco.rst`` records.

Fail stop. Bits 19:16 of ``PORT_CFG`` N name the ports whose ``FAIL`` bit stops port N, and the interface
specification gives the rule and every case where requests meet. A port that the mask names stops on the third
``clk`` edge after its ``FAIL`` bit sets, and that bit sets on the second edge after the first one that samples
``portN_fail`` high, so the pins stop five core cycles (about 43 ns) after the fail input is first sampled. For
a DUT on ports 0 and 1 and a second DUT on ports 2 and 3 the firmware:

1. Writes each port's ``PORT_CFG`` with its period, start address and mask, for example ``0x00030001`` for
   port 0 (P = 2, start 0, mask 0011) and ``0x000C0001`` for port 2 (mask 1100).
2. Clears the ``FAIL`` bits of both DUTs by writing ``0x0000F000`` to ``STATUS``, and then sets the ``START``
   bits. A port started while a named ``FAIL`` is set stops again before its first vector.
3. On a fail of either port of a DUT, finds both of its ports stopped (``RUNNING``) with their data held and
   strobes low, while the other DUT plays on, and reads the cause in ``FAIL``.

The mask acts at once, so it can be written while a port runs, and it reads back in ``PORT_CFG``. In release 1.0
these bits read 0.

Port timing. The ECO centers each port's vector window with cells between the data registers and their pads,
and resizes port 3's strobe register. The strobes' clock branches are unchanged. Worst bit over all ports, from
sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 (ns)
     - 1.1 (ns)
   * - vector setup slack, slow
     - 0.889
     - 0.692
   * - vector hold slack, slow
     - 0.015
     - 0.648
   * - vector setup slack, fast
     - 1.212
     - 1.109
   * - vector hold slack, fast
     - 0.859
     - 1.053

The window is now nearly even at the slow corner at every port. ``runs/eco_window.rst`` gives each port's
figures at both corners.

Scan. The twenty new registers joined the chains, which now hold 10,317 registers:

.. list-table::
   :header-rows: 1

   * - chain
     - registers
     - first registers
   * - 0
     - 2,580
     - 14 falling-edge registers of the SPI response
   * - 1
     - 2,579
     - rising edge
   * - 2
     - 2,579
     - rising edge
   * - 3
     - 2,579
     - 18 falling-edge registers of the SPI response

A bit leaves chains 0 and 3 one cycle sooner than their length, as in 1.0. Test patterns must be built from the
ECO's scan report (``build/eco/layout/scan_chains.rpt``), since the chain order differs from 1.0's where the new
registers stand.

Views. ``make handoff-eco`` writes the 1.1 views, the same set as ``make handoff``, into ``build/eco/handoff/``.

What was not checked
--------------------

The release run of 233631a left these items open or outside its checks:

- The routing check counts the 80 chip ports, whose only shapes are their bond pads on TopMetal2, as signal nets
  above Metal5. The open items list this as a fault of the check, with ``make check-wiring`` as the project's own
  check that every signal wire lies on Metal1 to Metal5.
- DRC and LVS take the SRAMs, the pad cells, the bond pads, the corners and the I/O fillers as the kit's black
  boxes. The 1,175 markers where a bond pad meets its I/O cell (rules ``Pad.fR_M2`` to ``Pad.fR_TM2``) were not
  counted, and the kit's extra DRC rules were not run.
- Antennas were not checked at the inputs of ``bondpad_70x70`` and ``sg13g2_IOPadOut16mA``, whose LEF has no gate
  area.
- The Liberty limit of ``sg13g2_IOPadOut16mA`` is 2.1 pF at the slow corner and 6.5 pF at the fast one, below
  the 10 pF board load. Sign-off held the 69 outputs to the range of their delay tables instead, which reach
  15 pF, and did not judge their slew.
- The fast corner pairs the cells at -40 C with the SRAMs at -55 C, the only fast SRAM model in the kit.
- The crossing check did not search the shift mode and took the entries for ``rst_n`` and the SPI reset latch as
  listed, with their reasons. Equivalence and the RTL compare ran with ``scan_en`` at 0 only.
- The moved hold check of the vector data rests on the testbench's assertion that data never changes on an edge
  where its strobe rises, not on a proof. Likewise the two-cycle setup of ``spi_cs_n`` into the falling-edge
  registers of the SPI response rests on a frame starting with ``spi_sclk`` idle, which sign-off lists as
  unproved.
- The func constraints give each strobe pin an output delay against ``clk``, but sign-off times no check there,
  since the pin is the source of its strobe clock. The strobes enter only as the reference of the data window.
  The layout flow's own timing report does time it, and there ``port3_strobe`` misses it by 0.04 ns at the slow
  corner (8.29 ns against 8.25 ns). The specification sets no such bound.
- No constraint set times the capture cycle of scan test, and no timing model is written for the mbist or shift
  mode.
- The static drop left out the pads' own current and did not analyse IOVDD and IOVSS. The power analysis took its
  activity from a run without cell delays, so glitch power is left out.
- ``make handoff`` checks only that each view exists and is not empty. The timing models and the abstract are
  not compared against the chip's own timing or layout.
- The lock check compared nothing, because the clean checkout had no locked copy of the limits to compare with. The frozen,
  rebuilt, levels and faults checks had nothing to check in this design.
