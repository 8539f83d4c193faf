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
   * - release 1.5 pair logic, 117.5 MHz part
     - 31,070
     - 3,531,923 um2
   * - release 1.5 with the search, 117.5 MHz part
     - 35,812
     - 3,592,423 um2
   * - 1.2 grade RTL, 8.000 ns
     - 28,070
     - 3,495,352 um2
   * - release 1.5 pair logic, 125 MHz part
     - 31,052
     - 3,532,176 um2
   * - release 1.5 with the search, 125 MHz part
     - 35,757
     - 3,592,581 um2

The pair logic added about 200 registers on the grade (10,346 to 10,554), the search 376 more (10,930). Both
parts' synthesis estimates of the layout keep the SPI path of 1.4 as the latest one, missed by 0.15 ns at most,
as before the search.

Rows of SYNC lines
------------------

The pair logic looks one marker ahead. A port with three or more ``SYNC`` lines in a row that name other ports
passed the first two in one release and needed two more cycles for each further one, so its first post-sync
vector changed two edges after those of its partners at the earlier syncs, and a second sync behind a first that
could release only after another port passed its own first sync cost one cycle, with a skew of 1. A random set of
48 four-port programs with three ``SYNC`` lines in a row failed 30 times on skew or release figure.

Four designs were tried on the same sources:

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - three-marker look-ahead deepening one level a cycle
     - 6 of 48 random programs still failed; release flag +0.196 ns in the grade's estimate
   * - exact closure over three markers a port, in one cycle
     - synthesis slack -1.47 ns at 8.51 ns with five rounds, -0.43 ns with two
   * - pair logic, with every freed port held until the row is stepped through
     - skew 0, but release figures of 5 to 7 in 3 of the 8 random sets of ``+test=sync_row``
   * - pair logic for simple groups, search for the others (kept)
     - skew 0, release figures 1 to 4

The kept design leaves the pair logic as it was for groups of ports in which every waiting port's row is at most
two long and the first of two releases on first syncs alone. The buffer now registers up to four markers of a
row, and the arrival takes them all out. A group flag, from the masks of the markers that the ports hold, marks
the ports linked to a waiting port with a third marker or with a second behind a first that cannot release on
first syncs alone. A search in ``clock_ctrl`` starts where the pair logic would pass a marker of such a port. It
gives each marker the marker of every port that it names where they meet, and passes markers in rounds, two a
cycle, from nothing passed, until a round adds nothing; ports that arrive meanwhile only add passes, so the search
takes them in and waits one cycle after each. While it runs, every port linked to its ports is kept from the pair
logic, and its result is applied to all of them at once, so every freed port starts on one edge; a port that
passed only part of its row moves up by that many markers and waits, and shows the pair logic the first two of
the markers left. The release to the ports stays a flat AND of registered flags and the group flag, and the
buffer keeps the lead term of the row in a register, so the path from the release into the buffers is no longer
than before. A search ends one to three cycles after the last arrival.

