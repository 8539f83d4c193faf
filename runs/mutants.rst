Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and runs every bench run on each. It
wants at least 85% and 70% of them caught. The draw follows the text of each expression, so it moved when the
reset bypasses became kit cells. The numbers here are those of the draw on commit 018e185, which replaces the
earlier record's draw on d7c4f68. Its survivors 96 and 98 correspond to 98 and 100 here, and the other six
kept their numbers.

Sign-off mutates the RTL as it reads it without assertions, so the design's own assertions catch no mutant.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all modules
     - control logic
     - lines
     - branches
   * - before
     - 018e185
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
     - 100% (828 of 828)
     - 99.66% (293 of 294)
   * - after
     - d1c2aeb
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 100% (828 of 828)
     - 99.66% (293 of 294)

Both runs were ``signoff run signoff/vpg_chip.toml --only bench,coverage,mutants`` on four cores. The second
reports::

    PASS  coverage     4 of 4 items passed, 19 s
    PASS  bench        14 of 14 items passed, 20 s
    PASS  mutants      2 of 2 items passed, 205 s
    90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Bank arbiter under contention
-----------------------------

Mutant 10 inverts bit 0 of the constant in ``~after_last + 5'd1`` in bank 4's arbiter. ``first_after`` is then
always zero, so whenever a requester above the last grant waits, the bank grants nobody for a cycle and then
grants the lowest requester. The old record took this for a change of order that the prefetch margin absorbs.
It is worse than that. Four ports reading one bank at P = 2 ask for half a word a cycle, which uses every grant
that the stalled arbiter still gives, and the host, as the highest requester, never gets the bank. Only bank 0
was ever read by four ports at once, so no run saw it.

The traffic run now plays, for each of banks 1 to 7, four ports that read only that bank at P = 2 for 192
vectors each, and the host reads one word of the same bank about 130 cycles after the first vector. STATUS is
then read with ``UNDERRUN`` checked against the pins. On the mutant the read of bank 4 comes back empty::

    ERROR 673061.8 ns: read 0008 gave 00000000, expected 3011bde1 (mask ffffffff)

The run grows from 401 us to 888 us of simulated time and from 0.1 s to 0.2 s of wall time. All ten runs take
about 1 s together, against the bench's 10 s.

Survivors that stay
-------------------

Each of these changes nothing that the pins or SPI show, as far as the runs below show. Comparing the pin traces of
every bench run between the unmutated build and each of them gave identical traces. So did a probe that
stopped and restarted port 1 at three periods, read and wrote its program while it was stopped, and ran BIST
afterwards.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the pins cannot show it
   * - 9
     - ``mbist``: the fail bits' clear held high whenever the engine is idle and clocked
     - After each BIST a memory's fail bit is cleared as soon as its clock runs again. A fail bit is only set
       by a BIST read that differs from the background, and no functional access can reach a macro while BIST
       runs, so with working macros every bit stays 0 either way. A test needs a faulty macro, which the bench
       cannot make through the pins (the coverage exclusion of the set branch has the same cause).
   * - 19
     - second stage of port 2's fail synchronizer without reset
     - The core reset holds the first stage at 0 and ends only at the second ``clk`` edge after ``rst_n``
       rises, so the second stage takes 0 at least once in every reset, however short. ``FAIL`` is held clear
       by the same reset. Only in test mode, where the reset synchronizer is bypassed, can a reset end without
       a ``clk`` edge.
   * - 20
     - ``clk`` input of the SPI clock mux inverted
     - The mux selects ``clk`` only in test mode, and the specification defines test mode only through the
       scan chains, which the layout flow inserts. The RTL has no chains, and test mode is checked on the
       netlist by the scan shift simulation.
   * - 90
     - ``mbist``: ``done`` without reset
     - ``done`` is a one-cycle pulse. While it is 1 it holds the BIST clock gate open, so the next ``clk``
       edge loads the 0 of the idle state that the reset forces. ``BIST_DONE`` is held clear by the same
       reset.
   * - 92
     - ``port_out`` of port 1: the active flag set in every clocked cycle without a stop
     - A stopped port's prefetch buffer is empty, so an active output stage finds nothing to play, and a start
       sets the flag anyway. Between a stop and the next start the port is clocked only for SPI program
       accesses and BIST.
   * - 98
     - ``vec_bank`` of bank 0: the read flag also raised on host writes
     - The macro writes through to its output, and the capture register loads the written word at the
       earliest on the edge at which the previous read's word is taken from it. No tag claims it. Only the bank
       group's clock stays on for one more cycle.
   * - 100
     - ``sequencer`` of port 3: the outer loop's end never known
     - The fetch no longer pauses at the outer loop's end while the inner loop runs its last pass. A few more
       program words past that end are read, and the redirect at the outer loop's end drops them, so the
       output timing does not change.

The three survivors over all modules and the four in control logic leave room under both bars.

Not covered
-----------

The one branch that no run reaches is the zero answer of a read whose core answer has not come back by the
32nd bit (``spi_slave``, the ``'0`` arm of the response load). Within the specification's SPI timing the
bridge answers in about 20 of the 47 core cycles that a read allows, even behind four ports on the same bank,
so no legal case takes it. The stalled arbiter of mutant 10 is an example of what it guards against.
