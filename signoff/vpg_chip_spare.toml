include = ["signoff/vpg_chip.limits.toml", "signoff/vpg_chip.common.toml", "signoff/vpg_chip.modes.toml"]
name = "vpg_chip_spare"
design = "lowpower/design.json"

# Release 1.4's base: the 1.1 RTL and constraints, synthesized as for 1.1,
# through the 1.3 layout with spare cell islands and decap fill
[vars]
synth_dir = "build/eco/synth"
layout_dir = "build/spare/layout"

[files]
synth = "$synth_dir/vpg_chip.v"
def = "$layout_dir/6_final.def"
gds = "$layout_dir/vpg_chip.gds"
