# Clock skew trim on the routed chip (release 1.4's base). The tree is built
# and balanced on placement estimates, which put single clock branches up to
# 0.25 ns early or late against the routed, extracted wires
# (runs/clock_trim.rst), so the routed spread of clk's sinks is wider than the
# builder's. Here, on extracted wires at the slow corner and without derates,
# each part of the tree whose sinks all arrive earlier than the latest sink
# less clock_trim_skew gets a delay cell behind its driver, at the highest
# point of the tree where the delay keeps every sink below it within the
# latest sink less clock_trim_guard. Only early sinks move: the latest
# sink and so the insertion delay stay as they are. The new cells are placed
# beside their drivers with every other cell locked, and only the nets that
# they touch are routed again, every other wire held (flow/eco_route.tcl),
# with antenna repair by jumpers, since a diode cell would need a place.
# Where clock_trim_sizing is set, no cell is added. The buffers and
# inverters of branches whose sinks are all early are taken down in size
# where they stand, which needs no free site, and only their pins' nets are
# routed again.
# Sourced by flow/route_repair.tcl on the first pass, before the repairs, so
# that hold and setup are repaired with the trimmed tree.

source [file dirname [info script]]/eco_route.tcl

# Tree nodes: clock buffers, inverters, delay cells and clock gates, each
# with the pin that takes the clock
proc trim_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq $::clock_gate_cell} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master]} {
    return [$inst findITerm A]
  }
  return ""
}

# Late arrival of a pin without derates, in ns
proc trim_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The clk sinks of the loaded mode (register clock pins and macro clock
# pins that clk reaches in it; the SPI registers take sclk in func), their
# arrivals, and for each tree node its children and the sinks
# that it drives directly
proc trim_tree {} {
  global trim_sinks trim_children trim_direct trim_parent
  array unset trim_sinks
  array unset trim_children
  array unset trim_direct
  array unset trim_parent
  set period [get_property [get_clocks clk] period]
  foreach pin [get_pins [all_registers -clock_pins -clock clk]] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > $period / 2} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm [string map {\\ ""} $name]]
    if {$iterm eq "NULL"} {
      continue
    }
    set trim_sinks($name) $arrival
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || [trim_clock_input $driver] eq ""} {
      continue
    }
    lappend trim_direct([$driver getName]) $name
    # up the tree to the pad
    set node $driver
    while {1} {
      set input [trim_clock_input $node]
      set upper [net_driver [$input getNet]]
      if {$upper eq "" || [trim_clock_input $upper] eq ""} {
        break
      }
      if {[info exists trim_parent([$node getName])]} {
        break
      }
      set trim_parent([$node getName]) [$upper getName]
      lappend trim_children([$upper getName]) [$node getName]
      set node $upper
    }
  }
}

