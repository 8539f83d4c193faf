include = ["signoff/vpg_chip.limits.toml", "signoff/vpg_chip.common.toml", "signoff/vpg_chip.modes.toml", "signoff/vpg_chip_eco.frozen.toml"]
name = "vpg_chip_eco"
design = "eco/design.json"

# Release 1.1: the fail stop, patched into a copy of the RTL and bench
# (make eco-src), resynthesized, and laid into the routed 1.0 chip by the ECO
# stage
[vars]
synth_dir = "build/eco/synth"
layout_dir = "build/eco/layout"

[files]
synth = "$synth_dir/vpg_chip.v"
def = "$layout_dir/6_final.def"
gds = "$layout_dir/vpg_chip.gds"


# The ECO's own targets, set before its first layout from the patch's
# estimate: 326 cone cells, 20 registers and a few tie and fanout cells from
# the cone report, and up to three delay cells on each of the 64 data bits
# from the timing round's plan; about three nets for each added cell
[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "nets_rerouted"
max = 1600
