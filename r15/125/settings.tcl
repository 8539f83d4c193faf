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
# over more than a nanosecond. (A pass count register also took 0.078 ns
# too many behind an inv_1 that the repairs had added, rebuffer14113, which
# took an inv_4; with the skew trim below the repairs name their cells
# anew, so that cell is no longer listed.)
set route_eco_driver_buffers {_050347_ sg13g2_buf_8 _056375_ sg13g2_buf_8}

# Skew trim. The tree left the meeting registers of the sync search, behind
# their clock gates, as the latest sinks at 2.869 ns and the port pin
# registers as the earliest at 2.246 ns, 0.624 ns of skew at the slow
# corner against the clock check's 0.6 ns. The 117.5 MHz part's trim
# settings serve: 0.55 ns of the latest sink, trim cells kept within 40 um
# of their drivers, and 10 um of room around each trim point.
set clock_trim_skew 0.55
set clock_trim_max_move 40
set clock_trim_room 10
