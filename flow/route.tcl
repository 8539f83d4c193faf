# Detailed routing on Metal1 to Metal5

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $layout_dir/5_route_drc.rpt -verbose 1

set violations 0
if {[file exists $layout_dir/5_route_drc.rpt]} {
  set drc [open $layout_dir/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
puts "Route: $violations violations after detailed routing"

write_db $layout_dir/5_route.odb
