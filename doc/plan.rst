mardin-pg plan
==============

mardin-pg is a four-port vector pattern generator for a benchtop digital test instrument, one chip per 32
channels. Each port runs a microcoded program from its own 256x32 program memory and drives eight channels
of two bits, with a strobe forwarded beside the data, to external timing and formatter devices. The vectors
live in eight address-interleaved 512x64 banks that all four ports share. A host loads programs, vectors and
registers over SPI on its own clock, and a memory BIST engine tests all twelve memories at once. The chip is
built flat on IHP SG13G2 with a 96-pad ring and runs its core at 117.5 MHz (8.51 ns).

What the chip does at its pins and registers is specified in the interface specification. This plan explains
how it is built: the pipeline, the clocks, the floorplan and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - clock
     - contents
   * - ``vpg_chip``
     - 1
     - none
     - pad ring and ``vpg_core``
   * - ``sequencer``
     - 4
     - port gate
     - program memory, program counter, loop stack, word requests and FIFO reservations
   * - ``bank_arbiter``
     - 8
     - bank-group gate
     - round robin over four ports and the SPI bridge
   * - ``vec_bank``
     - 8
     - bank-group gate
     - address, data and mask registers beside the macro, the 512x64 macro, the capture register and the BIST
       compare
   * - ``read_xbar``
     - 1
     - none (combinational)
     - eight-to-four word selection by the tag that travelled with each request
   * - ``prefetch_fifo``
     - 4
     - port gate
     - ``FIFO_DEPTH`` entries of one word with its lane range, repeat count and markers
   * - ``port_out``
     - 4
     - port gate
     - lane and repeat counting, the strobe period counter, underrun, arrival at a sync
   * - ``port_pins``
     - 4
     - port gate
     - the data and strobe output registers, placed at the pads
   * - ``clock_ctrl``
     - 1
     - always on
     - arrival flags and masks, the release and error logic, the root gate enables
   * - ``reg_file``, ``spi_bridge``
     - 1
     - always on
     - registers and the core side of the SPI handshake
   * - ``spi_slave``
     - 1
     - ``sclk``
     - shift register, frame decode and the held request
   * - ``mbist``
     - 1
     - BIST gate
     - March C- sequencer that broadcasts address, operation and background

Data path
---------

A vector address ``v[13:0]`` splits into lane ``v[1:0]``, bank ``v[4:2]`` and row ``v[13:5]``, so a run of
vectors walks the banks in turn. A request moves through these stages, one clock each:

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - what happens
   * - I
     - ``sequencer``
     - the instruction is decoded, a FIFO entry is reserved and the request register is loaded
   * - R
     - ``bank_arbiter``
     - the granted row is loaded into the address register beside the macro
   * - M
     - ``vec_bank``
     - the macro reads (6.4 to 6.6 ns clock to output at the slow corner)
   * - C
     - ``vec_bank``
     - the capture register beside the macro takes the word
   * - X
     - ``read_xbar``
     - the word and its tag are written into the reserved FIFO entry
   * - F, O
     - ``port_out``
     - the head entry is played lane by lane, each vector for one strobe period
   * - P
     - ``port_pins``
     - data and strobe registers at the pads

Sustained rate. A ``VEC`` or ``REP`` of at least four vectors needs at most two words in eight cycles at
P = 2, so four ports together ask for at most one word a cycle. Even when all four ports play the same
addresses in lock step and so meet on one bank, that bank delivers one word a cycle. A request waits at most
four grants (four other requesters) and then takes five stages to reach the FIFO, so a word arrives at most
ten cycles after its entry was reserved. Eight entries hold at least sixteen vectors, 32 cycles of output,
which leaves a wide margin over the ten.

Lead rule. At the start of a program, and at every ``SYNC``, a port must not begin a new stretch of output
before enough of it has been fetched. Five vectors at P = 2 last ten cycles, which covers the longest fetch
latency above, so a port that has five written vectors behind its current point never runs dry on words that
were still in flight. The rule counts only written entries, in order up to the first one in flight, so a
sequencer that has parked at ``END`` with its last word still in flight does not satisfy it by parking. A
written ``SYNC`` or ``END`` marker ends the count as well, since nothing after it is needed. With at least six
FIFO entries a full FIFO always satisfies the rule, which is why ``FIFO_DEPTH`` may not go below six.

The sequencer writes a ``SYNC`` marker into the FIFO and fetches on, and parks only at ``END`` or when no
entry is free. Syncs therefore need no refill: at full rate the entries behind a marker were reserved long
before it reaches the head.

Sync and clock gating
---------------------

