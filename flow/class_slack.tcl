# Worst setup slack of each path class that the grade's trial tracks, on a
# routed database at one corner (FLOW_CORNER), with extracted wires

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
if {[llength $corners] != 1} {
  utl::error FLW 140 "load one corner (FLOW_CORNER)"
}
extract_wires

set classes {
  "bank read into capture_q"          {u_core.g_bank*capture_q*/D}
  "bank BIST compare registers"       {u_core.g_bank*nibble_mismatch*/D}
  "program memory BIST compare"       {u_core.g_port*nibble_mismatch*/D}
  "SPI read mux into response_q"      {*response_q*/D}
  "sync release into the port gates"  {u_core.g_port_gate*/GATE}
  "fail-stop stage, data"             {*fail_stop_q*/D}
  "fail-stop stage, recovery"         {*fail_stop_q*/RESET_B}
}

set lines [list "Worst setup slack by class at $corner, [file tail $::env(FLOW_DB)], extracted wires (ns)" ""]
foreach {label pattern} $classes {
  set pins [get_pins -hierarchical $pattern]
  if {[llength $pins] == 0} {
    utl::error FLW 141 "no pins match $pattern"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    utl::error FLW 142 "no timed path ends at $pattern"
  }
  lappend lines [format "%-34s %8.3f  %s" $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

set report [open $layout_dir/class_slack_$::env(FLOW_CORNER).rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
