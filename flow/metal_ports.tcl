# Where a revision's patch logic meets the base: the spare cells by kind,
# the spare flops that hold new registers, and the base nets and pins that
# the patch's inputs and outputs name (patch_inputs, patch_outputs)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 90 "no instance $name in the base"
  }
  return $inst
}

# Nets above Metal4 stay as the base has them
set upper_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
proc upper_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in {Metal5 TopMetal1 TopMetal2}} {
        return 1
      }
    }
  }
  return 0
}

# Spare cells by kind; a spare is free while no output is connected
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tielo_* $name]} {
    continue
  }
  dict lappend spares [[$inst getMaster] getName] $inst
}
proc spare_free {inst} {
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [string match spare_*_tie_* [$net getName]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
proc clocked_spare {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net ne "NULL" && ![string match spare_*_tie_* [$net getName]]}]
}

# FAIL_LOW bits: the free clocked spare flop nearest each port's synchronizer
set flop_of [dict create]
set flop_notes {}
for {set port 0} {$port < 4} {incr port} {
  lassign [center [find_inst "u_core.g_fail_sync\\\[$port\\\].u_sync.stage2\$_DFF_PN0_"]] x y
  set best ""
  foreach inst [dict get $spares sg13g2_sdfrbpq_1] {
    if {![clocked_spare $inst] || ![spare_free $inst] || $inst in [dict values $flop_of]} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 91 "no clocked spare flop left for FAIL_LOW of port $port"
  }
  dict set flop_of $port $best
  lappend flop_notes [format "FAIL_LOW %d: %s, %.0f um from the synchronizer" $port [$best getName] [expr {$best_distance / $dbu}]]
}

# The clock gate above a register, through the tree's buffers and inverters
proc gate_enable_net {register} {
  set pins [clock_entry_pins $register]
  foreach pin [lrange $pins 1 end] {
    set gate [$pin getInst]
    if {[[$gate getMaster] getName] eq $::clock_gate_cell} {
      return [[$gate findITerm GATE] getNet]
    }
  }
  utl::error FLW 92 "[$register getName] is clocked by no gate"
}

# Patch inputs as nets of the base
set input_net [dict create]
foreach {port form} $patch_inputs {
  lassign $form kind where
  switch $kind {
    output {set net [[[find_inst $where] findITerm Q] getNet]}
    data {set net [[[find_inst $where] findITerm D] getNet]}
    gate_enable {set net [gate_enable_net [find_inst $where]]}
    spare_flop {set net [[[dict get $flop_of $where] findITerm Q] getNet]}
    net {set net [$block findNet $where]}
    default {utl::error FLW 93 "patch input $port: unknown form $kind"}
  }
  if {$net eq "NULL"} {
    utl::error FLW 94 "patch input $port has no net in the base"
  }
  dict set input_net $port $net
}

# Copies of a net through non-inverting buffers and delay cells carry the same value; a
# patch pin may take the nearest copy that has no wires above Metal4
proc net_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL" && [$output getNet] ni $copies} {
        lappend copies [$output getNet]
      }
    }
  }
  return $copies
}

# The base's pins that a patch net meets, for placing its cells
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
  }
  return $points
}

# Outputs: the load pins that each patch output takes over
set output_pins [dict create]
foreach {port form} $patch_outputs {
  lassign $form kind where
  switch $kind {
    loads {
      set pins {}
      foreach copy [net_copies [[[find_inst $where] findITerm Q] getNet]] {
        foreach iterm [$copy getITerms] {
          if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD" || \
            [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            continue
          }
          lappend pins $iterm
        }
      }
    }
    data {set pins [list [[find_inst $where] findITerm D]]}
    spare_flop_data {set pins [list [[dict get $flop_of $where] findITerm D]]}
    default {utl::error FLW 96 "patch output $port: unknown form $kind"}
  }
  if {[llength $pins] == 0} {
    utl::error FLW 97 "patch output $port has no pins to take over"
  }
  dict set output_pins $port $pins
}


# Routes the named nets alone on Metal1 to Metal4, every other signal wire
# held. A held net that the router's violations name is routed with them in
# the next pass; with keep_upper set, one that has wires above Metal4 stops
# the route instead. Returns the nets routed.
proc route_below_via4 {names drc_report keep_upper} {
  global free_halo
  set block [ord::get_db_block]
  set free_halo 0
  set_routing_layers -signal Metal1-Metal4 -clock Metal2-Metal4
  for {set pass 1} {$pass <= 3} {incr pass} {
    foreach name $names {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set held [hold_wires $names {}]
    global_route -allow_congestion
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $drc_report -verbose 1
    lassign [read_violations $drc_report $held] conflicts violations
    release_wires $held
    puts "Below Via4: pass $pass, [llength $names] nets routed, $violations violations, [llength $conflicts] on held nets"
    if {$violations == 0 || [llength $conflicts] == 0} {
      break
    }
    foreach name $conflicts {
      if {$keep_upper && [upper_shapes [$block findNet $name]]} {
        utl::error FLW 107 "held net $name is in the way and has wires above Metal4"
      }
      lappend names $name
    }
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {$violations > 0} {
    utl::error FLW 103 "the route below Via4 leaves $violations violations ($drc_report)"
  }
  set unrouted [unrouted_nets]
  if {[llength $unrouted] > 0} {
    utl::error FLW 104 "[llength $unrouted] nets left unrouted: [lrange $unrouted 0 9]"
  }
  return $names
}
