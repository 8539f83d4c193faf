include = ["signoff/vpg_chip.limits.toml", "signoff/vpg_chip.common.toml", "signoff/vpg_chip.modes.toml"]
design = "design.json"

# Synthesized netlist, routed layout and chip GDS from the layout flow
[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"

[files]
synth = "$synth_dir/vpg_chip.v"
def = "$layout_dir/6_final.def"
gds = "$layout_dir/vpg_chip.gds"

