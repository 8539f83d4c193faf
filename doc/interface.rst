Interface
=========

mardin-pg plays vector patterns on four ports. Each port runs a program from its own 256x32 program memory and
plays 16-bit vectors from a shared 16,384-vector memory, one vector per strobe period, with a strobe forwarded
beside the data. A host loads programs, vectors and registers over SPI and starts the ports. This page gives
everything that can be seen at the pins and through SPI, and it is the reference for the testbench and the
reference model in ``model/``.

Releases
--------

All releases share this page. They have the same pinout, pads, register map and SPI timing, and the text marks
each register bit that a release adds. Firmware tells the 1.4 revision from its base by ``ID``. Release 1.5 keeps
the ``ID`` of the part that it mends, so firmware cannot tell it apart by ``ID``.

The sustained rate, sync, lead rule and ``UNDERRUN`` rules below are those of release 1.5, and the release figures
of rows of ``SYNC`` lines those of release 1.7. Earlier releases lose the rate through nested loops and ``SYNC``
lines in a row, start a port two cycles late behind a second ``SYNC``, release a sync although a named port
stopped one edge before, and set ``UNDERRUN`` while a port waits at a sync or runs late into its ``END``. Releases
1.5 and 1.6 take in four and eight ``SYNC`` lines of a row at once, and release the longer searches of a row with
figures of 5 and more.

.. list-table::
   :header-rows: 1

   * - release
     - part
     - ``ID``
     - function
   * - 1.0
     - 117.5 MHz
     - ``0x56504701``
     - everything on this page but ``FAIL_STOP`` and ``FAIL_LOW``
   * - 1.1
     - 117.5 MHz
     - ``0x56504701``
     - adds the fail stop (``FAIL_STOP``)
   * - 1.2
     - 125 MHz grade
     - ``0x56504701``
     - as 1.1
   * - 1.3
     - 117.5 MHz, lower power
     - ``0x56504701``
     - as 1.1
   * - 1.4 base
     - 117.5 MHz, with spare cells
     - ``0x56504701``
     - as 1.1
   * - 1.4 revision
     - 117.5 MHz, the base with new metal masks
     - ``0x56504702``
     - adds the active-low fail flag (``FAIL_LOW``)
   * - 1.5
     - 117.5 MHz
     - ``0x56504702``
     - as the 1.4 revision, with the sequencer and sync mends
   * - 1.5
     - 125 MHz grade
     - ``0x56504701``
     - as 1.2, with the sequencer and sync mends
   * - 1.6, 1.7
     - 117.5 MHz
     - ``0x56504702``
     - as 1.5, with rows of up to eight ``SYNC`` lines
   * - 1.6, 1.7
     - 125 MHz grade
     - ``0x56504701``
     - as 1.5, with rows of up to eight ``SYNC`` lines

Speed grades. The standard part runs its core clock at up to 117.5 MHz (8.51 ns), and the 125 MHz grade (release
1.2) at up to 125 MHz (8.000 ns). The grade has the same pinout, pads, register map, SPI timing and scan shift
timing, and everything given below holds for it unchanged: values, their order, and every latency that is counted
in core cycles, such as the three-edge fail stop, the sync release and the sustained rate of one vector every P
cycles. The one exception is the BIST run, which takes one cycle more on the grade: ``BIST_DONE`` sets 5,130 edges
after the ``BIST_START`` write takes effect, against 5,129 on the 117.5 MHz part. At P = 2 the grade's strobe
period is therefore 16.0 ns, and the data is still valid 6.8 ns before and after each rising strobe. SPI is
asynchronous to the core, so a host sees the same results on both parts, though a frame spans more core cycles on
the faster one.

Chip ports
----------

