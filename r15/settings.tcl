# Layout settings of release 1.5's 117.5 MHz part over the 1.4 base's

source [file join [file dirname [info script]] .. spare settings.tcl]

# The nets that the 1.4 revision tapped are the 1.1 netlist's, which this
# netlist does not have, so no net is kept below Via4
set spare_access_ports {}

# Clock tree of the low-power build without the single-drive buffer. Its
# tree put a buf_1 leaf before seven of bank 3's registers, which sign-off
# reads at 154 ps at typical against the limit of 150 ps; the other leaves
# lie at 145 ps and below.
set clock_tree_options {-max_slew 0.2 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}
