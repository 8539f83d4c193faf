Fail-stop ECO on the routed 1.0 chip
====================================

Release 1.1 lays the fail stop into the routed 1.0 database (``flow/eco.tcl``), from the cones that
``flow/eco_cones.py`` finds between the routed 1.0 netlist and the patched RTL's netlist. These runs decided how
the stage works. All of them started from the same 1.0 database, rebuilt by ``make layout``.

Finding the changed registers. The patched RTL was synthesized with the 1.0 settings (28,086 cells against
28,034). Synthesis does not keep unrelated logic exactly as it was: the sync masks of ``clock_ctrl`` got a clock
gate of their own where 1.0 had a multiplexer, and four FIFO registers got another don't-care choice in their
data input. Comparing data inputs alone flagged 12 registers, eight of them wrongly. The script therefore
compares next states, the data where the register's gate opens and the register's own output elsewhere. Random
patterns alone missed the SPI response bits 16 to 19, whose read of a ``PORT_CFG`` word needs about fourteen
address bits at given values, so a register whose cone reads a new register counts as changed as well. Banks of
patterns at one-probabilities of 1/2, 7/8 and 1/8 serve the rest. The result is 20 new registers and 8 changed
ones, the four stop registers and the response bits 16 to 19, which is what the RTL change implies. The
equivalence check of sign-off then proves the whole ECO netlist against the patched netlist.

Copying the cones. Copied whole, the cones of the changed registers held 899 gates, because they reach back
through the sync error logic and the read mux. Gates that the routed netlist already has in the same form are
taken from the layout, with buffers counted as wire and drive strengths ignored, which left 326 gates to copy
and reused 84. Matching against the synthesized 1.0 netlist rather than the routed one failed in the stage
(``ECO: no cell _18547_ in the layout``), because layout repair had removed or renamed some of its gates.

The new registers' clocks. A first neighbour rule, by the random value of a clock gate's enable, put every mask
register on one gate: the ``PORT_CFG`` write enables of the four ports are so rarely true under random patterns
that they all read 0. The enables are now matched by the gates that build them. Each mask register hangs on a
leaf of its own port's ``PORT_CFG`` gates, and each stage register on the leaf of its port's stop register. The
scan enable leaves were all full, so a new register takes the nearest scan enable net with room.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
     - cause
     - fix
   * - first stage
     - stopped, ``ODB-0373`` on a dont_touch net
     - reset and scan enable trees are dont_touch in the layout
     - the mark is lifted for each connection
   * - second
     - stopped, no cell ``_18547_``
     - reused gates matched in the synthesized 1.0 netlist
     - matched in the routed netlist
   * - third
     - routed, 9 fanout violations
     - reused layout nets past 8 sinks
     - the patch's pins on a full net move behind a buffer, with the net's furthest sinks where needed
   * - fourth
     - sign-off: 80 nets with partial parasitics
     - the new registers' names carried bare brackets, and sign-off's extraction did not join those
       instances' pins
     - names escaped as the netlist's are
   * - fifth
     - sign-off: setup -0.374 ns, and -0.370 ns once the names were escaped, ``addr_q[2]`` to
       ``response_q[20]``
     - the patch loads the read mux, 1.0's worst path (+0.142 ns), and the neighbours' reroutes lengthen two of
       its wires; the flow reads that path 0.63 ns faster than sign-off
     - setup repair by sizes, with 1 ns more setup uncertainty at the patched and loaded register words for
       that repair alone
   * - sixth
     - sign-off slack, frozen and electrical pass: setup +0.171 ns, hold +0.039 ns
     - none left
     - none

Lines from the stage's log on the last run::

    ECO: 20 registers and 326 cone cells added, 83 dead cells swept
    ECO: 9 buffers keep the fanout of layout nets within 8
    Scan: chain 0 2580 registers
    Scan: chain 1 2579 registers
    Scan: chain 2 2579 registers
    Scan: chain 3 2579 registers
    ECO: 532 new or resized cells placed
    ECO: 942 nets routed again
    ECO: setup margin of 1.0 ns on 56 registers of u_core.u_clock_ctrl.fail_stop_q*,
      u_core.u_reg_file.fail_stop_mask_q*, u_core.u_bridge.response_q*, u_core.u_clock_ctrl.stop_q*
    ECO: 9 cells resized by setup repair, 24 nets routed again
    Route: 0 violations after the ECO's detailed routing

Rerouted nets. Sign-off's frozen check counts 1,778 rerouted nets against the goal of 1,600 that was set from the
patch's estimate before the first run. The stage itself routes the 942 nets whose pins changed. The incremental
global route reports an overflow of 999 against the adjusted layer capacities and moves about 800 neighbours out
of the way, and the detailed router moves more. Two variants were tried on the same patch: global routing
without the layer adjustments, which cut the overflow to 297 and gave 1,750 rerouted nets, and accepting the
overflow in the incremental route, which changed nothing. The goal stays open in ``signoff/pending``. A third
attempt, routing the patch with every other net's wires held as special wires, is in
``runs/eco_held_route.rst``; it missed too. The fourth, which met the goal at 961 by copying
84 cone cells where this run copied 326, is in ``runs/eco_function_reuse.rst``.

What was not checked here: the stage's random-pattern comparison can call two different next-state functions
equal where they differ only in rare input combinations. For this patch every register that the RTL change
touches reads a new register and is caught by that rule, and the equivalence proof covers the result, but the
script alone would not catch such a case in another patch.
