# Window of each vector port against its strobe at the pins, and the strobe bound

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set corner [lindex $corners 0]

extract_wires

proc worst_path {name delay} {
  return [lindex [find_timing_paths -to [get_ports $name] -path_delay $delay] 0]
}

set lines [list "Port windows at $corner, [file tail $::env(FLOW_DB)], extracted wires" \
  "Setup and hold of the data pins against their strobe, and the strobe's bound against clk (ns)" "" \
  [format "%-5s %8s %-15s %8s %-15s %8s %8s" port setup "setup bit" hold "hold bit" window strobe]]
set bit_lines [list "" "Setup and hold of each data pin (ns)"]
foreach {side port} $side_port {
  set setup 1e9
  set hold 1e9
  set bits "port $port:"
  foreach name [lrange [port_pin_names $port] 1 end] {
    set slack [get_property [worst_path $name max] slack]
    set bit_setup $slack
    if {$slack < $setup} {
      set setup $slack
      set setup_bit $name
    }
    set slack [get_property [worst_path $name min] slack]
    if {$slack < $hold} {
      set hold $slack
      set hold_bit $name
    }
    append bits [format " %s %.3f/%.3f" [regsub {^.*\[} $name {[}] $bit_setup $slack]
  }
  lappend bit_lines $bits
  set strobe [get_property [worst_path port${port}_strobe max] slack]
  lappend lines [format "%-5d %8.3f %-15s %8.3f %-15s %8.3f %8.3f" $port $setup $setup_bit $hold $hold_bit \
    [expr {min($setup, $hold)}] $strobe]
}

set lines [concat $lines $bit_lines]
set report [open $layout_dir/port_window_$::env(FLOW_CORNER).rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
