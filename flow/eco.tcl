# Release 1.1 ECO on the routed 1.0 chip: the functional patch, the timing
# round, placement of the new and resized cells alone, and incremental routing

set ::clock_tree_built 1
set ::env(FLOW_CORNER) slow
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set start_dir [file dirname $::env(FLOW_DB)]
source $layout_dir/patch.tcl

# Cells of the start database and their masters, to find what the ECO changes
remove_fillers
set start_masters [dict create]
set start_locations [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_locations [$inst getName] [$inst getLocation]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
route_nets_on_layers [lmap net [clock_trunk_nets $block] {$net getName}] $clock_trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

# The release routes incrementally, and the router moves other nets' wires
# where the new ones need room. FLOW_ECO_HOLD, a halo in microns, selects the
# trial of flow/eco_route.tcl instead, which holds every other wire farther
# than the halo from the placed cells (runs/eco_held_route.rst).
set held_route [info exists ::env(FLOW_ECO_HOLD)]
if {$held_route} {
  source [file dirname [info script]]/eco_route.tcl
  set free_halo [expr {round($::env(FLOW_ECO_HOLD) * [$block getDefUnits])}]
} else {
  global_route -start_incremental
}

# Nets of the patch. A cone input is the net on a pin of the layout, a new
# net is made once, and a constant gets a tie cell of its own.
set db [ord::get_db]
set tie_count 0
proc patch_net {key} {
  global block db tie_count
  lassign [split $key :] kind name
  switch $kind {
    pin {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 70 "ECO: no cell [string range $name 0 [expr {$slash - 1}]] in the layout"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_out_[$inst getId]"]
        $iterm connect $net
      }
      return $net
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    const {
      set master [$db findMaster [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set tie [odb::dbInst_create $block $master "eco_tie_[incr tie_count]"]
      set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
      [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      return $net
    }
  }
  utl::error FLW 71 "ECO: cone input $key has no place in the layout"
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Nets of the reset and scan enable trees and of the pads are dont_touch in
# the layout, which bars new pins: the mark is lifted for the connection.
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc detach {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

# New registers, as scan registers. Clock and reset come from neighbours
# whose clock in the new netlist has the same enable and source and whose
# reset is the same signal, the scan enable from the nearest scan register:
# on each, the first net with room for one more sink of the 8 allowed.
set max_sinks 8
set scan_enable_nets {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend scan_enable_nets [list [$pin getNet] {*}[$inst getLocation]]
  }
}

set new_registers {}
foreach entry $eco_added_registers {
  lassign $entry name master q_key neighbours
  # bus brackets in a register's name are escaped, as in every name read from the netlist
  set register [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master]] \
    [string map {[ \\[ ] \\]} $name]]
  foreach pin {CLK RESET_B} {
    set chosen ""
    foreach neighbour $neighbours {
      set other [$block findInst $neighbour]
      if {$other ne "NULL" && [sink_count [[$other findITerm $pin] getNet]] < $max_sinks} {
        set chosen $other
        break
      }
    }
    if {$chosen eq ""} {
      utl::error FLW 72 "ECO: no $pin net with room for $name"
    }
    attach [$register findITerm $pin] [[$chosen findITerm $pin] getNet]
    if {$pin eq "CLK"} {
      $register setLocation {*}[$chosen getLocation]
      puts "ECO: register $name on [[[$chosen findITerm CLK] getNet] getName] beside [$chosen getName]"
    }
  }
  lassign [$register getLocation] rx ry
  set nearest ""
  set nearest_distance 1e30
  foreach candidate $scan_enable_nets {
    lassign $candidate net cx cy
    set distance [expr {abs($cx - $rx) + abs($cy - $ry)}]
    if {$distance < $nearest_distance && [sink_count $net] < $max_sinks} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 75 "ECO: no scan enable net with room for $name"
  }
  attach [$register findITerm SCE] $nearest
  [$register findITerm Q] connect [patch_net $q_key]
  $register setPlacementStatus PLACED
  lappend new_registers $register
}

# Cone cells copied from the new netlist
set cone_cells {}
foreach entry $eco_cells {
  lassign $entry name master connections
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin key} $connections {
    attach [$cell findITerm $pin] [patch_net $key]
  }
  lappend cone_cells $cell
}

# Data inputs of the new and the changed registers
set rewired {}
foreach entry $eco_register_data {
  lassign $entry name key
  set data [[$block findInst $name] findITerm D]
  set old_net [$data getNet]
  if {$old_net ne "NULL"} {
    detach $data
    lappend rewired [$old_net getName]
  }
  attach $data [patch_net $key]
}

# Sweep: gates whose outputs drive nothing go, until none is left
set swept {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([sink_count $net] > 0 || [llength [$net getBTerms]] > 0)} {
        incr used
      }
    }
    if {$outputs > 0 && $used == 0 && ![string match eco_tie_* [$inst getName]]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
        [$iterm getNet] setDoNotTouch 0
      }
    }
    lappend swept "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "ECO: [llength $new_registers] registers and [llength $cone_cells] cone cells added, [llength $swept] dead cells swept"

