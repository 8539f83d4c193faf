# Four scan chains stitched by location: chain N from portN_fail to the register of portN_data[0]

# Buffers may stand between the register and the pad
proc driving_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $driver
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A falling-edge register sees its clock through an inverter
proc falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {_inv_} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set scan_masters [dict values $scan_flop_map]
set core [$block getCoreArea]
set core_xmin [$core xMin]
set core_ymin [$core yMin]
set core_xmax [$core xMax]
set core_ymax [$core yMax]
set middle_x [expr {($core_xmin + $core_xmax) / 2.0}]
set middle_y [expr {($core_ymin + $core_ymax) / 2.0}]

# Chain ends
set chain_sides {north east south west}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in($chain) [core_net_of_port $block port${chain}_fail]
  set last($chain) [driving_register [core_net_of_port $block "port${chain}_data\[0\]"]]
  if {$last($chain) eq "" || [[$last($chain) getMaster] getName] ni $scan_masters} {
    utl::error FLW 41 "port${chain}_data\[0\] is not driven by a scan register"
  }
}
set chain_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_ends [$last($chain) getName]
}

# Registers by their clockwise angle from the core's north-west diagonal.
# Spare flops whose clock is tied stay off the chains.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [$inst getName] in $chain_ends} {
    continue
  }
  if {[string match spare_*_tie_* [[[$inst findITerm CLK] getNet] getName]]} {
    continue
  }
  lassign [center $inst] x y
  set angle [expr {atan2($middle_y - $y + 0.0, $x - $middle_x) * 180.0 / acos(-1) + 135.0}]
  set angle [expr {fmod($angle + 720.0, 360.0)}]
  lappend registers [list $angle $x $y $inst]
}
set registers [lsort -real -index 0 $registers]

# Equal shares, each ordered in strips parallel to its side, deepest strip first
set strip [expr {50.0 * [$block getDefUnits]}]
set count [llength $registers]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $registers [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set keyed {}
  foreach member $members {
    lassign $member angle x y inst
    switch [lindex $chain_sides $chain] {
      north {set along [expr {$x - $core_xmin}]; set depth [expr {$core_ymax - $y}]}
      east {set along [expr {$core_ymax - $y}]; set depth [expr {$core_xmax - $x}]}
      south {set along [expr {$core_xmax - $x}]; set depth [expr {$y - $core_ymin}]}
      west {set along [expr {$y - $core_ymin}]; set depth [expr {$x - $core_xmin}]}
    }
    set band [expr {int($depth / $strip)}]
    set way [expr {$band % 2 == 0 ? $along : -$along}]
    lappend keyed [list [falling_edge $inst] $band $way $inst]
  }
  # falling-edge registers lead, so no register takes data launched in the same cycle
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -decreasing -index 1 $keyed]
  set keyed [lsort -integer -decreasing -index 0 $keyed]
  set order {}
  foreach item $keyed {
    lappend order [lindex $item 3]
  }
  lappend order $last($chain)

  # Stitch Q to SCD
  set previous $scan_in($chain)
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_[llength $order]_[$inst getId]"]
      [$inst findITerm Q] connect $net
      set previous $net
    }
  }
  set chain_order($chain) $order
  puts "Scan: chain $chain [llength $order] registers, from [$scan_in($chain) getName] to [$last($chain) getName]"
}

# Chain list for the checks and the shift simulation
set listing [open $layout_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $listing "chain $chain port${chain}_fail port${chain}_data\[0\] [llength $chain_order($chain)]"
  foreach inst $chain_order($chain) {
    puts $listing "  [$inst getName]"
  }
}
close $listing
