Prefetch depth after clock gating
=================================

Once synthesis inferred clock gates (see the clock-gating record), the cell counts of the first synthesis no
longer held, so the depth was chosen again. The RTL was that of commit 8b5e863, synthesized with the project's
script at the slow corner on 4 threads, about five seconds a run.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - cells
     - buffers and inverters
     - registers
     - clock gates
     - area with macros and pads (um2)
   * - 8
     - 24,250
     - 2,679
     - 8,582
     - 1,385
     - 3,381,599
   * - 10
     - 26,197
     - 3,213
     - 9,318
     - 1,508
     - 3,431,267
   * - 12
     - 27,569
     - 3,049
     - 10,054
     - 1,633
     - 3,477,818

A word now costs about 830 cells across the four ports. Depth 12, the top of the allowed range, comes nearest
the requirements' 31,000 cells and was chosen; the count stays about 3,400 short, so the plan's size follows
the count rather than being padded. With depth 12 all ten bench runs pass in sign-off (``--only
lock,design,bench``), with ``vector_interval_cycles`` 2, ``sync_release_cycles`` 1 and ``sync_skew_cycles`` 0.
Synthesis's worst slack is 0.000 ns at every depth, on the SPI reset latch's input, which the layout's reset
buffering settles; the next worst is the BIST compare behind the bank macros at +0.63 ns.
