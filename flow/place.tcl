# Global placement, scan stitching, repair and detailed placement

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

source [file dirname [info script]]/place_anchors.tcl

# First placement, then chains by location, then placement again with them
global_placement -density $place_density -pad_left 1 -pad_right 1
source [file dirname [info script]]/scan_stitch.tcl
global_placement -incremental -density $place_density -pad_left 1 -pad_right 1

# The anchored cells are legalized with the rest
foreach inst $anchors {
  $inst setPlacementStatus PLACED
}

# Electrical repair, scan_en's buffer tree among it
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

write_db $layout_dir/2_place.odb
write_def $layout_dir/2_place.def
write_verilog $layout_dir/2_place.v
