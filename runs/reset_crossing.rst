Core reset crossing
===================

The whole sign-off run of a2f166b failed ``crossings`` on the core reset's entry only::

    reset/rst_n: rst_n to u_core.g_bank[0].u_arbiter.last_q[0]: stage 1 of 2 (u_core.g_bank[0].u_arbiter.last_q[0])
    must feed one flip-flop of its own clock and nothing else, and feeds clockgate$_375.GATE, clockgate$_376.GATE,
    clockgate$_378.GATE and 41 more ... and 3407 more

Cause
-----

The earlier diagnosis blamed clock-gate enables, but the enables only show up as the fanout of the registers
that the check took for first stages. Tracing the clear pin of ``last_q[0]`` back through the netlist of
a2f166b gave the actual cause::

    _02388_ <- sg13g2_a21o_1 _18166_   A1 = rst_n pad, A2 = u_reset_sync.stage2, B1 = _02387_
    _02387_ <- sg13g2_mux2_1 _18165_   A0 = u_reset_sync.stage2, A1 = rst_n pad, S = test_mode

The reset synchronizer's test bypass, ``test_mode ? rst_n_pad : stage2`` in the RTL, was synthesized as a
multiplexer plus its consensus term ``rst_n AND stage2``. That is a hazard-free multiplexer, which is a sensible
thing to build on an asynchronous reset, but with ``test_mode`` held at 0 the pad reset still reaches every core
clear through the AND term. The check therefore saw 10,157 registers reset straight from ``rst_n`` and judged
each one as the first stage of a synchronizer. The SPI domain's bypass had the same structure (``a21oi``
``_21471_``) and gave the 140 SPI registers a second path from ``rst_n``.

The cause is the RTL, not a synthesis setting. The synthesis setting that keeps asynchronous resets out of
clock-gate enables acts on enables, while the consensus term lies on the clear itself, so it was not tried.

Fix
---

Both bypasses now instantiate one kit multiplexer (``sg13g2_mux2_1``) behind a new ``reset_mux`` wrapper, like
the existing ``clock_mux``, so synthesis keeps them as drawn. The SPI domain's second crossing entry lost its
``rst_n`` source, since the pad reset now reaches the SPI registers only through the latch's clear.

This is a change after the RTL freeze, made for the reason above (the crossings report). It is in the RTL
(``rtl/reset_mux.sv``, ``rtl/reset_sync.sv``, ``rtl/spi_reset_latch.sv``), commit 9cb549d.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - a2f166b
     - 9cb549d
   * - ``crossings`` (``--only crossings``)
     - fail, reset/rst_n with 3,410 items
     - pass, 12 of 12 items
   * - registers reached from ``rst_n`` without the synchronizer
     - 10,157 core and 140 SPI
     - 0 (2 synchronizer stages, 2 into the SPI latch)
   * - cells after synthesis
     - 28,044
     - 27,975
   * - registers, clock gates
     - 10,310, 1,681
     - 10,310, 1,680
   * - equivalence of the synthesized netlist with the RTL (``make equivalence``)
     - EQUIVALENT
     - EQUIVALENT

The remaining evidence that the issue asks for (bench, coverage and mutants, the placed netlist's equivalence,
the four-state reset check, gating and idle power) comes from the whole sign-off run and the project's own
checks on this netlist, recorded in signoff_second.