# Earliest and latest arrival of the sinks below a node
proc trim_range {node} {
  global trim_sinks trim_children trim_direct
  set low 1e9
  set high -1e9
  if {[info exists trim_direct($node)]} {
    foreach sink $trim_direct($node) {
      set low [expr {min($low, $trim_sinks($sink))}]
      set high [expr {max($high, $trim_sinks($sink))}]
    }
  }
  if {[info exists trim_children($node)]} {
    foreach child [lsort -unique $trim_children($node)] {
      lassign [trim_range $child] child_low child_high
      set low [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
    }
  }
  return [list $low $high]
}

# A delay cell of each kind in clock_trim_cells in turn in front of the
# loads given, placed at the point given, until the probe sink has moved by
# at least need or the next would move it by more than room. Returns the
# cell kept and the shift, or an empty list when even the smallest moves it
# too far.
proc trim_insert {loads location probe need room} {
  set block [ord::get_db_block]
  set before [trim_arrival $probe]
  set kept ""
  set shift 0.0
  set cell ""
  foreach master $::clock_trim_cells {
    if {$cell eq ""} {
      set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location $location \
        -buffer_name clock_trim -net_name clock_trim]
      set cell [$block findInst [get_full_name $cell]]
    } else {
      replace_cell [$cell getName] $master
    }
    set moved [expr {[trim_arrival $probe] - $before}]
    if {$moved > $room} {
      break
    }
    set kept $master
    set shift $moved
    if {$moved >= $need} {
      break
    }
  }
  if {$kept eq ""} {
    # the smallest moves it too far: the cell goes and the loads take their net back
    set output [[$cell findITerm X] getNet]
    set input [[$cell findITerm A] getNet]
    set terms [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    odb::dbInst_destroy $cell
    foreach term $terms {
      $term connect $input
    }
    odb::dbNet_destroy $output
    return {}
  }
  if {[[$cell getMaster] getName] ne $kept} {
    replace_cell [$cell getName] $kept
  }
  return [list $cell $shift]
}

# A tree buffer or inverter taken down one size at a time until the probe
# sink has moved by at least need or the next size would move it by more
# than room, leave an edge at a register or macro below it slower than
# clock_trim_slew, or break a slew limit elsewhere. Returns the cell and the
# shift, or an empty list where no smaller size serves, the cell then
# keeping its own.
proc trim_resize {inst probe need room} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} $master -> family size]} {
    return {}
  }
  set sinks {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      foreach load [[$term getNet] getITerms] {
        if {[$load isInputSignal] && [trim_clock_input [$load getInst]] eq ""} {
          lappend sinks [string cat [[$load getInst] getName] / [[$load getMTerm] getName]]
        }
      }
    }
  }
  set violations [sta::max_slew_violation_count]
  set before [trim_arrival $probe]
  set kept ""
  set shift 0.0
  for {set smaller [expr {$size / 2}]} {$smaller >= 1} {set smaller [expr {$smaller / 2}]} {
    replace_cell [$inst getName] $family$smaller
    set moved [expr {[trim_arrival $probe] - $before}]
    set slew 0.0
    foreach sink $sinks {
      set slew [expr {max($slew, [get_property [get_pins $sink] slew_max])}]
    }
    if {$moved > $room || $slew > $::clock_trim_slew || [sta::max_slew_violation_count] > $violations} {
      break
    }
    set kept $family$smaller
    set shift $moved
    if {$moved >= $need} {
      break
    }
  }
  if {$kept eq ""} {
    replace_cell [$inst getName] $master
    return {}
  }
  if {[[$inst getMaster] getName] ne $kept} {
    replace_cell [$inst getName] $kept
  }
  if {![info exists ::trim_original([$inst getName])]} {
    set ::trim_original([$inst getName]) $master
  }
  return [list $inst $shift]
}

# Least setup slack, with the derates of the loaded constraints, of the
# paths that the sinks below a node launch. A strobe register also launches
# its strobe as a clock, and the strobe's bound at its pin counts, since
# neither its pad driver nor its pin wire takes repair.
proc trim_launch_slack {node} {
  global trim_children trim_direct trim_strobes
  set block [ord::get_db_block]
  if {![array exists trim_strobes]} {
    foreach {side port} $::side_port {
      set trim_strobes([[pin_register $block port${port}_strobe] getName]) port${port}_strobe
    }
  }
  set slack 1e9
  if {[info exists trim_direct($node)]} {
    foreach sink $trim_direct($node) {
      set inst [[$block findITerm [string map {\\ ""} $sink]] getInst]
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set value [get_property [get_pins [file dirname $sink]/[[$term getMTerm] getName]] slack_max]
          if {[string is double -strict $value]} {
            set slack [expr {min($slack, $value)}]
          }
        }
      }
      if {[info exists trim_strobes([$inst getName])]} {
        set slack [expr {min($slack, [get_property [get_ports $trim_strobes([$inst getName])] slack_max])}]
      }
    }
  }
  if {[info exists trim_children($node)]} {
    foreach child [lsort -unique $trim_children($node)] {
      set slack [expr {min($slack, [trim_launch_slack $child])}]
    }
  }
  return $slack
}