The core clock is gated at the root, in the hub at the centre of the core. There is one gate per port (its
sequencer, program memory, FIFO, ``port_out`` and ``port_pins``), one per bank group (banks 0 to 3 north and 4
to 7 south, with their arbiters and capture registers) and one for BIST. Every gate is an instance of
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with its test enable on ``scan_en``. Synthesis infers more
gates of the same cell on register enables below them. The always-on part holds ``clock_ctrl``, the register
file, the SPI bridge, the reset synchronizer and the fail-flag synchronizers.

A port's gate opens for anything the port has to do: a start, a release, an SPI access to its program
memory, a word in flight to its FIFO, BIST, and every cycle in which its own logic can still change. It closes
when the port is stopped, or waits at a sync with its strobe register low, nothing in flight and its sequencer
parked or its FIFO full. A bank group's gate opens while a request is pending at one of its banks or a read is
in the pipeline. Gating therefore never changes what the pins show, and an idle chip clocks only the pad, the
trunk, the root gates and the always-on registers.

Release pipeline. ``clock_ctrl`` holds one arrival flag and one mask per port. A port sets its flag so that it
is registered one cycle before the edge at which its next vector would load. The release of port p is an AND
over the ports named in p's mask of their arrival flags and of a 4-bit compare of their masks with p's. It
drives the named ports' gate enables in the same cycle and clears their flags. With the release seen at edge
R, the named ports load their first post-sync vector at R+1, ``port_pins`` launches it at R+2 and the strobe
rises at R+3, at every named port, whether its clock was gated or not. When the last port arrives on time the
first post-sync vector follows the last pre-sync vector after exactly one period.

Error rule. The error logic looks at the same flags, one cycle later: it acts on a waiting flag that follows
the arrival flag, by which time the last pre-sync vector's strobe has risen, so an error never cuts that vector
short while a release still comes without delay. A waiting port whose mask lacks its own bit, names a
stopped port, or lies on a cycle of waiting ports that each name the next with a differing mask, gets
``SYNC_ERR`` and stops. With four ports the cycle test is a reachability over a 4x4 wait matrix, two squaring
steps deep. A chain of waits that ends at a running port is not an error, since that port may still arrive.

Enable budget. The enable path starts at an always-on register, whose clock arrives at about 2.5 ns, and ends
at a root gate, which sees the clock at about 1 ns. It loses that 1.5 ns of the period, and with uncertainty,
clock-to-output and the gate's setup about 5 ns remain for the flag compare and the AND. Flags, compare, gates,
FIFO heads and ``port_out`` all sit in the hub, so the path does not cross the die.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - registers
   * - ``clk``
     - pad ``clk``, north side
     - 8.51 ns (func, mbist), 40 ns (shift)
     - always-on and gated core registers
   * - ``sclk``
     - pad ``spi_sclk``, east side
     - 50 ns (func, mbist)
     - SPI shift register, held request, MISO (falling edge)
   * - ``strobe0`` to ``strobe3``
     - generated on ``port0_strobe`` to ``port3_strobe``
     - 17.02 ns, the fastest setting of two core cycles
     - none; they time the vector data at the pins

In test mode a clock mux behind the ``clock_mux`` wrapper gives the ``sclk`` registers ``clk``, so all four scan
chains shift on one clock.

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer on ``clk``, bypassed in test
mode. The SPI domain has its own reset. It is asserted with ``rst_n`` and released, by a latch that is
transparent only while ``spi_cs_n`` is high, once the core reset has been released. Since ``spi_sclk`` idles
while ``spi_cs_n`` is high, no SPI register leaves reset near an ``sclk`` edge, and a frame that began during
reset is ignored to its end. ``spi_cs_n`` high clears only the shift register and the bit counter.

