# Layout settings of the 125 MHz grade over the release's

# Wires as sign-off extracts them, and estimates fitted to its extraction
set signoff_rc 1
source [file join [file dirname [info script]] wire_rc.tcl]

# Clock tree: bank macros ahead of their registers, kept this far inside
# the skew limit of the latest register
set macro_clock_lead 1
set macro_clock_margin 0.15

# Pin timing: the buffer that drives each data and strobe pad, and the
# strobe register's cell
set pad_drivers {sg13g2_buf_8 sg13g2_sdfrbpq_2}

# A delay cell in front of each strobe's pad driver centres the port's
# window at the slow corner: the routed trial read the setup side 0.16 to
# 0.33 ns short of the hold side, about twice the cell's delay
set strobe_delay {1 sg13g2_dlygate4sd2_1 2 sg13g2_dlygate4sd2_1 3 sg13g2_buf_1}
