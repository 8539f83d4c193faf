# Spare cell islands for metal-only revisions

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Always-on clock, reset and scan enable of the register file's sticky bits
set anchor [$block findInst $spare_clock_anchor]
if {$anchor eq "NULL"} {
  utl::error FLW 80 "no register $spare_clock_anchor for the spare flops' clock and reset"
}
set spare_clock [[$anchor findITerm CLK] getNet]
set spare_reset [[$anchor findITerm RESET_B] getNet]
set spare_scan_enable [core_net_of_port $block scan_en]

# Row segments that hold a span of sites, nearest row first
proc island_origin {x y width} {
  global block dbu site_width
  set step [expr {round($site_width * $dbu)}]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend candidates [list [expr {abs($middle - $y)}] $row]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set x0 [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / double($step)) * $step}]
    set x0 [expr {max($x0, [$box xMin])}]
    set x0 [expr {min($x0, [$box xMin] + ([$box xMax] - [$box xMin] - $width) / $step * $step)}]
    if {abs($x0 + $width / 2.0 - $x) > $::spare_pitch * $dbu / 4.0 || abs([lindex $candidate 0]) > $::spare_pitch * $dbu / 4.0} {
      continue
    }
    set clear 1
    foreach other $::spare_boxes {
      lassign $other left bottom right top
      if {$left < $x0 + $width && $right > $x0 && $bottom < [$box yMax] && $top > [$box yMin]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend ::spare_boxes [list $x0 [$box yMin] [expr {$x0 + $width}] [$box yMax]]
      return [list $x0 [$box yMin] [$row getOrient]]
    }
  }
  return ""
}

# One island: tie cells, then gates, then flops, in one row, with free sites
# after each spare so that a revision reaches every pin. Inputs go to the
# island's own tie-low cells, at most eight to a cell. Flops of a
# clocked island take the always-on clock, the reset and the scan enable.
proc spare_island {name x y cells clocked} {
  global db block dbu spare_clock spare_reset spare_scan_enable spare_report
  set masters {}
  set inputs 0
  foreach {cell count} $cells {
    set master [$db findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
      lappend masters $master
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$clocked && [$mterm getName] in {CLK RESET_B SCE SCD}} {
          continue
        }
        incr inputs
      }
    }
  }
  set tie_master [$db findMaster sg13g2_tielo]
  set ties [expr {($inputs + 7) / 8}]
  set gap [expr {round($::spare_gap_sites * $::site_width * $dbu)}]
  set width [expr {$ties * [$tie_master getWidth] + $gap * [llength $masters]}]
  foreach master $masters {
    set width [expr {$width + [$master getWidth]}]
  }
  set origin [island_origin [expr {$x * $dbu}] [expr {$y * $dbu}] $width]
  if {$origin eq ""} {
    return 0
  }
  lassign $origin x0 y0 orient

  set place_x $x0
  set tie_nets {}
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_master "${name}_tielo_$index"]
    set net [odb::dbNet_create $block "${name}_tie_$index"]
    [$tie findITerm L_LO] connect $net
    $tie setOrient $orient
    $tie setLocation $place_x $y0
    $tie setPlacementStatus FIRM
    $tie setDoNotTouch 1
    lappend tie_nets $net
    puts $spare_report [format "%-36s %-18s %9.2f %9.2f" [$tie getName] sg13g2_tielo \
      [expr {$place_x / double($dbu)}] [expr {$y0 / double($dbu)}]]
    set place_x [expr {$place_x + [$tie_master getWidth]}]
  }

  set tied 0
  set kinds {}
  foreach master $masters {
    set kind [regsub {^sg13g2_} [$master getName] {}]
    dict incr kinds $kind
    set inst [odb::dbInst_create $block $master "${name}_${kind}_[expr {[dict get $kinds $kind] - 1}]"]
    set flop [expr {[$master findMTerm CLK] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$clocked && $pin eq "CLK"} {
        $iterm connect $spare_clock
      } elseif {$clocked && $pin eq "RESET_B"} {
        $iterm connect $spare_reset
      } elseif {$clocked && $pin eq "SCE"} {
        $iterm connect $spare_scan_enable
      } elseif {$clocked && $pin eq "SCD"} {
        continue
      } else {
        $iterm connect [lindex $tie_nets [expr {$tied / 8}]]
        incr tied
      }
    }
    $inst setOrient $orient
    $inst setLocation $place_x $y0
    $inst setPlacementStatus FIRM
    if {!$flop} {
      $inst setDoNotTouch 1
    }
    puts $spare_report [format "%-36s %-18s %9.2f %9.2f" [$inst getName] [$master getName] \
      [expr {$place_x / double($dbu)}] [expr {$y0 / double($dbu)}]]
    set place_x [expr {$place_x + [$master getWidth] + $gap}]
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  return [llength $masters]
}

set spare_boxes {}
set spare_report [open $layout_dir/spare_cells.rpt w]
puts $spare_report [format "%-36s %-18s %9s %9s" instance cell x y]

# Revision sites, flops clocked
set placed 0
set islands 0
foreach {site position} $spare_sites {
  lassign $position x y
  set count [spare_island spare_$site $x $y $spare_site_cells 1]
  if {$count == 0} {
    utl::error FLW 81 "no room for the spare island $site at $x $y"
  }
  incr placed $count
  incr islands
}

# Grid over the core, flops unclocked
set core [$block getCoreArea]
set first_x [expr {[$core xMin] / double($dbu) + $spare_pitch / 2.0}]
set first_y [expr {[$core yMin] / double($dbu) + $spare_pitch / 2.0}]
set columns [expr {int(([$core xMax] - [$core xMin]) / double($dbu) / $spare_pitch)}]
set skipped 0
for {set row 0} {$row < $columns} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $spare_pitch}]
    set y [expr {$first_y + $row * $spare_pitch}]
    set count [spare_island [format "spare_%02d_%02d" $column $row] $x $y $spare_grid_cells 0]
    if {$count == 0} {
      incr skipped
      continue
    }
    incr placed $count
    incr islands
  }
}
close $spare_report

set total 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr total
  }
}
puts "Spares: $islands islands, $placed cells and [expr {$total - $placed}] tie cells, $skipped grid points over macros"
