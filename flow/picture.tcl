# Picture of the routed chip for the README

source [file dirname [info script]]/settings.tcl
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/lef/sg13g2_io.lef
read_lef $kit_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/$vector_sram.lef
read_lef $sram_dir/lef/$program_sram.lef
read_def $::env(PICTURE_DEF)

# Cells only: wires, the supply grid and the fill cells would cover them
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground {Instances/Physical/Fill cell} Layers/Metal1 Layers/TopMetal1 Layers/TopMetal2 Misc/Instances/Names}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# Islands of the instances to mark, such as the spare cells, drawn as
# placement blockages 15 um wider than the island on each side
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  set block [ord::get_db_block]
  set widen [expr {15 * [$block getDefUnits]}]
  set islands [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $::env(PICTURE_MARK) [$inst getName] -> island]} {
      continue
    }
    set box [$inst getBBox]
    set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $islands $island]} {
      lassign [dict get $islands $island] x1 y1 x2 y2
      set extent [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
    dict set islands $island $extent
  }
  dict for {island extent} $islands {
    lassign $extent x1 y1 x2 y2
    odb::dbObstruction_create $block [[$block getTech] findLayer TopMetal1] [expr {$x1 - $widen}] [expr {$y1 - $widen}] \
      [expr {$x2 + $widen}] [expr {$y2 + $widen}]
  }
  puts "Picture: [dict size $islands] islands marked"
  set options [lmap option $options {expr {$option eq {Layers/TopMetal1 false} ? {Layers/TopMetal1 true} : $option}}]
}
save_image -width $::env(PICTURE_SIZE) {*}$options $::env(PICTURE_PNG)