``+test=sync_row`` holds the three-in-a-row case, the two-level case, eight seeded random four-port programs of
rows up to four long, and 552 sections written from the specification: rows of one to four lines with a short
tail behind them, with the row's last marker at every position of the buffer; ports held by the lead rule behind
a row while the sequencer steps through loops of NOP lines; starts into loops up to four deep, also behind a first
``VEC`` across three words; and ports arriving zero to five cycles apart into a group that the search handles. On
the sources without the search, four of the eight random sets fail on skew or release figure, as do both directed
cases. With it every section passes on both parts, with skew 0 and release figures up to 4. Outside the project,
360 random programs of the same generator with rows up to four long (seeds from 5eed3000, 5eed4000 and 5eed6000,
at 8.51 ns, on the sources before the start lead's change, which touches starts alone) ran with no error, skew 0
and release figures of 1 (225), 2 (66), 3 (64) and 4 (5). The model keeps
each port's coming ``SYNC`` rows, and the generator leaves a release out of the check for a figure of exactly 1
where the specification's rule gives it to the search.

The new sections found three faults of the first form of the search, each mended before the layouts:

.. list-table::
   :header-rows: 1

   * - program
     - seen
     - mend
   * - ports 0 and 1 run ``VEC 0,8; SYNC 0011; SYNC 0011; VEC 64,4; END`` from one start at P = 2
     - port 0 stops with ``SYNC_ERR`` after 8 of its 12 vectors: its search began before port 1's markers were
       in view, and port 1, no longer in a search group a cycle later, was released alone
     - a search starts only where the pair logic would pass a marker of a waiting port in a search group, and
       keeps every port linked to its ports until it is applied
   * - rows of three at every port, the last two ports arriving one or two cycles apart
     - release figures of 5 and 6, as the second arrival waited for a second search
     - a search takes in the ports that arrive while it runs
   * - a start into ``VEC 11,6`` (three words) and NOP loops one to four deep
     - gaps of 7 to 75 cycles at P = 2 and ``UNDERRUN``: the port started while the ``VEC``'s last word was in
       flight, and ran dry in the loops
     - at a start the lead also needs an entry queued in the cycle before, or the buffer at most one entry from
       full

Sign-off's mutant draw on the sources of the search's first form left 9 of 20 control mutants alive, among them
the lead term of the row at single buffer positions, the end of a row at port 1, the start lead at port 2 and the
search's trigger. Each of those six was made by hand in a copy of the sources, and the new sections fail five of
them; the sixth, the end of a row at port 1 in one position, matched the unchanged sources in every case tried. On
the final sources (``make r15-function``) the control draw catches 16 of 20. Three survivors are those of the
earlier releases (``done`` of the memory BIST never reset, ``active_q`` of port 1 at a start, ``read_q`` of bank 0
on writes). The fourth is the five-vector term of port 2's start lead stuck at 1: now that a start also needs the
sequencer to be queueing, no program tried told it apart, four ports starting into words of one bank among them.
The draw over all logic left, besides three survivors of the earlier releases, the link of port 0 to port 1 left
out of a running search's group; ports arriving zero to five cycles into a search of ports 1 and 2 did not tell it
apart either. Both stay as survivors.

Release 1.5 took in four ``SYNC`` lines of a row at once and met the fifth after the first four had released.
Release 1.6 takes in eight (``r15/rtl2.patch``, ``runs/sync_rows.rst``), and ``+test=sync_row`` plays rows of four
to eight lines at P = 2, 3 and 4.

The search's marker meetings first loaded on every edge. In the layouts of fe4228d, 380 of ``clock_ctrl``'s
registers were behind no clock gate (71 on the pair logic's sources), and the project's power check failed: idle
standard-cell power was 17.8% of full load on the 117.5 MHz part and 16.0% on the 125 MHz part, against the 15%
target (3.46 against 19.47 mW on the 117.5 MHz part, where the sources before the search drew 1.35 mW idle). The
meetings depend only on the markers in the ports' prefetch buffers, which run on the ports' gated clocks and so
change only on an edge on which a root gate was open. Gated, they load only in the cycle after such an edge, which
leaves their values those of registers that load on every edge: after an edge with every gate shut, the markers
and so the meetings are those already held. An assertion compares them with registers that load on every edge
(left out of synthesis, which has no load for them) and ends the run with ``FATAL`` on a difference; with the
enable taken from the port starts alone, ``+test=sync_chain`` ends that way. In synthesis the ungated registers of
``clock_ctrl`` fall to 124 (35,853 cells). All 17 runs of the 117.5 MHz bench and 16 of the 125 MHz bench pass
with the assertion in place. In release 1.5 only the 125 MHz part took the gating, and its idle power fell to 9.6%
of full load (2.59 against 26.92 mW); on the 117.5 MHz part the gating moved the clock tree 0.4 to 0.5 ns later in
two layouts (``runs/r15_layouts.rst``). From release 1.6 both parts take it (``r15/rtl2.patch``,
``runs/sync_rows.rst``).

Not checked
-----------

The mend was not proved formally. The sync logic rests on the bench's cases and on random sync programs run
outside the project (60 programs for the second stage, 360 for the search), whose stress generator is not
committed; the seeded random sets in ``+test=sync_row`` come from the committed one.
