# Final checks, then the database, DEF and netlist of the routed chip

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

check_placement -verbose
check_antennas
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog -remove_cells $fill_cells $layout_dir/6_final.v
