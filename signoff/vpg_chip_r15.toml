include = ["signoff/vpg_chip.limits.toml", "signoff/vpg_chip.common.toml", "signoff/vpg_chip_r15.modes.toml"]
name = "vpg_chip_r15"
design = "r15/design.json"
# The gate-level runs of the longer sync_row test on the final netlist take
# longer than the default time-outs allow on a loaded machine
patience = 2

# Release 1.5's 117.5 MHz part: the 1.4 revision's RTL with the sequencer
# and sync mends (make r15-src), laid out anew with the 1.4 base's settings
[vars]
synth_dir = "build/r15/synth"
layout_dir = "build/r15/layout"

[files]
synth = "$synth_dir/vpg_chip.v"
def = "$layout_dir/6_final.def"
gds = "$layout_dir/vpg_chip.gds"