All signal pads are 3.3 V I/O cells. Outputs use ``sg13g2_IOPadOut16mA`` and are specified into 10 pF.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``
     - in
     - core clock, 117.5 MHz (8.51 ns) in operation, 125 MHz (8.000 ns) on the 125 MHz grade, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - chip reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``spi_sclk``
     - in
     - SPI clock, up to 20 MHz, asynchronous to ``clk``, idle low; SPI at up to 20 MHz needs ``clk`` at 25 MHz or
       faster
   * - ``spi_cs_n``
     - in
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - SPI data in, sampled on rising ``spi_sclk``
   * - ``spi_miso``
     - out
     - SPI data out, changes on falling ``spi_sclk``, low outside a read's data phase
   * - ``portN_data[15:0]``
     - out
     - vector data of port N (N = 0 to 3), eight channels of two bits (channel c on bits 2c+1 and 2c)
   * - ``portN_strobe``
     - out
     - strobe of port N, one rising edge per vector
   * - ``portN_fail``
     - in
     - fail flag of port N, asynchronous, active high (active low with ``FAIL_LOW`` set), at least two ``clk``
       cycles long; scan input N in shift
   * - ``scan_en``
     - in
     - scan shift enable; 0 in operation
   * - ``test_mode``
     - in
     - scan test mode; 0 in operation

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) scan chain N enters on ``portN_fail`` and leaves on
``portN_data[0]``. Every other output then holds no defined value.

Vector memory
-------------

Vector address ``v[13:0]`` selects one of 16,384 vectors. Vectors are stored four to a 64-bit word, lane ``v[1:0]``
in bits ``16*lane+15`` to ``16*lane``. The word address ``v[13:2]`` is interleaved over eight banks: bank ``v[4:2]``,
row ``v[13:5]``. Consecutive words therefore fall in consecutive banks.

Programs
--------

Each port has 256 instructions of 32 bits. Bit 31 is the loop-end flag ``L`` and bits 30 to 28 the opcode.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - fields
     - action
   * - 000
     - ``NOP``
     - none
     - nothing; used to carry ``L``
   * - 001
     - ``VEC``
     - ``[27:14]`` address A, ``[13:0]`` count C - 1
     - plays vectors A, A+1, ... A+C-1 (addresses wrap at 16,384)
   * - 010
     - ``REP``
     - ``[27:14]`` address A, ``[13:0]`` count C - 1
     - plays vector A, C times
   * - 011
     - ``LOOP``
     - ``[15:0]`` iterations N - 1
     - runs the following body N times
   * - 100
     - ``SYNC``
     - ``[3:0]`` mask M
     - waits for the ports named in M, then continues with them on one edge
   * - 111
     - ``END``
     - none
     - the port stops after its last vector
   * - 101, 110
     - reserved
     - none
     - acts as ``END`` and sets the port's ``PROG_ERR``

Each played vector takes one strobe period, so ``REP`` with C = 5 gives five strobes with the same data. Bits
outside an instruction's fields are ignored. ``PROG_ERR`` sets when the sequencer reaches the instruction. That
can be before the vectors ahead of it have played, and also when the port stops before playing them.

Loops. A loop body runs from the instruction after ``LOOP`` up to and including the next instruction whose ``L``
bit is set at the same nesting level. When that instruction has played all its vectors, the sequencer returns to
the body's start if iterations remain, and otherwise pops the loop and goes on with the next instruction. The
jump costs no output cycle. Loops nest four deep. ``L`` ends only the innermost loop, so loops that end together
need a ``NOP`` with ``L`` after the inner loop's last instruction. ``L`` with no loop open is ignored, and ``L`` is
ignored on ``LOOP`` and ``END``. A fifth nested ``LOOP`` acts as ``END`` and sets ``PROG_ERR``. The program
counter wraps from 255 to 0.

Output timing
-------------

