First whole sign-off runs
=========================

Two whole runs of ``signoff run signoff/vpg_chip.toml`` were made on routed chips, each in about 30 minutes, most
of it in DRC and LVS. The first judged the layout of commit 72f6248 (``FIFO_DEPTH`` 12), the second that of commit
0ebae31, which holds the fixes below and the frozen RTL. The second was run with ``--record`` and wrote
``runs/signoff.csv``.

First run
---------

It ended in SIGNOFF FAIL with eight checks failed:

.. code-block:: text

   FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": u_core.u_spi_reset.u_cell
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.g_bank[2].u_bank.u_sram.u_macro/A_DIN[39]
                      0.6222 ns (at most 0.5952)
   FAIL  crossings    fail unlisted/func: 10271 crossings with no [[crossing]] entry
   FAIL  equiv        fail registers: 10016 of 10048 registers' next states differ from the synthesised netlist
   FAIL  routing      fail top_layer: 80 nets above Metal5: clk on TopMetal2 at 1243.000 2646.000 um, ...
   FAIL  rtl          fail registers: 3000 of 3109 registers' next states differ from the RTL
   FAIL  drc          fail rule/M2Fil.h: 12 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
                      800.0 x 800.0 um2 chip area [%]: 25.00'

What each showed, and what followed:

- The SPI domain's reset latch is the plan's, so it went under ``[[allow]]`` with its reason.
- The two SRAM data pins share a net with bit n+32, because both halves of a bank's write word came from one
  32-bit register, and that net spans half the macro. Each half got its own register (commit 9072669), the change
  on which the RTL was frozen.
- The crossings were listed from sign-off's drafts: the fail-flag synchronizers, the SPI request and answer
  toggles, the held request and the held answer as qualified data, the core reset, and the SPI domain's reset.
- Scan was missing from the configuration, so the equivalence of the final and the synthesized netlists was
  compared with scan active. ``[[inserted]]`` now holds ``scan_en`` low.
- The register compare with the RTL judged a layout older than the RTL.
- The routing and DRC items are described below.

The rebuilt chip then failed the project's clock check: the tree had put ``A_CLK`` and ``A_BIST_CLK`` of banks 1
and 5 on different leaves. Each macro's two clock pins now hang on one buffer ahead of the tree (commit 0ebae31),
and the check passed again (0 macros apart, skew 0.428 ns).

Second run
----------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, slow corner
     - not recorded
     - +0.092 ns
   * - hold slack, fast corner
     - not recorded
     - +0.016 ns
   * - slew misses at SRAM pins
     - 2
     - 0
   * - IR drop at parallel BIST
     - 0.42%
     - 0.43%
   * - power at parallel BIST
     - 72.9 mW
     - 73.7 mW
   * - checks failed
     - 8
     - 4

It failed four checks. ``crossings`` failed because the entry for the SPI domain's reset, written without a
``to``, also took every crossing of the core reset, so that the core reset's own entry matched nothing; the SPI
entry now names the SPI registers. ``rtl`` failed on about 2,100 registers of the FIFOs, sequencers, output
stages and banks that it could not pair with the RTL, where synthesis turned enables into clock gates and
regrouped register words; the project's equivalence job proves both the synthesized and the placed netlists equal
to the RTL, so those modules are listed under ``[[retimed]]`` as the compare asks. Both changes were made after
this run and are being run again.

``routing`` counts the 80 chip ports as signal nets above Metal5, because each port's only shape is its 70 um
bond pad on TopMetal2. Every signal wire of the DEF lies on Metal1 to Metal5 (``make check-wiring``), so the item
stands in ``signoff/pending`` as a fault of the check. ``drc`` failed only on the local density of Metal2, Metal3
and Metal5 in 800 um windows (12, 11 and 11 windows), while the die as a whole holds over 35% on each. LVS passed
all 22 items.

Not run here: the deck's extra rules, which a release leaves out at this size too (``[decks] extra_rules = false``).

From a clean checkout
---------------------

``make signoff`` from a clean clone of commit a2f166b rebuilt the chip and ran the command and the project's own
checks. It ended in SIGNOFF OPEN with 26 checks passed and crossings, routing and DRC open, all under pending rows,
and every figure equal to that of the second run, so the flow repeats exactly. ``rtl`` passed there with the
``[[retimed]]`` list, and ``crossings`` failed on the core reset's entry alone. The six own checks passed (clock
tree, floorplan and scan, signal wiring, four-state reset, scan shift, power and drop). The DRC misses of that
run were cleared by the fill of commit b534059 (see the density record).
