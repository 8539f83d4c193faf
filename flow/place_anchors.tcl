# Root clock gates in the hub and the port pin registers against their pads, held while the placer runs

# A location on the row grid, with the orientation of its row
proc anchor {block inst x y} {
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set site [expr {round($::site_width * $dbu)}]
  set row [expr {round($::row_height * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x * $dbu) - $width / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set y [expr {round($y * $dbu)}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row))}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
  set orient R0
  foreach candidate [$block getRows] {
    if {[[$candidate getBBox] yMin] == $y} {
      set orient [$candidate getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set anchors {}
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_xmin [expr {[$core xMin] / double($dbu)}]
set core_ymin [expr {[$core yMin] / double($dbu)}]
set core_xmax [expr {[$core xMax] / double($dbu)}]
set core_ymax [expr {[$core yMax] / double($dbu)}]

# Root gates, those that the clk pad drives, in a row across the centre gap at the middle of the hub
set gates {}
foreach iterm [[core_net_of_port $block clk] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set gate_pitch 12.0
set middle_x [expr {($core_xmin + $core_xmax) / 2}]
set middle_y [expr {($core_ymin + $core_ymax) / 2}]
set first_x [expr {$middle_x - $gate_pitch * ([llength $gates] - 1) / 2}]
foreach inst $gates {
  anchor $block $inst $first_x $middle_y
  lappend anchors $inst
  set first_x [expr {$first_x + $gate_pitch}]
}

# Pin registers in the outermost row or column, facing their pads
set pin_count 0
foreach {side port} $side_port {
  foreach name [port_pin_names $port] {
    set register [pin_register $block $name]
    set box [[pad_of_port $block $name] getBBox]
    set pad_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pad_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    switch $side {
      north {anchor $block $register $pad_x $core_ymax}
      south {anchor $block $register $pad_x $core_ymin}
      east {anchor $block $register [expr {$core_xmax - 4.0}] $pad_y}
      west {anchor $block $register [expr {$core_xmin + 4.0}] $pad_y}
    }
    lappend anchors $register
    incr pin_count
  }
}
puts "Place: [llength $gates] root clock gates in the hub, $pin_count pin registers at their pads"