Each port has a strobe period P of 2 to 256 core cycles, set in its ``PORT_CFG`` register and taken when the port
starts. A vector's data changes on a rising ``clk`` edge D, its strobe rises at D+1 and falls at D+1+floor(P/2),
and the next vector's data changes at D+P. With P = 2 the strobe falls on the edge at which the next data changes,
with P = 3 one cycle earlier. The data therefore never changes on an edge where the strobe rises, and it is
stable at least one cycle before and P-1 cycles after each rising strobe. At the pins, data is valid 6.8 ns
before and 6.8 ns after each rising strobe at 10 pF.

A stopped port holds the data of its last vector and holds its strobe low. After reset every port shows data 0
and strobe low.

Sustained rate. Every port plays one vector every P cycles with no gap, all four ports at P = 2 together, apart
from the cycles that a sync release may take (`Syncs`_), for any program in which each ``VEC`` and ``REP`` plays at
least four vectors, every ``NOP`` carries ``L``, every loop body plays a vector, and at most seven lines that play
no vector stand in a row, with loops and syncs anywhere. Other programs are legal, but may run the prefetch dry.

Underrun. When a port needs its next vector and the word holding it has not arrived, the port holds its data and
keeps its strobe low, and plays the vector on the first edge at which the word is there, with a full period from
that edge. It sets its sticky ``UNDERRUN`` bit on the edge on which the late vector loads, one edge before its data
changes. If the entry that arrives is a ``SYNC`` or ``END`` marker, no vector was needed and nothing is set: the
port reaches the sync late, or stops at the ``END``. How long an underrun lasts, and how long the lead rule holds
back a release, is free.

Starting and stopping
---------------------

Writing 1 to a ``START`` bit of ``CONTROL`` starts that port if it is stopped and no BIST runs; otherwise the bit
is ignored. The port takes its period and start address from ``PORT_CFG``, begins fetching at the start address,
and plays its first vector once the words ahead of it are in its prefetch buffer (see the lead rule below).
The time from ``START`` to the first vector is free beyond the lead rule. Ports started by one write that begin
with the same ``SYNC`` start together on one edge.

Writing 1 to a ``STOP`` bit stops that port at once, and its pins stop one edge after the write takes effect.
``START`` and ``BIST_START`` act two cycles later than a ``STOP`` in the same write. A stopped port's data holds,
its strobe goes low on the next edge if it was high, words still in flight to it are dropped, and a sync it was
waiting in is left. A port that reaches ``END`` plays its last vector's whole period and stops at its end. A
``START`` whose write takes effect from that edge on, or at P = 3 and more from the edge before it, starts it
again. ``RUNNING`` shows which ports run.

Syncs
-----

``SYNC M`` in port p's program makes p wait, after its vectors before the ``SYNC`` have played their full
periods, until every port named in M has reached a ``SYNC`` with the same mask M. Those ports are then released
together: the first vector after the ``SYNC`` changes on one and the same edge at every named port, whatever each
port was doing before, and its strobe rises one cycle later at all of them.

When every named port is already waiting, or reaches the end of its last pre-sync period in the same cycle, the sync
costs no time, except for the releases that `SYNCs in a row`_ leaves to the search. The first post-sync vector then
follows the last pre-sync vector after exactly P cycles, as if there were no ``SYNC``. The release-to-first-strobe
figure of a sync is the number of cycles from the end of the last named port's last pre-sync period (the edge at
which its data would next change) to the first post-sync strobe. It is 1 when the sync costs no time and at most 4
whenever the lead rule holds at that edge.

.. _SYNCs in a row:

SYNCs in a row. ``SYNC`` lines with only ``LOOP`` or ``NOP`` lines between them are in a row. A ``SYNC`` that names
only its own port costs no time anywhere, also inside a row of ``SYNC`` lines. A port takes in up to eight ``SYNC``
lines in a row that name other ports at once, and one release passes every ``SYNC`` of those rows that can pass.
Each port goes through the ``SYNC`` lines of its row in program order until it reaches one whose named ports have
not all arrived there with the same mask, and waits at that one. Every port that starts in the release changes its
data on one edge, so each sync that it passed on the way keeps the rule above at every named port.

