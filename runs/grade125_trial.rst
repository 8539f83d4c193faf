The 125 MHz grade, from trial to closure
========================================

The first trial synthesized the 1.1 RTL at 8.000 ns (28,147 cells, 10,330 registers, synthesis estimate 0.14 ns
short on the SPI reset latch's path, which layout times from its own clock) and took it through the 1.0 flow and
floorplan with the grade's extraction and estimates (``runs/rc_correlation.rst``). The whole flow takes about
two minutes, so the trial went to the routed chip, and its worst 50 setup endpoints were sorted at the slow corner
by class with ``flow/slack_endpoints.tcl`` (sign-off's extraction, one corner a session).

.. list-table:: Worst 50 setup endpoints of the first routed trial, slow corner
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
   * - bank read into BIST's compare registers (``u_sram.nibble_mismatch``)
     - 46
     - -0.165
   * - strobe leaves its pin within its cycle (ports 0, 1 and 3)
     - 3
     - -0.346
   * - bank read into ``capture_q``
     - 1
     - -0.037

The vector windows at P = 2 were not in the 50 but stood at +0.007 to +0.138 ns on their smaller side. Everything
else had room: the SPI read mux into ``response_q`` +1.551 ns, the sync release into the port gates' enables
+0.694 ns, and the 1.1 fail-stop stage +4.6 ns into ``fail_stop_q``.

Causes and fixes
----------------

Bank reads. Each bank macro's clock came 0.02 to 0.15 ns after its registers', as in 1.0, and the read takes
6.8 ns of the cycle. The tree step now moves each bank macro's clock buffer up its branch, one net of the same
polarity at a time, timing each move with its wire, and stops at the earliest net that keeps the macro within
0.45 ns of the latest register and no net over the fanout limit of 8. Nets further up lie towards the hub,
so the gain ends at 0.1 to 0.25 ns. That was enough for ``capture_q`` but not for the compare registers, which
still read -0.090 ns on the routed chip. The grade's RTL patch then compares the captured word a cycle later
(``runs/grade125_bist_compare.rst``).

Strobe bound. Each strobe register drove its pad, its own toggle logic and a scan input, and its edge reached
the pad in 0.7 to 1.2 ns, which slowed the pad. Every data and strobe register now drives a ``buf_8`` next to
it that alone drives the pad, and the strobe register is the double-drive scan flop. The nets from the pin
registers to those buffers are kept from repair, as the pad nets were in 1.0. Without that, hold repair, which
sees the strobes' latencies mixed across corners, had padded the data bits with up to four delay cells.

Windows. With sharp edges at every pad the hold side grew and the setup side shrank, so a delay cell in front
of the strobe's pad driver was to centre each port. The cells were first chosen on routed runs of the flow:
none at port 0, ``dlygate4sd2_1`` at ports 1 and 2, ``buf_1`` at port 3 (commit 6870245). That chip still read
only +0.032 ns on the smaller side at port 2, and the bits of one port lay up to 0.6 ns apart. Its paths, bit by
bit, showed two causes, both in the flow (section "Pin timing, bit by bit" below), and commit f691b8c removes
them.

The pin branches were also offered the early tap, but each upper net lies further from the pads, and no move
made them earlier.

Before and after
----------------

Worst setup slack by class at the slow corner, flow timing with sign-off's extraction (within 21 ps of sign-off
on the 200 worst endpoints). Before is the first routed trial, then the routed chip of commit 6870245, and last
the routed chip of commit f691b8c (pin timing below). ``make grade-class-slack`` (``flow/class_slack.tcl``, the
worst path into each class's pins, one session at the slow corner) gives the last two columns; on the chip of
6870245 it gives that column's figures again.

.. list-table::
   :header-rows: 1

   * - class
     - before (ns)
     - 6870245 (ns)
     - f691b8c (ns)
   * - bank read into ``capture_q``
     - -0.037
     - +0.256
     - +0.262
   * - bank read into BIST's compare registers
     - -0.165
     - +4.908 (compared from ``capture_q`` a cycle later)
     - +4.884
   * - program memories' read into their BIST compare registers
     - not read
     - +0.728
     - +0.630
   * - SPI read mux into ``response_q``
     - +1.551
     - +1.673
     - +1.767
   * - sync release into the port gates
     - +0.694
     - +1.261
     - +1.424
   * - fail-stop stage
     - +4.617
     - +2.217 (recovery of ``fail_stop_q``; setup larger)
     - +1.805 (recovery of ``fail_stop_q``)
   * - strobe bound, worst port
     - -0.346
     - +0.010 (port 2)
     - +0.345 (port 2)
   * - vector window, smaller side, worst port
     - +0.007
     - +0.032 (port 2, hold)
     - +0.188 (port 2, hold)

No further RTL change was needed. The read mux keeps its single cycle. The program memories' BIST compare, which
the trial's worst 50 did not hold, keeps its own cycle with +0.630 ns.

Pin timing, bit by bit
----------------------

``make grade-port-window`` now also lists every data pin. On the chip of 6870245 the bits of port 2 ran from
+0.080/+0.375 ns (setup/hold, bit 0) to +0.672/+0.032 ns (bit 2) at the slow corner, and port 3's bit 10 stood
0.45 ns later than its neighbours. Two causes showed in the paths:

* Route repair had put a ``dlygate4sd1_1`` between the ``buf_8`` pad driver and the pad on the bits whose hold
  fell short: 40 cells on 29 bits of ports 1 to 3. The weak cell drives the pad's input with a 0.29 to 0.43 ns edge, and
  the pad is then up to 0.2 ns slower, so those bits came 0.5 to 0.7 ns later than the rest. Route repair now
  frees the net in front of the pad driver instead, so that any hold delay goes there and the pad keeps its sharp
  edge.
* Each pin register's output also feeds the scan input of its chain neighbour and, for the strobe, its toggle
  logic, and that net was kept from repair so that the pad path stayed as placed. Where the neighbour lay far
  off, the register drove the long wire itself: port 2's bit 5 took 0.60 ns from clock to output against 0.40 ns
  for its neighbours. The register's other loads now go behind a ``buf_2`` of their own beside it.

Before route repair, the routed chip of 6870245 also showed the strobes of ports 1, 2 and 3 later than the
centre of their windows by about 0.46, 0.28 and 0.27 ns at the slow corner, while its delay cells there added
0.41 ns (``dlygate4sd2_1``, ports 1 and 2) and 0.20 ns (``buf_1``, port 3). Route repair had then padded the
early bits. Commit f691b8c keeps a ``buf_1`` at port 2 alone. The strobe cells come in steps of about 0.2 ns at
the slow corner, so a port can sit up to 0.1 ns from the centre: port 0 reads 0.21 against 0.42 ns, and a
``buf_1`` there would give about 0.41 against 0.22, no better.

Smaller side of the window and the strobe bound, each port, from ``make grade-port-window`` (flow timing with
sign-off's extraction, one corner a session, ns). Setup and hold are the worst bits of the port.

.. list-table::
   :header-rows: 1

   * - port
     - slow setup / hold, 6870245
     - slow setup / hold, f691b8c
     - fast setup / hold, 6870245
     - fast setup / hold, f691b8c
     - strobe bound at slow, 6870245 / f691b8c
   * - 0
     - 0.228 / 0.229
     - 0.207 / 0.421
     - 0.637 / 0.544
     - 0.627 / 0.606
     - 0.398 / 0.593
   * - 1
     - 0.133 / 0.305
     - 0.361 / 0.332
     - 0.592 / 0.587
     - 0.685 / 0.581
     - 0.129 / 0.681
   * - 2
     - 0.080 / 0.032
     - 0.378 / 0.188
     - 0.576 / 0.468
     - 0.679 / 0.523
     - 0.010 / 0.345
   * - 3
     - 0.236 / 0.070
     - 0.359 / 0.387
     - 0.626 / 0.484
     - 0.690 / 0.597
     - 0.377 / 0.677

At the slow corner each bit's setup and hold add up to 0.75 to 0.80 ns, and the bits of one port now lie within
0.18 ns of each other (port 2), against 0.6 ns before. Route repair inserted no hold cell at the pins on the chip
of f691b8c. The worst setup slack over the chip, which the strobe bound at port 2 had set at +0.010 ns in the flow,
is now +0.207 ns (port 0's window), and sign-off's development run read +0.208 ns (``runs/signoff_125.rst``).

Bank macros' clock
------------------

``flow/bank_clock_report.tcl`` at the slow corner, with sign-off's extraction. Before is the routed 1.1 chip at
its own 8.51 ns, after the grade's routed chip of commit 6870245 at 8.000 ns. Arrivals are from the ``clk`` pad
without derates, and the last three columns are the worst setup slack into ``capture_q``, into the compare
registers and at the macro's other inputs (address, data, enables, masks), all in ns.

.. list-table::
   :header-rows: 1

   * - bank
     - macro clock, before / after
     - capture registers, before / after
     - read slack, before / after
     - compare slack, before / after
     - input setup, before / after
   * - 0
     - 2.252 / 2.002
     - 2.179-2.276 / 2.046-2.189
     - 0.539 / 0.451
     - 0.259 / 5.328
     - 5.467 / 5.355
   * - 1
     - 2.292 / 2.007
     - 2.217-2.302 / 2.010-2.196
     - 0.476 / 0.319
     - 0.269 / 5.302
     - 4.580 / 4.476
   * - 2
     - 2.252 / 2.003
     - 2.271-2.309 / 2.057-2.194
     - 0.524 / 0.256
     - 0.283 / 5.156
     - 4.126 / 3.937
   * - 3
     - 2.294 / 1.900
     - 2.256-2.315 / 2.107-2.165
     - 0.473 / 0.364
     - 0.190 / 5.048
     - 3.982 / 3.091
   * - 4
     - 2.266 / 1.870
     - 2.170-2.272 / 2.056-2.141
     - 0.468 / 0.266
     - 0.194 / 5.723
     - 5.447 / 4.212
   * - 5
     - 2.316 / 1.936
     - 2.173-2.277 / 2.098-2.178
     - 0.404 / 0.451
     - 0.173 / 4.908
     - 4.200 / 3.672
   * - 6
     - 2.267 / 1.872
     - 2.187-2.224 / 2.111-2.149
     - 0.367 / 0.417
     - 0.158 / 5.857
     - 4.983 / 3.718
   * - 7
     - 2.319 / 1.935
     - 2.166-2.243 / 2.093-2.124
     - 0.273 / 0.386
     - 0.205 / 5.529
     - 4.340 / 3.628

Each macro now leads its capture registers by 0.04 to 0.24 ns, where it lagged by up to 0.15 ns, and its inputs
keep at least 3.1 ns of setup. The clock check passes in every mode and corner with the macros counted
(``make grade-own-check-clock``).

On the chip of f691b8c the same report gives macro clocks of 1.871 to 2.009 ns. Each macro leads its earliest
capture register by 0.04 to 0.24 ns, except bank 1, whose macro and earliest capture register both arrive at
1.976 ns. Read slack into ``capture_q`` is +0.262 to +0.464 ns, compare slack at least +4.884 ns, and input
setup at least +3.285 ns (bank 3).

Not checked here: the mbist and shift modes by class (sign-off times them), and the typical corner.
