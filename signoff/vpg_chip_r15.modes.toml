# Modes of the 117.5 MHz part from release 1.7, with spi_mosi held low in shift
[[mode]]
name = "func"
sdc = ["constraints/vpg_chip.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vpg_chip.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpg_chip_r15.shift.sdc"]