Ports are linked when a ``SYNC`` line of the row that one of them waits at, or plays on towards, names the other,
directly or through further linked ports. A release costs no time, as above, when no waiting port linked to it has
three or more ``SYNC`` lines in a row, and every waiting port with two has a first one whose named ports all wait
at it as their first. The other releases are worked out by a search, and all their ports still start on one edge.
The search passes ``SYNC`` lines in rounds: in a round, each port passes the next lines of its row, in order, as
long as every port that a line names had, after the round before, passed the lines before its meeting one (the line
with the same mask and as many of that mask before it in its row). The search runs four rounds a cycle. It is done
at the end of a cycle when every port of it has passed its whole row after the fourth round, or when the fourth
round added nothing, and it releases one cycle later. A search of R rounds in which every port passes its whole row
therefore has a release figure of 1 + R/4, rounded up, and one in which a port stays waiting 1 + (R + 1)/4, rounded
up. A sync passes at all its named ports at most one round after the last of the syncs ahead of it at those ports,
so a search takes at most as many rounds as its longest chain of syncs that pass. Rows that meet in the same order
take one round a line. Where the four ports meet in changing orders a search can take up to two rounds a line of
the longest row, so rows of up to eight lines can take up to 16 rounds, or 15 where a port stays waiting. When a
port of a search stops while its rounds run, the search starts its rounds again without that port, from the edge on
which the stop is registered.
For example, port 0 with ``SYNC 0011``, ``SYNC 0101`` and ``SYNC 1001`` in a row, arriving last where ports 1, 2
and 3 already wait at their first line, passes all three in one round and starts on the same edge as the other
three, with a release figure of 2 for all three syncs.

Where nothing of a search can pass before its last port arrives, the search does not wait for that arrival. It
counts the last port as present from the edge on which the port loads its last vector before its row (for a
``REP``, its first repeat), provided the whole row is in the port's buffer by then, and runs its rounds during that
vector's period. It releases no earlier than one cycle after the arrival, as a search that starts at the arrival
would. An arrival of another port, a release, a move up or a stop anywhere in the chip during that time drops the
early search, which then starts again, or the search starts at the arrival as above. With the last vector at period
P, the figure is therefore the larger of 2 and 2 - P + R/4, rounded up (R + 1 in place of R where a port stays
waiting), so searches of up to 16 rounds release within 4 at every period. For example, rows of eight lines that
the four ports meet in changing orders, whose search takes 16 rounds, release with figure 2 when the last port
arrives behind a ``REP``, and with figures 4, 3 and 2 behind a fetched ``VEC`` at P = 2, 3 and 4.

A row of nine or more ``SYNC`` lines that name other ports is taken in eight at a time. The ninth is met once the
first eight have released, as if a vector stood before it, so the ports that start in that release do not wait for
it. Programs that must keep every port of a sync on one edge put at most eight ``SYNC`` lines that name other ports
in a row.

Lead rule. A port plays its first vector after a start, and counts as arrived at a ``SYNC``, only when the words
behind the current point in its prefetch buffer that have already been read from the vector memory, taken in
order up to the first one still in flight, end at a ``SYNC`` or ``END``, or hold at least five vectors while the
sequencer is not behind. The sequencer is behind unless, in the same cycle, a further word is queued for the
banks and not yet written, or the buffer has at most one free entry. At a start the sequencer must also have
queued an entry in the cycle before, or the buffer be at most one entry from full, since the word in flight can be
the last of a ``VEC`` in front of ``LOOP`` and ``NOP`` lines. Five vectors cover the longest fetch latency
(four cycles of arbitration and five of pipeline) at the shortest period, and the second condition keeps a port
from starting while its sequencer still steps through ``LOOP`` and ``NOP`` lines towards the next word, so a
released port never runs dry. A ``SYNC`` that names only its own port is no entry of the buffer and never a point
of this rule, and the ``SYNC`` lines of a row are judged together, by the words behind the last one that the port
takes in.

