# Parasitics of a routed chip as sign-off extracts them, at the typical scale

set ::clock_tree_built 1
set ::env(FLOW_CORNER) typ
source [file dirname [info script]]/setup.tcl
if {!$signoff_rc} {
  utl::error FLW 130 "the typical extraction needs settings with signoff_rc set"
}
extract_signoff_parasitics $::env(EXTRACT_SPEF)
puts "Extract: [file tail $::env(FLOW_DB)] at [lindex $corners 0], scale [signoff_corner_scale [lindex $corners 0]]"