# Fanout: where the new pins take a layout net past 8 sinks, they move
# behind a buffer of their own on that net
set patch_pins [dict create]
foreach inst [concat $new_registers $cone_cells] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend patch_pins [[$iterm getNet] getName] $iterm
    }
  }
}
foreach entry $eco_register_data {
  set data [[$block findInst [lindex $entry 0]] findITerm D]
  dict lappend patch_pins [[$data getNet] getName] $data
}
set fanout_buffers {}
dict for {name pins} $patch_pins {
  set net [$block findNet $name]
  if {[$net getSigType] in {CLOCK RESET} || [string match eco_* $name] || [sink_count $net] <= $max_sinks} {
    continue
  }
  # where the net was full already, its sinks furthest from the driver join
  # the branch too
  set extra [expr {[sink_count $net] - [llength $pins] + 1 - $max_sinks}]
  if {$extra > 0} {
    set driver [net_driver $net]
    lassign [$driver getLocation] dx dy
    set others {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && $iterm ni $pins} {
        lassign [[$iterm getInst] getLocation] ox oy
        lappend others [list [expr {abs($ox - $dx) + abs($oy - $dy)}] $iterm]
      }
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $others] 0 [expr {$extra - 1}]] {
      lappend pins [lindex $item 1]
    }
  }
  if {[llength $pins] > $max_sinks} {
    utl::error FLW 76 "ECO: net $name has no room for a buffer of [llength $pins] pins"
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco_fanout_[llength $fanout_buffers]"]
  set branch [odb::dbNet_create $block "eco_fanout_net_[llength $fanout_buffers]"]
  foreach iterm $pins {
    detach $iterm
    $iterm connect $branch
  }
  attach [$buffer findITerm A] $net
  [$buffer findITerm X] connect $branch
  lappend cone_cells $buffer
  lappend fanout_buffers $buffer
}
puts "ECO: [llength $fanout_buffers] buffers keep the fanout of layout nets within $max_sinks"

# Cone cells start at the middle of the cells they connect to; nets of more
# than 24 pins (clock, reset and scan enable trees) do not pull
for {set pass 0} {$pass < 4} {incr pass} {
  foreach cell $cone_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $cell && [$inst isPlaced]} {
          lassign [$inst getLocation] ox oy
          set x [expr {$x + $ox}]
          set y [expr {$y + $oy}]
          incr count
        }
      }
    }
    if {$count > 0} {
      $cell setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
      $cell setPlacementStatus PLACED
    }
  }
}
foreach cell $cone_cells {
  if {![$cell isPlaced]} {
    utl::error FLW 73 "ECO: cone cell [$cell getName] has no connected neighbour"
  }
}

# Scan: each new register joins the shortest chain, after its nearest
# rising-edge member that is not the chain's end
set report [open $start_dir/scan_chains.rpt]
set chain -1
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> chain scan_in scan_out length]} {
    set chain_head($chain) [list $scan_in $scan_out]
    set members($chain) {}
  } elseif {[string trim $line] ne ""} {
    lappend members($chain) [[$block findInst [string trim $line]] getName]
  }
}
close $report

