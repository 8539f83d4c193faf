# Repair on extracted wires at one corner, the slow one unless given, then fill cells

set ::clock_tree_built 1
if {![info exists ::env(FLOW_CORNER)]} {
  set ::env(FLOW_CORNER) slow
}
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# The hold of the vector outputs against their strobes is repaired here,
# with one corner loaded so that the strobes' latencies are right. The data
# wires may now take delay cells; the strobe wires keep theirs. Where a pad
# driver stands, the delay goes in front of it, so that the pad's input
# keeps its sharp edge.
foreach {side port} $side_port {
  foreach name [lrange [port_pin_names $port] 1 end] {
    set net [core_net_of_port $block $name]
    if {[llength $pad_drivers] > 0} {
      set net [[[net_driver $net] findITerm A] getNet]
    }
    $net setDoNotTouch 0
  }
}
lassign [split $signal_layers -] bottom_layer top_layer
set rules $rc_rules
if {$signoff_rc} {
  use_signoff_extraction
  if {$route_repair_scaled} {
    set rules [signoff_rules_at [lindex $corners 0]]
  }
}

# The routed tree's early branches are trimmed before the first pass's repairs
if {$clock_trim_skew > 0 && [file tail $::env(FLOW_DB)] eq "5_route.odb"} {
  source [file dirname [info script]]/clock_trim.tcl
}
repair_routed $routed_hold_margin [list -ext_model_file $rules] \
  [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] $route_repair_setup_margin $route_repair_recover \
  $route_repair_buffering
extract_wires
report_figures route_repair

# A pass before another corner's writes its database without fill
set output $layout_dir/5_repair.odb
if {[info exists ::env(REPAIR_DB)]} {
  set output $::env(REPAIR_DB)
}
if {[info exists ::env(REPAIR_FILL)] && !$::env(REPAIR_FILL)} {
  write_db $output
  exit
}

if {$spare_access_ports ne ""} {
  source [file dirname [info script]]/spare_access.tcl
}

# Cells that a part resizes on the routed chip, by instance and new master
if {![info exists route_eco_sized_cells]} {
  set route_eco_sized_cells {}
}
if {![info exists route_eco_driver_buffers]} {
  set route_eco_driver_buffers {}
}
if {![info exists route_eco_input_pad_buffers]} {
  set route_eco_input_pad_buffers {}
}
if {[llength $route_eco_pad_drivers] > 0 || [llength $route_eco_buffered_pins] > 0 || [llength $route_eco_sized_cells] > 0
    || [llength $route_eco_driver_buffers] > 0 || [llength $route_eco_input_pad_buffers] > 0} {
  source [file dirname [info script]]/route_eco.tcl
}

# Fill cells, decap first where the settings list them
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $layout_dir/5_repair_drc.rpt

write_db $output
