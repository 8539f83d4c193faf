# Sizing and buffering on the routed chip, on the last repair pass. The
# repairs before it load the func constraints and the flow's extraction, so
# an output that only the shift mode times, or a pin that sign-off's
# extraction finds a little slower, is left to this step. The changed cells
# are placed with every other cell locked, and only their nets are routed
# again, every other wire held (flow/eco_route.tcl).

source [file dirname [info script]]/eco_route.tcl

set eco_cells {}

# The buffers between an output pad and its register, by port, and their
# new size
foreach {port master} $route_eco_pad_drivers {
  set driver [net_driver [core_net_of_port $block $port]]
  if {$driver eq ""} {
    utl::error FLW 150 "no cell drives the $port pad"
  }
  while {$driver ne "" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    set old [[$driver getMaster] getName]
    if {$old ne $master} {
      replace_cell [$driver getName] $master
      lappend eco_cells $driver
      puts "Route ECO: $port pad buffer [$driver getName] from $old to $master"
    }
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
}

# Cells that take another size, by instance
foreach {name master} $route_eco_sized_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 152 "no cell $name"
  }
  set old [[$inst getMaster] getName]
  replace_cell $name $master
  lappend eco_cells $inst
  puts "Route ECO: $name from $old to $master"
}

# Cells whose output net takes a buffer placed at the cell, for a weak
# driver in front of a long wire that has no larger size
if {![info exists route_eco_driver_buffers]} {
  set route_eco_driver_buffers {}
}
foreach {name master} $route_eco_driver_buffers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 153 "no cell $name"
  }
  set driven ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set driven [$term getNet]
    }
  }
  set loads [lmap term [$driven getITerms] {expr {[$term isInputSignal] ? \
    [string cat [[$term getInst] getName] / [[$term getMTerm] getName]] : [continue]}}]
  set dbu [$block getDefUnits]
  lassign [$inst getLocation] x y
  set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name route_eco -net_name route_eco]
  lappend eco_cells [$block findInst [get_full_name $cell]]
  puts "Route ECO: $name drives [llength $loads] loads behind [get_full_name $cell] ($master)"
}

# Input pads whose core net takes a buffer at the pad's core-side pin, for a
# pad whose own output drives a wire across the core
if {![info exists route_eco_input_pad_buffers]} {
  set route_eco_input_pad_buffers {}
}
foreach {port master} $route_eco_input_pad_buffers {
  set net [core_net_of_port $block $port]
  set pad [pad_of_port $block $port]
  set out ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getInst] eq $pad} {
      set out $term
    } elseif {[$term isInputSignal]} {
      lappend loads [string cat [[$term getInst] getName] / [[$term getMTerm] getName]]
    }
  }
  if {$out eq "" || [llength $loads] == 0} {
    utl::error FLW 154 "the $port pad drives no core loads"
  }
  set dbu [$block getDefUnits]
  set box [$out getBBox]
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double([$box yCenter]) / $dbu}]
  set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location [list $x $y] \
    -buffer_name route_eco -net_name route_eco]
  lappend eco_cells [$block findInst [get_full_name $cell]]
  puts "Route ECO: $port pad drives [llength $loads] loads behind [get_full_name $cell] ($master)"
}

# Input pins that take a buffer of their own, placed at the pin's cell
foreach {pin master} $route_eco_buffered_pins {
  set pins [get_pins $pin]
  if {[llength $pins] != 1} {
    utl::error FLW 151 "no single pin $pin"
  }
  set inst [$block findInst [get_full_name [get_property $pins instance]]]
  set dbu [$block getDefUnits]
  lassign [$inst getLocation] x y
  set cell [insert_buffer -buffer_cell $master -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name route_eco -net_name route_eco]
  lappend eco_cells [$block findInst [get_full_name $cell]]
  puts "Route ECO: $pin behind [get_full_name $cell] ($master)"
}

if {[llength $eco_cells] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $eco_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set free_halo 0
  route_held $eco_cells $layout_dir/route_eco_drc.rpt
  extract_wires
  report_figures route_eco
}
