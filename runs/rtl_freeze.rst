RTL freeze
==========

The RTL is frozen at commit 9072669, in which each bank's write word got a register per half. After it, the
first whole sign-off run and every one of the project's own checks ran on the routed chip built from it, and
the RTL took no further change. Later RTL changes need a reason from a report, a review or a failing test, and
get a record here.

What stands at the freeze:

- ``FIFO_DEPTH`` is 12, and synthesis gives 28,044 cells, 10,310 registers and 1,681 clock gates.
- All ten bench runs pass in sign-off, with coverage at 100% of lines and 99.0% of branches (one exclusion,
  the BIST fail bits' set branch) and 26 of 30 and 16 of 20 mutants caught.
- The die outline that the floorplan derives from that netlist at 52% starting utilization is 2,751.84 um
  square, with a core of 2,026.08 um. The plan, section Floorplan, gives the derivation.

The outline goes into the locked limits, which the project does not edit.
