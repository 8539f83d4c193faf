# mardin-pg

mardin-pg is a four-port vector pattern generator for a benchtop digital test instrument, on IHP SG13G2. Each
port runs a microcoded program from its own 256x32 memory and drives 16 data bits with a forwarded strobe, at
its own period of 2 to 256 core cycles. The four ports share eight interleaved 512x64 vector banks, sync with
each other at program-defined points, and are loaded over SPI. A DUT fail can stop every port that drives the
same DUT at once, while a second DUT on the other ports plays on. The chip is built flat with a 96-pad ring,
seal ring and fill, and its core runs at 117.5 MHz.

![routed 117.5 MHz part of release 1.8, with its 74 spare islands marked in blue on TopMetal1](doc/layout_1.8.png)

**Status: release 1.8 (the sync search's threshold mend and its early search) is not signed off on the
`routing:top_layer` tool row alone. Sign-off with `--record` at 6710c34 (117.5 MHz part) and 93832c0 (125 MHz part) on both parts' layouts built
at edd1cc4
(the same final DEF and GDS digests as the build at 9684fd7) ended in SIGNOFF OPEN on both parts, 28 checks passed each and only the tool row open, and both parts' own clock checks
pass. Releases 1.0 to 1.7 stand as
released; their rings have the core ring's lines 3.0 um apart, which breaks TM2.bR (listed below).** The search
now counts the last port of a group in which nothing can pass before it as present from the edge that loads its
last vector before a complete row, and applies the result once the port has arrived, so the bench's rows of
eight `SYNC` lines that four ports meet in changing orders (16 search rounds) release with figure 2 behind a
`REP` and 4, 3 and 2 behind a fetched `VEC` at P = 2, 3 and 4, every port on one edge, where release 1.7's
search gave 5 (`runs/early_search.rst`). `sync_search` fails on any release over 4, and `make
r15-bench-rows-eight-before` holds its 25 sections of rows of eight at figure 5 and its
three-port rows behind a `REP` at figure 4 against their bound of 2 without the early search. A port's
search thresholds toward another port also follow the port's own markers whether or not the other port holds
any (`runs/search_thresholds.rst`). The 125 MHz part's clock tree is within 0.6 ns again (0.535 ns, 0.578 ns in
shift), and its skew trim now takes early branches' own buffers down in size, which on the older netlist of
8d58e34 took the skew from 0.676 to 0.566 ns (`runs/clock_trim_sizing.rst`). The 117.5 MHz part has setup +0.154 ns (shift +0.728 ns), hold +0.065 ns, 76.9 mW at parallel BIST and a static
drop of 0.45%, and its mutants catch 26 of 30 (86.7%) and 15 of 20 (75%); DRC with density and the own deck, LVS,
antennas, equivalence, gate-level runs, bench and coverage pass on both parts. The 125 MHz part has setup +0.089 ns (shift +0.743 ns), hold +0.056 ns, 91.3 mW at parallel BIST and a static drop of
0.53%, and its mutants catch 26 of 30 (86.7%) and 16 of 20 (80%). Both parts
fail the floorplan check's utilization (63.9% and 65.2% placed against 60%) and the slack correlation
(190 and 197 of 200 setup endpoints within 50 ps), and their starting utilization is over 52%, listed
misses, since the locked die leaves no larger core inside the pad ring. A probe of searches that run while
another group's search runs found releases over 4 with the early search and without it, a listed
miss (`sync_release_concurrent`). CI (`.ci/run` in a fresh clone with an empty HOME) ran all 25 steps on 93832c0 in 63 minutes beside two sign-off
runs: 24 passed, and `r15-bench-rows-eight-before` failed, since its judgement counted the sections of 75d9597 as
errors outside its own; 6710c34 mends the judgement, and the step then passed in the same clone. The specification
gives the search's figures (interface specification, Syncs), and the release note is `doc/release_1.8.rst`.

Release 1.7 (a faster sync search) comes from commit a83ecb7 and is not signed off: its 117.5 MHz part ended in
SIGNOFF FAIL at 6fe2d75 on the layout of d7cb0bb (mutants, a clock pin's slew and two buffers' load, with
`spi_miso` in shift open) and its 125 MHz part in SIGNOFF OPEN at 915245c on the layout of 3a25604 (the tool row and
the release goal). Its search could release a port's partners without it after a `STOP` (mended in 1.8), and its
117.5 MHz part missed the falling-edge SPI insertion in shift (3.765 ns against 3.5 ns; `doc/release_1.7.rst`,
`runs/sync_search.rst`).

Release 1.6 (rows of up to eight `SYNC` lines and marker logic that stands still with idle ports) comes from commit
65026a0 and is not signed off on the `routing:top_layer` tool row; it misses the sync release figure for searches of
seven rounds and more (figures 5 to 9) and the floorplan check's utilization. Its 117.5 MHz part signed off at
1159160 (SIGNOFF OPEN, setup +0.214 ns, hold +0.084 ns, 75.9 mW) and its 125 MHz part at 58b86d4 (setup +0.020 ns,
hold +0.063 ns, 92.5 mW), with idle power at 11.1% and 12.7% of full load (`doc/release_1.6.rst`,
`runs/sync_rows.rst`). The 125 MHz part's tree ECO names cells of that netlist and runs at 58b86d4.

Release 1.5 (the sequencer and sync mends, in new layouts of both parts) comes from commit 1d96c2a and is not signed
off on the `routing:top_layer` tool: row; its 117.5 MHz part missed the idle power target. A `LOOP` now completes in one cycle and
the fetch turns back at a known loop end, the lead rule waits until the sequencer is no longer behind, a `SYNC` that
names only its own port costs nothing, a port takes in up to four `SYNC` lines of a row at once and a search
releases every port of a deeper row or dependency on one edge, a sync no longer releases against a port that stopped
one edge before, and `UNDERRUN` sets only when a vector loads late (`runs/sequencer_mend.rst`). Five new bench runs,
`sync_row` among them, fail on the unmended RTL of both parts and pass on the mended one. `vpg_chip_r15`, the 117.5
MHz part with the 1.4 revision's function, is laid out with the 1.4 base's settings, spare islands, decap fill and
skew trim, and a route ECO on the `spi_miso` pad buffers and a root gate's scan enable; `vpg_chip_r15_125`, the 125
MHz part with the 1.2 function, with the grade's, and its search's marker meetings stand still with the ports
(`r15/125/rtl.patch`). Both take a narrower fill tile for GatPoly density (`runs/r15_layouts.rst`). `make
signoff-r15` on the build at 76e2ada, a copy of the build of e70ebd5 whose stages' inputs are unchanged, ended in
SIGNOFF OPEN with 29 checks passing, setup +0.168 ns and hold +0.107 ns in every mode and corner, as on e70ebd5.
`make signoff-r15-125` on the build at 51d1962, a copy of the build of 0a91ef7 in which only the tree stage reran,
to the same result, ended in SIGNOFF OPEN with 29 checks passing, setup +0.116 ns and hold +0.062 ns. DRC, LVS,
equivalence, power and drop pass on both. Of the project's targets, the 117.5 MHz part misses idle power alone
(idle standard-cell power 17.8% of full load): the search's marker meetings clock on every edge there, and
gating them as on the 125 MHz part made its clock tree 0.4 to 0.5 ns later in two layouts, the second with the SPI
registers' insertion in `shift` at 3.800 ns against the 3.5 ns limit. On the 117.5 MHz part's build at 76e2ada 13
own checks passed; `checks` stopped at the power check, and the ones behind it (drop, drop margin, gating, memory
enables, utilization) passed run alone on the same layout; `r15-bench-unmended` failed there because the 125 MHz
part's gating patch did not apply to the unmended sources, which 1d96c2a mends and CI ran. The 125 MHz part passed
all 17 own checks on its build at 0a91ef7, and 16 at 51d1962, where
`r15-bench-unmended` failed in the same way. `make handoff-r15-125` wrote every view; `make handoff-r15`
stops at the power check after writing the GDS, netlist, constraints and corner views. The release note is
`doc/release_1.5.rst`.

