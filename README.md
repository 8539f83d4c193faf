# mardin-pg

mardin-pg is a four-port vector pattern generator for a benchtop digital test instrument, on IHP SG13G2. Each
port runs a microcoded program from its own 256x32 memory and drives 16 data bits with a forwarded strobe, at
its own period of 2 to 256 core cycles. The four ports share eight interleaved 512x64 vector banks, sync with
each other at program-defined points, and are loaded over SPI. The chip is built flat with a 96-pad ring, seal
ring and fill, and its core runs at 117.5 MHz.

![routed chip](doc/layout.png)

**Status: release 1.0, not signed off.** `make signoff` from a clean checkout of commit 233631a rebuilt the chip
and ended in SIGNOFF OPEN: 28 checks pass, and the one open item is `routing:top_layer`, which stands open as a
fault of the check (below). All ten of the project's own checks pass on that chip. `signoff run --release` on the
same commit ended in SIGNOFF FAIL, since a release allows nothing open (`runs/signoff_release.rst`). The release
note is `doc/release_1.0.rst`.

## Targets and results

Every figure comes from the clean-checkout run of commit 233631a: the sign-off command's run, or the project's
own check named in the last column, on the chip that run built (`runs/signoff_release.rst`).

| target | limit | measured | from |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 0.26 ns uncertainty | 8.51 ns | setup slack +0.142 ns (func, mbist) | sign-off slack |
| hold, slow and fast corners | 0 ns | +0.015 and +0.040 ns | sign-off slack |
| scan shift at 40 ns | 40 ns | setup +0.812 ns, hold +0.040 ns | sign-off slack |
| clock insertion from the pad, every mode | 3.5 ns | 2.180 ns (`clk`, slow); 2.891 ns for the falling-edge SPI registers in shift | `make check-clock` |
| clock skew, every mode, by clock edge | 0.6 ns | 0.396 ns (`clk`, slow), 0.050 ns (`sclk`) | `make check-clock` |
| data and strobe registers of a port | 0.2 ns | 0.096 ns at most | `make check-clock` |
| vector data against strobe, at 10 pF | 6.8 ns each side | met at every port and corner, worst hold +0.015 ns (port 3, slow) | sign-off slack |
| MISO valid after falling SCLK, at 10 pF | 15 ns | setup slack +6.664 ns (slow) | sign-off slack |
| MOSI input delay from falling SCLK | 20 ns | setup slack +0.999 ns (slow) | sign-off slack |
| sustained rate at every port | 2 cycles a vector | 2 | bench `+test=workload` |
| sync release to first strobe | 4 cycles | 1 | bench `+test=workload` |
| sync skew between ports | 0 cycles | 0 | bench `+test=workload` |
| die area | 7,572,700 um2 | 7,572,623 um2 (2,751.84 um square, core 2,026.08 um) | sign-off goals |
| starting utilization | 52% | 51.4% at the floorplan, 58.5% placed | floorplan stage, sign-off placement |
| static IR drop at parallel BIST | 1.6% | 0.43% on VDD, 0.35% on VSS | sign-off ir |
| static IR drop at 1.25 times parallel BIST | 2% | 0.627% on VDD, 0.513% on VSS (SRAM power counted, an estimate) | `make check-ir-margin` |
| idle standard-cell power against full load | 15% | 7.0% (1.48 of 21.32 mW) | `make check-power` |
| one port against full-load core power | 40% | 28.5% (7.49 of 26.25 mW, SRAMs an estimate) | `make check-power` |
| flops behind clock gates | 90% | 97.7% (10,056 of 10,297) | `make check-clock-gating` |
| SRAM enabled without an access | never | 0 cycles in every power run | `make check-memory-enables` |
| bench coverage, lines and branches | 90% | 100% and 99.66% | sign-off coverage |
| mutants caught, all and control | 85% and 70% | 90% (27 of 30) and 80% (16 of 20) | sign-off mutants |
| DRC, LVS and antennas | clean | clean, with density on | sign-off drc, lvs, antenna |
| core reset crossing | synchronized release | passes | sign-off crossings |

Power at parallel BIST in sign-off is 73.4 mW. The project's count of the SRAM accesses gives 88.8 mW of core
power there (70.5 mW of SRAMs), and the drop checks use that figure. Memory BIST passes on the final netlist in
5,587 cycles, and the fault bench sees a stuck read bit in each of four macros on that macro alone
(`runs/bist_final_netlist.rst`). Power splits and drop are in `runs/power_final.rst`.

## Closed and open

Closed: the specification and plan (`doc/`), RTL at full size (28,034 cells in the synthesis summary), the
self-checking testbench with its reference model, constraints for the func, mbist and shift modes, the layout
flow from the netlist to a routed GDS with seal ring and fill, and the hand-off views (`make handoff`). Every mode
meets setup and hold at every corner, DRC, LVS and antennas are clean, the reset crossing passes, and the own
checks of clock tree in every mode, scan shift through all four chains, four-state reset, floorplan and wiring,
BIST on the final netlist, power, drop, gating and memory enables pass.

Open:

- `routing:top_layer` (in `signoff/pending`) stands open as a fault of the check. It reports 80 nets above
  Metal5, which are the chip's 80 signal ports, whose only shapes are their bond pads on TopMetal2. What stands
  in for it is `make check-wiring`: every signal and clock wire lies on Metal1 to Metal5, and each of the 80
  ports is one 70 um shape on TopMetal2 over its bond pad (`make check-wiring-bad` shows it failing on a moved
  port).
- The layout flow's own timing report has `port3_strobe` leaving 8.29 ns after its `clk` edge at the slow corner,
  42 ps beyond the one-cycle bound that the constraints set on each strobe. Sign-off does not time that bound,
  because the pin carries the strobe's own generated clock, and the specification sets none. The vector window
  against the strobe passes (`runs/mosi_constraint.rst`).
- Sign-off's `clock_skew_ns` reads 1.088 ns, because it takes the rising-edge and falling-edge registers of
  `sclk` together. They are apart by the input pad's fall delay less its rise delay, which no tree can balance
  in every mode. Each group meets 0.6 ns (`runs/clock_skew.rst`).
- The locked `cells` ceiling of 62,000 is twice the requirements' estimate of about 31,000; nothing fails under it.
- In the clean checkout, sign-off's lock check had no `../shared/lock` to compare with; the `--release` run, from
  a checkout beside it, passed the lock check.

## Building

The installed `signoff` command is the project's sign-off, and it is a tool that the project needs. The
synthesis, layout, simulation and equivalence tools are named in `tools/README.rst`, with the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's function checks, the layout through placement with its checks, equivalence of the placed netlist, the four-state reset check |
| `make signoff` | the whole chip from a clean checkout, the sign-off command and the project's own checks; it exits 0 only on SIGNOFF PASS |
| `make handoff` | GDS, abstract, timing models and parasitics at the slow, typical and fast corners, final netlist, constraints of each mode and the power reports, into `build/handoff/` |
| `make synth` | synthesis into `build/synth/` |
| `make layout` | floorplan, placement, scan, clock tree, routing, GDS, timing and clock reports in `build/layout/` |
| `make checks` | power, drop, gating, memory enables and utilization of the routed chip |
| `make picture` | `doc/layout.png` from the final DEF |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the plan, the interface specification, integration notes, the design review, the release note |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tests/cases/`, `tb/` | reference model, generated test inputs, testbenches |
| `constraints/` | one SDC per mode |
| `flow/` | the layout scripts, by stage |
| `checks/` | the project's own power, drop and gating checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools, with their versions |
