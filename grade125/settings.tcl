# Layout settings of the 125 MHz grade over the release's

# Wires as sign-off extracts them, and estimates fitted to its extraction
set signoff_rc 1
source [file join [file dirname [info script]] wire_rc.tcl]

# Clock tree: bank macros ahead of their registers, kept this far inside
# the skew limit of the latest register
set macro_clock_lead 1
set macro_clock_margin 0.15

# Pin timing: the buffer that drives each data and strobe pad, the strobe
# register's cell, and the buffer behind which each pin register's other
# loads go
set pad_drivers {sg13g2_buf_8 sg13g2_sdfrbpq_2 sg13g2_buf_2}

# A delay cell in front of a strobe's pad driver moves its port's window.
# Before route repair, the routed chip with a dlygate4sd2 at ports 1 and 2
# and a buf_1 at port 3 had those strobes 0.27 to 0.46 ns later than the
# centre of their windows at the slow corner (runs/grade125_trial.rst), so
# only port 2 keeps a cell, the shorter buf_1
set strobe_delay {2 sg13g2_buf_1}
