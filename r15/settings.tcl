# Layout settings of release 1.5's 117.5 MHz part over the 1.4 base's

source [file join [file dirname [info script]] .. spare settings.tcl]

# The nets that the 1.4 revision tapped are the 1.1 netlist's, which this
# netlist does not have, so no net is kept below Via4
set spare_access_ports {}

# The low-power tree left buf_1 leaves before seven registers of banks 1 and
# 3 whose edges came out slowest on the tree stage's estimate, 0.198 ns for
# bank 3. Routed, that leaf read 0.245 ns at the slow corner and 154 ps at
# typical, against sign-off's 150 ps, while leaves up to 0.186 ns routed
# under 140 ps, so leaves over 0.19 ns take the next size.
set clock_leaf_slew 0.19