# Location of an instance in microns
proc trim_location {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Earliest sink below a node
proc trim_earliest {node} {
  global trim_sinks trim_children trim_direct
  set best ""
  if {[info exists trim_direct($node)]} {
    foreach sink $trim_direct($node) {
      if {$best eq "" || $trim_sinks($sink) < $trim_sinks($best)} {
        set best $sink
      }
    }
  }
  if {[info exists trim_children($node)]} {
    foreach child [lsort -unique $trim_children($node)] {
      set sink [trim_earliest $child]
      if {$sink ne "" && ($best eq "" || $trim_sinks($sink) < $trim_sinks($best))} {
        set best $sink
      }
    }
  }
  return $best
}

# Trims the tree below node: the node's loads as a whole where its sinks
# allow it, the delay cell standing behind the node, so that the net
# above the node, and so every other branch, keeps its wire; else its
# children and its early sinks one by one
proc trim_node {node floor ceiling} {
  global trim_children trim_direct trim_sinks trim_added trim_origin trim_blocked trim_resized
  lassign [trim_range $node] low high
  if {$low >= $floor} {
    return
  }
  set block [ord::get_db_block]
  set inst [$block findInst $node]
  set need [expr {$floor - $low}]
  set room [expr {$ceiling - $high}]
  # Sizing moves only branches whose every sink is early
  if {$::clock_trim_sizing} {
    if {$high < $floor && $node ni $trim_blocked} {
      set result [trim_resize $inst [trim_earliest $node] $need $room]
      if {[llength $result] > 0} {
        lappend trim_resized $inst
        puts [format "Clock trim: %s, sinks %.3f to %.3f ns, %s moves them %.3f ns" $node $low $high \
          [[$inst getMaster] getName] [lindex $result 1]]
        return
      }
    }
    if {[info exists trim_children($node)]} {
      foreach child [lsort -unique $trim_children($node)] {
        trim_node $child $floor $ceiling
      }
    }
    return
  }
  if {$room >= $need && $node ni $trim_blocked} {
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set output [$term getNet]
      }
    }
    set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? \
      [string cat [[$term getInst] getName] / [[$term getMTerm] getName]] : [continue]}}]
    set result [trim_insert $loads [trim_location $inst] [trim_earliest $node] $need $room]
    if {[llength $result] > 0} {
      lappend trim_added [lindex $result 0]
      set trim_origin([[lindex $result 0] getName]) $node
      puts [format "Clock trim: %s, sinks %.3f to %.3f ns, %s moves them %.3f ns" $node $low $high \
        [[[lindex $result 0] getMaster] getName] [lindex $result 1]]
      return
    }
  }
  if {[info exists trim_children($node)]} {
    foreach child [lsort -unique $trim_children($node)] {
      trim_node $child $floor $ceiling
    }
  }
  if {[info exists trim_direct($node)]} {
    foreach sink $trim_direct($node) {
      set arrival $trim_sinks($sink)
      if {$arrival >= $floor || $sink in $trim_blocked} {
        continue
      }
      set sink_inst [[$block findITerm [string map {\\ ""} $sink]] getInst]
      set result [trim_insert [list $sink] [trim_location $sink_inst] $sink [expr {$floor - $arrival}] \
        [expr {$ceiling - $arrival}]]
      if {[llength $result] > 0} {
        lappend trim_added [lindex $result 0]
        set trim_origin([[lindex $result 0] getName]) $sink
        puts [format "Clock trim: sink %s at %.3f ns, %s moves it %.3f ns" $sink $arrival \
          [[[lindex $result 0] getMaster] getName] [lindex $result 1]]
      }
    }
  }
}

