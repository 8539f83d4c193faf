Memory BIST on the final netlist
================================

The chip's BIST engine runs March C- on all twelve SRAMs at once, and each macro's own BIST site compares its
reads and keeps a sticky fail bit, which the host reads in ``BIST_RESULT`` (bits 0 to 7 for vector banks 0 to
7, bits 8 to 11 for the program memories of ports 0 to 3). The BIST ran on the final netlist with scan in
two ways: the testbench's ``+test=mbist`` case, which drives only the chip's pins, and a fault testbench of its
own (``tb/mbist_fault_tb.sv``) that holds one read data bit of one macro stuck for the whole run. Both passed.

Netlist and commands
--------------------

The netlist is the stable copy of the final layout, ``6_final.v`` of 09:06 (sha256 starting ``ca63273ff2f2``),
built from commit 9cb549d. ``git rev-parse --short HEAD`` gave 9cb549d at the first runs and 018e185 at the
final ones. The two commits between them touch no RTL, testbench or case file. The simulator ran the netlist
with the kit's cell, I/O and SRAM models (functional SRAM model, no cell delays), with ``test_mode`` and
``scan_en`` held low.

.. code-block:: sh

   make bist-sim BIST_NETLIST=/var/cache/mardin-pg/stable/layout/6_final.v
   make bist-fault BIST_NETLIST=/var/cache/mardin-pg/stable/layout/6_final.v
   make bist-fault-negative BIST_NETLIST=/var/cache/mardin-pg/stable/layout/6_final.v

Without ``BIST_NETLIST`` the targets take ``build/layout/6_final.v``. The logs are in ``build/bist/``.

Testbench run
-------------

``make bist-sim`` passes only when the run ends in ``BENCH PASS``. The log::

   RUN mbist, clk period 8.510 ns
   FIGURE bist_start_ns 40343
   FIGURE bist_end_ns 87889
   RUN mbist ends at 187.8 us after 22069 clk cycles with 0 errors
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``bist_start_ns`` (last SPI edge of the ``BIST_START`` write)
     - 40,343 ns
   * - ``bist_end_ns`` (end of the first ``STATUS`` poll with no port running and ``BIST_BUSY`` clear)
     - 87,889 ns
   * - duration
     - 47,546 ns, 5,587 core cycles of 8.51 ns

The end figure is taken at the polls' resolution. One read frame takes about 3.3 us (some 380 cycles), so the
duration includes up to one poll beyond the moment ``BIST_DONE`` set. The fault testbench brackets that moment
more closely. There the done edge lies between 4,783 and 5,169 cycles after the last edge of the ``BIST_START``
write, in every run, which agrees with the 5,120 cycles of march and a few of pipeline that the specification
gives.

The testbench prints no read value. It compares each read with the value of the case file under its mask and
prints an error on a difference. The run had no error, so the reads after the first BIST gave exactly these
values:

.. list-table::
   :header-rows: 1

   * - read
     - expected and seen
     - meaning
   * - ``STATUS`` after the run
     - ``0x00200000``
     - ``BIST_DONE`` set, ``BIST_BUSY`` clear, nothing else set
   * - ``BIST_RESULT``
     - ``0x00000000``
     - no macro failed

.. list-table:: ``BIST_RESULT`` per macro
   :header-rows: 1

   * - macro
     - bit
     - result
   * - vector banks 0 to 7
     - 0 to 7
     - pass (each bit 0)
   * - program memories of ports 0 to 3
     - 8 to 11
     - pass (each bit 0)

The negative run of the fault testbench (below) reads and prints the same register on the same netlist with no
fault forced and shows ``BIST_RESULT 00000000``. To see that the testbench would catch a fail, it also ran once
on a copy of the netlist in ``build/bist/dev/`` in which ``A_DOUT[0]`` of bank 2 was cut from its net and the net
tied to 1. That run ended in ``BENCH FAIL``, and ``make bist-sim`` failed::

   ERROR 94445.1 ns: read 3003 gave 00000004, expected 00000000 (mask ffffffff)
   ERROR 136230.1 ns: read 3003 gave 00000004, expected 00000000 (mask ffffffff)

Fault runs
----------

The fault testbench resets the chip, reads ``ID`` and ``STATUS``, forces one bit of the chosen macro's
``A_DOUT`` pin, writes ``BIST_START``, polls ``STATUS`` until ``BIST_DONE`` and then releases the bit. It checks
that ``BIST_BUSY`` alone is set at the first poll, that ``STATUS`` ends as ``BIST_DONE`` alone, and that
``BIST_RESULT`` has the macro's bit set and every other bit clear. It then runs the BIST a second time without
the fault and checks that ``BIST_RESULT`` reads 0, which shows that a new start clears the fail bit. The macro,
bit and stuck value come from ``+macro=`` (``bank0`` to ``bank7``, ``prog0`` to ``prog3``), ``+bit=`` and
``+stuck=``. ``make bist-fault`` runs these cases and the negative run:

.. list-table::
   :header-rows: 1

   * - macro
     - bit
     - stuck at
     - ``BIST_RESULT``
     - second run
     - result
   * - vector bank 3
     - 41
     - 1
     - ``0x008``
     - ``0x000``
     - pass
   * - program memory 2
     - 17
     - 0
     - ``0x400``
     - ``0x000``
     - pass
   * - vector bank 7
     - 63
     - 0
     - ``0x080``
     - ``0x000``
     - pass
   * - program memory 0
     - 0
     - 1
     - ``0x100``
     - ``0x000``
     - pass

In the negative run the testbench is told to expect bank 5, bit 9, stuck at 1, with ``+no_force``, so nothing
is forced. ``make bist-fault-negative`` passes only when the testbench then fails with exactly one error, the
missing fail::

   FAULT BIST_RESULT 00000000
   ERROR 58828.9 ns: no fail seen on bank5, where A_DOUT[9] was meant to be stuck at 1
   FAULT FAIL with 1 errors
   the fault bench failed as it must

The fault testbench also ran once outside make over every bit of every macro, stuck at 0 and at 1, with the
same simulator options as ``bist-fault``: 1,280 runs, each of which ended in ``FAULT PASS`` with only the
forced macro's bit set. This reaches every four-bit compare in every BIST site of the netlist.

Not checked
-----------

- The SRAMs ran on the kit's functional model without delays, so these runs say nothing about BIST timing,
  which rests on the mbist timing constraints.
- Only stuck bits on the read data pins were injected. Address decoder faults, coupling faults, faults on the
  macros' BIST input pins and faults in the engine itself were not injected.
- The BIST writes the same value to every bit of a word (``A_BIST_DIN`` is one bit repeated), so a short between
  two bits of one word is not covered by the march.
- The march uses the macros' own BIST port, so it does not exercise the functional address, data and enable pins.
- Scan was held off, at the one clock period of 8.51 ns, from the testbench's reset, never from a random start
  state, and never with a reset during a run.
- In the ``+test=mbist`` case, the check that a second ``BIST_START`` clears ``BIST_RESULT`` finds the register
  already at 0 after a passing first run, so it cannot fail. On the netlist with bank 2 tied, it read
  ``0x004`` two frames after the second start (about 520 cycles, reckoned from the frame lengths), when
  element 1 has already read row 0 again. The fault testbench checks the clearing instead. A trial copy of it,
  with the fault still forced, read 0 at 151 cycles after a second start and ``0x004`` at 923 cycles.
