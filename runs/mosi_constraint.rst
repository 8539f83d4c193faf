MOSI timed from falling sclk
============================

The constraints took ``spi_mosi``, like ``spi_cs_n``, as changing 0 to 20 ns after a rising edge of ``spi_sclk``.
The specification has the host change MOSI on falling edges (SPI mode 0), and the requirements give a 20 ns input
delay, which belongs to that edge. The old reference was 25 ns too kind at setup. Read against the falling edge, the sign-off run of 018e185 left MOSI about
0.4 ns at the slow corner (it could arrive 45.4 ns after the rising edge).

Commit acf9922 sets ``-clock_fall`` on both input delays of ``spi_mosi`` and leaves ``spi_cs_n`` on the rising
edge. The constraint change reruns synthesis and the layout.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ``--only slack,electrical,clocks``)
     - 018e185
     - acf9922
   * - setup slack, func and mbist, slow (ns)
     - +0.033
     - +0.142
   * - hold slack, slow and fast (ns)
     - +0.120, +0.021
     - +0.015, +0.040
   * - worst MOSI setup slack, slow (ns), against its own edge
     - about +0.4 (25.4 from the rising edge)
     - +1.0
   * - shift setup and hold (ns)
     - +1.011, +0.021
     - +0.812, +0.040
   * - wire length (m), sign-off's figure
     - 4.20
     - 4.10

Every slack, electrical and clock item passes on the new layout. The commit message of acf9922 says that the
MOSI path lost its hold buffers. It did not: the path still passes three hold delay cells (``hold13096`` to
``hold13098``, about 2.0 ns at the slow corner), which is why its setup slack is 1.0 ns and not more. They
probably come from hold repair in shift mode, whose constraints give every input a minimum delay of 0 against
``clk``, but that was not confirmed. The project's clock check passes in every mode
and corner, with 0.396 ns of ``clk`` skew at the slow corner.

One figure of the flow's own timing report got worse. The constraints also bound each strobe to leave its pin
within the ``clk`` cycle that launched it, as an output delay of 0 against ``clk``. Sign-off does not time that
bound, since the pin is the source of the strobe's own clock, and the specification sets no such bound. The
layout flow does time it, and it now reads::

    port3_strobe (output)                   8.25    8.29   -0.04 (VIOLATED)

Port 3's pin registers came 0.08 to 0.13 ns later out of the tree than in the layout of 018e185 (strobe register
2.140 against 2.059 ns, data registers up to 2.186 ns). The strobe leaves its register through 6.15 ns of flop,
wire and pad into 10 pF. The vector window against the strobe, which the specification does set, passes at every
port and corner. This miss is listed as open in the README. It was not mended, because a change of the pin
branches would move the whole port's timing, and there was no time left in this session for another whole run.
