# Global route, hold repair on routed wire estimates, antenna repair

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
route_nets_on_layers [lmap net [clock_trunk_nets $block] {$net getName}] $clock_trunk_layers

# Overflow stops the stage: detailed routing starts only from a clean global route
global_route -congestion_report_file $layout_dir/congestion.rpt
estimate_parasitics -global_routing
report_figures global_route

# Setup on routed wire lengths where the settings ask for it: detours
# round crowded regions can cost the long nets more than placement showed.
# Hold again on routed wire lengths. Slow delay cells on long wires can
# break the slew limit at the SRAM inputs, so slew is repaired in between.
global_route -start_incremental
if {$global_route_setup_repair} {
  if {$global_route_setup_margin > 0} {
    repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp -setup_margin $global_route_setup_margin
  } else {
    repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp
  }
}
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Diodes where a gate would collect too much charge
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_figures global_route
report_design_area

write_db $layout_dir/4_global_route.odb