proc rising_edge {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {_inv_} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

foreach register $new_registers {
  set shortest 0
  for {set chain 1} {$chain < $scan_chains} {incr chain} {
    if {[llength $members($chain)] < [llength $members($shortest)]} {
      set shortest $chain
    }
  }
  lassign [$register getLocation] rx ry
  set best -1
  set best_distance 1e30
  set list $members($shortest)
  for {set index 0} {$index < [llength $list] - 1} {incr index} {
    set member [$block findInst [lindex $list $index]]
    set next [$block findInst [lindex $list [expr {$index + 1}]]]
    if {![rising_edge $member] || ![rising_edge $next]} {
      continue
    }
    lassign [$member getLocation] mx my
    set distance [expr {abs($mx - $rx) + abs($my - $ry)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set member [$block findInst [lindex $list $best]]
  set next [$block findInst [lindex $list [expr {$best + 1}]]]
  if {[[$next findITerm SCD] getNet] ne [[$member findITerm Q] getNet]} {
    utl::error FLW 74 "ECO: [$next getName] does not follow [$member getName] in scan chain $shortest"
  }
  attach [$register findITerm SCD] [[$member findITerm Q] getNet]
  detach [$next findITerm SCD]
  attach [$next findITerm SCD] [[$register findITerm Q] getNet]
  set members($shortest) [linsert $list [expr {$best + 1}] [$register getName]]
  puts "ECO: scan chain $shortest takes [$register getName] after [$member getName]"
}

set listing [open $layout_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $listing "chain $chain [join $chain_head($chain)] [llength $members($chain)]"
  foreach name $members($chain) {
    puts $listing "  $name"
  }
  puts "Scan: chain $chain [llength $members($chain)] registers"
}
close $listing

# Timing round: delay cells on the vector outputs and the strobe's drive
if {[file exists [file dirname [info script]]/eco_timing.tcl]} {
  source [file dirname [info script]]/eco_timing.tcl
}

# Placement of the new and resized cells alone; every other cell is locked
proc changed_cells {} {
  global block start_masters fill_cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $fill_cells} {
      continue
    }
    if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc place_changed_cells {} {
  global block
  set movable [changed_cells]
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $movable
}

# Wires: every net with a moved, new or removed pin is routed again
proc clear_wires {cells extra_nets} {
  global block
  set touched [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}

set movable [place_changed_cells]
puts "ECO: [llength $movable] new or resized cells placed"
write_db $layout_dir/7_1_patch.odb

set touched [clear_wires $movable $rewired]
puts "ECO: $touched nets routed again"
if {$held_route} {
  route_held $movable $layout_dir/7_2_route_drc.rpt
} else {
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $layout_dir/7_2_route_drc.rpt -verbose 1
}
write_db $layout_dir/7_2_route.odb

# Setup repair of the register words whose cones the patch copied in or
# loaded, such as the SPI response word, whose read mux it widens. Sign-off's
# extraction reads these paths of weak gates on long wires 0.6 to 0.9 ns
# slower than the flow's does (the worst 1.0 path, addr_q[2] to
# response_q[20], read +0.142 there against +0.765 here), so for this repair
# alone the words' clock pins take 1 ns more setup uncertainty.
set patch_margin 1.0
set patch_words {}
foreach entry $eco_register_data {
  set word [regsub {\[[0-9]+\].*$} [lindex $entry 0] *]
  if {$word ni $patch_words} {
    lappend patch_words $word
  }
}
set patch_clocks [get_pins [lmap word $patch_words {string cat $word /CLK}]]
puts "ECO: setup margin of $patch_margin ns on [llength $patch_clocks] registers of [join $patch_words {, }]"
extract_parasitics -for_timing -ext_model_file $rc_rules
if {!$held_route} {
  global_route -start_incremental
}
set_clock_uncertainty -setup [expr {0.26 + $patch_margin}] $patch_clocks
repair_timing -setup -sequence {size buffer}
set_clock_uncertainty -setup 0.26 $patch_clocks
set resized {}
foreach inst [changed_cells] {
  if {$inst ni $movable} {
    lappend resized $inst
  }
}
place_changed_cells
set touched [clear_wires $resized {}]
if {$held_route} {
  route_held $resized $layout_dir/7_3_route_drc.rpt
} else {
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $layout_dir/7_3_route_drc.rpt -verbose 1
}
puts "ECO: [llength $resized] cells resized by setup repair, $touched nets routed again"

# Antennas on the new wires (the held trial repairs them in each round), then
# fill
if {!$held_route} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $layout_dir/7_3_route_drc.rpt -verbose 1
}
check_antennas
filler_placement $fill_cells
global_connect
check_placement -verbose

set violations 0
if {[file exists $layout_dir/7_3_route_drc.rpt]} {
  set drc [open $layout_dir/7_3_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
puts "Route: $violations violations after the ECO's detailed routing"

# Record of the change for the frozen check and the run records
set record [open $layout_dir/eco_cells.rpt w]
foreach inst [changed_cells] {
  set name [$inst getName]
  if {[dict exists $start_masters $name]} {
    puts $record "resized $name [dict get $start_masters $name] [[$inst getMaster] getName]"
  } else {
    puts $record "added $name [[$inst getMaster] getName]"
  }
}
foreach cell $swept {
  puts $record "removed $cell"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_locations $name] ne [$inst getLocation]} {
    puts $record "moved $name [[$inst getMaster] getName]"
  }
}
close $record
extract_parasitics -for_timing -ext_model_file $rc_rules
report_figures eco
write_db $layout_dir/7_eco.odb
