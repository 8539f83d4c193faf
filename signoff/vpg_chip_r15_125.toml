include = ["signoff/vpg_chip.limits.toml", "signoff/vpg_chip.common.toml"]
name = "vpg_chip_r15_125"
design = "r15/125/design.json"
# The gate-level runs of the longer sync_row test on the final netlist take
# longer than the default time-outs allow on a loaded machine
patience = 2

# Release 1.5's 125 MHz part: the grade's RTL with the sequencer and sync
# mends (make r15g-src), laid out anew with the grade's settings
[vars]
synth_dir = "build/r15_125/synth"
layout_dir = "build/r15_125/layout"

[files]
synth = "$synth_dir/vpg_chip.v"
def = "$layout_dir/6_final.def"
gds = "$layout_dir/vpg_chip.gds"

# Modes at the grade's core period; scan shift keeps its 40 ns clock
[[mode]]
name = "func"
sdc = ["constraints/vpg_chip_125.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vpg_chip_125.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpg_chip_r15.shift.sdc"]
