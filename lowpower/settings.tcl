# Layout settings of the low-power build over the release's

# Wires as sign-off extracts them, with the estimates fitted to its extraction
set signoff_rc 1
source [file join [file dirname [info script]] .. grade125 wire_rc.tcl]

# One inferred clock gate per enable, with its own subtree
set clock_gate_merge 1

# Clock edges of 0.2 ns at the registers, far inside the slow corner's
# limit of 2.5 ns less the slew margin. The builder's own aim gave edges of
# 85 ps from 17 levels of inverters of size 4 to 16 in the always-toggling
# part; 0.3 ns moved the tree 0.5 ns later and past the skew limit in shift.
set clock_tree_options {-max_slew 0.2}

# Pin timing as in the 125 MHz grade: a strong buffer drives each data and
# strobe pad, the strobe register is a double-drive cell, and each pin
# register's other loads sit behind a buffer
set pad_drivers {sg13g2_buf_8 sg13g2_sdfrbpq_2 sg13g2_buf_2}
set strobe_delay {}

# Bank macros ahead of their capture registers, as in the 125 MHz grade
set macro_clock_lead 1
set macro_clock_margin 0.15

# Setup kept in hand over the release's sign-off slack, and what lies beyond
# it given to smaller cells
set setup_margin 0.25
set power_recovery 100

# Route repair extracts at the capacitance scale of its corner
set route_repair_scaled 1
