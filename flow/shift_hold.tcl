# Hold in scan shift, with the shift constraints, before detailed routing

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
route_nets_on_layers [lmap net [clock_trunk_nets $block] {$net getName}] $clock_trunk_layers

# The reset cone from rst_n to the registers' reset pins takes no delay
# cells: its shift removal misses can't be padded without breaking the one
# clk period that bounds the functional reset path.
set pending [list [core_net_of_port $block rst_n]]
set kept 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  incr kept
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "Shift: $kept nets of the reset cone kept from hold repair"

# The functional repair never sees the scan inputs from the fail pads into
# the first register of each chain
estimate_parasitics -placement
report_figures shift
if {$shift_hold_margin ne ""} {
  repair_timing -hold -hold_margin $shift_hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement

global_route -congestion_report_file $layout_dir/congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
estimate_parasitics -global_routing
report_figures shift

write_db $layout_dir/4_global_route.odb
