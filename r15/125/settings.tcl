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
# many behind an inv_1. The tree left the latest sinks, meeting registers
# of the search at 2.858 to 2.869 ns against the port pin registers'
# 2.246 ns (skew 0.624 ns, limit 0.6 ns), behind two clock gates of six
# registers each. Below one gate a chain of four levels of inv_1 and inv_2
# cells takes the next sizes, which brought its latest register from 2.868
# to 2.699 ns; below the other, larger cells after the gate loaded its
# output and came out 0.021 ns later, so the buf_2 in front of that gate
# takes the next size instead, which gained 0.006 ns. The registers have
# over 0.9 ns of setup slack on every path into and out of them. The
# earliest sinks, port 2's data pin registers 6 to 10 at 2.246 to 2.259 ns
# (the port's others at 2.274 to 2.331 ns), hang from one buf_8 behind
# their clock gate, which takes the size of buf_2: their data then leaves
# later against the strobe, on the side of the window that is smaller at
# that port (hold 0.185 to 0.207 ns at slow against setup 0.58 to 0.61 ns).
set route_eco_driver_buffers {_050347_ sg13g2_buf_8 _056375_ sg13g2_buf_8}
set route_eco_sized_cells {rebuffer14113 sg13g2_inv_4 clkbuf_leaf_45__000677_ sg13g2_buf_4
  clkbuf_2_0__f__001190_ sg13g2_buf_2
  clkbuf_0__002241_ sg13g2_inv_4 clkbuf_2_0_0__002241_ sg13g2_inv_4 clkbuf_3_0__f__002241_ sg13g2_inv_2
  clkbuf_3_1__f__002241_ sg13g2_inv_4 clkbuf_3_2__f__002241_ sg13g2_inv_4 clkbuf_leaf_0__002241_ sg13g2_inv_4
  clkbuf_leaf_1__002241_ sg13g2_inv_2 clkbuf_leaf_2__002241_ sg13g2_inv_2}
