ECO cones that reuse the layout's logic by function
====================================================

The ECO's goal on rerouted nets (at most 1,600, set from the patch's estimate before the first run) had been
missed three times at 1,778 and more (``runs/eco_fail_stop.rst``, ``runs/eco_held_route.rst``). All three
attempts changed how the patch was routed. This one changes how much there is to route.

Cause. The patch report of the release showed 326 copied cone cells for 8 changed and 20 added registers, and
only 84 gates taken from the layout. Almost all of the copy was the SPI read mux of ``response_q[19:16]``, which
gains one new input per bit (the ``FAIL_STOP`` mask of the addressed port). Resynthesis of the patched RTL builds
that whole mux again from other gates and other buffers, and ``flow/eco_cones.py`` reused a gate of the layout
only where the new netlist had one of exactly the same form below it. So the stage placed 180 cells in the
routed read-mux area, swept 83 old ones, and routed 942 nets, and the routers moved about 800 neighbours.

First fix, commit 2c8962a. The cone copy also stopped at any net of the new cone whose value over the script's
3,072 random patterns equalled that of a net in the layout. It copied 35 cells and rerouted 666 nets, and the
frozen, goals and antenna groups passed. The clean-checkout sign-off of eb14257, which carried it, then failed
the gate-level run of ``+test=fail_stop`` on the final netlist (the synthesized netlist passed)::

    FAIL  gatesim      21 of 22 items passed, 427 s
            fail final/test=fail_stop: fails from seed1, seed2, seed3, ones: BENCH FAIL
    ERROR 453339.0 ns: read 3004 gave 0000ffff, expected 000fffff (mask ffffffff)
    ERROR 456584.0 ns: read 3005 gave 00001203, expected 000a1203 (mask ffffffff)

The four read-mux terms that carry the new mask bits had been matched to 1.0 nets without them. Their new
cones read 43 inputs, the 1.0 nets the same 39 without the four mask bits, and the ``PORT_CFG`` address decode in
front of the mask term is a wide AND that no random pattern fired, so the two values agreed. The run was stopped
there.

Fix, commit 5ee5f9f. A net that reads a new register is never looked up, since the layout can't hold it, and
every match that the patterns find is proved by simulating all combinations of the two nets' inputs (26 at
most; a wider pair would be copied). Constants are never matched, and of several equal nets one that a buffer or
delay cell does not drive is taken, so that no copied gate hangs on a hold buffer. The proof turned down 3 more
pattern matches among nets that read only 1.0 registers, which shows that the patterns alone were not enough
there either. The copy is left with the logic that reads the new registers: the fail hit of the four stage
registers, the new term of each stop cause, and the terms of the four read-mux bits that read the masks.

Results, from ``make eco-layout`` on the same 1.0 database and patched netlist, and sign-off's groups named in
the table on that database (the release row from 8b75736):

.. list-table::
   :header-rows: 1

   * - figure
     - same-form reuse (8b75736)
     - by patterns alone (2c8962a)
     - by patterns and proof (5ee5f9f)
   * - cone cells copied
     - 326
     - 35
     - 84
   * - nets of the layout reused, by form and by function
     - 84 and 0
     - 17 and 16
     - 17 and 58
   * - dead cells swept
     - 83
     - 11
     - 40
   * - cells placed by the stage, timing round included
     - 532
     - 233
     - 284
   * - nets routed again by the stage, first and second round
     - 942 and 24
     - 406 and 10
     - 505 and 15
   * - setup and hold at the slow corner, flow
     - +0.194 and +0.128 ns
     - +0.194 and +0.126 ns
     - +0.194 and +0.126 ns
   * - cells added, removed, resized, moved (sign-off frozen)
     - 522, 83, 19, 3
     - 223, 11, 14, 1
     - 274, 40, 16, 2
   * - nets rerouted (sign-off frozen)
     - 1,778
     - 666
     - 961
   * - sign-off equiv and gatesim
     - pass
     - gatesim fails on the final netlist
     - pass, 22 of 22 gate-level runs

The timing round's 177 delay and resized cells are the same in all three runs, since the vector windows and the
strobe path do not depend on the read mux. The goal on rerouted nets is met at 961, and its pending row is gone.

What is still not proved by the script: the changed registers are found by the random patterns, as before, so a
register whose next state changes only under a wide decode could be missed. Equivalence of the patched layout
with the new netlist, which sign-off's ``equiv`` check proves, would fail in that case.
