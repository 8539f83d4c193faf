BIST compare from the capture register at the 125 MHz grade
===========================================================

Each vector bank's BIST site compared the macro's read word with the background in the cycle in which the word
leaves the macro, four bits per register, so the compare registers sat behind the macro's whole clock to data
time. On the grade's routed chip at 8.000 ns, with extraction within 20 ps of sign-off and each bank macro's
clock taken from early in its branch (a lead of about 0.1 to 0.2 ns over its registers), the capture registers
passed but the compare registers still missed at the slow corner::

   u_core.g_bank[3].u_bank.u_sram.u_macro/A_DOUT[35]
     -> u_core.g_bank[3].u_bank.u_sram.nibble_mismatch[8]     slack -0.090 ns

The macro's clock to data was 6.8 ns, and the four-bit compare against ``expected`` with its rebuffering took
0.5 ns. These figures come from the grade's routed timing before this change and were not measured again here.

Change
------

``grade125/rtl.patch``, applied after the 1.1 patch, changes three files of the grade's copy:

- ``vec_bank``: ``capture_q`` also loads on a BIST read, in the cycle in which the BIST site's new
  ``bist_capture`` flag is high, and it is given to ``sram_vec`` as ``captured``. An assertion checks that a
  functional read never lands in the capture register in that cycle.
- ``sram_vec``: the read flag and background that were aligned with ``A_DOUT`` now load ``capture_q``
  (``bist_capture``, ``background``), and ``compare`` and ``expected`` are each one register later. The nibbles
  of ``captured`` are compared into ``nibble_mismatch``, then ``reduce`` and ``bist_fail`` as before.
- ``mbist``: the TAIL state waits five cycles instead of four, so that ``done`` still comes a cycle after the
  last compare has set the fail bits.

The compare registers now take their word from a register beside the macro, with the whole cycle for the compare.
No register of 64 bits was added: each bank gains two flops, and the program SRAMs keep their compare, which has
0.6 ns to spare. Synthesis of the grade's RTL (``tools/synth.tcl``, functional constraints at 8.000 ns) gave:

.. list-table::
   :header-rows: 1

   * - synthesis
     - before
     - after
   * - registers
     - 10,330
     - 10,346
   * - clock gates
     - 1,685
     - 1,687
   * - cells
     - 28,147
     - 28,070
   * - worst estimated path into ``nibble_mismatch``
     - +0.177 ns (bank 6, from ``A_DOUT``)
     - not among the 20 worst paths (+0.74 ns or more, the reset latch's path aside)

A compare of all 64 bits and its reduction would also fit in the cycle behind ``capture_q``. It would save 15
flops a bank and leave the engine's tail as it is, but it would move the fail branch out of the line that the
sign-off's coverage exclusion names, so the nibble registers were kept.

BIST protocol
-------------

Cycles count from the cycle in which the engine sends the last read (the first TAIL cycle). ``bist_run`` still
drops one cycle after the last operation.

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - macro reads the word (edge)
     - end of 1
     - end of 1
   * - word on ``A_DOUT``
     - 2
     - 2
   * - word in ``capture_q``
     - not loaded
     - 3
   * - ``nibble_mismatch`` loaded (edge)
     - end of 2
     - end of 3
   * - ``bist_fail`` set, seen in cycle
     - 4
     - 5
   * - ``done`` pulse
     - 5
     - 6
   * - start sampled to ``done``
     - 5,128 cycles
     - 5,129 cycles

The host polls STATUS over SPI, and one read frame takes about 406 core cycles at 8.000 ns, so the extra cycle is
inside the protocol. ``BIST_RESULT``, ``BIST_BUSY`` and ``BIST_DONE`` read as before. The bank clocks stay open
while ``BIST_BUSY`` is set, which is cleared by ``done``, so the later fail bits are still clocked.

Checks
------

The last two rows of the protocol table were measured with a scratch testbench of one bank and the engine
(``build/h3_rtl/tail``), which forces one bit of ``A_DOUT`` for the last read only and requires the fail bit to
be set after that read and before ``done``. It passed on the old and on the patched RTL. With the patched banks
and the old engine, the fail bit and ``done`` landed in the same cycle (5,132) and the testbench failed, as it
must.

Sign-off ran the grade's function checks on the patched copy, with the grade's modes, ``signoff run
build/h3_rtl/grade.toml --only design,bench,coverage,mutants``. The same checks were run on a copy without the
patch for comparison.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench, 11 runs at 8.000 ns
     - all BENCH PASS
     - all BENCH PASS
   * - ``mbist_125``
     - 22,663 cycles, BIST 40,341 to 84,642 ns
     - 22,663 cycles, BIST 40,341 to 84,642 ns
   * - coverage, lines
     - 100%
     - 100%, 845 of 845
   * - coverage, branches
     - 99.66%
     - 99.66%, 297 of 298
   * - mutants, all
     - 27 of 30
     - 27 of 30
   * - mutants, control
     - 16 of 20
     - 16 of 20

The BIST figures of the bench are taken at its polls' resolution, so they do not show the extra cycle. Both
mutant draws were the same 50 mutants with the same verdicts. No mutant fell in the changed lines, and the
seven survivors (``bist_clear`` and the ``done`` reset of the engine, ``read_q`` of bank 0, a fail synchronizer,
the sclk mux, a port's ``active_q`` and a sequencer flag) survived before the change too. The coverage
exclusion for the fail branch still matches, now 4 of 421 points.

The new assertion was seen to fail on a scratch copy in which ``capture_next_q`` also rises one cycle after each
BIST read: the ``mbist_125`` run exited with status 1, every failure (40,960 of them) on the new assertion
in ``vec_bank.sv``, while the bench's own checks found no error.

The patched RTL was synthesized into ``build/h3_rtl/synth`` and simulated with the kit's models and no delays:

.. list-table::
   :header-rows: 1

   * - run on the synthesized netlist
     - result
   * - ``make bist-fault`` (8.51 ns bench), bank3 bit 41 at 1, prog2 bit 17 at 0, bank7 bit 63 at 0, prog0 bit 0
       at 1
     - 4 FAULT PASS, each on its own macro alone, and clear on the second run
   * - negative fault run, bank5 bit 9 never forced
     - failed with "no fail seen on bank5", as it must
   * - ``make bist-sim``, ``mbist_125`` at 8.000 ns
     - BENCH PASS, BIST 40,341 to 84,642 ns

Not checked
-----------

The compare path was not timed on a routed chip with this change, and the capture register's new load enable
and its fanout into the compare were only estimated in synthesis. The netlist runs were on the synthesized
netlist, not on a final one with scan, and had no cell delays. The fault bench's stuck bits fail on many reads,
so only the scratch testbench shows that the last read's fail lands before ``done``. Equivalence of the netlist
with the RTL was not checked.
