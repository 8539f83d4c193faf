Sign-off with the reset bypasses kept
=====================================

A whole ``signoff run`` on the chip of commit 018e185 (RTL of 9cb549d, where both reset bypasses became kit
multiplexers; the fixed outline; the new clock check) took 22 minutes and ended in::

    SIGNOFF FAIL vpg_chip (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen,
    rebuilt, levels, faults

What changed against the run of a2f166b
---------------------------------------

- ``crossings`` passes, 11 of 11 items, with the core reset's entry at 2 crossings (the two synchronizer stages)
  where it had failed with 3,410 items. The record runs/reset_crossing.rst gives the cause and the fix.
- ``drc``, ``lvs`` and ``antenna`` pass in the whole run, with density on: 591 rules of the deck, 22 of 22 LVS
  items, 0 nets over an antenna rule. The pad ring keeps its fillers between the supply pads.
- ``record`` failed on one figure::

      fail excepted_endpoints: 1624, recorded as 42772 (within 0.02)

  The bound on ``rst_n`` used to reach every core clear through the consensus term. It now ends at the reset
  synchronizer and the SPI latch, so the count fell. A run of the figure-making checks with ``--record``
  renewed runs/signoff.csv in commit 24dc72d.
- ``routing`` stays open on ``top_layer`` alone, as a fault of the check. Its 80 items are the chip's 80
  signal ports (``clk`` on TopMetal2 at 1243.000 2646.000 um, ``port0_data[0]`` at 2387.000 2646.000 um and so
  on), and the project's wiring check on the same DEF gives::

      PASS signal wiring: signal and clock wires on Metal1 Metal2 Metal3 Metal4 Metal5
      PASS port pads: 80 signal ports, each one 70 um shape on TopMetal2 over its bond pad

  ``make check-wiring-bad`` moves the ``clk`` port's shape to Metal5 and sees the port check fail.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - a2f166b
     - 018e185
   * - setup slack, func and mbist, slow (ns)
     - +0.092
     - +0.033
   * - hold slack, fast (ns)
     - +0.016
     - +0.021
   * - shift setup and hold, slow and fast (ns)
     - +0.724, +0.016
     - +1.011, +0.021
   * - IR drop on VDD and VSS at parallel BIST
     - 0.43%
     - 0.48% and 0.34%
   * - power at parallel BIST (mW)
     - 73.7
     - 73.65
   * - cells after synthesis (sign-off's count)
     - 28,016
     - 27,947
   * - utilization placed
     - 58.6%
     - 58.6%
   * - ``clock_skew_ns`` (both edges of ``sclk``)
     - 1.049
     - 1.168
   * - coverage, lines and branches
     - 100%, 99.0%
     - 100%, 99.66%
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

The worst setup path is an SRAM read into its capture register, ``g_bank[4]`` ``A_DOUT[24]``, at +0.033 ns.
Sign-off's ``clock_skew_ns`` still takes the rising and falling groups of ``sclk`` together (runs/clock_skew.rst);
the project's clock check passes in every mode and corner, with 0.449 ns of skew on ``clk`` at the slow corner.

The project's own checks on this chip: clock, clock bad input, floorplan, wiring, four-state reset on the RTL,
the synthesized and the final netlist, scan shift through all four chains (2,574, 2,574, 2,574 and 2,575
registers), BIST and the fault bench on the final netlist pass. Power, drop, gating and memory enables were
being reworked and were not run on this chip here. The equivalence job proves the synthesized and the placed
netlists equal to the RTL.

This run did not yet have the bench's per-bank traffic cases of commit 78c1e67, which catch one more mutant.
