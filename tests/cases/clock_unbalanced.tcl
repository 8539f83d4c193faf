# A bad input for the clock check: the routed chip with one register of the
# BIST engine clocked through a chain of delay cells, about 2 ns late at the
# slow corner. The clock check must fail on the database that this writes.
# The delay cells are placed and their nets routed, with every other cell
# left where it is, so that an extraction that refuses overlapping metal (the
# grade's, which is sign-off's) reads this database as it reads the chip.

set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

set register [lindex [lsort [get_cells -filter "is_sequential == true" {u_core.u_mbist.*}]] 0]
if {$register eq ""} {
  utl::error FLW 90 "no BIST register to delay"
}
set clock_pin [get_pins -of_objects $register -filter "name == CLK"]

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
for {set stage 0} {$stage < 6} {incr stage} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clock_pin \
    -buffer_name unbalanced_delay -net_name unbalanced_clock
}

# Only the delay cells move into legal sites
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Their nets, and the clock net that they were cut from, are routed again
set nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

puts "Unbalanced: [get_full_name $clock_pin] behind 6 delay cells, [dict size $nets] nets routed again"
write_db $::env(BAD_DB)
