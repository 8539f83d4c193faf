# Die, rows, tracks, pad ring, macros, scan flops and power grid

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Area of the netlist
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set logic_area [expr {$logic_area + $area}]
  }
}

# The outline is a fixed setting. The side that the starting utilization
# would give this netlist is reported beside it, and the fixed core must hold
# the macro stack and leave the pad ring its depth inside the die.
set vector_master [[ord::get_db] findMaster $vector_sram]
set program_master [[ord::get_db] findMaster $program_sram]
set bank_width [expr {[$vector_master getWidth] / double($dbu)}]
set bank_height [expr {[$vector_master getHeight] / double($dbu)}]
set program_width [expr {[$program_master getWidth] / double($dbu)}]
set program_height [expr {[$program_master getHeight] / double($dbu)}]
set stack_width [expr {2 * $bank_width + $bank_column_gap + 2 * $macro_halo}]
set side_from_area [expr {sqrt(($logic_area + $macro_area) / $core_utilization)}]
set side_step $core_side_step
set ring_depth [expr {$core_to_pad + $pad_height + $bondpad_size + $seal_ring_offset}]
set core_x0 [expr {($die_side - $core_side) / 2.0}]
if {$core_side < $stack_width} {
  utl::error FLW 3 [format "fixed core of %.2f um is narrower than the macro stack of %.2f um" $core_side $stack_width]
}
if {$core_x0 < $ring_depth} {
  utl::error FLW 4 [format "fixed die leaves %.2f um for the pad ring, which needs %.2f um" $core_x0 $ring_depth]
}
if {abs($core_x0 / $side_step - round($core_x0 / $side_step)) > 1e-6 || abs($core_side / $side_step - round($core_side / $side_step)) > 1e-6} {
  utl::error FLW 5 [format "core edge %.2f um or side %.2f um is off the %.2f um grid of sites and rows" $core_x0 $core_side $side_step]
}
puts [format "Floorplan: logic %.0f um2, macros %.0f um2, side at %.0f%% would be %.1f um, stack %.1f um" \
  $logic_area $macro_area [expr {100 * $core_utilization}] $side_from_area $stack_width]
puts [format "Floorplan: core %.2f um, die %.2f um, utilization %.1f%%" \
  $core_side $die_side [expr {100 * ($logic_area + $macro_area) / ($core_side * $core_side)}]]
set core_x1 [expr {$core_x0 + $core_side}]
initialize_floorplan -site $site -die_area "0 0 $die_side $die_side" \
  -core_area "$core_x0 $core_x0 $core_x1 $core_x1"

# Tracks; Metal1 to Metal5 on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Supply nets of cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

source [file dirname [info script]]/pads.tcl
source [file dirname [info script]]/macros.tcl

# Rows stay out of the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file dirname [info script]]/scan_swap.tcl
if {$clock_gate_merge} {
  source [file dirname [info script]]/gate_merge.tcl
}
if {[llength $spare_sites] > 0 || [llength $spare_grid_cells] > 0} {
  source [file dirname [info script]]/spares.tcl
}
source [file dirname [info script]]/pdn.tcl

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