Release 1.4 (a base with spare cells and decap fill, and a metal-only revision on it that adds `FAIL_LOW`) comes
from commit 4ec8ec7 and is not signed off only on the `routing:top_layer` tool: row. The base, `vpg_chip_spare`, is
the 1.1 RTL laid out with the 1.3 settings plus 913 spare cells in 74 islands (2.1% of the other cells), routing
room over them, decap cells in the free sites and a clock skew trim on the routed chip. The revision,
`vpg_chip_metal`, maps a 20-cell patch onto the base's spares and changes Metal1 to Metal4 and Via1 to Via3 alone:
sign-off's frozen check finds the base layers, pins, outline and every layer from Via4 up unchanged, with 0 cells
added, removed, moved or resized and 60 nets rerouted (goal 130). Both chips meet every target, 1.3's clock figures
among them: skew 0.402 ns (base) and 0.404 ns (revision) in every mode against 1.3's 0.479 ns, insertion 2.371 ns
against 2.406 ns, with setup +0.333 ns and hold +0.072 ns in every mode and corner and 67.8 mW at parallel BIST.
From a clean checkout of 4ec8ec7, `make signoff-spare` ended in SIGNOFF OPEN with 29 checks passing, DRC, LVS and
equivalence with the 1.1 RTL among them, and all 12 of the project's own checks passed, the power compare among
them (full load at 102.4% of 1.3's, limit 103%). `make signoff-metal` first rebuilt the base equal to its recorded
digests and ended in SIGNOFF OPEN with 30 checks passing, equivalence with the patched RTL, frozen and the goals
among them, and all 15 own checks passed, the mask change list (Metal1 to Metal4, Via1 to Via3) among them. The
release runs of both chips failed on the routing row alone, and `make handoff-spare` and `make handoff-metal` wrote
every view. The clean-checkout runs and their verdicts are in `runs/signoff_spare.rst`; the base, the trim and the
revision are in `runs/spare_base.rst`, `runs/clock_trim.rst` and `runs/metal_revision.rst`, and the release note is
`doc/release_1.4.rst`.

Release 1.3 (power recovery of the 117.5 MHz part) comes from commit 9310d4d and is not signed off only on the
`routing:top_layer` tool: row. Release 1.3 lays out the
1.1 RTL again at 8.51 ns with the 1.1 constraints, bench and cases, and draws 69.6% of 1.1's standard-cell power at
four-port full load (14.85 against 21.34 mW, both chips extracted with sign-off's rules at the typical scale and
measured with the same scripts and bench runs). The recovery is in the layout alone (`lowpower/settings.tcl`): one
inferred clock gate per enable in place of sets of at most eight, and a clock tree built for 0.2 ns edges, which
take the clock tree from 11.13 to 4.89 mW. From a clean checkout of 9310d4d, `make signoff-lowpower` ended in
SIGNOFF OPEN with 29 checks passing, DRC, LVS, equivalence with the 1.1 RTL, power (67.3 mW at parallel BIST) and
drop among them, setup +0.296 ns and hold +0.049 ns in every mode and corner, and all 13 of the project's own checks
on the 1.3 chip passed. The release run failed on the routing row alone, and `make handoff-lowpower` wrote every
view. The runs are in `runs/signoff_lowpower.rst` and `runs/lowpower_power.rst`, and the release note is
`doc/release_1.3.rst`.

Release 1.2 (the 125 MHz grade) comes from commit 7bfdeb7 and is not signed off only on the
`routing:top_layer` tool: row. It is a second part of the
same chip whose core runs at 8.000 ns with the 1.1 function, built from RTL with its own patches in
`grade125/`, constraints, flow settings and sign-off configuration (`signoff/vpg_chip_125.toml`). From a clean
checkout of commit 7bfdeb7, `make signoff-125` ended in SIGNOFF OPEN with 29 checks passing, DRC, LVS,
antennas, power and drop among them, setup +0.208 ns and hold +0.074 ns in every mode and corner, and all
15 of the project's own checks on the grade passed. The one open row is `routing:top_layer`, the fault of
the check that 1.0 and 1.1 share (below). The release run, `signoff run signoff/vpg_chip_125.toml --release`, passed 29
checks and ended in SIGNOFF FAIL on that row alone, since a release allows nothing open, and `make
handoff-125` wrote every view. The runs are in
`runs/signoff_125.rst`, and the release note is `doc/release_1.2.rst`.

Release 1.1 of commit 5ee5f9f is not signed off. It adds the fail stop (`FAIL_STOP` masks
in `PORT_CFG`) to the routed 1.0 chip as a functional ECO, and centers each port's vector window against its
strobe. From a clean checkout of that commit, `make signoff-eco` ended in SIGNOFF OPEN with 30 checks passing,
and every one of the project's eleven own checks on the ECO chip passed. The one open item is `routing:top_layer`,
a fault of the check (below). The ECO's release run, `signoff run signoff/vpg_chip_eco.toml --release`, passed
30 checks and ended in SIGNOFF FAIL on that row alone, since a release allows nothing open, and `make
handoff-eco` wrote every view. `make signoff` of release 1.0 from another clean checkout of the same commit
rebuilt the 1.0 chip unchanged and ended in SIGNOFF OPEN on the same item, as before. The runs are in
`runs/signoff_eco.rst`, and the release note is `doc/release_1.1.rst`.

An earlier candidate of release 1.1, commit 8b75736, left the ECO's own goal on rerouted nets open at 1,778
against 1,600. The cone script of 5ee5f9f reuses the 1.0 logic wherever a net of the patch is proved equal to
one in the layout, which leaves 84 cells to copy in place of 326 and reroutes 961 nets
(`runs/eco_function_reuse.rst`).

Release 1.0 (commit 233631a, `doc/release_1.0.rst`) is the frozen design that 1.1 starts from. Its RTL,
constraints and flow scripts stand unchanged, and the 1.1 patch lives in `eco/`.

## Targets and results

The 1.8 figures come from sign-off with `--record` at commit 6710c34 (117.5 MHz part) and 93832c0 (125 MHz part)
on both parts' layouts built at edd1cc4, and the project's own checks on the same builds (`runs/early_search.rst`);
those marked "flow" from `make r15-own-port-window` and `make r15g-own-port-window` on them. The 1.7 figures come from sign-off with `--record` at commit 6fe2d75 on the layout of d7cb0bb (117.5 MHz part) and 915245c on the layout of 3a25604 (125 MHz part) and
the project's own checks on the same builds (`runs/sync_search.rst`); those marked "flow" from `make r15-port-window`
and `make r15g-port-window` on them. The 1.6 figures come from sign-off with `--record` at commit 1159160 (117.5 MHz part) and 58b86d4 (125 MHz part)
and the project's own checks on the same builds, the second of release 1.6 (`runs/sync_rows.rst`); those marked "flow" from `make r15-port-window` and
`make r15g-port-window` on them. The 1.5 figures come from `make signoff-r15` on the build of e70ebd5 (whose stage inputs 76e2ada and later leave
unchanged) and from `make signoff-r15-125` on the build of 0a91ef7 with its record at 51d1962, with the own
checks that the 117.5 MHz part's failing power check held back run alone on the same build
(`runs/r15_layouts.rst`); those marked "flow" from `make r15-port-window` and `make r15g-port-window` on the
same builds. The 1.4 drop at 1.25 times parallel BIST and the memory enables come from `make spare-own-checks` and `make
metal-own-checks` on a rebuild at commit 1ada14f, whose base equals its recorded digests. The 1.4 figures come from
the clean-checkout runs of `make signoff-spare` and `make signoff-metal` on commit 4ec8ec7 (sign-off, the power
compare, the correlation, the clock check and the other own checks; `runs/signoff_spare.rst`); the window, strobe
bound and bank clock figures, marked "flow", from `make spare-port-window`, `metal-own-port-window` and
`flow/bank_clock_report.tcl` on the development build of commit 12f5c09, whose layouts the clean runs rebuilt byte
for byte (`runs/clock_trim.rst`, `runs/spare_base.rst`, `runs/metal_revision.rst`, `runs/rc_correlation.rst`). The
1.3 figures come from the clean-checkout run of `make signoff-lowpower` on commit 9310d4d (its sign-off, its own
checks and `make lowpower-compare`, which measures 1.1 alongside; `runs/signoff_lowpower.rst`,
`runs/lowpower_power.rst`), the window and strobe bound from `make lowpower-port-window` on the same chip. The 1.2
figures come from the clean-checkout run of `make signoff-125` on commit 7bfdeb7 (sign-off or the project's own
check named in the last column; `runs/signoff_125.rst`), except those marked "flow", which `make
grade-port-window`, `flow/bank_clock_report.tcl` and `make grade-correlate` read on the same routed chip (the flow
is deterministic, and the clean checkout rebuilt the development chip's final DEF byte for byte;
`runs/grade125_trial.rst`, `runs/rc_correlation.rst`). The 1.1 figures come from the clean-checkout run of `make
signoff-eco` on commit 5ee5f9f, the 1.0 figures from the release run of commit 233631a
(`runs/signoff_release.rst`). Slack is sign-off's worst over the modes and corners named. Where 1.2 has its own
limit, the limit column gives it after the release's.

| target | limit | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 base / revision | 1.5 117.5 MHz / 125 MHz | 1.6 117.5 MHz / 125 MHz | 1.7 117.5 MHz / 125 MHz | 1.8 117.5 MHz / 125 MHz | from |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 0.26 ns uncertainty | 8.51 ns; 1.2: 8.000 ns | setup slack +0.142 ns | +0.173 ns | +0.208 ns | +0.296 ns (floor: 1.1's +0.173) | +0.333 ns, both | +0.168 / +0.116 ns (`func`) | +0.214 / +0.020 ns (sign-off) | +0.014 / +0.068 ns (sign-off) | +0.154 / +0.089 ns (sign-off) | sign-off slack |
| hold, slow and fast corners | 0 ns | +0.015 and +0.040 ns | +0.152 and +0.039 ns | +0.182 and +0.074 ns | +0.130 and +0.049 ns (floor: 1.1's +0.039) | +0.246 and +0.072 ns, both | +0.254 and +0.107 ns / +0.191 and +0.062 ns | +0.084 / +0.063 ns (sign-off) | +0.004 (shift, fast) / +0.083 ns (sign-off) | +0.065 / +0.056 ns (sign-off) | sign-off slack |
| scan shift at 40 ns, setup (the `spi_miso` output in every release) and hold | 40 ns | +0.812 and +0.040 ns | +0.809 and +0.039 ns | +0.791 and +0.074 ns | +0.939 and +0.049 ns | +0.468 and +0.072 ns, both | +0.708 and +0.107 ns / +0.396 and +0.062 ns | passes in sign-off's slack, figure not read | -0.148 ns at `spi_miso`, missed, and +0.004 ns / +0.427 and +0.083 ns | +0.728 and +0.065 ns / +0.743 and +0.056 ns (sign-off) | sign-off slack |
| vector data against strobe, at 10 pF, smaller side at slow and fast | 6.8 ns each side; 1.2: centred in the 2.4 ns budget at P = 2 | +0.015 and +0.859 ns | +0.648 and +1.053 ns | +0.188 (port 2) and +0.523 ns (flow) | +0.791 and +1.044 ns | +0.785 and +1.056 ns, both (flow) | +0.764 (port 2) and +1.043 ns / +0.207 (port 2) and +0.517 ns (flow) | +0.732 (port 2) and +1.049 ns / +0.211 (port 2) and +0.520 ns (flow) | +0.784 (port 1) and +1.071 ns / +0.217 (port 2) and +0.532 ns (flow) | +0.785 (port 2) and +1.059 ns / +0.206 (port 2) and +0.518 ns (flow) | sign-off slack; 1.2 `make grade-port-window` |
| strobe leaves its pin within its cycle, worst port, slow | 0 ns | -0.042 ns (flow's timing) | +0.562 ns (flow's timing) | +0.345 ns (port 2, flow) | +0.906 ns (port 2, flow's timing) | +0.827 ns (port 3, flow), both | +0.462 ns (port 1) / +0.350 ns (port 2), flow | +0.738 ns (port 2) / +0.085 ns (port 3), flow | -0.011 ns (port 1), where sign-off's setup at the pin passes / +0.273 ns (port 2), flow | +0.588 ns (port 1) / +0.146 ns (port 2), flow | `flow/port_window.tcl` |
| bank macro clock against its capture registers, slow | leads (1.2) | lags (bank 6: 2.28 ns against 2.09 to 2.13 ns) | lags by up to 0.15 ns | leads by 0.04 to 0.24 ns; bank 1 level | leads (macros taken earlier, as in 1.2) | base: banks 0 to 2 and 4 to 7 lead; bank 3 lags its capture registers by up to 0.09 ns, read slack +0.339 ns (flow) | not measured on these layouts | not measured | not measured | not measured | `flow/bank_clock_report.tcl` |
| clock insertion from the pad, every mode | 3.5 ns | 2.180 ns (`clk`, slow) | 2.187 ns (`clk`, slow) | 2.200 ns (`clk`, slow) | 2.406 ns (`clk`, slow) | 2.371 ns (`clk`, slow), both | 2.723 / 2.389 ns (`clk`, slow) | 2.636 / 2.863 ns (`clk`, slow) | 3.284 ns, but 3.765 ns for the SPI registers' falling edge in `shift`, missed / 2.464 ns (`clk`, slow) | 2.758 ns (2.832 ns for the SPI registers' falling edge in `shift`) / 2.608 ns (3.057 ns falling in `shift`) | `make check-clock` |
| clock skew, every mode, by clock edge, macros counted | 0.6 ns | 0.396 ns (`clk`, slow) | 0.404 ns (`clk`, slow) | 0.418 ns (`clk`, slow) | 0.479 ns (`clk`, slow); 0.575 ns in shift | 0.402 / 0.404 ns (`clk`, slow), every mode | 0.448 / 0.555 ns (`clk`, slow, in `shift`; 0.401 and 0.555 ns in `func`) | 0.526 / 0.589 ns (`clk`, slow) | 0.588 / 0.453 ns (`clk`, slow) | 0.440 / 0.535 ns (`clk`, slow; 0.578 ns in `shift` on the second) | `make check-clock` |
| data and strobe registers of a port | 0.2 ns | 0.096 ns at most | 0.096 ns at most | 0.105 ns at most | 0.134 ns at most | 0.145 ns at most, both | not measured on these layouts | 0.156 / 0.152 ns at most | 0.102 / 0.096 ns at most | 0.074 / 0.082 ns at most | `make check-clock` |
| flow slack against sign-off, 200 worst setup (slow) and hold (fast) endpoints | 50 ps | not measured | 187 of 200 within | 200 and 200 within, gaps -0.021 to +0.007 ns | 200 and 200 within, gaps -0.017 to +0.012 ns | 200 and 200 within on each chip | 200 and 200 within / 200 and 200 within | 196 and 200 within / 199 and 200 within, missed | 198 and 200 within / 198 and 200 within, missed | 190 and 200 within / 197 and 200 within, missed | `make grade-correlate` |
| fail to stop of every named port | 3 edges after `FAIL` | none | 3, at the pins, at P = 2, 3, 17, 20 and 256 | the same, at 8.000 ns | the same (1.1 RTL and bench) | the same; revision also with active-low fails, exact at F+3 against a reference port | the same as 1.4 / as 1.2 (`fail_stop_125`) | the same as 1.5, both | the same as 1.5, both | the same as 1.5, both | bench `+test=fail_stop` (1.2: `fail_stop_125`) |
| sustained rate at every port | 2 cycles a vector | 2 in the workload; lost in nested loops and `SYNC` lines in a row | the same | the same | the same | the same | 2, also in the nested-loop and random programs of `+test=rate` and the rows of `+test=sync_row`, both | 2, both (bench runs of 1.5 and 1.6) | 2, both (bench runs of 1.7) | 2, both (bench runs of 1.8) | bench `+test=workload`; 1.5 also `+test=rate` |
| sync release to first strobe, sync skew | 4 cycles, 0 | 1, 0 in the workload; skew 2 behind a second `SYNC` | the same | the same | the same | the same | 1, 0 in the workload and `+test=rate`; up to 4 and 0 in `+test=sync_row` (rows of `SYNC` lines), both | up to 4 and 0 in `+test=sync_row`; 5 to 9 for searches of seven rounds and more (`sync_row_open`), missed, both | up to 4 and 0 in `+test=sync_row` and `+test=sync_search`, but 5 for the rows of eight lines in changing orders (16 rounds), missed, both | up to 4 and 0 in `+test=sync_row` and `+test=sync_search`, the rows of eight lines in changing orders (16 rounds) included, both | bench `+test=workload`; 1.5 also `+test=rate` and `+test=sync_row` |
| die area | 7,572,700 um2 | 7,572,623 um2 | 7,572,623 um2 | 7,572,623 um2 | 7,572,623 um2 | 7,572,623 um2 | 7,572,623 um2, both | 7,572,623 um2, both | 7,572,623 um2, both | 7,572,623 um2, both | sign-off goals |
| starting utilization: cells and macros over the core at the floorplan | 52% | 51.1% |  |  |  |  |  | 58.7% / not recorded | 58.6% / 59.0%, missed | 59.4% / 59.8%, missed | `flow/floorplan.tcl` |
| power at parallel BIST, typical corner | 1.3: 1.1's 73.4 mW | 73.4 mW | 73.4 mW | 81.9 mW | 67.3 mW | 67.8 / 67.8 mW | 71.1 / 86.5 mW | 75.9 / 92.5 mW | 74.9 / 89.3 mW | 76.9 / 91.3 mW | sign-off power |
| static IR drop at parallel BIST | 1.6% | 0.43% | 0.43% | 0.49% | 0.39% | 0.47%, both | 0.42% / 0.52% | 0.44% / 0.53% | 0.46% / 0.52% | 0.45% / 0.53% | sign-off ir |
| static IR drop at 1.25 times parallel BIST | 2% | 0.627% on VDD | 0.63% on VDD, 0.51% on VSS | 0.718% on VDD, 0.580% on VSS | 0.585% on VDD, 0.481% on VSS (typical extraction) | base 0.682% on VDD, 0.493% on VSS; revision 0.702% on VDD, 0.498% on VSS | 0.63% on VDD, 0.49% on VSS / 0.75% on VDD, 0.63% on VSS | within 2.0%, both | within 2.0%, both | within 2.0%, both | `make check-ir-margin` |
| SRAM enabled in a cycle without a read or a write | none | none | none | none | none | none of 3,270 enabled cycles at full load and 102,422 in parallel BIST, both | none, both (3,878 / 3,878 enabled cycles at full load, 102,422 in BIST) | none, both | none, both | none, both | `make check-memory-enables` |
| idle standard-cell power against full load | 15% | 7.0% | 7.0% | 6.6% | 7.5% | 8.0% / 8.1% | 17.8%, missed / 9.6% | 11.1% / 12.7% | 13.5% / 13.9% | 12.9% / 12.9% | `make check-power` |
| one port against full-load core power | 40% | 28.5% | 28.6% (SRAMs an estimate) | 28.3% (SRAMs an estimate) | 28.6% (SRAMs an estimate) | 28.6% / 28.7% | 34.5% / 34.1% | 30.4% / 32.5% | 32.3% / 32.8% | 30.9% / 32.1% | `make check-power` |
| flops behind clock gates | 90% | 97.7% of 10,297 | 97.6% (10,072 of 10,317) | 97.7% (10,096 of 10,333) | 97.7% (10,076 of 10,317) | 96.3% (10,076 of 10,465, the 148 spare flops ungated) | 93.5% (10,332 of 11,049, the 148 spare flops ungated) / 97.1% (10,603 of 10,916) | 96.0% / 97.2% | 95.4% / 97.2% | 95.5% / 97.2% | `make check-clock-gating` |
| bench coverage, lines and branches | 90% | 100% and 99.66% | 100% and 99.66% | 100% and 99.66% | 100% and 99.66% | 100% and 99.66%, both benches | 100% and 99.20% / 100% and 98.69% | 99.8% and 99.0% / 99.8% and 98.5% | 99.4% and 98.6% / 99.6% and 98.3% | 99.5% and 98.6% / 99.6% and 98.3% | sign-off coverage |
| mutants caught, all and control | 85% and 70% | 90% and 80% | 90% (27 of 30) and 80% (16 of 20) | 90% (27 of 30) and 80% (16 of 20) | 90% (27 of 30) and 80% (16 of 20) | 90% and 80%, both | 86.7% and 80%, both | 86.7% and 70%, both | 83.3% and 70%, missed / 86.7% and 75% | 86.7% (26 of 30) and 75% (15 of 20) / 86.7% (26 of 30) and 80% (16 of 20) | sign-off mutants |
| memory BIST on the final netlist, fault bench, scan shift | pass | pass | pass | pass, 5 of 5, all four chains | pass, 5 of 5, all four chains | pass, 5 of 5, all four chains, both | pass, 5 of 5, all four chains / pass, 5 of 5, all four chains | pass, both | pass, both | pass / pass | `make bist-sim`, `bist-fault`, `scan-sim` |
| DRC, LVS and antennas | clean | clean | clean, with density on | clean, with density on | clean, with density on | clean, with density on, both | clean, with density on, both | clean, with density on, both (GatPoly 16.3% / 16.4%) | clean, with density on, both | clean, with density on and the own deck of TM2.bR / the same | sign-off drc, lvs, antenna |
| TopMetal2 space beside lines wider than 5.0 um, over runs of more than 50 um (the kit's recommended TM2.bR) | 5.0 um | ring lines 3.0 um apart in 1.0 to 1.7, which breaks it along two sides (not run on those GDS) |  |  |  |  |  |  |  | 0 markers / 0 markers | `make check-wide-space`, sign-off drc (own deck) |
| ECO cells added, its own goal | 560 |  | 274 |  |  | revision: 0 (goal 0) |  |  |  |  | sign-off frozen |
| ECO nets rerouted, its own goal | 1,600 |  | 961 |  |  | revision: 60 (goal 130) |  |  |  |  | sign-off frozen |
| start cells moved or removed | only those listed |  | 2 moved, 40 swept, all listed |  |  | revision: none; base layers, pins, outline and Via4 up unchanged |  |  |  |  | sign-off frozen |
| release 1.0, 1.1 and 1.2 layouts | unchanged |  |  | DEF and GDS digests equal, on 7bfdeb7 | 1.0, 1.1 and 1.2 digests equal, on 7d9af8a | 1.0 to 1.3 and the trimmed base equal their digests, on a6176e3 | 1.0 to 1.3 and the 1.4 base equal their digests, on fe4228d and 0a91ef7 |  |  |  | `make check-release-layouts` |
| standard-cell power at four-port full load, typical, against 1.1 alike | 85% |  | 21.34 mW |  | 14.85 mW (69.6%) | base 15.20 mW (102.4% of 1.3, limit 103%) |  |  |  |  | `make lowpower-compare` |
| idle standard-cell power, one-port core power, against 1.1 alike | no higher |  | 1.50 mW, 7.50 mW |  | 1.11 mW, 5.66 mW | base 1.22 mW, 5.76 mW |  | 11.1% / 12.7% |  | 12.9% / 12.9% | `make lowpower-compare` |
| clock tree power at full load, typical |  |  | 11.13 mW (1,680 gates) |  | 4.89 mW (330 gates) | base 5.12 mW (330 gates) |  |  |  |  | `make lowpower-compare` |

In 1.1, equivalence of the ECO netlist with the resynthesized patched RTL, the four-state reset check of the
patched RTL, scan shift through all four chains of the ECO chip, and memory BIST on its final netlist with the
stuck-bit fault bench all pass. In 1.2 sign-off proves the final netlist equal to the grade's synthesized one and
matches it to the grade's RTL, and the four-state reset check runs on the grade's RTL.

## Closed and open

Closed: the specification with the fail stop (`doc/interface.rst`) and the plan, RTL at full size, the
self-checking testbench with its reference model, constraints for the func, mbist and shift modes, the layout
flow to a routed GDS with seal ring and fill, the release 1.1 ECO stage (`flow/eco.tcl`) with its cone script,
timing round and frozen table, the 125 MHz grade with its patches, constraints, correlated extraction and flow
settings, the low-power layout of release 1.3 with its merged clock gates, clock tree settings and power compare,
release 1.4's spare-cell base with decap fill and its metal-only revision (the patch logic, its mapping onto spares,
the held route below Via4 and the mask change list), release 1.5's sequencer and sync mends on both parts with
their bench, and the hand-off views of all eight chips (`make handoff`, `make handoff-eco`, `make handoff-125`,
`make handoff-lowpower`, `make handoff-spare`, `make handoff-metal`, `make handoff-r15`, `make handoff-r15-125`).
Every mode meets setup and hold at every corner on all eight chips, on both parts of releases 1.6 and 1.8 and on
release 1.7's 125 MHz part; release 1.7's 117.5 MHz part meets them in func and mbist and misses setup in shift at
`spi_miso`. DRC as sign-off runs the kit's deck, LVS and antennas are clean on each; the kit's recommended rule
TM2.bR, which that deck runs but does not mark between two wide lines, holds only on release 1.8's layouts with
the wider core ring (listed below).
The project's own checks pass on each, except the power check
of release 1.5's 117.5 MHz part (idle power, a listed miss), the floorplan check's utilization and the slack
correlation of both parts of releases 1.6 to 1.8, and the clock check's shift insertion on release 1.7's 117.5 MHz
part (listed below). The hand-off targets of the two r15 parts write release 1.8's views.

Open:

- `routing:top_layer` (in `signoff/pending`) stands open as a fault of the check, tried again with signoff 1.6d
  on the 1.0, 1.1, 1.2 and 1.3 chips, on both 1.4 chips, the first and the trimmed base, and on both 1.5 parts of
  fe4228d, with the same result. It reports 80 nets above Metal5, which are the chip's 80 signal
  ports, whose only shapes are their bond pads on TopMetal2. What stands in for it is `make check-wiring`: every
  signal and clock wire lies on Metal1 to Metal5, and each of the 80 ports is one 70 um shape on TopMetal2 over
  its bond pad (`make check-wiring-bad` shows it failing on a moved port).
- Sign-off's `clock_skew_ns` reads 1.09 ns in releases 1.0 to 1.2 and 0.94 ns in 1.3, because it takes the rising-edge and falling-edge registers of
  `sclk` together. They are apart by the input pad's fall delay less its rise delay, which no tree can balance
  in every mode. Each group meets 0.6 ns (`runs/clock_skew.rst`).
- The ECO's cone script finds the changed registers by random patterns, so a register whose next state changes
  only behind a wide decode could be missed. Equivalence of the ECO netlist with the patched RTL, which sign-off
  proves, would then fail.
- At the pins, `+test=fail_stop` cannot see a stop one edge late or early where the period leaves nothing due
  around F+3 (P = 17 with the strobe low there, and at P = 3 where the strobe falls on that edge anyway). Other
  cases at the same periods catch both. Its older cases at P = 2 bound the vectors of a stopped port instead of
  counting them exactly, and its case file has room for about 1,500 more expected words.
- In releases 1.0 and 1.1 the flow's own timing does not agree with sign-off's. The worst setup slacks differ by
  only 21 ps (+0.194 against +0.173 ns on 1.1), but the flow read the 1.0 worst path (`addr_q[2]` to
  `response_q[20]`) 0.63 ns faster than sign-off did, and the ECO's setup repair had to take 1 ns of extra setup
  uncertainty on 56 registers to close. The causes are nominal capacitance at both corners and vias at a tenth of
  their resistance (`runs/rc_correlation.rst`). The released layouts keep that extraction. The grade's flow
  extracts as sign-off does, and its 200 worst setup and hold endpoints lie within 21 ps of sign-off's on the released grade.
- The `+test=mbist` check that a second `BIST_START` clears `BIST_RESULT` cannot fail, and the testbench is locked
  (`runs/bist_final_netlist.rst`).
- Known issue (`vpg_chip*:drc:rule/TM2.bR`): the GDS of releases 1.0 to 1.7 as released, and the first layouts of
  release 1.8, have the core ring's two 10 um TopMetal2 lines 3.0 um apart along the south and north sides
  (`core_ring_spacing` in `flow/settings.tcl`, which keeps it for them so that their layouts stay as released),
  against the 5.0 um of the kit's recommended rule TM2.bR beside a line wider than 5.0 um over more than 50 um. On
  the 117.5 MHz part built at 346bb52 the project's deck marks (1375.92, 348.38) and (1375.92, 2403.46); the older
  chips were not rebuilt or run, but take the same ring. Their sign-off configurations include the project's deck
  and their own checks `make check-wide-space`, so a run of either on them now fails on this rule.
  The kit's deck runs TM2.bR in sign-off's DRC, and its table `topmetal2` alone finds no marker on that GDS: on
  small inputs it marked a wide line beside a narrow one but not two wide lines facing each other
  (`runs/core_ring.rst`). The project's deck, `checks/wide_metal_space.drc`, holds the rule from release 1.8's
  layouts with the wider ring on, in sign-off's DRC and in `make check-wide-space`.

Release 1.8 (the search's threshold mend and the early search), open and weak:

- Listed miss (`sync_release_concurrent`): a probe of searches that run while port 0 joins through port 1 (the
  shape of `sync_search`'s joined search, rows of three, five and eight lines, port 0 after 4 to 17 vectors at
  P = 2, 3 and 4) found releases over figure 4 in 3 of 126 sections with plain rows (up to 6) and in 227 of 252
  where ports 1 and 2 also meet at a `SYNC 0110` (up to 53), against 5 and 230 without the early search. The cause
  is not analysed, and the probe is not part of the bench (`runs/early_search.rst`).
- The early search starts only where nothing of its group can pass before the last port arrives and in a cycle
  without any arrival, release, move up or stop in the chip, and any of those drops it at the next edge. A
  search that must then start at the arrival releases with 1 + R/4, rounded up, so rows of eight in changing
  orders can still release with figure 5 where another group of ports acts in the last cycles before E. The bench
  has no such section.
- Listed miss (`utilization_r17`): the starting utilization is 59.4% and 59.8% of the fixed core against 52%,
  and 63.9% and 65.2% placed against the floorplan check's 60% (62.0% and 63.1% at the floorplan, which `make
  checks` reads).
- The flow's slack against sign-off's misses its 50 ps on 10 of the 200 worst setup endpoints of the 117.5 MHz part
  and on 3 of the 125 MHz part's; hold is within on all 200 of both.
- The routed repairs of both parts size cells and insert no buffers, since the router stopped on an internal
  error in its buffer placement on these netlists (`route_repair_buffering`).
- Of the mutants over all modules, BIST's clear stuck at 1 after a start stays alive: it shows only with a failing
  memory, which the bench could make only from inside the design. A fail synchronizer's second stage without a
  reset and the test clock multiplexer's clk input inverted show at no pin of the RTL bench, and neither does the
  `END` term stuck at 0 in a port's view of the run behind its head, since a port at its `END` is never due and
  its view only feeds thresholds that need it present.
- A `STOP` of one port of a cost-free `SYNC 0011` on E: the chip releases the other port, since the release is
  decided the cycle before the stop registers, while the bench's model counts the stopped port as not arrived and
  expects `SYNC_ERR` in `STATUS`. The vectors at the pins agree; the bench has no such section, and the interface
  specification does not settle which reading it means.
- The route ECO cell sizes of the layouts of 8d58e34 name that netlist's cells and stand in
  `r15/route_eco_8d58e34.tcl`, which no build reads; they run at 8d58e34, where the parts' settings hold them.
- `make check-release-layouts` and the release runs (`signoff run --release`) were not run on release 1.8, and a
  release run fails on the open routing row in any case.

Release 1.7 (a faster sync search), open and weak (the threshold fault and the 117.5 MHz part's sign-off misses are
mended in release 1.8):

- Listed miss (`vpg_chip_r15*:goals:bench_max_sync_release_cycles`): the bench's rows of eight `SYNC` lines that
  four ports meet in changing orders take 16 search rounds and release with figure 5 on both parts (P = 2, 3 and
  4, skew 0); any search of 13 to 16 rounds does the same, and one of 11 to 15 rounds in which a port stays waiting
  releases with 5 or 6. The `sync_search` run marks these three sections as its listed miss, prints a MISS line for
  them and reports their figure to sign-off, whose release goal reads 5; `make r15-bench-mended` fails if any other
  section misses or a listed one meets the bound. Figure 4 for 16 rounds needs six rounds a cycle, which missed
  setup by 2.6 ns after routing on the 117.5 MHz part; tables folded into themselves each cycle (three rounds on
  F, F² and F⁴) released every row within 4 but grew synthesis from 56,189 to 79,810 cells and did not route
  (`runs/sync_search.rst`). The bound of 16 rounds is proved for rows of up to eight lines (a sync passes at most
  one round after the syncs ahead of it, and such rows hold at most 16 syncs); the sequences that reach it come
  from `r15/sync_rounds.py`.
- Listed miss (`utilization_r17`): the starting utilization is 58.6% (117.5 MHz) and 59.0% (125 MHz) of the fixed
  core against 52%, and 63.0% and 64.3% placed against the floorplan check's 60%. The core of 2,026.08 um is the
  largest that the locked die of 2,751.84 um leaves inside the pad ring's 360 um; 52% would need a core of about
  2,158 um and a die of about 2,878 um.
- The parts' searches differ in structure alone. The 117.5 MHz part builds each round's passes once for every
  port that reads them (`r15/rtl4.patch`), which met the search's paths there, where one set of passes missed by
  1.9 ns after routing. On the 125 MHz part the copies put the latest registers near 3.2 ns on the tree builder's
  estimate (2.6 ns without them) and missed setup by 0.529 ns, so that part keeps one set. An assertion in every
  bench run of the 117.5 MHz part holds the copies equal.
- The 117.5 MHz part misses four of sign-off's items, each listed in `signoff/pending`: `spi_miso` in shift by 0.148 ns, one clock pin at 153.98 ps against 150 ps at the typical corner, two repair buffers on bank 0's address bits at up to 385.8 fF against 300 fF, and the mutant draw over all modules (25 of 30, one survivor in the copies of the search's rounds). The own clock check misses the SPI registers' falling-edge insertion in shift (3.765 ns against 3.5 ns). The shift misses come from the tree's latest registers at 3.28 ns (2.64 ns in 1.6), to within 0.55 ns of which the skew trim lifts the rest; a buffer at the last SPI shift register, which drove the pad from its own output, took `spi_miso` from -0.80 ns. Route ECOs that size the lone leaf and the address buffers were not run, nor a test for the surviving mutant.
- When a port of a search stops while its rounds run, the rounds start again without it from the edge on which
  the stop is registered, so the other ports can start more than four cycles after the last arrival; the
  specification states it. `sync_search` covers a stop on each edge from E-3 to E+3 around a row of three lines,
  whose search is done in one cycle. The reference model takes a stop to act at once and releases on E, which
  agrees with the specification's stop rule where the release figure is 2, as in those sections, and would not for
  a search that releases later.
- The 117.5 MHz part's layout takes no power recovery and prices area lower in repair, as the 125 MHz part does;
  with power recovery the search's settle register missed setup by 1.8 ns after routing.
- `make check-release-layouts` and the release runs (`signoff run --release`) were not run on release 1.7; its flow
  changes are settings of the r15 parts alone, and a release run fails on the open routing row in any case.

Release 1.6 (rows of up to eight `SYNC` lines, gated marker meetings), open and weak:

- Mended in release 1.7 for searches of up to 12 rounds (listed as `sync_rows_r16` until then): searches of seven rounds and more release with figures of 5 to 9 against 4 on
  both parts (`make r15-bench-open` of release 1.6, whose runs `sync_search` now holds; skew 0 in every section): rows of seven and eight `SYNC` lines that meet in
  the same order (figure 5), rows of four, five, six and eight lines that the four ports meet in changing orders
  (8 to 16 rounds, figures 5 to 9), and rows of three lines in which a port stays waiting (figure 5). The search
  runs two rounds a cycle; three missed setup by 0.14 to 0.45 ns in five layouts of each part, and figure 4 for
  rows of eight would need six (`runs/sync_rows.rst`). A settle check on the second round's result mends the rows
  of three on the bench of both parts, but its 117.5 MHz layout came out with a clock tree 0.47 ns later and was
  not taken. The rounds of rows in changing orders come from `r15/sync_rounds.py`, a search over random
  sequences, not from a proof. Rows of nine or more lines are taken eight at a time, as the specification states,
  and no bench program has such a row.
- Listed miss (`utilization_r16`, now `utilization_r17`): the core utilization of both parts is over the floorplan
  check's 60% (63.1% and 63.9% of the fixed core), since the search adds about 11,000 cells.
- The 125 MHz part's skew closes by sizing 10 cells of its routed clock tree in the last repair pass's route ECO,
  named by instance in `r15/125/settings.tcl` (`runs/sync_rows.rst`). The names are the tree builder's, so a change
  ahead of the tree renames them and the ECO then stops on a missing cell. Five of port 2's data pin registers
  take their clock 0.16 ns later than before, on the side of that port's window that had the less room.
- The flow's slack against sign-off's (`make r15-correlate`, `make r15g-correlate`) misses its 50 ps on 4 of the
  200 worst setup endpoints of the 117.5 MHz part (the flow 0.071 ns optimistic at port 2's root gate enable, 0.084
  ns pessimistic at port 3's buffer) and on 1 of the 125 MHz part's (0.075 ns pessimistic); hold is within on all
  200 of both. Sign-off's slack stands; the flow's does not track it that closely on the sync logic's paths.
- The 125 MHz part's flow setup slack is +0.011 ns after its route ECO (sign-off +0.020 ns), so its
  margin rests on the correlation of the flow's extraction with sign-off's.
- The mutant draws over the new logic leave the root gate enable of a running search (stuck at 1) alive: it
  changes power alone, and the bench may not look inside the chip.
- The pair logic's order update cannot be told apart from leaving the order as it is, since the pair logic moves a
  port only with two markers in its run.
- `make check-release-layouts` and the release runs (`signoff run --release`) were not run on release 1.6; every
  flow change of 1.6 is off by default, and a release run fails on the open routing row in any case.

Release 1.5 (sequencer and sync mends), open and weak:

- A row of five or more `SYNC` lines that name other ports is taken in four at a time, and the ports that start
  with the first four do not wait for the fifth; the specification states the rule (interface specification,
  Syncs). No program of the bench has such a row.
- Releases that the search handles cost one to three cycles after the last arrival (release figure 2 to 4, skew
  0). The lead rule can hold a release for longer behind `NOP` walks, which the specification allows.
- Two mutants of the new logic survive sign-off's draws (`runs/sequencer_mend.rst`): the five-vector term of port
  2's start lead stuck at 1 (control draw, 16 of 20 caught) and the link of port 0 to port 1 left out of a running
  search's group (the draw over all logic); no program tried told them apart.
- Mended in release 1.6 (its row `idle_power_r15` in `signoff/pending` is gone): the 117.5 MHz part's idle standard-cell power is 17.8% of
  full load against the 15% target (`make r15-own-checks` fails on `check-power`, and `make handoff-r15` stops there,
  after writing the GDS, netlist, constraints and corner views, before its view list check). The search's marker meetings, 256 registers, clock on every edge there. The 125 MHz
  part gates them (`r15/125/rtl.patch`, idle 9.6%); on the 117.5 MHz part the same gating gave a clock tree 0.4 to
  0.5 ns later, strobes 0.18 ns late on the flow's timing, and with its tree cells sized up the SPI registers at
  3.800 ns of insertion in `shift` against 3.5 ns (`runs/r15_layouts.rst`). Two attempts; the part keeps the
  layout of e70ebd5.
- The two parts' `clock_ctrl` differ by that gating alone. An assertion in every bench run of the 125 MHz part
  holds the gated registers equal to ones that load on every edge; the 117.5 MHz part's RTL is that of fe4228d.
- A port whose sequencer still steps through `LOOP` and `NOP` lines when its last pre-sync period ends arrives a few
  cycles late, within the release figure of 4.
- The mend was not proved formally. Besides the committed cases, the new sync logic was run on random sync-chain
  programs whose generator is not committed.
- The 125 MHz part keeps less margin than 1.2: setup +0.116 ns (1.2: +0.208 ns), hold +0.062 ns at fast (+0.074 ns),
  skew 0.555 ns (0.418 ns), vector window +0.207 ns at port 2 (+0.188 ns). The bank clock figures and the pin
  registers' skew were not measured on these layouts.
- Both parts keep the `ID` of the part they mend, so firmware cannot tell release 1.5 by `ID`.
- Release 1.5 is a new layout, so it uses none of the 1.4 revision's metal-only change (`metal/`,
  `flow/metal_eco.tcl`); those stay in the tree for release 1.4, whose clean runs are those of commit 4ec8ec7, and
  `make signoff-metal` still runs them.
- CI (`.ci/run` with an empty HOME) passed on fe4228d and 0a91ef7 with 20 steps, the 1.5 function checks and bench
  checks among them, and on 1d96c2a, the release's commit (20 steps in 16 minutes). `make check-release-layouts` on fe4228d and on 0a91ef7, whose flow changes are off
  unless a part's settings set them, found the 1.0 to 1.3 and the 1.4 base layouts equal to their digests.
- The 1.5 runs are not clean checkouts: each part's build was copied from a clean build of 0425461 (both parts) or
  be7eca6 (125 MHz part) and the stages whose inputs changed were rerun; the content stamps decided which.

Release 1.4 (spare-cell base and metal-only revision), open and weak:

- The clock skew trim's estimate of the SPI registers' arrivals in `shift` reads about 0.06 ns late, since it
  borrows the test multiplexer's delay from its `sclk` input, so they end at the floor (1.969 ns, level with the
  earliest `func` sink) rather than above it (`runs/clock_trim.rst`).
- Sign-off's shift setup, set by the `spi_miso` output, is +0.468 ns against 1.3's +0.939 ns: the falling-edge SPI
  registers take `clk` at 2.910 ns in `shift` against 2.770 ns on 1.3.
- Bank 3's macro lags its capture registers by up to 0.09 ns on the trimmed base (read slack +0.339 ns, flow);
  the other seven lead.
- 445 of the 913 spares have a pin under another net's wire on Metal1 or Metal2, despite the routing room; the
  revision takes them last, and a later revision near them may need to reroute a neighbour.
- Sign-off's equivalence compares with `scan_en` at 0, so a revision that rewires a scan path is caught only by
  the scan shift simulation, which caught one.
- The grid spare flops have their clock tied, so a revision that uses one routes a clock leaf to it; only the ten
  clocked spare flops beside the register file and the synchronizers are ready as registers.
- The patch reads three decodes of the base by their net names, which `make check-metal-nets` proves by function.
- The revision's bench has no mutant in the `FAIL_LOW` logic from sign-off's draw; four hand-made ones were caught
  but are not committed.
- CI (`.ci/run` with an empty HOME) passed on 52b807a and 91e65bd, the first candidate's commits, with 14 steps,
  and in a fresh local clone of 137f16f, the release's records on 4ec8ec7; the trim's flow changes act only after
  placement and under the base's settings, which `make ci` does not reach.
- The targets of releases 1.0 to 1.3 (`make signoff`, `signoff-eco`, `signoff-125`, `signoff-lowpower`) ran on
  clean checkouts of d8bfa93, before the trim, and all four again on a6176e3, each ending as recorded; their layouts equal their digests on a6176e3, whose flow the release commit
  shares (`runs/signoff_spare.rst`).

Release 1.3 (power recovery), open and weak:

- Clock skew in shift is 0.575 ns against the 0.6 ns limit, because the SPI registers take `clk` through the test
  multiplexer, which the tree builder does not balance. In `func` and `mbist` it is 0.479 ns. Release 1.4's skew trim
  puts a delay cell on that multiplexer's `clk` input after routing (`runs/clock_trim.rst`).
- Sizing recovered nothing: power recovery after the tree took every move back, and route repair's own recovery broke
  setup by 1.035 ns (`runs/lowpower_power.rst`).
- The register power (8.1 mW at full load) stays as in 1.1. An enable on BIST's per-bank expansion registers would
  save about 0.37 mW, but it changes the RTL and waits for a functional release whose bench can test it.
- The power splits attribute a logic cell to the unit of the registers it feeds, and idle figures of a few microwatts
  per port are noise of the idle window.
- CI (`.ci/run` with an empty HOME) passed on commit 9310d4d (10 steps) and again on d8751fb, whose changes are records only.

Release 1.2 (the 125 MHz grade), open and weak:

- The vector window's smaller side at P = 2 is +0.188 to +0.359 ns at the slow corner (port 2 the least,
  flow). The strobe delay cells come in steps of about 0.2 ns, so port 0 (+0.207 against +0.421 ns) and port 2
  (+0.378 against +0.188 ns) sit up to 0.1 ns off centre; the bits of one port spread by up to 0.18 ns with
  where their registers sit (`runs/grade125_trial.rst`).
- Sign-off's parallel-BIST run is the bench's `+test=mbist`, which reads the 8.51 ns case file. Its words equal
  those of the grade's `mbist_125.hex`, which `make check-125-workload` checks; the locked limits name that run,
  and a configuration that includes them cannot name another (`runs/grade125_cases.rst`).
- The route repair's own rounds extract at nominal capacitance inside the router, and only its report takes the
  corner's scale. On this chip route repair changed no cell.
- The fault bench and the four-state reset check keep their 8.51 ns clock, which in zero-delay simulation sets
  only the ratio to the SPI clock.
- CI (`.ci/run` with an empty HOME) passed on commit 7bfdeb7 (10 steps in 6 minutes) and again on d3dd329, whose changes are records only.

## Building

The installed `signoff` command is the project's sign-off, and it is a tool that the project needs. The
synthesis, layout, simulation and equivalence tools are named in `tools/README.rst`, with the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's function checks of 1.0, 1.1, the 1.4 revision and both 1.5 parts, the layout through placement with its checks, equivalence of the placed netlist, the four-state reset check, the patched generators' case files for 1.1, the grade, the revision and 1.5 with their bad inputs, the grade's claim check on a bad input, the compare of the parallel-BIST case files with its bad input, the revision's bench on five bad designs, the r15 bench runs on the unmended, the 1.5, the 1.6, the 1.7 threshold load, the release 1.8 RTL without the early search and the mended RTL, and the TopMetal2 wide-line space deck on its bad line pairs |
| `make signoff` | the whole chip from a clean checkout, the sign-off command and the project's own checks; it exits 0 only on SIGNOFF PASS |
| `make signoff-eco` | release 1.1: the 1.0 chip, the ECO on it to GDS, the sign-off command with `signoff/vpg_chip_eco.toml` and the project's own checks on the ECO chip; it exits 0 only on SIGNOFF PASS |
| `make handoff-eco` | the views of release 1.1 into `build/eco/handoff/` |
| `make signoff-125`, `make handoff-125` | release 1.2, the 125 MHz grade: its layout in `build/grade125/`, sign-off with `signoff/vpg_chip_125.toml` and the own checks on its bench, cases and period; its views into `build/grade125/handoff/` |
| `make signoff-lowpower`, `make handoff-lowpower` | release 1.3: its layout in `build/lowpower/`, sign-off with `signoff/vpg_chip_lowpower.toml` and the own checks on the 1.3 chip with the 1.1 bench; its views and the power reports and splits of the four bench runs into `build/lowpower/handoff/` |
| `make signoff-spare`, `make handoff-spare` | release 1.4's base: its layout in `build/spare/`, sign-off with `signoff/vpg_chip_spare.toml`, the power compare with 1.3 and the own checks; its views into `build/spare/handoff/` |
| `make signoff-metal`, `make handoff-metal` | release 1.4's revision: the base rebuilt and compared with its recorded digests, the ECO onto its spares in `build/metal/`, sign-off with `signoff/vpg_chip_metal.toml` (frozen against the base), the mask change list and the own checks with the revision's bench; its views into `build/metal/handoff/` |
| `make signoff-r15`, `make handoff-r15` | the 117.5 MHz part of releases 1.5 to 1.8: its layout in `build/r15/`, sign-off with `signoff/vpg_chip_r15.toml` and the own checks; its views into `build/r15/handoff/` |
| `make signoff-r15-125`, `make handoff-r15-125` | the 125 MHz part of releases 1.5 to 1.8: its layout in `build/r15_125/`, sign-off with `signoff/vpg_chip_r15_125.toml` and the own checks at 8.000 ns; its views into `build/r15_125/handoff/` |
| `make r15-bench-unmended`, `r15-bench-mended` | the r15 bench runs on both parts without the mends (each must fail with its fault's line) and with them (each must pass, `sync_search` with its largest release figure at most 4) |
| `make r15-bench-rows-before`, `r15-bench-search-before`, `r15-bench-thresholds-before`, `r15-bench-rows-eight-before` | `sync_row` on release 1.5's RTL of both parts (its rows of five and six must fail on release figure and skew); `sync_search` on release 1.6's RTL (its rows at port 0, its rows in changing orders and its moved-up rows must release over figure 4); `sync_search` with release 1.7's threshold load (its rows after a `SYNC_ERR` must fail at the pins); `sync_search` without the early search (its 25 sections of rows of eight must release with figure 5, and its three-port rows behind a `REP` with 4 against 2) |
| `make metal-function` | sign-off's function checks on the revision's RTL and bench |
| `make check-mask-changes` | the base's and the revision's GDS compared layer by layer |
| `make lowpower-compare` | both the 1.1 and the 1.3 chip extracted at the typical scale with sign-off's rules, the four bench runs, their power and split, and the compare with the 1.3 targets |
| `make check-release-layouts` | the 1.0 to 1.3 and the 1.4 base final DEF and GDS against their recorded digests (`runs/release_layouts.rst`) |
| `make eco-src`, `make eco-layout` | the patched copy of RTL, bench and model in `build/eco/src/`; the ECO database in `build/eco/layout/` |
| `make handoff` | GDS, abstract, timing models and parasitics at the slow, typical and fast corners, final netlist, constraints of each mode and the power reports, into `build/handoff/` |
| `make synth` | synthesis into `build/synth/` |
| `make layout` | floorplan, placement, scan, clock tree, routing, GDS, timing and clock reports in `build/layout/` |
| `make checks` | power, drop, gating, memory enables and utilization of the routed chip |
| `make check-wide-space`, `make r15-check-wide-space`, `make r15g-check-wide-space` | the project's DRC deck for TopMetal2 space beside lines wider than 5.0 um (the kit's recommended rule TM2.bR) on a part's GDS; `make check-wide-space-bad` runs it on line pairs of which two break the rule |
| `make picture` | `doc/layout.png` from the final DEF |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the plan, the interface specification, integration notes, the design review, the release notes |
| `eco/` | release 1.1: the patches to RTL, model and bench, and the ECO's design description |
| `grade125/` | release 1.2: the grade's patches, settings and design description |
| `lowpower/` | release 1.3: the layout settings and design description |
| `spare/` | release 1.4's base: the layout settings with the spare islands, decap fill and the clock skew trim |
| `metal/` | release 1.4's revision: the patches to RTL, model and bench, the patch logic and its port list, and the ECO's settings |
| `r15/` | releases 1.5 to 1.8: the sequencer, sync, search and threshold mends, the bench patches of both parts, their design descriptions, the layout settings of both parts and the search's round counter (`sync_rounds.py`) |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tests/cases/`, `tb/` | reference model, generated test inputs, testbenches |
| `constraints/` | one SDC per mode, the grade's, and the shift SDC of release 1.8's parts |
| `flow/` | the layout scripts, by stage, the clock skew trim on the routed chip, and the ECO stages with their cone and frozen-table scripts |
| `checks/` | the project's own power, drop and gating checks, the power split, the 1.1 against 1.3 compare, and the DRC deck for TopMetal2 space beside wide lines with its report reader |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools, with their versions |
