Integration notes
=================

mardin-pg is delivered as one flat chip: a square die with a 96-pad ring, seal ring and fill. These notes are
for the engineers who put it into a package and onto the instrument's board, and for whoever builds a system
model around it.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``vpg_chip.gds``, with seal ring and fill
   * - abstract
     - ``vpg_chip.lef``
   * - timing
     - ``vpg_chip_slow.lib`` and ``vpg_chip_fast.lib``, each written in a session with its corner alone; the
       models leave out path exceptions that end at or pass through inner pins, so they may be tighter than the
       chip
   * - netlist
     - ``vpg_chip.v``, the final netlist with scan
   * - parasitics
     - ``vpg_chip_slow.spef``, ``vpg_chip_fast.spef``
   * - constraints
     - ``vpg_chip.func.sdc``, ``vpg_chip.mbist.sdc``, ``vpg_chip.shift.sdc`` and the ``vpg_chip.common.sdc`` that
       they read
   * - power
     - the idle, one-port and full-load power reports from the testbench's workloads

Supplies
--------

Every side carries one core VDD, one core VSS, one I/O VDD and one I/O VSS pad. The core grid is fed only from
the eight core supply pads, and every one of them must be bonded. The core runs at 1.2 V nominal (1.08 V at the
slow corner), the I/O at 3.3 V.

Board
-----

Each port's 16 data pins and its strobe leave through the same output cell and are specified into 10 pF. The
data is valid 6.8 ns before and after each rising strobe at the pins, so the board must keep each port's 17
traces matched well inside the remaining margin. Fail flags are asynchronous and must be held high for at least
two core cycles.

Bring-up
--------

1. Hold ``rst_n`` low for at least four ``clk`` cycles with ``clk`` running, ``scan_en`` and ``test_mode`` low
   and ``spi_cs_n`` high.
2. Release ``rst_n``, wait at least two ``clk`` cycles, then read ``ID`` (``0x56504701``) over SPI.
3. Optionally run BIST: write ``BIST_START``, poll ``STATUS`` until ``BIST_DONE``, and read ``BIST_RESULT``.
   BIST leaves every memory at zero.
4. Load vectors and programs, set each ``PORT_CFG``, and write ``START`` for the ports that should run.

Test
----

Scan shift runs at 25 MHz on the ``clk`` pad with ``test_mode`` and ``scan_en`` high and ``rst_n`` held high,
since test mode takes every register's reset straight from the pad. Chain N enters on ``portN_fail`` and leaves
on ``portN_data[0]``. The chains hold 2,574 or 2,575 registers each on the frozen chip.
