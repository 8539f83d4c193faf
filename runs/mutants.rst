Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and runs every bench run on each. The
run on commit d7c4f68 caught 26 of 30 (86.7%, at least 85% wanted) and 16 of 20 (80%, at least 70% wanted), so
the check passes. Before the cases of commits 175dfa0 and 3aa7dab it caught 22 and 12.

Sign-off mutates the RTL as it reads it without assertions, so the design's own assertions catch no mutant.
Commit d7c4f68 added an assertion that no macro access reads and writes at once after survivor 96 below, and
its message says that the assertion catches it. It does not: survivor 96 survived that run too. The assertion
still checks every simulation of the RTL.

These eight survived, and each is still a weakness of the bench:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the bench does not see it
   * - 9
     - ``mbist``: the fail bits' clear held on at the start
     - the fail bits only matter after a mismatch, which needs a faulty macro
   * - 10
     - ``bank_arbiter``: one constant bit of the round-robin start inverted
     - the order of grants changes, but the prefetch margin absorbs the extra wait
   * - 19
     - fail synchronizer's second stage without reset
     - ``clk`` runs through reset, so the stage clears within the reset's four cycles
   * - 20
     - the SPI clock mux's ``clk`` input inverted
     - it only matters in test mode, which no bench run exercises functionally
   * - 90
     - ``mbist``: ``done`` without reset
     - the runs start from zeros and ``done`` is a pulse, so ``BIST_DONE`` is not set at the start
   * - 92
     - ``port_out``: a stop that keeps the output stage active
     - the run control stops the port's clock and fetching, so nothing more is played
   * - 96
     - ``vec_bank``: the read flag also raised on writes
     - the capture register loads a word that no port's tag claims, which changes no output
   * - 98
     - ``sequencer``: the outer loop end never known
     - only the fetch pause after the outer loop's end changes, which costs no output cycle

The draw follows the text of each expression, so edits elsewhere move it little, but runs against a working tree
that was still changing gave 21 and 22 of 30.
