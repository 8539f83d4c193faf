include = ["signoff/vpg_chip.limits.toml", "signoff/vpg_chip.common.toml", "signoff/vpg_chip.modes.toml"]
name = "vpg_chip_lowpower"
design = "lowpower/design.json"

# Release 1.3: the 1.1 RTL and constraints, synthesized as for 1.1, through
# the low-power layout
[vars]
synth_dir = "build/eco/synth"
layout_dir = "build/lowpower/layout"

[files]
synth = "$synth_dir/vpg_chip.v"
def = "$layout_dir/6_final.def"
gds = "$layout_dir/vpg_chip.gds"
