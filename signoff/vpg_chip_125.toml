include = ["signoff/vpg_chip.limits.toml", "signoff/vpg_chip.common.toml"]
name = "vpg_chip_125"
design = "grade125/design.json"

# Release 1.2: the 1.1 function at a core clock of 8.000 ns, from the RTL
# with the grade's patches (make grade-src) through its own layout
[vars]
synth_dir = "build/grade125/synth"
layout_dir = "build/grade125/layout"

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
sdc = ["constraints/vpg_chip_125.shift.sdc"]