Both reset bypasses are one kit multiplexer each, behind the ``reset_mux`` wrapper. Written as a conditional
in the RTL, the bypass was synthesized with a consensus term (``rst_n`` AND the synchronizer's output), which is
hazard-free but puts the pad reset on every core clear in functional mode too, so the reset crossing check saw
10,157 registers reset straight from ``rst_n``.

Crossings.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - SPI request toggle
     - ``clk``
     - two-stage synchronizer; the command, address and data are held from the toggle on until the next frame
       completes, at least 55 ``sclk`` cycles later
   * - core answer toggle
     - ``sclk``
     - two-stage synchronizer during the turnaround byte; the read data is held from the toggle on
   * - ``portN_fail``
     - ``clk``
     - two-stage synchronizer beside the pad, on the always-on clock
   * - ``rst_n``
     - ``clk``
     - reset synchronizer
   * - ``rst_n`` and ``spi_cs_n``
     - SPI domain reset
     - latch released while ``spi_cs_n`` is high

The bridge captures the held command, address and data once, on the synchronized toggle's edge, into core
registers, and only those copies reach the arbiters and the program memories. A read reaches the core after the
24th bit, and its data must be in the held register by the falling edge
after the 32nd. At 20 MHz those eight bits give 400 ns, about 47 core cycles, against about 20 for the two
synchronizer stages, the arbitration and the read.

Test
----

Four scan chains run from ``portN_fail`` to ``portN_data[0]``, one per side. They are stitched by location
after a first global placement and balanced in length. Each chain ends on the ``portN_data[0]`` output
register itself, so no mux adds skew to that bit, and no chain ends on a synchronizer's first stage.

The BIST engine runs March C- on all twelve memories through their own BIST ports. It broadcasts only the
row, the operation and the data background. Registers beside each macro expand them, and a comparator there
checks each read and keeps a sticky fail bit. ``A_CLK`` and ``A_BIST_CLK`` of each macro share one gated net,
because the macro's Liberty times ``A_DOUT`` from ``A_CLK`` only. ``A_DLY`` is tied to 1 on every macro.

Floorplan
---------

The die is square. The pad ring alone needs 24 pads of 80 um and two corners of 180 um a side, 2.28 mm, which
leaves 1.92 mm inside the pads. The twelve macros take 1.40 mm2 (eight of 784 x 191 um and four of 417 x 119
um) and the logic about 0.6 mm2 before the clock tree. At 52% utilization that needs a core of about 3.85 mm2,
1.96 mm a side. The ring would allow only 1.92 mm, so the pad-limited die of the requirements cannot hold 52%.
Utilization sets the die instead, and I/O fillers space the pads.

The outline was derived from the synthesized area at RTL freeze. With ``FIFO_DEPTH`` at 12 the logic took
697,143 um2 and the macros 1,398,773 um2, so 52% needed a core of 2,007.6 um, which is rounded up to 2,026.08 um
(a multiple of 30.24 um, the least common step of the 0.48 um site and the 3.78 um row) and gave 51.1%. Around
the core lie 40 um to the pads, the 180 um pads, their 70 um bond pads and 70 um to the seal ring, 362.88 um a
side after rounding, so the die is 2,751.84 um square (7,572,623 um2, inside the goal of 7,572,700 um2).

Since the freeze the core and die sides are fixed settings of the flow, so that a later netlist cannot move the
outline. The floorplan stage still reports the side that 52% would give its netlist, and the utilization that
it gets. It stops if the fixed core is narrower than the macro stack, if the ring's depth does not fit, or if
an edge leaves the 30.24 um grid. The netlist with the reset bypass kept as a kit cell gives 712,225 um2 of
logic, a 52% side of 2,014.8 um and 51.4% in the fixed core.

Each side carries 24 pads, listed clockwise (north from west to east, east from north to south, and so on):
``data[15:12]``, IOVSS, ``data[11:8]``, VSS, A, ``strobe``, ``fail``, B, VDD, ``data[7:4]``, IOVDD, ``data[3:0]``.
The strobe sits amid its data, and the core supplies near the middle of each side.

.. list-table::
   :header-rows: 1

   * - side
     - port
     - A
     - B
   * - north
     - 0
     - ``clk``
     - ``rst_n``
   * - east
     - 1
     - ``spi_sclk``
     - ``spi_cs_n``
   * - south
     - 2
     - ``spi_mosi``
     - ``spi_miso``
   * - west
     - 3
     - ``scan_en``
     - ``test_mode``

Inside the core ring the floorplan follows the data flow. A hub band about 400 um tall runs east to west
across the middle and holds the arbiters, the crossbar, the FIFOs, ``port_out``, ``clock_ctrl``, the root gates,
the BIST engine and the SPI bridge. Banks 0 and 1 sit in a row north of the hub, with banks 2 and 3 below
them mirrored (R0 above, MX below), so that their pin edges face a shared channel of about 130 um. With 40 um
halos that leaves about 50 um of rows for the four banks' address, capture and BIST registers and the hold
buffers that the macros' inputs need. Banks 4 to 7 repeat this south of the hub. A vertical gap of 260 um
between the bank columns, and the margins outside them, carry each bank group's 370 or so wires to the hub and
the clock trunk. The plan had 200 um, but the first global route overflowed in the gap by 6,425 tracks, nearly
all vertical, since Metal2 and Metal4 are the only vertical layers below the macros' obstruction; at 260 um the
overflow fell to 1,232 tracks against the adjusted capacity with free tracks on every edge. The program memories and sequencers sit in the north and south strips in a pinwheel next
to their ports: port 0 north-west, port 1 north-east, port 2 south-east, port 3 south-west. ``port_pins`` sit
against their pads. Macros are never turned by 90 degrees, keep halos of at least 40 um, and get Metal5
straps over their Metal4 supply pins.

Clock tree
----------

The clock enters at the middle of the north side. A trunk on upper metal runs about 1 mm down the centre gap to
the root gates in the hub, and a balanced tree reaches every register from there. The pad takes about
0.35 ns, so the tree has about 3.1 ns of the 3.5 ns insertion limit for 2 mm, with 0.6 ns of skew at the slow
corner. The Liberty fanout limit of 8 binds the tree as well. Each port's data and strobe registers hang on
one branch with at most 0.2 ns between them.

``make check-clock`` measures the routed tree in every mode (func, mbist and shift) at the slow and the fast
corner, with one corner loaded to a session as in sign-off. The typical corner lies between the two and is not
run. Its sinks are every register and macro clock pin that a clock from a chip port reaches in that mode: ``clk``
everywhere, ``sclk`` in func and mbist, and in shift ``clk`` through the test clock mux into the SPI registers.
Each sink is counted with the pad edge that clocks it, found from the inverters on its branch, so the 32
falling-edge MISO registers form a group of their own. Insertion delay is counted from the clock port, so it
includes the pad. Skew is the spread of arrivals within one group.

The judged figures carry no OCV derate. The 5% derate belongs to the path checks, where sign-off applies it to
launch and capture alike, and on the tree it only scales every arrival. The report lists the figures with a 5%
late derate beside the judged ones, which adds 0.02 ns to the skew.

The two groups of one clock are not held to the skew limit. They are apart by the input pad's fall delay less
its rise delay (0.12 ns rising against 1.25 ns falling at the slow corner, with the 1 ns input transition of
the constraints). That is duty-cycle distortion of the pad cell, not of the tree, and the half-cycle paths
between the groups are timed with it by the slack checks. It cannot be balanced either. In shift mode both
groups hang below the test clock mux, and delaying the rising group by 1 ns would push the SPI registers 1 ns
past the core registers that share ``clk`` with them. Sign-off's ``clock_skew_ns`` takes both groups of
``sclk`` together, so it reads about 1 ns where every group meets 0.6 ns.

Power
-----

Core VDD and VSS are fed only from the eight core supply pads, into a core ring and a mesh on TopMetal2 and
TopMetal1, with Metal5 straps down to the rows and over the macros. Signals route on Metal1 to Metal5.

Parallel BIST draws the most current. A 512x64 access costs about 70 pJ at the typical corner, so eight banks
and four smaller program memories accessed every cycle, with the logic, draw about 90 mW. Four-port full load
reads at most one word a cycle and draws about 25 mW. The grid is sized for BIST. The limit of 2% at 1.25
times the heaviest load is 1.6% at the load itself, since static drop scales with current, so the sign-off
figure ``ir_drop_pct`` of 1.6, about 19 mV of 1.2 V, is judged at parallel BIST. A run of the project's own
puts the four-port full load through the same analysis to show that it is the lighter.

Idle power is the clock pad, the trunk to the root gates and the always-on registers, which keeps it well under
the 15% of full load that the requirements allow. With one port running, only that port's branch and the bank
groups it reads from are clocked, so its power stays under 40% of full load.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - bank read to capture register
     - 8.51 ns less 0.26 ns of uncertainty, about 6.85 ns of derated clock to output and 0.3 ns of setup leave
       about 1.1 ns for wire, skew and clock derate
   * - vector data against strobe at the pins
     - valid 6.8 ns before and after each rising strobe, at 10 pF. The data changes one cycle before the strobe
       rises, so data and strobe may differ by at most 8.51 - 6.8 = 1.71 ns, with OCV, at both corners. Pad
       derates take about 0.43 ns of that, so each port's data and strobe registers share a clock branch
   * - MISO
     - valid within 15 ns of falling ``spi_sclk``, which is 10 ns before the next rising edge at 20 MHz, at 10 pF
   * - MOSI
     - 20 ns input delay from falling ``spi_sclk``, on which a mode-0 host changes it, sampled on the next rising
       edge 25 ns later at 20 MHz
   * - ``spi_cs_n``
     - 20 ns input delay from rising ``spi_sclk``
   * - release path
     - about 5 ns for the flag compare and AND, after the 1.5 ns lost between the always-on leaf and the root
       gates
   * - scan shift
     - 10 ns in and out of the 40 ns period

Pad inputs are given a 1 ns transition. Data and strobe leave through the same output cell
(``sg13g2_IOPadOut16mA``, about 4.3 ns into 10 pF at the slow corner). The constraints compare a vector's data
with the strobe edge that follows its launch, and move the hold check by one cycle, because data never changes
on an edge at which its strobe rises. The testbench asserts exactly that in every run.

Size
----

The first estimate, before hold buffers and the clock tree, was about 19,000 cells: 3,600 for the sequencers,
5,600 for four FIFOs of eight words, 2,000 for the output stages, 2,000 for the banks' logic and arbiters,
1,500 for the crossbar, 1,500 for SPI and registers, 2,500 for BIST with its twelve comparators and 500 for
``clock_ctrl`` and the synchronizers. The requirements estimate 31,000. Once synthesis inferred clock gates a
FIFO word cost about 830 cells across the four ports, and ``FIFO_DEPTH`` was set to 12, the top of the range, at
27,562 cells. The planned size of this chip is therefore about 27,600 cells after synthesis, short of the
estimate, and no logic was added to reach it.

Release 1.1: fail stop
----------------------

A DUT that fails must not be driven on, while a second DUT on the other ports of the chip keeps running. Release
1.1 adds this as a functional ECO on the routed 1.0 chip. The interface specification gives the ``FAIL_STOP``
mask in bits 19:16 of ``PORT_CFG``, the three-edge latency and every case where requests meet. The 1.0 RTL,
constraints and flow scripts stay as they are, so ``make signoff`` still rebuilds and judges the 1.0 chip.

Logic. The ``FAIL`` bits live in the register file and the running flags and the registered stop in
``clock_ctrl``, both on the always-on clock. The patch adds sixteen mask registers on the ``PORT_CFG`` write
enables, one AND-OR per port of its mask with the four ``FAIL`` bits and its running flag, one register stage
per port, and the OR of that stage into the existing stop cause. The stage registers sample every cycle, so they
hang on the ungated leaves of the ``clk`` tree next to the stop registers, since an always-on gate opens only on
an SPI access or a sync arrival and a fail would then stop nothing until the host's next write. A fail at edge F
sets the stage at F+1, the stop register at F+2, and the port stops at F+3. The stop then takes the existing path
to the sequencer, FIFO and pin registers, which already opens a gated or waiting port's clock, so no new path
crosses the die in one cycle.

ECO method. The patches in ``eco/`` turn a copy of the RTL, model, bench and case generator into release 1.1
(``make eco-src``), and the copy is synthesized with the 1.0 settings. A script compares the patched netlist with
the routed 1.0 netlist. Registers that only the new netlist has, and registers whose next state differs or whose
cone reads a new register, get their fan-in cones from the new netlist. The copy of a cone stops at each net that
the routed netlist already has: a gate in the same form, with buffers counted as wire and drive strengths
ignored, or else a net with the same function of the cone's inputs, found by random patterns and proved over
every combination of the two nets' inputs, whose driver then also serves the copied gates. A net that reads a
new register is never matched. Resynthesis rebuilds the read mux of ``response_q[19:16]`` in other gates, so
that the second rule keeps most of that mux in the layout. Equivalence of the patched layout with the new
netlist proves the whole result. The ECO stage then places the copied cones in the routed database, moves the patch's pins behind a buffer
wherever a layout net would pass 8 sinks, and sweeps the old cones' gates that drive nothing. New registers take
their clock leaf and reset from a register whose clock has the same enable and whose reset is the same signal,
and their scan enable from the nearest scan register, each net held to 8 sinks. The mask registers therefore
land on the leaves of the ``PORT_CFG`` write gates and the stage registers on the leaves of the stop registers.
Each new register joins the shortest scan chain after its nearest rising-edge member, which leaves the four
chains within one register of each other. Every other cell is locked while the new and resized cells are
legalized, and the nets whose pins changed are routed again incrementally, followed by antenna repair and fill.

Timing round. At 1.0 the vector window at the pins is lopsided, with setup against the strobe several times the
hold, and port 3's strobe leaves its pin 42 ps after the cycle that launched it in the flow's own timing. The
strobe clock branch stays as it is, because a port's pin registers must stay within 0.2 ns of each other and a
clock change would move the data with the strobe. Port 3's strobe register is resized to the double-drive scan
flop, which moves its strobe about 0.5 ns earlier, and each data bit gets a chain of delay cells and a strong
final buffer between its register and its pad. The strong buffer sharpens the pad's input edge, which shortens
the pad and its derates and so widens the window on both sides. The chains were chosen on routed trials so that
setup and hold at the pins come out nearly equal at the slow corner, which is the corner that binds.
