Release 1.8: the 125 MHz part's clock skew and a trim by cell sizes
===================================================================

Release 1.8's layout of the 125 MHz part had clk's sinks 0.676 ns apart at the slow corner in every mode
(2.239 to 2.916 ns), against the 0.6 ns of the requirements' clock tree target, and ``make r15g-own-check-clock``
failed. The earliest sinks were port 1's and port 3's pin registers, the latest the register file's
``start_pc_q[10]``.

Cause
-----

We read every clk sink's arrival at the slow corner without derates on the tree stage's database (placement
estimates), on the global-route stage's database (estimates of its global routes) and on the final database
(extracted wires), with the clock check's sink list. The tree does not change between them.

.. list-table::
   :header-rows: 1

   * - database and wires
     - sinks
     - spread
     - routed less this, mean and deviation
   * - tree stage, placement estimates
     - 2.279 to 2.755 ns
     - 0.476 ns
     - +0.008 ns, 0.068 ns (-0.112 to +0.296 ns)
   * - global-route stage, its global routes, slow corner loaded alone
     - 2.517 to 3.134 ns
     - 0.617 ns
     - -0.257 ns, 0.033 ns
   * - routed and extracted (the clock check)
     - 2.239 to 2.916 ns
     - 0.676 ns
     -

The error of the placement estimates goes by region. Sinks in the hub route later than estimated (``clock_ctrl``
+0.137 ns on average and up to +0.296 ns, the register file up to +0.250 ns, the bank registers +0.06 to +0.11
ns), and those out in the port strips route earlier (the pin registers -0.053 to -0.095 ns, the sequencers and
FIFOs up to -0.08 ns). The hub is the crowded part of the core, and its clock wires take detours that placement
cannot see. The tree builder and the branch leads of the tree stage balance on the estimates, so the pin
branches, led to within 0.45 ns of the latest register on the estimate, end up 0.68 ns ahead of the routed hub.
The late branches are small: ``start_pc_q[10]`` hangs 0.58 ns below its inferred gate, behind four inverters
(sizes 2, 4, 1 and 8) and 700 um of wire from the gate in the middle of the hub to the register file's west end.

The global routes track the routed arrivals much better, but only with one corner loaded. With both corners
loaded, as the global-route stage runs, the same routes read some branches up to 0.26 ns off the slow corner
alone (deviation 0.056 ns between the two). The global-route stage's repairs also widen the spread on those
estimates: a global route of the tree stage's placement reads 0.611 ns, one of the repaired placement 0.687 ns.

What we tried
-------------

All trials start from the baseline's databases and run the part's flow with four threads a stage. The sink
figures are the clock check's, slow corner, and the flow's setup and hold are those of ``make timing``.