# The SPI registers take sclk in func and clk through the test clock
# multiplexer in shift, where its clk input, near the tree's root, makes
# them clk's earliest sinks. A delay cell on that input alone moves them in
# shift and leaves the SPI interface's sclk paths as they are. Their shift
# arrivals are found from the loaded mode: clk's arrival at the input plus
# each register's sclk arrival less sclk's at the other input.
proc trim_test_mux {floor ceiling} {
  global trim_added
  set block [ord::get_db_block]
  set mux [$block findInst $::test_clock_mux]
  if {$mux eq "NULL"} {
    utl::error FLW 110 "no test clock multiplexer $::test_clock_mux"
  }
  set clock_pin ""
  set sclk_pin ""
  foreach term {A0 A1} {
    set pin "[$mux getName]/$term"
    set clocks [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]
    if {"clk" in $clocks} {
      set clock_pin $pin
    } elseif {"sclk" in $clocks} {
      set sclk_pin $pin
    }
  }
  if {$clock_pin eq "" || $sclk_pin eq ""} {
    utl::error FLW 111 "the test clock multiplexer takes clk and sclk on no two inputs"
  }
  set period [get_property [get_clocks sclk] period]
  set arrivals {}
  foreach pin [get_pins [all_registers -clock_pins -clock sclk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < $period / 2} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 112 "sclk reaches no rising-edge register"
  }
  set arrivals [lsort -real $arrivals]
  set offset [expr {[trim_arrival $clock_pin] - [trim_arrival $sclk_pin]}]
  set low [expr {[lindex $arrivals 0] + $offset}]
  set high [expr {[lindex $arrivals end] + $offset}]
  puts [format "Clock trim: %d SPI registers in shift at %.3f to %.3f ns" [llength $arrivals] $low $high]
  if {$low >= $floor} {
    return
  }
  # Sizing takes the buffers below the multiplexer that lead to the
  # rising-edge registers alone down in size, and the falling-edge ones keep
  # their place; in func the same buffers carry sclk to those registers
  if {$::clock_trim_sizing} {
    set resized 0
    foreach term [test_clock_rise_loads $block] {
      set inst [$term getInst]
      set probe ""
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
              set probe [string cat [[$load getInst] getName] / [[$load getMTerm] getName]]
            }
          }
        }
      }
      if {$probe eq ""} {
        continue
      }
      set result [trim_resize $inst $probe [expr {$floor - $low}] [expr {$ceiling - $high}]]
      if {[llength $result] > 0} {
        lappend ::trim_resized $inst
        incr resized
        puts [format "Clock trim: %s, %s moves the SPI registers in shift %.3f ns" [$inst getName] \
          [[$inst getMaster] getName] [lindex $result 1]]
      }
    }
    if {$resized == 0} {
      puts "Clock trim: no buffer below the multiplexer moves the SPI registers in shift"
    }
    return
  }
  # Where the clk input leads, the falling-edge registers stay early and the
  # cell goes below the multiplexer, in front of the rising-edge ones alone
  set loads [list $clock_pin]
  set location [trim_location $mux]
  if {$::test_clock_lead > 0} {
    set terms [test_clock_rise_loads $block]
    set loads [lmap term $terms {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
    set location [trim_location [net_driver [[lindex $terms 0] getNet]]]
  }
  set result [trim_insert $loads $location [lindex $loads 0] [expr {$floor - $low}] [expr {$ceiling - $high}]]
  if {[llength $result] > 0} {
    lappend trim_added [lindex $result 0]
    puts [format "Clock trim: %s, %s moves the SPI registers in shift %.3f ns" [lindex $loads 0] \
      [[[lindex $result 0] getMaster] getName] [lindex $result 1]]
  }
}

# Skew of clk's sinks, without derates, for the log
proc trim_figures {label} {
  global trim_sinks
  set arrivals [lsort -real [lmap {name arrival} [array get trim_sinks] {set arrival}]]
  puts [format "Clock trim: %s, %d sinks %.3f to %.3f ns, skew %.3f ns" $label [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# The nets at the pins of resized cells routed again, every other wire held
proc route_resized {cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  route_held $cells $::layout_dir/clock_trim_drc.rpt 0
}

# A resized cell whose registers launch with less setup slack than
# clock_trim_slack, on the routed wires and with derates, goes back up one
# size at a time and is trimmed no further. The rerouted nets of a crowded
# region can delay a branch half as much again as the trim measured
# before routing, which a strobe register's bound at its pin cannot take.
proc trim_keep_slack {} {
  global trim_original trim_blocked
  set block [ord::get_db_block]
  while {1} {
    extract_wires
    read_constraints
    set grown {}
    foreach name [lsort [array names trim_original]] {
      set inst [$block findInst $name]
      regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} $trim_original($name) -> family largest
      regexp {_([0-9]+)$} [[$inst getMaster] getName] -> size
      if {$size >= $largest} {
        continue
      }
      set slack [trim_launch_slack $name]
      if {$slack >= $::clock_trim_slack} {
        continue
      }
      replace_cell $name $family[expr {$size * 2}]
      lappend grown $inst
      lappend trim_blocked $name
      puts [format "Clock trim: %s back to %s, its registers launching with %.3f ns of setup slack" $name \
        [[$inst getMaster] getName] $slack]
    }
    unset_timing_derate
    if {[llength $grown] == 0} {
      return
    }
    route_resized $grown
  }
}

set free_halo 0
if {![info exists clock_trim_room]} {
  set clock_trim_room 0
}
set trim_blocked {}
array set trim_origin {}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
route_nets_on_layers [lmap net [clock_trunk_nets $block] {$net getName}] $clock_trunk_layers
unset_timing_derate
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
  extract_wires
  trim_tree
  lassign [trim_figures "round $round before"] earliest latest
  set floor [expr {$latest - $clock_trim_skew}]
  set ceiling [expr {$latest - $clock_trim_guard}]
  set trim_added {}
  set trim_resized {}
  set roots {}
  foreach node [array names trim_children] {
    if {![info exists trim_parent($node)]} {
      lappend roots $node
    }
  }
  foreach node [lsort $roots] {
    trim_node $node $floor $ceiling
  }
  if {$test_clock_mux ne ""} {
    trim_test_mux $floor $ceiling
  }
  # Resized cells keep their places, and the nets at their pins are
  # routed again, every other wire held
  if {$clock_trim_sizing} {
    puts "Clock trim: round $round resizes [llength $trim_resized] cells"
    if {[llength $trim_resized] == 0} {
      break
    }
    route_resized $trim_resized
    trim_keep_slack
    continue
  }
  if {[llength $trim_added] == 0} {
    puts "Clock trim: round $round adds no cell"
    # A trial cell that was taken out again leaves its input net without
    # wires, which no added cell's route brings back
    if {[llength [unrouted_nets]] > 0} {
      route_held {} $layout_dir/clock_trim_drc.rpt 0
    }
    break
  }
  # The new cells beside their drivers, every other cell locked. Where
  # clock_trim_room is set, the cells within that distance of a new cell's
  # driver may make way for it, and their nets are routed anew with the new
  # cells' ones, since a full core leaves no free site near the tree.
  set spots {}
  if {$clock_trim_room > 0} {
    foreach inst $trim_added {
      lappend spots [trim_location [net_driver [[$inst findITerm A] getNet]]]
    }
  }
  set locked {}
  set loose {}
  foreach inst [$block getInsts] {
    if {$inst in $trim_added || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set near 0
    if {[llength $spots] > 0 && [[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
      lassign [trim_location $inst] x y
      foreach spot $spots {
        lassign $spot spot_x spot_y
        if {abs($x - $spot_x) <= $clock_trim_room && abs($y - $spot_y) <= $clock_trim_room} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      lappend loose [list $inst [$inst getLocation]]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach entry $loose {
    lassign $entry inst location
    if {[$inst getLocation] eq $location} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {$clock_trim_room > 0} {
    puts "Clock trim: $moved of [llength $loose] cells near the new ones made way"
  }
  # A new cell that found no free site near its driver goes again, and its
  # loads take back the driver's net, which is routed anew: the detour would
  # delay its sinks far more than the trim meant to. The next round trims
  # below that point instead.
  if {$clock_trim_max_move > 0} {
    set kept_cells {}
    foreach inst $trim_added {
      set input [[$inst findITerm A] getNet]
      lassign [trim_location $inst] cell_x cell_y
      lassign [trim_location [net_driver $input]] driver_x driver_y
      set distance [expr {abs($cell_x - $driver_x) + abs($cell_y - $driver_y)}]
      if {$distance <= $clock_trim_max_move} {
        lappend kept_cells $inst
        continue
      }
      puts [format "Clock trim: %s placed %.1f um from its driver, taken out" [$inst getName] $distance]
      if {[info exists trim_origin([$inst getName])]} {
        lappend trim_blocked $trim_origin([$inst getName])
      }
      set output [[$inst findITerm X] getNet]
      set terms [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      odb::dbInst_destroy $inst
      foreach term $terms {
        $term connect $input
      }
      odb::dbNet_destroy $output
      if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
      }
    }
    set trim_added $kept_cells
  }
  # their nets are routed again, every other wire held
  foreach inst $trim_added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "Clock trim: round $round adds [llength $trim_added] cells"
  route_held $trim_added $layout_dir/clock_trim_drc.rpt 0
}
extract_wires
trim_tree
trim_figures "after"
read_constraints
