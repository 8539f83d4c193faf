# Bank macros' clock against their capture and BIST compare registers, with the read slack and the
# macros' input setup, at one corner (FLOW_CORNER) on a routed database

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
if {[llength $corners] != 1} {
  utl::error FLW 130 "load one corner (FLOW_CORNER)"
}
extract_wires

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc worst_setup {pins} {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set report [open $::env(BANK_REPORT) w]
puts $report "Bank macros at [lindex $corners 0], [file tail $::env(FLOW_DB)], [get_property [get_clocks clk] period] ns (ns)"
puts $report [format "%-5s %8s %17s %17s %9s %9s %9s" bank macro capture compare read compare inputs]
foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $vector_sram ? [string map {\\ {}} [$inst getName]] : [continue]}}]] {
  regexp -nocase $bank_pattern $inst -> bank
  set prefix [string map {u_sram.u_macro {}} $inst]
  set capture [get_pins ${prefix}capture_q*/CLK]
  set compare [get_pins ${prefix}u_sram.nibble_mismatch*/CLK]
  set capture_times [lsort -real [lmap pin $capture {arrival $pin}]]
  set compare_times [lsort -real [lmap pin $compare {arrival $pin}]]
  set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input && name !~ A_CLK && name !~ A_BIST_CLK"]
  puts $report [format "%-5s %8.3f %8.3f-%-8.3f %8.3f-%-8.3f %9.3f %9.3f %9.3f" $bank [arrival [get_pins $inst/A_CLK]] \
    [lindex $capture_times 0] [lindex $capture_times end] [lindex $compare_times 0] [lindex $compare_times end] \
    [worst_setup [get_pins ${prefix}capture_q*/D]] [worst_setup [get_pins ${prefix}u_sram.nibble_mismatch*/D]] \
    [worst_setup $inputs]]
}
close $report
