Routed chip at FIFO_DEPTH 12
============================

The routed chip of the first layout record was built from the netlist of depth 8. After ``FIFO_DEPTH`` became 12
and the sequencer stopped reading past an ``END`` (commit b48a72d), the chip was synthesized again and taken from
the floorplan to the GDS by ``make synth layout gds`` at commit 72f6248, on 4 threads. The flow took about six
minutes to the final database and the GDS another eight and a half.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 8 (layout record)
     - depth 12
   * - synthesized cells
     - 24,250
     - 27,562
   * - registers
     - 8,569
     - 10,054
   * - inferred and root clock gates
     - 1,385
     - 1,633
   * - core and die side
     - 1,965.6 and 2,691.36 um
     - 2,026.08 and 2,751.84 um
   * - utilization at the floorplan and final
     - 51.0%, 58%
     - 51.1%, 58%
   * - setup worst slack, slow and fast
     - 0.145 and 1.163 ns
     - 0.205 and 1.151 ns
   * - hold worst slack, slow and fast
     - 0.045 and 0.069 ns
     - 0.138 and 0.071 ns
   * - clock insertion from the pad and skew (clock check)
     - 2.211 and 0.543 ns
     - 2.100 and 0.347 ns
   * - detailed route violations
     - 0
     - 0
   * - Activ and GatPoly density in the GDS
     - 35.5% and 15.2%
     - 35.6% and 15.4%

The floorplan derives the core from the synthesized logic (697,143 um2) and the macros (1,398,773 um2) at 52%,
which gives 2,007.6 um, rounded up to the 30.24 um step. The larger FIFOs therefore grew the die by 60 um a
side and left the utilization where it was. The timing figures are the flow's own, one corner to a session,
with extracted wires; sign-off's run on this layout is recorded separately.

A first ``make layout`` after the new synthesis rebuilt the final database but kept the old GDS, since the
DEF target had no recipe and make did not read its new date. The pnr make include now gives those targets one.
