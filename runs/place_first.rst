First placement of the synthesized chip
=======================================

The first netlist from synthesis (32,932 cells, 7,019 registers, 7 clock gates) went through the floorplan
and placement stages of the layout flow. It set the outline, showed that the centre gap between the bank
columns was too narrow, and showed constraint holes that stop the placement gate.

Outline
-------

The floorplan derives the core from the synthesized area at the starting utilization of 52%:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis
     - 572,837 um2
   * - eight 512x64 and four 256x32 SRAMs
     - 1,398,773 um2
   * - core side at 52%, sqrt(1,971,610 / 0.52)
     - 1,947.2 um
   * - core side, rounded up to 30.24 um (a common multiple of the 0.48 um site and the 3.78 um row)
     - 1,965.6 um (51.0%)
   * - ring depth: 40 um to the pads, 180 um pad, 70 um bond pad, 70 um to the seal ring, rounded up to 30.24 um
     - 362.88 um
   * - die side
     - 2,691.36 um

The plan's die of about 2.5 mm leaves out the bond pads and the seal ring offset, which add 140 um a side.
After the scan swap and electrical repair the placed utilization is 54.7% (714,006 um2 of cells).

Centre gap
----------

With the 200 um gap of the plan, global routing on the placed design found 2,903 gcell edges over their
adjusted capacity by 6,425 tracks in total, 6,366 of them vertical, almost all in the centre gap beside the
bank rows, where the channels' buses turn towards the hub. Metal2 and Metal4 are the only vertical layers
below the macros' top obstruction, so every vertical wire from a channel has to pass the gap or the narrow
margins outside the columns. The gap was widened to 260 um, which still fits the 1,965.6 um core (28 um of
rows remain outside each column beyond the 40 um halos).

.. list-table::
   :header-rows: 1

   * - centre gap
     - edges over adjusted capacity
     - tracks over
     - worst setup slack (ideal clocks)
     - setup TNS
   * - 200 um
     - 2,903
     - 6,425
     - -2.95 ns
     - -620 ns
   * - 260 um
     - 1,145
     - 1,232
     - -4.00 ns
     - -695 ns

The router reported free tracks on every edge in both runs, so the overflow is against the adjusted capacity
only. The slack figures are before the clock tree, with ideal clocks, and vary with the placement draw.

Worst paths
-----------

The worst setup paths at placement run from the SPI request address (sclk) through the address decode into
the sequencer's program SRAM address register (``mem_addr_q``) of each port, about 1 ns over, and the reset
tree from ``rst_n`` into the FIFO entries, which repair builds as a long chain of slew buffers. The port
data outputs meet their 6.8 ns budget against the strobe with 0.1 to 0.5 ns to spare.

Open
----

The placement gate stops on 12 unconstrained endpoints in the functional constraints: the four
``portN_strobe`` outputs, which carry the generated strobe clocks, the D pins of the four fail-flag
synchronizers, and the scan data pin of the first register of each chain, which the fail pad drives. The
database is written before the gate, so this record was made from it. Sign-off's early run could not be
made, because the sign-off configuration of the chip does not exist yet. Congestion was judged from the
global router only; no detailed routing was tried.
