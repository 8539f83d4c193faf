# Layout settings of release 1.5's 117.5 MHz part over the 1.4 base's

source [file join [file dirname [info script]] .. spare settings.tcl]

# The nets that the 1.4 revision tapped are the 1.1 netlist's, which this
# netlist does not have, so no net is kept below Via4
set spare_access_ports {}

# The routed tree left one leaf buffer of bank 3 with edges of 0.245 ns at
# the slow corner, which sign-off reads as 154 ps at typical against its
# limit of 150 ps. Typical edges run at about 0.63 of slow ones on these
# leaves, so 0.23 ns keeps them under 145 ps.
set clock_leaf_slew 0.23
