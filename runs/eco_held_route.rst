ECO routing with the other wires held
=====================================

The ECO's own goal on rerouted nets (at most 1,600, set from the patch's estimate before the first run) stays
open at 1,778 in the release flow (``runs/eco_fail_stop.rst``). The release routes the patch incrementally: the
ECO stage clears the wires of the 942 nets whose pins changed, and the incremental global route and the detailed
router move the wires of about 800 other nets to make room. Two variants of that route had been tried before
(without the layer adjustments: 1,750; accepting the overflow: no change). These runs are the third attempt:
route the patch's nets with every other wire held where it is.

How. ``flow/eco_route.tcl``, selected by ``FLOW_ECO_HOLD`` (a halo in microns) and run by ``make eco-held-trial
ECO_HOLD=N`` into ``build/eco/held_N``. In each of the stage's two routing rounds (the patch, then the setup
repair's resized cells) every signal net that keeps its wires becomes a special net for the duration, its
wire's shapes copied into special wires and its own wire detached; the global and detailed routers then take
those shapes as fixed. Nets with a wire on Metal1 over a cell placed in the round are cleared and routed with
the patch, since their wires short the new cells' pins. With a halo above 0, nets with any wire within the halo
of a placed cell are not held and the router may move them. Passes of 12 router iterations find the held nets
that the violations name; those join the routed set in the next pass. Once a pass names none, every wire is
released and the detailed router ends the route, moving only what the violations left need. The trial's
frozen table comes from its own cell report, and sign-off's frozen, routing and antenna groups run on it.

Results, each from ``make eco-held-trial`` at commit aa88faa on the same 1.0 database and patch as the release
(the release flow's row from ``make eco-layout`` at the same commit):

.. list-table::
   :header-rows: 1

   * - run
     - routed in the first round
     - router at the end
     - flow setup, slow (ns)
     - cells resized by the setup repair
     - nets rerouted (sign-off frozen)
   * - release flow, incremental route (``make eco-layout``)
     - 942 cleared, about 800 moved
     - 0 violations
     - +0.194
     - 9
     - 1,778
   * - ``ECO_HOLD=0``, every other wire held
     - 1,229 routed (942 cleared, 50 over the new cells, 237 named by violations)
     - 40 violations after three passes, 0 once released
     - -0.178
     - 374, with 255 buffers added
     - 3,106
   * - ``ECO_HOLD=20``, wires within 20 um of a placed cell free
     - 1,005 routed, 10,728 free to move
     - 0 violations
     - +0.196
     - 7
     - 1,926

What the runs show.

- With every other wire held, the router does not close. The first pass leaves 389 violations, many of them the
  new cells' pins against held wires beside them, and names 236 held nets; with those routed too (1,229 nets),
  40 violations stay among the routed nets themselves, and the router reports that the count falls too slowly
  for want of room. Released, the detailed router cleared them in six iterations.
- Holding costs timing where it matters. The patch widens the SPI read mux, 1.0's worst path, and its new nets
  now run round the held wires: after the first round the output net ``_18156_`` of ``_34101_``, a ``nand4_1``
  on the path from the address register to ``response_q[20]``, was 745 um long, against 443 um after the release
  flow's first round (``7_2_route.odb`` of each).
  With the repair's 1 ns of added margin the worst slack before the repair went from -0.742 ns (release) to
  -1.661 ns. The repair then resized 374 cells and added 255 buffers, after which the flow still read
  -0.178 ns; that repair and its second round of routing take the count to 3,106.
- Leaving the wires near the placed cells free keeps timing (+0.196 ns in the flow at 20 um) but reroutes more
  nets than the release does, 1,926: the detailed router rewrote many of the free nets' wires. The runs do not
  show why it moves sound wires. A halo of 5 um, run with the same script during the same work, gave 2,095, so
  the count does not fall with the halo.
- Also by hand, on the release flow with ``-congestion_iterations 0`` on its two incremental global routes, so
  that the global router does not move neighbours round the overflow: setup +0.194 ns, frozen passing, 1,765
  nets rerouted. The detailed router then moves the neighbours itself (1,154 violations at its first iteration,
  0 at its second).

Where the moves are. A comparison of the routed 1.0 DEF with that of the run with ``-congestion_iterations 0``
counted, among nets whose pins did not change, 390 with changed wires in the 250 um square from (1250, 1250) to
(1500, 1500) um, which holds 180 of the patch's cells, and about 270 over the rest of the core.

Outcome: the goal stays open, with the release's 1,778 as its figure. What limits it is room: the patch puts
326 gates and 20 registers into a part of the core that is already 59% full and routed, on the read mux that
sets the clock, and routing them either moves the neighbours' wires (release flow) or sends the patch's own
critical nets round them (held wires). The release flow is unchanged; the trial stays in ``flow/eco_route.tcl``
so that these figures can be made again.

A fourth attempt took the other side of that limit, the size of the patch: the cone script now reuses the
layout's nets by proved function, which leaves 84 cells to copy, and the release flow then reroutes 961 nets
(``runs/eco_function_reuse.rst``).