.. list-table::
   :header-rows: 1

   * - trial
     - clk skew, func and shift
     - insertion, rising and the falling SPI registers in shift
     - flow setup, hold slow and fast
   * - baseline
     - 0.676, 0.676 ns
     - 2.916, 3.383 ns
     - -0.013, +0.040, +0.032 ns
   * - the router's own tree repair on the routed baseline, without and with a skew bound of 0.5 ns
     - kept none (a round at 0.542 ns lost 0.066 ns of setup); 0.656 ns
     - 2.981 ns
     - -0.446 ns before the repairs
   * - delay cells on global routes, slow corner alone, before the shift hold step (aim 0.50 ns)
     - 0.572 ns before the routed repairs
     - 3.003, 3.575 ns (over 3.5)
     - -0.473 ns (port 2's strobe); the first repair pass stopped on an internal error of the router
   * - trim by cell sizes on the routed chip, aim 0.57 ns
     - 0.566, 0.566 ns
     - 2.923, 3.386 ns
     - -0.016, +0.061, +0.031 ns
   * - the same, aim 0.55 ns
     - 0.547, 0.547 ns
     - 2.923, 3.386 ns
     - -0.016, +0.061, +0.031 ns

The router's tree repair changed some 1,200 clock cells and connections a round, judged its rounds by setup
slack and gave no usable tree. The balance on global routes was estimated, not measured: it lifted port 2's pin
branch, whose strobe has 0.046 ns of slack, put a delay cell on the test clock multiplexer that took the
falling-edge SPI registers over the insertion limit in shift, and the shift hold step's fresh global route moved
the arrivals again. A limit by launch slack read on those estimates did not hold the strobes either.

The fix
-------

``flow/clock_trim.tcl`` gains a sizing mode (``clock_trim_sizing``, off by default) that the 125 MHz part's
settings turn on with ``clock_trim_skew`` at 0.57 ns and three rounds. On the routed chip, before the first
repair pass, it takes the buffers and inverters of branches whose sinks all lie below the floor down in size
where they stand. A smaller cell needs no new site, which the crowded hub has none of, and only the nets at its
pins are routed again with every other wire held. A size is refused where an edge at a register or macro would
be slower than 0.19 ns or a slew limit would break elsewhere. Below the test clock multiplexer, the buffers that
lead to the rising-edge SPI registers alone are sized, so the falling-edge ones keep their insertion delay.

Each round's result is timed on the rerouted wires with derates, and a cell whose registers then launch with
less than 0.05 ns of setup slack goes back up a size and is trimmed no further. A rerouted net in the hub can
delay its branch half as much again as the trim measured before routing: port 1's pin branch, measured at
+0.093 ns, came out +0.151 ns, and at the next size down its strobe kept 0.020 ns. The trim's log on the
baseline netlist, without the later rounds' lines on the SPI registers::

    Clock trim: round 1 before, 11917 sinks 2.239 to 2.916 ns, skew 0.676 ns
    Clock trim: port3_pins_clock10979, sinks 2.252 to 2.286 ns, sg13g2_buf_2 moves them 0.147 ns
    Clock trim: macro_clock10980, sinks 2.317 to 2.317 ns, sg13g2_buf_1 moves them 0.020 ns
    Clock trim: port1_pins_clock10977, sinks 2.239 to 2.289 ns, sg13g2_buf_2 moves them 0.165 ns
    Clock trim: 108 SPI registers in shift at 2.324 to 2.372 ns
    Clock trim: clkbuf_3_0_0__000678_, sg13g2_inv_1 moves the SPI registers in shift 0.105 ns
    Clock trim: clkbuf_3_1_0__000678_, sg13g2_inv_2 moves the SPI registers in shift 0.062 ns
    Clock trim: clkbuf_3_2_0__000678_, sg13g2_inv_2 moves the SPI registers in shift 0.069 ns
    Clock trim: round 1 resizes 6 cells
    Clock trim: port1_pins_clock10977 back to sg13g2_buf_4, its registers launching with 0.020 ns of setup slack
    Clock trim: round 2 before, 11917 sinks 2.351 to 2.923 ns, skew 0.572 ns
    Clock trim: clkbuf_leaf_1__001190_, sinks 2.351 to 2.351 ns, sg13g2_buf_4 moves them 0.039 ns
    Clock trim: round 3 before, 11917 sinks 2.356 to 2.923 ns, skew 0.566 ns
    Clock trim: after, 11917 sinks 2.356 to 2.923 ns, skew 0.566 ns

At 0.55 ns the trim also takes the SPI registers' shift branch down on the early search's netlist, which meets
0.6 ns without it (0.578 ns), and the routed repairs then ended the settle register 0.055 ns worse (flow setup
-0.011 ns against +0.044 ns), so the part aims at 0.57 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - baseline netlist, before
     - baseline netlist, trimmed
     - early search's netlist, with the trim
   * - clk skew, func and mbist
     - 0.676 ns
     - 0.566 ns
     - 0.535 ns
   * - clk skew, shift
     - 0.676 ns
     - 0.566 ns
     - 0.578 ns
   * - insertion, rising; falling SPI registers in shift
     - 2.916 ns; 3.383 ns
     - 2.923 ns; 3.386 ns
     - 2.608 ns; 3.057 ns
   * - cells resized
     -
     - 7 (3 on the SPI registers' shift branch)
     - none
   * - flow setup; hold slow and fast
     - -0.013 ns; +0.040, +0.032 ns
     - -0.016 ns; +0.061, +0.031 ns
     - +0.044 ns; +0.075, +0.053 ns
   * - strobe against its cycle, ports 0 to 3 (flow)
     - +0.023, +0.299, +0.046, +0.365 ns
     - +0.023, +0.128, +0.045, +0.206 ns
     - not read
   * - sign-off's slack, electrical and clocks checks
     - passed at 8d58e34: setup +0.030 ns, hold +0.032 ns
     - passed: setup +0.027 ns, hold +0.031 ns
     - not run

The clock check passes in every mode and at both corners on both trimmed layouts (fast corner 0.240 ns and
0.253 ns). The baseline netlist was laid out with the settings of its own release, whose route ECO names its
instances. On the early search's netlist the trim finds no branch below its floor and the final database is the
same as without it. Each port's pin registers stay within 0.082 ns of each other on both layouts.

Not checked
-----------

- Sign-off's layout, DRC, LVS and antenna checks did not run on a layout that the trim changed. The trim's
  routes closed with no violation in every trial.
- The vector window (``make port-window``) was not rerun on the trimmed layout of the older netlist.

With the setting in place, both parts were built again from the floorplan on the early search's netlists, and
their final DEF and GDS have the same digests as before it (``flow/layout_digest.py``). Sign-off on those
layouts is in ``runs/early_search.rst``.
