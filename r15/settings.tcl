# Layout settings of release 1.5's 117.5 MHz part over the 1.4 base's

source [file join [file dirname [info script]] .. spare settings.tcl]

# The nets that the 1.4 revision tapped are the 1.1 netlist's, which this
# netlist does not have, so no net is kept below Via4
set spare_access_ports {}
