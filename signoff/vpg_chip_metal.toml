include = ["signoff/vpg_chip.limits.toml", "signoff/vpg_chip.common.toml", "signoff/vpg_chip.modes.toml"]
name = "vpg_chip_metal"
design = "metal/design.json"

# Release 1.4's revision: FAIL_LOW and the new ID, patched into a copy of the
# 1.1 RTL, bench and model (make metal-src), and built from the base's spare
# cells by metal and via masks alone
[vars]
synth_dir = "build/metal/synth"
layout_dir = "build/metal/layout"

[files]
synth = "$synth_dir/vpg_chip.v"
def = "$layout_dir/6_final.def"
gds = "$layout_dir/vpg_chip.gds"

# A metal-only revision: the base's cells, fill included, stay in their
# places, and the masks from Via4 up stay the base's
[frozen]
start = "build/spare/layout/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4's revision changes the masks below Via4 alone, on the signed-off base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Set from the patch's estimate before the first revision: 38 patch cells
# with about 27 nets of their own and 11 outputs, 34 nets of the base that
# they tap or rewire, and the tie nets of some 20 islands whose spares they
# take; about 92 nets, with room for the router's moves
[[goal]]
figure = "nets_rerouted"
max = 130
