Release 1.5: sequencer and sync mends
=====================================

Programs of the specification's rate class showed four faults at the pins of the 1.4 revision and of the 125 MHz
grade, which share the sequencer, prefetch and sync logic: the rate was lost through nested loops, after a start
and through ``SYNC`` lines in a row; a port with a second ``SYNC`` right behind its first started two cycles after
its partner; a sync released a port although a named port had stopped one edge before; and ``UNDERRUN`` set while
a port waited at a sync or ran late into its ``END``. The mend is one patch, ``r15/rtl.patch``, applied on top of
the revision's sources for the 117.5 MHz part and of the grade's for the 125 MHz part.

Causes and mends
----------------

Rate through loops. Each ``LOOP`` spent two cycles in the execute register (``loop_checked_q``), and instruction
reads paused while a ``LOOP`` or an instruction with ``L`` waited in the queue (``hold_in_queue``,
``hold_for_loop``). Three or four nested loops around a ``VEC`` of four therefore took longer a pass than the four
vectors last at P = 2. A ``LOOP`` now completes in one cycle, with the depth check registered as it enters
execute, and reads pause only at an ``END``. Once a loop's end is known, the fetch turns back to the body's second
instruction right after that end while passes remain, one guess at a time, and execute redirects the fetch when a
guess was wrong.

Rate after a start or a release. The lead rule counted written vectors only (``head_five``), so a port started
while its sequencer still had to step through ``LOOP`` lines before the next word was requested, and ran dry after
its fifth vector. The rule now also needs the sequencer not to be behind: a further word queued for the banks and
not yet written, or at most one free entry in the buffer (``requested_q`` in the buffer, ``head_requested`` in
the output stage).

``SYNC`` lines in a row. In ``port_out`` each marker needed an arrival cycle and a release cycle of its own,
because an arrival required the port not to be waiting already, so each ``SYNC`` right behind another cost two
cycles and left the port two edges behind partners that never waited for it. A ``SYNC`` that names only its own
port now writes no entry at all. The buffer holds the masks of the marker at its head and of the one behind it in
registers, a cycle ahead, and a port arrives at both at once. ``clock_ctrl`` works out, a cycle ahead and from
those registers, which ports each release needs: the ports of the second sync and, for a port that reaches it
through its own first sync, that sync's ports too. The release stays a flat AND of registered flags
(``release_need_q``, ``release_able_q``), and ``move_on`` takes a port that passed only its first sync on to wait at
the second.

Release against a stop. The release was an AND over the named ports' arrival flags, and a stop cleared a port's
flag only on the edge after its ``stop_q`` set. A release decided in the cycle in which a named port's stop
registered went ahead and showed at the pins one edge after that port stopped. The arrival flag now clears on the
edge on which the stop registers (``stop_cause`` into ``arrived_q``), so the release AND itself is unchanged.

``UNDERRUN``. It was raised at the due edge whenever the buffer head was empty, before it was known whether the
next entry was a vector or a marker. An empty head now only marks the port late (``late_q``), and ``UNDERRUN`` sets
when the entry that arrives is a vector, on the edge on which it loads.

Tests
-----

Four bench cases, written from the specification, cover the faults on both parts: ``rate`` (the report's input A
three and four deep at P = 2 to 4, input B and its variants, and seeded random programs of the rate class with
loops four deep and up to three ``SYNC`` lines in a row), ``sync_chain`` (input C, the two-sync case at P = 2 to 4,
the ``SYNC 0101`` variant), ``sync_stop`` (stops on E-2 and E-1 by fail stop and by ``STOP`` write, each placed
against a witness port that checks the stop edge) and ``underrun`` (a late ``SYNC`` marker with ``STATUS`` read
during and after the wait, and a late ``END``). The bench gained a gap check at the sustained rate, a release
figure of exactly 1 where the model's sync costs no time, and ``SYNC_ERR`` read port by port. Since sign-off takes
twelve runs at most, the cases follow on behind the ``sync``, ``loops`` and ``faults`` runs there.

