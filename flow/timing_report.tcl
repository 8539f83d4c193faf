# Timing of the routed chip at one corner, on extracted wires

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set corner [lindex $corners 0]

extract_wires $layout_dir/6_final_$::env(FLOW_CORNER).spef

set report [open $layout_dir/timing_$::env(FLOW_CORNER).rpt w]
utl::redirectStringBegin
report_figures final
report_clock_latency -clock clk
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [utl::redirectStringEnd]
puts $report $text
close $report
puts $text