Masks that differ. A port that reaches ``SYNC M`` while a named port waits with another mask keeps waiting. This
lets a pair of ports pass a sync of their own while a third port already waits for all three. The sticky
``SYNC_ERR`` bit of a waiting port p is set, and p stops, when

- M does not name p itself,
- a port named in M is stopped, or
- p is part of a cycle of waiting ports, each of which names the next, and the next waits with a different mask.
  No port of such a cycle can ever be released.

A port that stops this way may cause the ports waiting on it to stop in the following cycles, through the second
rule. A port never is released while another named port has not arrived with the same mask, so masks that
disagree cannot release some ports early and strand the rest. A named port whose pins stop before the edge on
which the first post-sync data would change counts as not arrived, however it stopped. The ports waiting for it
are then not released, and they get ``SYNC_ERR`` and stop. A named port whose pins stop on that edge or later
was released with the others.

``SYNC_ERR`` sets at these edges. A waiting port gets it one edge after the ``RUNNING`` bit of a port named in its
mask clears, however that port stopped, and its own ``RUNNING`` clears one edge later, so each step of a cascade
takes two cycles. With a mask that lacks the port's own bit, or names a port that has already stopped, ``SYNC_ERR``
sets on the edge on which the port's last pre-sync period ends, and the port stops on the next edge. The ports of a
cycle of waiting ports get ``SYNC_ERR`` on the edge on which the last of them to arrive ends its last pre-sync
period, and stop on the next edge.

Example. Ports 0 and 1 run ``SYNC 0011``, some vectors and then ``SYNC 0111``. Port 2 runs only ``SYNC 0111`` and
arrives first. Port 2 waits while ports 0 and 1 are released from their own sync, and all three are released
together when ports 0 and 1 reach ``SYNC 0111``. If port 2 had ``SYNC 0011`` instead (a mask without its own bit),
it would get ``SYNC_ERR`` on the edge on which its last pre-sync period ends, and stop on the next edge.

Fail flags
----------

Each ``portN_fail`` passes a two-stage synchronizer on ``clk``. A high level that lasts at least two ``clk``
cycles sets the sticky ``FAIL`` bit of port N. Shorter pulses may be missed. ``FAIL`` sets on the second ``clk``
edge after the first edge that samples the pin high. While the pin stays high, ``FAIL`` sets again on every edge,
so a ``STATUS`` write cannot clear it.

Some timing devices signal a fail with a low level. For them the host sets ``FAIL_LOW`` (bit 20 of ``PORT_CFG`` N),
and a low level on ``portN_fail`` is then the fail, with the same timing as a high one above. The inversion acts
behind the synchronizer, so the sticky ``FAIL`` bit and the fail stop both see the inverted flag, while the
synchronizer timing and scan-in on the pin stay as they are. ``FAIL_LOW`` acts at once, also while the port runs. A
``PORT_CFG`` write on edge W that changes ``FAIL_LOW`` applies to the pin's samples from edge W-1 on, so with the
pin steady at its new fail level ``FAIL`` sets on W+1. For example, a port whose pin idles low gets ``FAIL`` on W+1
when ``FAIL_LOW`` is set on W, and a ``STATUS`` write cannot clear it until the pin goes high.

``FAIL_LOW`` is new in the 1.4 revision. Earlier releases and the 1.4 base read bit 20 as 0 and ignore writes
to it.

Fail stop
---------

A failing DUT must not be driven on, while a second DUT on other ports of the chip runs on. Bits 19:16 of
``PORT_CFG`` N, the ``FAIL_STOP`` mask, name the ports whose ``FAIL`` bit stops port N. Bit 16 + q names port q.
A DUT on ports 0 and 1 and another on ports 2 and 3 use the mask 0011 on ports 0 and 1 and 1100 on ports 2 and
3, so that a fail on either port of a pair stops both ports of that pair and never the other pair.

