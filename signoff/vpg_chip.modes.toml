# Modes of releases 1.0 and 1.1, one constraint file each
[[mode]]
name = "func"
sdc = ["constraints/vpg_chip.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vpg_chip.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpg_chip.shift.sdc"]
