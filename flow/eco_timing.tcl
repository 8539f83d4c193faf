# Timing round of the ECO: vector windows and the port 3 strobe bound

# Cells from each data register to its pad by port, register side first.
# The last is a strong buffer: a sharp edge at the pad's input shortens the
# pad and its derates, which widens the window on both sides.
# Found on routed trials of this script: setup and hold nearest equal in port_window.tcl, slow corner
set window_cells {
  0 {sg13g2_dlygate4sd2_1 sg13g2_buf_8}
  1 {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_buf_8}
  2 {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8}
  3 {sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_8}
}

# Strobe registers and their new size, for the bound that each strobe
# leaves its pin within the cycle that launched it
set strobe_cells {3 sg13g2_sdfrbpq_2}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set timing_changes {}

# Cells between a data register and its pad, register side first
proc window_chain {block name} {
  set chain {}
  set inst [net_driver [core_net_of_port $block $name]]
  while {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    set chain [linsert $chain 0 $inst]
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  return $chain
}

# Strobe drive. The port 3 register drives its pad, a scan input and its own
# toggle logic about 0.5 mm away, and at size 1 its edge reaches the pad in
# about 1.1 ns at the slow corner, which slows the pad.
foreach {port cell} $strobe_cells {
  set register [pin_register $block port${port}_strobe]
  set old_cell [[$register getMaster] getName]
  if {$old_cell ne $cell} {
    replace_cell [$register getName] $cell
    lappend timing_changes [list resized [$register getName] "$old_cell to $cell" "port$port strobe bound"]
  }
}

# Vector windows. Every data bit of a port ends up behind the port's own
# chain. Route repair of 1.0 left hold cells on some bits of port 3, and
# those become the chain's first cells, resized where needed, so that the
# bits of one port stay alike. Repair steps take out cells that were put in
# by hand unless they are dont_touch, so every cell of a chain is marked.
foreach {port cells} $window_cells {
  foreach name [lrange [port_pin_names $port] 1 end] {
    set chain [window_chain $block $name]
    if {[llength $chain] > [llength $cells]} {
      utl::error FLW 80 "$name passes [llength $chain] cells on its way to the pad, more than the [llength $cells] of port $port"
    }

    foreach inst $chain cell [lrange $cells 0 [llength $chain]-1] {
      set old_cell [[$inst getMaster] getName]
      if {$old_cell ne $cell} {
        replace_cell [$inst getName] $cell
        lappend timing_changes [list resized [$inst getName] "$old_cell to $cell" "port$port window, $name"]
      }
      $inst setDoNotTouch 1
    }

    # New cells start at the register and are placed by the ECO stage
    lassign [[pin_register $block $name] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set pad_pin [get_pins [[pad_of_port $block $name] getName]/c2p]
    foreach cell [lrange $cells [llength $chain] end] {
      set inst [insert_buffer -buffer_cell $cell -load_pins $pad_pin -location $location \
        -buffer_name port${port}_window -net_name port${port}_window]
      set inst [$block findInst [get_full_name $inst]]
      $inst setDoNotTouch 1
      lappend timing_changes [list added [$inst getName] $cell "port$port window, $name"]
    }
  }
}

# Cells of the round, for the frozen check's exceptions
set timing_report [open $layout_dir/eco_timing.rpt w]
puts $timing_report [format "%-8s %-60s %-42s %s" change cell master reason]
foreach change $timing_changes {
  puts $timing_report [format "%-8s %-60s %-42s %s" {*}$change]
}
close $timing_report
puts "ECO timing: [llength $timing_changes] cells added or resized, listed in $layout_dir/eco_timing.rpt"