The rule is a level, checked on every ``clk`` edge. If, after edge t, port N runs and a port named in its mask
has ``FAIL`` set, port N stops on edge t+3, as a ``STOP`` write stops it: its data holds, its strobe goes low on
that edge if it was high, words in flight to it are dropped, and a sync it was waiting in is left. ``RUNNING``
reads 0 from that edge on. The named port need not be running. So with F the edge at which a named ``FAIL``
sets, a port that runs then stops on edge F+3. Every port whose mask names the failing port stops on that same
edge, and its last data change and strobe rise can come on edge F+2 at the latest.

Because the rule is a level, a port that is started, or armed by a ``PORT_CFG`` write, while a named ``FAIL`` is
set stops three edges after the edge on which ``RUNNING`` or the mask bit set, which is before its first vector
reaches the pins. The host therefore clears the ``FAIL`` bits of a DUT's ports in ``STATUS`` before it starts
them again. Unlike ``PERIOD_M1`` and ``START_PC``, the mask acts at once, so it can be armed and disarmed while
the port runs. A fail stop sets no status bit of its own: ``FAIL`` of the named port shows the cause.

Ports whose masks do not name the failing port run on. A port that waits at a sync for a port that a fail stop
has stopped gets ``SYNC_ERR`` by the sync rules above, unless its own mask names the failing port too, in which
case both stop on the same edge and neither gets ``SYNC_ERR``.

A ``FAIL_LOW`` write can stop ports too. When a ``PORT_CFG`` N write on edge W changes ``FAIL_LOW`` of N while
the pin is steady at its new fail level, ``FAIL`` of N sets on W+1, and every running port whose mask names N
then stops on W+4. Take one DUT on ports 2 and 3, both with ``FAIL_STOP`` = 1100. Port 3 is stopped and port 2
plays when the host writes ``PORT_CFG`` 3 with ``FAIL_LOW`` going from 1 to 0 on W, while pin 3 idles high.
``FAIL`` of port 3 sets on W+1 and port 2 stops on W+4, although its DUT has not failed. The host therefore
changes ``FAIL_LOW`` of port N only while every port whose mask names N is stopped, or after taking N out of
those masks, and then clears ``FAIL`` of N in ``STATUS``.

The ``FAIL_STOP`` bits are new in release 1.1. In release 1.0 they read 0 and writes to them are ignored.

SPI
---

The SPI slave works in mode 0: ``spi_sclk`` idles low, the host changes ``spi_mosi`` on falling edges and the chip
samples it on rising edges, most significant bit first. ``spi_miso`` changes on falling edges and is valid within
15 ns of them. Every frame begins with ``spi_cs_n`` falling at least 25 ns before the first rising edge of
``spi_sclk``, and ends with ``spi_cs_n`` rising at least 20 ns after the last rising edge, while ``spi_sclk`` is
low. ``spi_cs_n`` stays high for at least 50 ns between frames.

.. list-table::
   :header-rows: 1

   * - frame
     - bits from the host
     - bits to the host
   * - write
     - ``0x02``, address (16), data (32)
     - none (``spi_miso`` stays low)
   * - read
     - ``0x03``, address (16), 8 turnaround bits (ignored)
     - 32 data bits after the turnaround, the first on the falling edge after the 32nd rising edge

