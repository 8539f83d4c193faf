# Trial routing of the ECO with other wires held (FLOW_ECO_HOLD; see
# runs/eco_held_route.rst). Each signal net that keeps its wires, and has none
# within free_halo of a cell placed in the round, becomes a special net for
# the duration, its shapes copied into special wires, so that the global and
# detailed routers take them as fixed. The nets' own wires are detached
# meanwhile and attached again afterwards, unchanged. free_halo, in database
# units, is set by the caller; at 0 every such net is held.

# Copies one wire's shapes into a special wire of its net
proc copy_wire_to_special {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      # A via shape's box is the via's box moved to its origin
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
}

# Boxes of the placed cells by row, each widened by halo database units, to
# find wires that cross them
proc cell_rows {cells {halo 0}} {
  set rows [dict create]
  foreach inst $cells {
    set b [$inst getBBox]
    set box [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] \
      [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
    lassign $box x1 y1 x2 y2
    for {set row [expr {$y1 / $::row_height}]} {$row <= $y2 / $::row_height} {incr row} {
      dict lappend rows $row $box
    }
  }
  return $rows
}

# Whether a wire has a shape over one of the boxes in rows: on the layer
# given or by a via whose bottom is that layer, or with no layer given on any
proc wire_over {wire rows layer} {
  if {[dict size $rows] == 0} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {$layer eq ""} {
    } elseif {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] ne $layer} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne $layer} {
      continue
    }
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    for {set row [expr {$y1 / $::row_height}]} {$row <= $y2 / $::row_height} {incr row} {
      if {![dict exists $rows $row]} {
        continue
      }
      foreach box [dict get $rows $row] {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Holds every routed signal net except those named and those with wires on
# the cells' layer over a cell that this round placed, whose wires are
# destroyed to be routed again; returns the held nets and their detached
# wires
proc hold_wires {route_names placed} {
  global free_halo
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $route_names {
    dict set free $name 1
  }
  set rows [cell_rows $placed]
  set free_rows [expr {$free_halo > 0 ? [cell_rows $placed $free_halo] : {}}]
  set held {}
  set crossing 0
  set near 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $free [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {[wire_over $wire $rows $::cell_layer]} {
      odb::dbWire_destroy $wire
      incr crossing
      continue
    }
    if {[wire_over $wire $free_rows ""]} {
      incr near
      continue
    }
    copy_wire_to_special $net $wire
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  puts "ECO route: $crossing nets crossed the placed cells and are routed again, $near near them are free to make way"
  return $held
}

# Gives each held net its own wire back and ends its special wires
proc release_wires {held} {
  foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

# Nets of signal type whose wires are missing: those that the ECO cleared
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The router's violations: the held nets that they name, and the count
proc read_violations {drc_report held} {
  set names [dict create]
  foreach {net wire} $held {
    dict set names [$net getName] 1
  }
  set found {}
  set count 0
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      incr count
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $names $name] && $name ni $found} {
          lappend found $name
        }
      }
    }
  }
  close $report
  return [list $found $count]
}

# Routes the cleared nets alone, and those that cross the cells placed in
# this round, with antenna repair on their global routes (by jumpers alone,
# with no diode cells, where diodes is 0). Passes that stop
# after route_trial_iterations iterations find the held nets that the route's
# violations name; these are routed too, with all the round's nets, in the
# next pass. Once a pass names none, or after route_passes passes, every wire
# is released and the detailed router ends the route from there: it keeps
# sound wires and moves others only where the violations left need room.
# Antenna violations on the detailed wires are then bridged and routed again.
set route_passes 3
set route_trial_iterations 12
proc route_held {placed drc_report {diodes 1}} {
  global bottom_layer top_layer antenna_diode antenna_margin
  global route_passes route_trial_iterations
  set block [ord::get_db_block]
  set route_names [unrouted_nets]
  for {set pass 1} {$pass <= $route_passes} {incr pass} {
    foreach name $route_names {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set held [hold_wires $route_names $placed]
    set route_names [unrouted_nets]
    puts "ECO route: pass $pass, [llength $route_names] nets routed, [expr {[llength $held] / 2}] held"
    global_route -allow_congestion
    if {$diodes} {
      repair_antennas $antenna_diode -ratio_margin $antenna_margin
    } else {
      repair_antennas $antenna_diode -ratio_margin $antenna_margin -jumper_only
    }
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -droute_end_iter $route_trial_iterations -output_drc $drc_report -verbose 1
    lassign [read_violations $drc_report $held] conflicts violations
    release_wires $held
    puts "ECO route: pass $pass left $violations violations, on [llength $conflicts] held nets"
    if {[llength $conflicts] == 0} {
      break
    }
    lappend route_names {*}$conflicts
  }
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1
  repair_antennas $antenna_diode -ratio_margin $antenna_margin -jumper_only
  if {[llength [unrouted_nets]] > 0} {
    puts "ECO route: [llength [unrouted_nets]] nets bridged against antennas"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $drc_report -verbose 1
  }
  return $route_names
}

# Cells' own layer and row height, in database units
set cell_layer Metal1
set row_height [[lindex [[ord::get_db_block] getRows] 0] getSite]
set row_height [$row_height getHeight]
