# Worst slack of every endpoint of the routed chip at one corner and one mode

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  utl::error FLW 122 "load one corner (FLOW_CORNER), as sign-off does"
}

# Extraction: the flow's (FLOW_RC flow) or sign-off's (FLOW_RC signoff)
switch -- $::env(FLOW_RC) {
  flow {
    extract_parasitics -for_timing -ext_model_file $rc_rules
  }
  signoff {
    source [file dirname [info script]]/signoff_rc.tcl
    extract_signoff_parasitics
  }
  default {
    utl::error FLW 123 "FLOW_RC is flow or signoff, not $::env(FLOW_RC)"
  }
}

# Drivers without parasitics, listed beside the slacks
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set listing [open $::env(SLACK_FILE).unannotated w]
puts $listing $annotation
close $listing
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  utl::error FLW 124 "cannot read report_parasitic_annotation: $annotation"
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# Setup at the slow and typical corners, hold at the fast one
set side [expr {[string match fast* $corner] ? "min" : "max"}]
set output [open $::env(SLACK_FILE) w]
puts $output [join [list corner $corner $side $::env(FLOW_RC) [file tail $::env(FLOW_DB)]] \t]
puts $output [join [list unannotated $unannotated [expr {[info exists partial] ? $partial : "?"}]] \t]
set count 0
foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
  puts $output [join [list slack $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
    [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
  incr count
}
puts $output [join [list end $count] \t]
close $output
puts "Endpoints: $corner $side $::env(FLOW_RC) $count, $unannotated drivers unannotated"

# One path in full, where SLACK_PATH names its start and end pins
if {[info exists ::env(SLACK_PATH)]} {
  lassign $::env(SLACK_PATH) from to
  report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > [file rootname $::env(SLACK_FILE)].path.rpt
}