A frame with any other command, or one that ends early, is ignored. Bits after the last one of a frame are
ignored. Counting the first ``clk`` edge after the 56th rising ``spi_sclk`` edge as edge 1, a register write
takes effect on edge 4. Counting likewise from the 24th rising edge, a register read returns the register's
value as it stands after edge 3. A memory access comes later. A write to a vector or program memory reaches the
memory on edge 6, and a read takes the memory's word on edge 6, counted in the same way. A vector access can
come up to four cycles later still, while the bank's arbiter grants the ports first (see `Where requests
meet`_).

While the core is in reset the bridge refuses every frame: writes are dropped and reads return 0. A host can read
``ID`` to see that the core answers.

Address map
~~~~~~~~~~~

Addresses count 32-bit words.

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - ``0x0000`` to ``0x1FFF``
     - vector memory, address a holds bits 31:0 (a[0] = 0) or 63:32 (a[0] = 1) of word a[12:1]
   * - ``0x2000`` to ``0x23FF``
     - program memory of port a[9:8], instruction a[7:0]
   * - ``0x3000`` to ``0x3007``
     - registers
   * - others
     - writes are ignored, reads return 0

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
   * - ``0x3000``
     - ``ID``
     - the release's value (see `Releases`_)
     - read
     - constant
   * - ``0x3001``
     - ``CONTROL``
     - [3:0] ``START``, [7:4] ``STOP``, [8] ``BIST_START``
     - write 1 to act, reads 0
     - 0
   * - ``0x3002``
     - ``STATUS``
     - [3:0] ``RUNNING``, [7:4] ``UNDERRUN``, [11:8] ``SYNC_ERR``, [15:12] ``FAIL``, [19:16] ``PROG_ERR``,
       [20] ``BIST_BUSY``, [21] ``BIST_DONE``
     - read; write 1 clears bits 4 to 19 and 21
     - 0
   * - ``0x3003``
     - ``BIST_RESULT``
     - [7:0] vector bank 0 to 7 failed, [11:8] program memory of port 0 to 3 failed
     - read
     - 0
   * - ``0x3004`` + N
     - ``PORT_CFG`` N
     - [7:0] ``PERIOD_M1`` (P - 1), [15:8] ``START_PC``, [19:16] ``FAIL_STOP``, [20] ``FAIL_LOW``
     - read and write
     - ``PERIOD_M1`` = 1, ``START_PC`` = 0, ``FAIL_STOP`` = 0, ``FAIL_LOW`` = 0

``PERIOD_M1`` = 0 acts as 1 and reads back 0. A ``PORT_CFG`` write to a running port changes its period and start
address at its next start, and its ``FAIL_STOP`` mask and ``FAIL_LOW`` at once. Bits that the table leaves out read
0. When a write to ``STATUS`` meets an event that sets the same bit in the same cycle, the bit stays set.

Memory BIST
-----------

Writing ``BIST_START`` while every port is stopped clears ``BIST_RESULT`` and ``BIST_DONE``, sets ``BIST_BUSY``
and runs March C- on all twelve memories at once: up with write 0, up with read 0 and write 1, up with read 1
and write 0, down with read 0 and write 1, down with read 1 and write 0, and down with read 0, over 512 rows (the
program memories take part in rows 0 to 255). Each memory compares its own reads and sets its own bit of
``BIST_RESULT`` on any mismatch. At the end ``BIST_BUSY`` clears and ``BIST_DONE`` sets. The run takes ten operations a
row, 5,120 core cycles and a few of pipeline, about 44 us. Every memory then holds zeros.

``BIST_START`` while a port runs, or while BIST runs, is ignored. While BIST runs, ``START`` bits are ignored, and
SPI writes to the memories are dropped and reads from them return 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SPI write and a port read of one vector word in one cycle
     - the order is free: the port gets the old or the new word, whole per 32-bit half
   * - four ports and SPI on one bank
     - a round-robin arbiter grants one request per cycle per bank, so each requester waits at most four grants
   * - SPI write to the program of a running port
     - the write takes a cycle from the sequencer, whether the port executes the old or the new instruction is free,
       and the first instruction of a loop body can run in its old form until the port leaves that loop, since the
       port keeps a copy of that instruction
   * - SPI read of a program or vector word that a port uses
     - the value at the time of the access, old or new relative to a write in flight is free
   * - ``BIST_START`` while ports run
     - ignored
   * - ``START`` of a port in the cycle a sync releases or stops another port
     - the start and the release or stop both happen
   * - two syncs in flight at one port
     - the port passes them in program order; the sequencer may fetch past the second while waiting at the first
   * - ``STOP`` of a port that others wait for
     - the stop takes effect, and the waiting ports get ``SYNC_ERR`` and stop within three cycles
   * - ``START`` and ``STOP`` of one port in one ``CONTROL`` write
     - the port stops and starts again from its ``START_PC``, with the period then in ``PORT_CFG``
   * - ``START`` of a port and ``BIST_START`` in one ``CONTROL`` write
     - the port starts and ``BIST_START`` is ignored, as while ports run
   * - ``STOP`` of every running port and ``BIST_START`` in one ``CONTROL`` write
     - the ports stop and BIST runs

The rows below hold for a port N whose ``FAIL_STOP`` mask names port q, with F the edge at which ``FAIL`` of
port q sets.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``FAIL`` sets in the cycle in which port N starts (``RUNNING`` sets on edge S)
     - port N stops on the later of F+3 and S+3, before its first vector
   * - port N starts in any cycle before or after another port's fail stop
     - it stops three edges after the later of F and S, as above; a port whose mask does not name q starts and
       runs normally
   * - ``FAIL`` sets in the cycle of a ``STOP`` of port N
     - the ``STOP`` acts as usual; the fail stop finds port N stopped and does nothing more
   * - ``FAIL`` sets at a sync release of port N
     - the release happens, and port N stops on F+3 wherever it then is
   * - ``PORT_CFG`` N write on edge W that sets the bit of q while ``FAIL`` of q is set
     - port N stops on the later of F+3 and W+3
   * - ``PORT_CFG`` N write on edge W that clears the bit of q
     - a ``FAIL`` that sets before W still stops port N on F+3; one that sets on W or later does not
   * - ``STATUS`` write that clears ``FAIL`` of q in the cycle in which it sets
     - ``FAIL`` stays set, as for every status bit, and port N stops on F+3
   * - ``STATUS`` write that clears ``FAIL`` of q after F
     - port N still stops on F+3; after the clear, port N can be started again
   * - port N waits at a sync
     - it leaves the sync and stops on F+3; ports that wait for it and whose masks do not name q get ``SYNC_ERR``
   * - port N is in underrun, or its clock is gated while it waits
     - its clock is opened and it stops on F+3; ``UNDERRUN`` keeps its value
   * - port q has already stopped, by ``END``, ``STOP`` or ``SYNC_ERR``, when its ``FAIL`` sets
     - port N stops on F+3
   * - q = N
     - port N stops on its own fail, on F+3
   * - ``PORT_CFG`` q write that changes ``FAIL_LOW`` of q
     - ``FAIL`` of q can set, and port N then stops on F+3, as the host rule in `Fail stop`_ describes
   * - ``FAIL`` sets while BIST runs
     - nothing stops, since no port runs; a port started after BIST while the bit is still set stops on S+3
   * - reset
     - every mask reads 0, so no port stops on a fail until a mask is written

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n`` low
     - every register of the core and the SPI domain, with the handshake between them; not the memories
     - 4 ``clk`` cycles, with ``clk`` running
   * - SPI domain reset (inside the chip)
     - the SPI command, address, data and request toggle; asserted with ``rst_n`` and released only while
       ``spi_cs_n`` is high, so a frame that began during reset is ignored to its end
     - follows ``rst_n``
   * - ``spi_cs_n`` high
     - the SPI shift register and bit counter only
     - 50 ns

The core's reset is released on the second ``clk`` edge after ``rst_n`` rises. The first SPI frame after reset must
begin with ``spi_cs_n`` falling at least 2 ``clk`` cycles after ``rst_n`` rises. A frame that begins before the
core's reset is released is ignored, and one that begins after it is taken. In ``test_mode`` the reset synchronizer
and the SPI domain's reset logic are bypassed, so scan controls every register.