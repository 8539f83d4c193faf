Runs
====

Each run that decided something has a record beside this table. Slack is the worst at the slow corner unless the
row says otherwise, hold at slow and fast. Overflow counts tracks over the global router's adjusted capacity
(every edge kept free tracks). Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - first synthesis, depths 6 to 12
     - synth_first
     - synthesis
     - -1.795 to -0.959
     - not recorded
     - not timed
     - not run
     - not run
     - 3,309,229 to 3,482,511 with macros and pads
   * - synthesis with inferred clock gates
     - synth_clock_gating
     - synthesis
     - -0.533
     - not recorded
     - not timed
     - not run
     - not run
     - 3,405,207 with macros and pads
   * - prefetch depth after clock gating
     - fifo_depth
     - synthesis
     - 0.000
     - 0.000
     - not timed
     - not run
     - not run
     - 3,477,818 with macros and pads (depth 12)
   * - first placement, 200 um gap
     - place_first
     - placement
     - -2.95 (ideal clocks)
     - -620
     - not timed
     - 6,425
     - not run
     - not recorded
   * - first placement, 260 um gap
     - place_first
     - placement
     - -4.00 (ideal clocks)
     - -695
     - not timed
     - 1,232
     - not run
     - 714,006
   * - first routed chip, 7 clock gates
     - layout_first
     - final
     - -0.110 (both corners loaded)
     - -0.57
     - 0.157 / 0.071
     - 698
     - 0
     - not recorded
   * - 8,569 registers, kept pin wires
     - layout_first
     - final
     - 0.208
     - 0
     - -0.061 / 0.070
     - 562
     - 0
     - 2,238,964
   * - with pin branch balancing
     - layout_first
     - final
     - -0.004
     - 0.00
     - -0.068 / -0.004
     - 638
     - 0
     - 2,240,726
   * - with the slow-corner repair after routing
     - layout_first
     - GDS
     - -0.004
     - 0.00
     - 0.057 / 0.023
     - 638
     - 0
     - 2,240,909
   * - FIFO_DEPTH 12
     - layout_depth12
     - GDS
     - 0.205
     - 0.00
     - 0.138 / 0.071
     - 385
     - 0
     - 2,381,004
   * - frozen RTL, macro clock pins on one buffer (commit 0ebae31)
     - layout_depth12, rtl_freeze
     - sign-off
     - 0.092 (sign-off)
     - 0.00
     - 0.127 / 0.016 (sign-off)
     - not recorded
     - 0 router; 34 density windows in the deck
     - 1,004,764 (sign-off cell area)
   * - own metal fill after the kit's (commit b534059)
     - gds_density
     - GDS
     - as above
     - as above
     - as above
     - as above
     - density deck clean; lowest 800 um window 29.8% on Metal2
     - as above
   * - reset bypasses as kit cells, fixed outline (commit 018e185)
     - reset_crossing, clock_skew, signoff_second
     - sign-off
     - 0.033 (sign-off)
     - 0.00
     - 0.120 / 0.021 (sign-off)
     - 731
     - 0 router; deck clean with density
     - 1,005,100 (sign-off cell area)
   * - MOSI from falling sclk, release 1.0 (commit 233631a)
     - mosi_constraint, signoff_release
     - sign-off from a clean checkout
     - 0.142 (sign-off)
     - 0.00
     - 0.015 / 0.040 (sign-off)
     - not recorded
     - 0 router; deck clean with density
     - 1,000,787 (sign-off cell area)
   * - fail-stop ECO, first stage runs on the 1.0 database
     - eco_fail_stop
     - ECO route
     - 0.194 (flow)
     - 0.00
     - 0.128 (flow, slow)
     - 999 in the incremental route
     - 0 router
     - not recorded
   * - ECO with escaped register names, before its setup repair
     - eco_fail_stop
     - sign-off slack
     - -0.370 (sign-off)
     - -0.37
     - not recorded
     - 999 in the incremental route
     - deck clean with density
     - not recorded
   * - ECO with the vector windows centered and its setup repair (commit 7e0b684)
     - eco_fail_stop, eco_window, signoff_eco
     - sign-off from a clean checkout
     - 0.171 (sign-off)
     - 0.00
     - 0.154 / 0.039 (sign-off)
     - 999 in the incremental route
     - 0 router; deck clean with density
     - 1,007,232 (sign-off cell area)
   * - release 1.1 (commit 8b75736)
     - signoff_eco
     - sign-off and release run from a clean checkout
     - 0.171 (sign-off)
     - 0.00
     - 0.154 / 0.039 (sign-off)
     - 999 in the incremental route
     - 0 router; deck clean with density
     - 1,007,232 (sign-off cell area)
   * - ECO trial with every other wire held (``make eco-held-trial ECO_HOLD=0``)
     - eco_held_route
     - ECO route and sign-off frozen, routing, antenna
     - -0.178 (flow)
     - -1.58
     - 0.121 (flow, slow)
     - held wires; 40 router violations until released
     - 0 router
     - not recorded
   * - ECO trial with wires within 20 um of the new cells free (``make eco-held-trial ECO_HOLD=20``)
     - eco_held_route
     - ECO route and sign-off frozen, routing, antenna
     - 0.196 (flow)
     - 0.00
     - 0.127 (flow, slow)
     - held wires beyond 20 um
     - 0 router
     - not recorded
   * - ECO cones reused by random patterns alone (commit 2c8962a)
     - eco_function_reuse
     - sign-off from a clean checkout (eb14257), stopped at gatesim
     - 0.194 (flow)
     - 0.00
     - 0.126 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - ECO cones reused by proved function (commit 5ee5f9f)
     - eco_function_reuse
     - ECO route and sign-off frozen, goals, antenna, equiv, gatesim
     - 0.194 (flow)
     - 0.00
     - 0.126 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.1 (commit 5ee5f9f)
     - signoff_eco, eco_function_reuse, eco_window
     - sign-off and release run from a clean checkout
     - 0.173 (sign-off)
     - 0.00
     - 0.152 / 0.039 (sign-off)
     - not recorded
     - 0 router; deck clean with density
     - 1,005,352 (sign-off cell area)
   * - 125 MHz grade, first routed trial (grade flow with sign-off's RC, no grade fixes)
     - grade125_trial
     - routed, flow timing
     - -0.346 (strobe bound); -0.165 (BIST compare)
     - not recorded
     - not recorded
     - not recorded
     - 0 router
     - not recorded
   * - 125 MHz grade, development chip (commit 6870245)
     - grade125_trial, signoff_125, rc_correlation
     - sign-off without the decks
     - 0.085 (sign-off); 0.010 (flow, port 2 strobe bound)
     - 0.00
     - 0.017 (sign-off, fast)
     - not recorded
     - 0 router; decks not run
     - 1,005,450 (sign-off cell area)
   * - 125 MHz grade, pin drivers' fanout buffers and one strobe delay cell (commit f691b8c)
     - grade125_trial, signoff_125
     - sign-off without the decks
     - 0.208 (sign-off); 0.207 (flow, port 0 window)
     - 0.00
     - 0.182 / 0.074 (sign-off)
     - not recorded
     - 0 router; decks not run
     - 1,004,827 (sign-off cell area)
   * - release 1.2, clean checkout of 7bfdeb7 (same layout)
     - signoff_125, rc_correlation, release_layouts
     - sign-off, release run and hand-off from a clean checkout
     - 0.208 (sign-off)
     - 0.00
     - 0.182 / 0.074 (sign-off)
     - not recorded
     - 0 router; deck clean with density
     - 1,004,827 (sign-off cell area)
   * - release 1.3, trial 1: one inferred gate per enable (development build)
     - lowpower_power
     - routed, flow timing
     - 0.163 (flow)
     - 0.00
     - 0.040 (flow, fast)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.3, trial 2: early bank clocks, 0.25 ns setup margin, route repair at each corner's scale
     - lowpower_power
     - routed, sign-off slack and clocks
     - 0.323 (sign-off); 0.317 (flow)
     - 0.00
     - 0.066 (sign-off)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.3, trial 3: clock edges aimed at 0.3 ns
     - lowpower_power
     - routed, flow timing and clock check
     - 0.356 (flow); clock check failed (shift skew 0.636 ns)
     - 0.00
     - 0.052 (flow, fast)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.3, trial 4: clock edges aimed at 0.2 ns (commit f914f78, kept)
     - lowpower_power, signoff_lowpower, rc_correlation
     - sign-off with the decks (development build)
     - 0.296 (sign-off)
     - 0.00
     - 0.049 (sign-off, fast)
     - not recorded
     - 0 router; deck clean with density
     - 952,063 (sign-off cell area)
   * - release 1.3, trial 5: route repair's slack recovery
     - lowpower_power
     - routed, flow timing
     - -1.035 (flow)
     - -174.41
     - 0.049 (flow, fast)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.3, clean checkout of 9310d4d (same layout as trial 4)
     - signoff_lowpower, lowpower_power, rc_correlation, release_layouts
     - sign-off, release run and hand-off from a clean checkout
     - 0.296 (sign-off)
     - 0.00
     - 0.130 / 0.049 (sign-off)
     - not recorded
     - 0 router; deck clean with density
     - 952,063 (sign-off cell area)
   * - release 1.4, first base: islands, half the tracks kept, decap fill
     - spare_base
     - sign-off without the decks, then DRC and LVS on its GDS (development build)
     - 0.378 (sign-off)
     - 0.00
     - 0.040 (sign-off, shift fast)
     - not recorded
     - 0 router; deck clean with density
     - not recorded
   * - release 1.4, trial bases 2 and 3 (revision's nets below Via4; spares two sites apart)
     - spare_base
     - routed, flow timing, trial revision
     - 0.375 and 0.091 (flow)
     - 0.00
     - not recorded
     - not recorded
     - 0 router
     - not recorded
   * - release 1.4, final base (macro steps, four fifths of the tracks, shift hold margin 0.15)
     - spare_base, rc_correlation, release_layouts
     - sign-off record run without the decks (development build of 3dd5281)
     - 0.375 (sign-off)
     - 0.00
     - 0.087 (sign-off, shift fast)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.4, revision on the final base (20 spares, 60 nets)
     - metal_revision, rc_correlation
     - sign-off record run without the decks, mask change list (development build of 3dd5281)
     - 0.368 (sign-off)
     - 0.00
     - 0.087 (sign-off, shift fast)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.4, base with a macro clock margin of 0.25 ns (scratch)
     - spare_base
     - routed, flow timing and clock check
     - 0.258 (flow)
     - 0.00
     - 0.070 (flow, fast)
     - not recorded
     - not run
     - not recorded
   * - release 1.4, first base and 1.3: clock arrivals on the placement estimate against extracted wires
     - clock_trim
     - database reads, no layout change
     - not timed
     - not timed
     - not timed
     - not recorded
     - not run
     - not recorded
   * - release 1.4, skew trim trials (margins 0.15 and 0.25 ns, cells in front of or behind the node)
     - clock_trim
     - routed, trimmed, route repair; two stopped on a diode cell of the trim's antenna repair
     - 0.336 (flow, margin 0.25)
     - 0.00
     - 0.073 (flow, fast, margin 0.25)
     - not recorded
     - router left Metal1 shorts in one trial
     - not recorded
   * - release 1.4, trimmed base (margin 0.25, trim 0.42 ns, 8 cells, jumpers alone)
     - clock_trim, spare_base, signoff_spare, rc_correlation, release_layouts
     - sign-off record run without the decks (development build of 12f5c09), then the clean checkout of 4ec8ec7
     - 0.333 (sign-off)
     - 0.00
     - 0.072 (sign-off, fast)
     - not recorded
     - 0 router
     - 982,322 (sign-off cell area)
   * - release 1.4, revision on the trimmed base (20 spares, 60 nets)
     - metal_revision, signoff_spare, rc_correlation
     - sign-off record run without the decks (development build of 12f5c09), then the clean checkout of 4ec8ec7
     - 0.333 (sign-off)
     - 0.00
     - 0.072 (sign-off, fast)
     - not recorded
     - 0 router
     - 982,322 (sign-off cell area)
   * - release 1.5, both parts' flows on the unmended RTL (a check of the new targets)
     - r15_layouts
     - routed; the 125 MHz part's final DEF equals 1.2's digest
     - 0.060 and 0.145 (flow, after route repair)
     - 0.00
     - 0.149 and 0.250 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.5, first stage of the mend, both parts
     - r15_layouts
     - routed and timed by the flow
     - -0.124 (125 MHz) and +0.254 (117.5 MHz), flow; 125 MHz final report +0.098
     - -0.12
     - 0.169 and 0.274 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.5, 117.5 MHz part: the trim's rolled-back trial, a leaf resized after routing, a tree without buf_1
     - r15_layouts
     - route repair; sign-off on the first (clocks failed, 154 ps clock slew at typical)
     - 0.011, -0.309 without buf_1 (flow)
     - -0.83 without buf_1
     - 0.291 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.5, 125 MHz part (clean checkout of b2246b6)
     - sequencer_mend, r15_layouts
     - sign-off, SIGNOFF OPEN on routing:top_layer alone
     - 0.135 (sign-off, shift; func 0.231)
     - 0.00
     - 0.026 (sign-off, fast)
     - not recorded
     - 0 router
     - 1,049,191 (sign-off cell area)
   * - release 1.5, 117.5 MHz part with leaves over 0.19 ns sized up at the tree stage
     - sequencer_mend, r15_layouts
     - sign-off; clean checkout of 617c112 SIGNOFF FAIL on record alone (no row), then SIGNOFF OPEN on the same build at 829736d
     - 0.143 (sign-off)
     - 0.00
     - 0.072 (sign-off, fast)
     - not recorded
     - 0 router
     - 1,032,181 (sign-off cell area)
   * - release 1.6, both parts, eight markers and three search rounds a cycle (five layouts each)
     - sync_rows
     - route repair and final timing
     - -0.141 to -0.45 (117.5 MHz), -0.164 to -0.382 (125 MHz) (flow)
     - -0.18 to -10.21
     - 0.043 to 0.255 (flow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.6, 117.5 MHz part, two rounds, low-power tree with the trim's room
     - sync_rows
     - final timing
     - -0.767 (flow)
     - -10.21
     - 0.036 (flow, fast)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.6, 117.5 MHz part, two rounds, default tree edges
     - sync_rows
     - GDS, final timing
     - 0.199 (flow)
     - 0.00
     - 0.083 (flow, fast)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.6, 125 MHz part, two rounds, route ECO on the search's advance
     - sync_rows
     - GDS, final timing; clock check failed (skew 0.624 ns at slow)
     - 0.007 (flow)
     - 0.00
     - 0.074 (flow, fast)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.6, 117.5 MHz part, second build: one-bar fill tiles, a buf_8 at the ``test_mode`` pad
     - sync_rows
     - sign-off (SIGNOFF OPEN, routing tool row)
     - 0.214 (sign-off)
     - 0.00
     - 0.084 (sign-off)
     - not recorded
     - 0 (sign-off DRC, density on)
     - 1,359,060 (sign-off cell area)
   * - release 1.6, 125 MHz part, second build: one-bar fill tiles, skew trim to 0.55 ns
     - sync_rows
     - route repair; not continued
     - -0.256 (flow)
     - -0.50
     - 0.160 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.6, 117.5 MHz part, settle check on the second round (not taken)
     - sync_rows
     - route repair; stopped on an internal error of the layout tool
     - -0.976 (flow, after routing)
     - -55.7
     - not recorded
     - not recorded
     - 0 router
     - not recorded
   * - release 1.6, 125 MHz part, second build with the route ECO on its tree (skew 0.589 ns)
     - sync_rows
     - sign-off (SIGNOFF OPEN, routing tool row)
     - 0.020 (sign-off)
     - 0.00
     - 0.063 (sign-off)
     - not recorded
     - 0 (sign-off DRC, density on)
     - 1,375,650 (sign-off cell area)
   * - release 1.7, 117.5 MHz part, six search rounds a cycle on binary thresholds
     - sync_search
     - global route; stopped in route repair
     - -3.030 (flow)
     - -163.27
     - 0.249 (flow, slow)
     - not recorded
     - not run
     - not recorded
   * - release 1.7, 117.5 MHz part, tables folded into themselves each cycle, three rounds
     - sync_search
     - global route failed (congestion at the hub, up to 165%)
     - -0.795 (flow, tree stage)
     - -19.63
     - 0.100 (flow, fast)
     - 6% of the die over capacity
     - not run
     - not recorded
   * - release 1.7, 117.5 MHz part, four rounds on binary thresholds
     - sync_search
     - route ECO
     - -1.445 (flow)
     - -33.42
     - 0.120 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.7, 117.5 MHz part, six rounds, presence read once a cycle, area priced lower
     - sync_search
     - route ECO
     - -2.563 (flow)
     - -96.82
     - 0.245 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.7, 117.5 MHz part, four rounds, presence read once a cycle, area priced lower
     - sync_search
     - route ECO
     - -2.778 (``spi_mosi`` behind ten hold cells); -0.963 on the core clock (flow)
     - -26.73
     - 0.156 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.7, both parts, four rounds on thermometer thresholds
     - sync_search
     - route ECO (117.5 MHz), GDS (125 MHz)
     - -1.817 (117.5 MHz), -0.012 (125 MHz, +0.049 on the flow's extraction) (flow)
     - -161.45, -0.01
     - 0.186, 0.178 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.7, 117.5 MHz part, the same with area priced lower
     - sync_search
     - route repair; stopped
     - -1.834 (flow)
     - -123.59
     - 0.149 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.7, both parts, passes built per reading port; the 117.5 MHz part without power recovery
     - sync_search
     - route ECO (117.5 MHz), GDS (125 MHz)
     - -0.010 (117.5 MHz, port 1's strobe, flow's extraction); -0.529 (125 MHz, route repair) (flow)
     - -0.01, -8.39
     - 0.167, 0.146 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.7, 117.5 MHz part, four rounds, one set of passes, no power recovery, area priced lower
     - sync_search
     - route repair; stopped
     - -1.905 (``spi_mosi`` behind ten hold cells); -1.737 on the core clock (flow)
     - -180.48
     - 0.192 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.7, 117.5 MHz part, copies, skew trim aimed at 0.56 and 0.58 ns
     - sync_search
     - route repair; stopped (trimmed skew 1.018 ns)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 router
     - not recorded
   * - release 1.7, 117.5 MHz part, copies, the strobe registers' clock chain or window buffer sized
     - sync_search
     - route ECO
     - -0.103 (port 2's strobe) and -0.043 (port 1's), flow's extraction
     - not recorded
     - 0.167 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.7, 117.5 MHz part, final: copies, buf_8 at the last SPI shift register
     - sync_search
     - sign-off (SIGNOFF FAIL: mutants, clocks, electrical; slack, goals, routing open)
     - +0.014 (func), -0.148 (shift, ``spi_miso``) (sign-off)
     - -0.15
     - 0.004 (sign-off, shift fast)
     - not recorded
     - 0 (sign-off DRC, density on)
     - 1,362,382 (sign-off cell area)
   * - release 1.7, 125 MHz part, final: one set of passes a round
     - sync_search
     - sign-off (SIGNOFF OPEN: routing tool row, release goal)
     - 0.068 (sign-off)
     - 0.00
     - 0.083 (sign-off)
     - not recorded
     - 0 (sign-off DRC, density on)
     - 1,409,431 (sign-off cell area)
   * - release 1.8, 117.5 MHz part, release 1.7's flow on the mended RTL
     - search_thresholds
     - route ECO
     - -0.918 (flow); MOSI -0.499 behind 3.3 ns of hold cells
     - -31.46
     - 0.244 (flow, slow)
     - not recorded
     - not recorded
     - not recorded
   * - release 1.8, 117.5 MHz part, first layout (7f59199): setup repair at global route, ``spi_mosi`` held in shift, test clock lead, scan enable buffers sized
     - search_thresholds
     - sign-off (SIGNOFF OPEN: routing tool row, release goal)
     - +0.201 (sign-off)
     - 0.00
     - 0.027 (sign-off)
     - not recorded
     - 0 (sign-off DRC, density on)
     - 1,368,722 (sign-off cell area)
   * - release 1.8, 125 MHz part, release 1.7's flow on the mended RTL
     - search_thresholds
     - route repair
     - -1.921 (``spi_mosi``), -1.74 on the search's thresholds (flow)
     - -202.38
     - 0.082 (flow, slow)
     - not recorded
     - not recorded
     - not recorded
   * - release 1.8, 125 MHz part, setup repair at global route, ``spi_mosi`` held in shift
     - search_thresholds
     - route repair
     - -0.498 (flow)
     - -3.29
     - 0.087 (flow, slow)
     - not recorded
     - not recorded
     - not recorded
   * - release 1.8, 125 MHz part, the same with the route repair on sign-off's rules over three passes
     - search_thresholds
     - sign-off slack only
     - -0.013 (sign-off, bank 6 read); -0.293 (flow)
     - -0.01
     - 0.038 (sign-off)
     - not recorded
     - not run
     - not recorded
   * - release 1.8, 125 MHz part, the same with that read's buffer sized by route ECO
     - search_thresholds
     - sign-off slack only
     - -0.360 (sign-off, the buffer moved away from the macro)
     - -0.36
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - release 1.8, 125 MHz part, first layout (abc66e3): setup margin 0.25 ns, one fan-out buffer sized
     - search_thresholds
     - sign-off (SIGNOFF OPEN: routing tool row, release goal); own clock check fails on skew
     - +0.069 (sign-off)
     - 0.00
     - 0.046 (sign-off)
     - not recorded
     - 0 (sign-off DRC, density on)
     - 1,412,610 (sign-off cell area)
   * - release 1.8, 125 MHz part, the same with the 117.5 MHz part's skew trim
     - search_thresholds
     - route ECO; stopped (skew 1.091 ns)
     - -1.101 (flow)
     - -98.17
     - 0.075 (flow, slow)
     - not recorded
     - not recorded
     - not recorded
   * - release 1.8, 117.5 MHz part, core ring lines 5.0 um apart, with the first layout's route ECO
     - core_ring
     - sign-off slack and electrical only
     - -0.010 (sign-off, ``spi_miso`` in shift); nine SCE pins over their slew limit
     - -0.01
     - 0.027 (sign-off)
     - not recorded
     - not run
     - not recorded
   * - release 1.8, 117.5 MHz part, layout of 8d58e34: core ring lines 5.0 um apart, ``spi_miso`` pad driver buf_16, a fourth scan enable buffer sized
     - core_ring
     - sign-off (SIGNOFF OPEN: routing tool row, release goal)
     - +0.106 (sign-off)
     - 0.00
     - 0.025 (sign-off)
     - not recorded
     - 0 (sign-off DRC, density on, own deck of TM2.bR)
     - 1,371,775 (sign-off cell area)
   * - release 1.8, 125 MHz part, core ring lines 5.0 um apart, with the first layout's route ECO
     - core_ring
     - sign-off slack, electrical and clocks only
     - -0.086 (sign-off, the search's settle register); ``spi_miso`` -0.022 in shift; 15 SCE pins over their slew limit
     - -0.09
     - 0.032 (sign-off)
     - not recorded
     - not run
     - not recorded
   * - release 1.8, 125 MHz part, layout of 8d58e34: core ring lines 5.0 um apart, three scan enable buffers, three settle path cells and the ``spi_miso`` pad driver sized
     - core_ring
     - sign-off (SIGNOFF OPEN: routing tool row, release goal); own clock check fails on skew
     - +0.030 (sign-off)
     - 0.00
     - 0.032 (sign-off)
     - not recorded
     - 0 (sign-off DRC, density on, own deck of TM2.bR)
     - 1,407,958 (sign-off cell area)
   * - release 1.8, both parts, early search, release 1.8's flow
     - early_search
     - route repair; stopped on an internal error of the router in its buffer placement, both parts
     - -0.311 (117.5 MHz), -0.982 (125 MHz) at global route after its repairs (flow)
     - -1.48, -12.92
     - 0.228, 0.078 (flow, slow, global route)
     - not recorded
     - not run
     - not recorded
   * - release 1.8, 125 MHz part, early search, first route repair pass on a copy, sizing alone / without cell moves
     - early_search
     - route repair, first pass / stopped on the same internal error
     - -0.139 (flow, slow)
     - -0.14
     - 0.075 (flow, slow)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.8, 125 MHz part, layout of 8d58e34, skew trim by cell sizes aiming at 0.57 ns
     - clock_trim_sizing
     - GDS (sign-off slack, electrical and clocks only)
     - +0.027 (sign-off); -0.016 (flow)
     - not recorded
     - 0.031 (sign-off)
     - not recorded
     - 0 router
     - not recorded
   * - release 1.8, both parts, final (93832c0): early search, routed repairs by sizing, the 125 MHz part's trim by sizes
     - early_search
     - sign-off (SIGNOFF OPEN on both: routing tool row)
     - +0.154 (117.5 MHz), +0.089 (125 MHz) (sign-off)
     - 0.00
     - 0.065, 0.056 (sign-off)
     - not recorded
     - 0 (sign-off DRC, density on, own deck of TM2.bR)
     - 1,411,364 and 1,451,550 (sign-off cell area)
