The 125 MHz grade, from trial to closure
========================================

The first trial synthesized the 1.1 RTL at 8.000 ns (28,147 cells, 10,330 registers, synthesis estimate 0.14 ns
short on the SPI reset latch's path, which layout times from its own clock) and took it through the 1.0 flow and
floorplan with the grade's extraction and estimates (``runs/rc_correlation.rst``). The whole flow takes about
two minutes, so the trial went to the routed chip, and we sorted its worst 50 setup endpoints at the slow corner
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
of the strobe's pad driver centres each port. The cells were chosen on routed runs of the flow: none at port 0,
``dlygate4sd2_1`` at ports 1 and 2, ``buf_1`` at port 3. One run that dropped port 3's cell moved port 1's strobe
bound to -0.023 ns through the placement's reaction alone, so the settings were put back.

The pin branches were also offered the early tap, but each upper net lies further from the pads, and no move
made them earlier.

Before and after
----------------

Worst setup slack by class at the slow corner, flow timing with sign-off's extraction (within 20 ps of sign-off
on the 200 worst endpoints). Before is the first routed trial, after is the routed chip of commit 6870245.

.. list-table::
   :header-rows: 1

   * - class
     - before (ns)
     - after (ns)
   * - bank read into ``capture_q``
     - -0.037
     - +0.256
   * - bank read into BIST's compare registers
     - -0.165
     - +4.908 (compared from ``capture_q`` a cycle later)
   * - SPI read mux into ``response_q``
     - +1.551
     - +1.673
   * - sync release into the port gates
     - +0.694
     - +1.261
   * - fail-stop stage
     - +4.617
     - +2.217 (recovery of ``fail_stop_q``; setup larger)
   * - strobe bound, worst port
     - -0.346
     - +0.010 (port 2)
   * - vector window, smaller side, worst port
     - +0.007
     - +0.032 (port 2, hold)

No further RTL change was needed. The read mux keeps its single cycle.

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

Not checked here: the mbist and shift modes by class (sign-off times them), and the typical corner.
