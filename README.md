# mardin-pg

mardin-pg is a four-port vector pattern generator for a benchtop digital test instrument, on IHP SG13G2. Each
port runs a microcoded program from its own 256x32 memory and drives 16 data bits with a forwarded strobe, at
its own period of 2 to 256 core cycles. The four ports share eight interleaved 512x64 vector banks, sync with
each other at program-defined points, and are loaded over SPI. The chip is built flat with a 96-pad ring, seal
ring and fill, and its core runs at 117.5 MHz.

![routed chip](doc/layout.png)

**Status: not signed off.** The chip is routed to a GDS with seal ring and fill, and functional and BIST timing
meet at every corner in the flow's own reports, but the first whole sign-off run still has open items (below and
in `signoff/pending`).

## Targets and results

Figures come from the run named in each row, at commit 72f6248 unless the row says otherwise.

| target | limit | measured | from |
| --- | --- | --- | --- |
| core clock, slow corner, OCV | 8.51 ns | setup slack +0.205 ns, hold +0.138 ns | flow timing report, `runs/layout_depth12.rst` |
| hold at the fast corner | 0 ns | +0.071 ns | flow timing report, `runs/layout_depth12.rst` |
| clock insertion from the pad | 3.5 ns | 2.100 ns | `make check-clock` |
| clock skew | 0.6 ns | 0.347 ns | `make check-clock` |
| data and strobe registers of a port | 0.2 ns | 0.117 ns at most | `make check-clock` |
| sustained rate at every port | 2 cycles a vector | 2 | bench `+test=workload` in sign-off |
| sync release to first strobe | 4 cycles | 1 | bench `+test=workload` in sign-off |
| sync skew between ports | 0 cycles | 0 | bench `+test=workload` in sign-off |
| starting utilization | 52% | 51.1% (core 2,026 um, die 2,752 um) | floorplan stage |
| bench coverage, lines and branches | 90% | 100% and 99.0% | sign-off coverage, commit 653ffed |
| mutants caught, all and control | 85% and 70% | 86.7% and 80% | sign-off mutants, commit d7c4f68 |
| static IR drop at parallel BIST | 1.6% | open | sign-off ir |
| idle standard-cell power against full load | 15% | open | `checks/` |
| one port against full-load core power | 40% | open | `checks/` |
| flops behind clock gates | 90% | open | `checks/` |
| SRAM enabled without an access | never | asserted in every simulation | `rtl/sram_vec.sv`, `rtl/sram_prog.sv` |

## Closed and open

Closed: the specification and plan (`doc/`), RTL at full size (`FIFO_DEPTH` 12, 27,562 cells after synthesis),
the self-checking testbench with its reference model, constraints for the func, mbist and shift modes, and the
layout flow from the netlist to a routed GDS with seal ring and fill, with no router violation.

Open: the first whole sign-off run, the power, drop and gating scripts, and the slew of a few SRAM data inputs at
the slow corner. `signoff/pending` lists every open sign-off item with its figure and cause.

## Building

The tools are the installed `signoff` command, which is the project's sign-off, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names, with the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's function checks, the layout through placement with its checks, equivalence of the placed netlist, the four-state reset check |
| `make synth` | synthesis into `build/synth/` |
| `make layout` | floorplan, placement, scan, clock tree, routing, GDS, timing and clock reports in `build/layout/` |
| `make signoff` | the whole chip from a clean checkout, the sign-off command and the project's own checks |
| `make picture` | `doc/layout.png` from the final DEF |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the plan, the interface specification, integration notes, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tests/cases/`, `tb/` | reference model, generated test inputs, testbenches |
| `constraints/` | one SDC per mode |
| `flow/` | the layout scripts, by stage |
| `checks/` | the project's own power, drop and gating checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools, with their versions |
