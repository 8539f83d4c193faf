# Layout settings of the 125 MHz part over the grade's

source [file join [file dirname [info script]] .. .. grade125 settings.tcl]

# The sync logic's paths from the port buffers across the core kept chains
# of the smallest buffers and missed by up to 0.28 ns routed, where the
# repairs had stopped because each further step cost more area than its
# slack was worth. The core has room (45% of the cell area free at the tree
# stage), so area is priced lower against period.
set repair_area_per_period 20
