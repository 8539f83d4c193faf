# vpg_chip 125 MHz grade, scan shift mode, which keeps its 40 ns clock
source [file join [file dirname [info script]] vpg_chip.shift.sdc]
