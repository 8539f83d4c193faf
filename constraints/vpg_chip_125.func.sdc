# vpg_chip 125 MHz grade, functional mode
set core_period 8.000
source [file join [file dirname [info script]] vpg_chip.func.sdc]
