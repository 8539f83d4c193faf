# Metal-only revision: the patch logic mapped onto the base's spare cells,
# then only the changed nets routed, on Metal1 to Metal4, with every other
# wire held as it is

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_route.tcl
source $::env(METAL_PATCH)
source $::env(METAL_PORTS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set report [open $layout_dir/metal_eco.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

source [file dirname [info script]]/metal_ports.tcl
foreach line $flop_notes {
  note $line
}

# Spares whose pins lie under another net's wires on Metal1 or Metal2 are
# taken last: those wires are held, and a pin under them may be out of reach
set pin_boxes [dict create]
set margin [expr {round(0.2 * $dbu)}]
dict for {kind insts} $spares {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set y1 [expr {[$box yMin] - $margin}]
      set y2 [expr {[$box yMax] + $margin}]
      for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
        dict lappend pin_boxes $row [list [expr {[$box xMin] - $margin}] $y1 [expr {[$box xMax] + $margin}] $y2 $inst]
      }
    }
  }
}
set covered [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [string match spare_*_tie_* [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set own [lmap iterm [$net getITerms] {$iterm getInst}]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Metal2}} {
      continue
    }
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
      if {![dict exists $pin_boxes $row]} {
        continue
      }
      foreach box [dict get $pin_boxes $row] {
        lassign $box bx1 by1 bx2 by2 inst
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1 && $inst ni $own} {
          dict set covered [$inst getName] 1
        }
      }
    }
  }
}
note "Spares with a pin under another net's wire: [dict size $covered]"

# Places that pull each patch cell: the base pins of its nets
proc cell_pull {cell mapped} {
  lassign $cell name master connections
  set points {}
  foreach {pin net} $connections {
    if {[dict exists $::input_net $net]} {
      lappend points {*}[lrange [net_points [dict get $::input_net $net]] 0 3]
    } elseif {[dict exists $::output_pins $net]} {
      # the pins that an output takes over pull four times as hard, so that
      # a load enable's multiplexer stays beside its flop
      foreach iterm [dict get $::output_pins $net] {
        lappend points {*}[lrepeat 4 [center [$iterm getInst]]]
      }
    } else {
      foreach other $::patch_cells {
        if {[lindex $other 0] ne $name && [dict exists $mapped [lindex $other 0]] && $net in [lindex $other 2]} {
          lappend points [center [dict get $mapped [lindex $other 0]]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    return ""
  }
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Spares in reach, counted by kind before anything changes (design review M1)
set reach [expr {$metal_spare_reach * $dbu}]
set all_points {}
foreach cell $patch_cells {
  set pull [cell_pull $cell {}]
  if {$pull ne ""} {
    lappend all_points $pull
  }
}
set cx [expr {[tcl::mathop::+ {*}[lmap p $all_points {lindex $p 0}]] / [llength $all_points]}]
set cy [expr {[tcl::mathop::+ {*}[lmap p $all_points {lindex $p 1}]] / [llength $all_points]}]
set needed [dict create]
foreach cell $patch_cells {
  dict incr needed [lindex $cell 1]
}
set short 0
note [format "Spares in reach: within %.0f um of the patch's pins, centred at %.0f %.0f um" $metal_spare_reach \
  [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
dict for {kind count} $needed {
  set free 0
  foreach inst [dict get $spares $kind] {
    lassign [center $inst] x y
    if {[spare_free $inst] && abs($x - $cx) + abs($y - $cy) <= $reach} {
      incr free
    }
  }
  note [format "  %-18s needed %3d, free in reach %3d" $kind $count $free]
  if {$free < $count} {
    incr short
  }
}
if {$short > 0} {
  utl::error FLW 98 "$short kinds have too few spares in reach"
}

# Each patch cell on the nearest free spare of its kind, those with the most
# pins on the base first
set mapped [dict create]
set left $patch_cells
while {[llength $left] > 0} {
  set next {}
  set placed 0
  foreach cell $left {
    set pull [cell_pull $cell $mapped]
    if {$pull eq ""} {
      lappend next $cell
      continue
    }
    lassign $pull x y
    set best ""
    foreach inst [dict get $spares [lindex $cell 1]] {
      if {![spare_free $inst] || $inst in [dict values $mapped]} {
        continue
      }
      lassign [center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {[dict exists $covered [$inst getName]]} {
        set distance [expr {$distance + $metal_covered_penalty * $dbu}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 99 "no free spare [lindex $cell 1] for patch cell [lindex $cell 0]"
    }
    dict set mapped [lindex $cell 0] $best
    incr placed
  }
  if {$placed == 0} {
    utl::error FLW 100 "[llength $next] patch cells meet neither the base nor a placed cell"
  }
  set left $next
}

# Nets whose pins change, and those that they leave
set changed [dict create]
proc mark {net} {
  dict set ::changed [$net getName] $net
}

# Output nets and internal nets of the patch
set patch_net [dict create]
proc patch_net_of {name} {
  if {[dict exists $::input_net $name]} {
    return ""
  }
  if {![dict exists $::patch_net $name]} {
    regsub -all {[^A-Za-z0-9_]} $name _ clean
    set net [odb::dbNet_create $::block "metal_$clean"]
    dict set ::patch_net $name $net
  }
  return [dict get $::patch_net $name]
}

# Connect the spares
foreach cell $patch_cells {
  lassign $cell name master connections
  set inst [dict get $mapped $name]
  $inst setDoNotTouch 0
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      mark [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
    set net [patch_net_of $net_name]
    if {$net eq ""} {
      # nearest copy of the input with no wires above Metal4
      lassign [center $inst] x y
      set best ""
      foreach copy [net_copies [dict get $input_net $net_name]] {
        if {[upper_shapes $copy]} {
          continue
        }
        foreach point [net_points $copy] {
          lassign $point px py
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        utl::error FLW 101 "patch input $net_name: every copy of [[dict get $input_net $net_name] getName] has wires above Metal4"
      }
      set net $best
    }
    $net setDoNotTouch 0
    $iterm connect $net
    mark $net
  }
  puts $report [format "cell %-8s %-16s on %-36s at %9.2f %9.2f" $name $master [$inst getName] \
    [expr {[lindex [center $inst] 0] / $dbu}] [expr {[lindex [center $inst] 1] / $dbu}]]
}

# The loads that the patch outputs take over
dict for {port pins} $output_pins {
  set net [patch_net_of $port]
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      mark [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
  }
  mark $net
}

# Nets above Metal4 are never released
set released {}
dict for {name net} $changed {
  if {[upper_shapes $net]} {
    utl::error FLW 102 "changed net $name has wires above Metal4"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend released $name
}
note "Metal ECO: [llength $patch_cells] patch cells on spares, [dict size $changed] nets changed"

# Route the changed nets alone, every other wire held, on Metal1 to Metal4;
# a held net in the way is routed too, unless it has wires above Metal4
set released [route_below_via4 $released $layout_dir/metal_route_drc.rpt 1]
note "Metal ECO route: [llength $released] nets routed"

# Cells and nets for the records and the frozen table
set listing [open $layout_dir/metal_nets.rpt w]
foreach name [lsort $released] {
  puts $listing $name
}
close $listing
close $report

write_db $layout_dir/7_eco.odb
