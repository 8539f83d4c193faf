# Layout settings of the 125 MHz part over the grade's

source [file join [file dirname [info script]] .. .. grade125 settings.tcl]

# The sync logic's paths from the port buffers across the core kept chains
# of the smallest buffers and missed by up to 0.28 ns routed, where the
# repairs had stopped because each further step cost more area than its
# slack was worth. The core has room (45% of the cell area free at the tree
# stage), so area is priced lower against period.
set repair_area_per_period 20

# Route ECO: the search's advance reached port 3's buffer 0.193 ns late
# through an o21ai_1 and an a22oi_1 that each drove a wire across the core
# over more than a nanosecond, and a pass count register took 0.078 ns too
# many behind an inv_1
set route_eco_driver_buffers {_050347_ sg13g2_buf_8 _056375_ sg13g2_buf_8}
set route_eco_sized_cells {rebuffer14113 sg13g2_inv_4}