``make r15-bench-unmended`` runs them without ``r15/rtl.patch``. Every run fails on both parts with its fault's
line:

.. code-block:: text

    rate, gap: ERROR 342570.0 ns: port 0: vector 16 follows after 6 cycles at period 2, a gap at the sustained rate
    sync_chain, release: ERROR 338761.8 ns: sync 1 (mask 0100): release to first strobe 3 cycles, at most 1
    sync_chain, skew: ERROR 394502.3 ns: sync 2 (mask 0011): first strobes after it differ by 2 cycles
    sync_stop, sync_err: ERROR 283492.1 ns: port 1: SYNC_ERR reads 0, expected 1
    underrun, underrun: ERROR 253604.9 ns: port 1: UNDERRUN is set but no vector came late at the pins

(lines of the 117.5 MHz part; the grade prints the same). ``make r15-bench-mended`` passes on both parts, as do the
revision's twelve runs and the grade's eleven.

The first stage of the mend dropped only those own ``SYNC`` lines that followed another marker and passed the
second of two syncs only when it named the port alone. The random programs of ``rate`` then still showed own syncs
with release figures of 3 and 5 and a skew of 2 at a ``SYNC 0111``, and ``sync_chain`` the skew of the ``SYNC
0101`` variant; the second stage above mends both. Sign-off's mutant draw on the mended RTL left two survivors in
the new logic, ``'!move_on[p]'`` inverted in ``second_next`` and the lead rule's new term stuck at 1, both at port
2. Two cases were added (a port that passes the first of two syncs and waits at the second, and a last arrival
behind four loop levels at port 2), and each mutant, applied by hand to port 2, fails them on both parts.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - area
   * - 1.4 revision RTL, 8.51 ns
     - 28,105
     - 3,495,256 um2
   * - release 1.5, 117.5 MHz part
     - 31,070
     - 3,531,923 um2
   * - 1.2 grade RTL, 8.000 ns
     - 28,070
     - 3,495,352 um2
   * - release 1.5, 125 MHz part
     - 31,052
     - 3,532,176 um2

About 200 registers were added on the grade (10,346 to 10,554). The grade's synthesis estimate puts the new paths
at +0.24 ns (``reserved_q`` in the buffer, through the double pop) to +0.79 ns, with the release flags
``release_able_q`` at +0.33 ns; the root gate enables keep +4.65 ns or more.

What is still lost
------------------

One look-ahead level is kept. A port with three or more ``SYNC`` lines in a row that name other ports passes the
first two in one release and needs two more cycles for each further one, so its first post-sync vector changes two
edges after those of its partners at the earlier syncs. A second sync behind a first that can release only after
another port passes its own first sync costs one cycle, with a skew of 1. And a port whose sequencer still steps
through ``LOOP`` and ``NOP`` lines when its last pre-sync period ends arrives a few cycles late (release figure 3,
within the bound of 4), which another port's next sync can show as a skew, in program order. A random set of 48
four-port programs with three ``SYNC`` lines in a row failed 30 times on skew or release figure.

A third trial registered up to three markers and let the look-ahead deepen one level a cycle while no marker
window changed. On the same random set it failed 6 times instead of 30 and passed every committed run, but a
fourth marker still cost two cycles, some three-marker shapes (a second and third marker with one mask) still
failed, its release flag read +0.196 ns in the grade's synthesis estimate (an earlier form -0.54 ns), and it added
189 registers. A closure over any chain length missed 8.0 ns by 0.65 to 1.68 ns. Neither was kept, since the grade
routes with only about 0.1 ns of setup to spare. ``+test=sync_row`` keeps the three-in-a-row case and the
two-level case as a listed miss (``make r15-bench-open``).

Not checked
-----------

The mend was not proved formally. The new sync logic rests on the bench's cases and on random sync-chain
programs run outside the project (60 programs for the second stage, up to 180 for the trial), whose generator is
not committed.
