# Views, netlist or database, constraints and wire values for every stage

source [file dirname [info script]]/settings.tcl

# A grade's own settings over the release's
set signoff_rc 0
set macro_clock_lead 0
set pad_drivers {}
set strobe_delay {}
set clock_gate_merge 0
set clock_gate_merge_flops 0
set setup_margin 0
set repair_area_per_period 0
set power_recovery 0
set route_repair_scaled 0
set clock_tree_options {}
set route_repair_recover 0
set route_repair_buffering 1
set spare_sites {}
set spare_grid_cells {}
set spare_room {}
set spare_room_margin 10.0
set spare_access_ports {}
set macro_clock_steps 0
set test_clock_lead 0
set global_route_setup_repair 0
set shift_hold_margin {}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

# The setup margin of the global route and routed repairs, where a part
# sets them apart from the tree stage's
foreach stage {global_route route_repair} {
  if {![info exists ${stage}_setup_margin]} {
    set ${stage}_setup_margin $setup_margin
  }
}
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(FLOW_THREADS)

# Hooks of the place-and-route tool: route_nets_on_layers and repair_routed
source $::env(FLOW_HOOKS)

# Physical views
if {![info exists ::env(FLOW_DB)]} {
  read_lef $kit_dir/lef/sg13g2_tech.lef
  read_lef $kit_dir/lef/sg13g2_stdcell.lef
  read_lef $kit_dir/lef/sg13g2_io.lef
  read_lef $kit_dir/lef/bondpad_70x70.lef
  read_lef $sram_dir/lef/$vector_sram.lef
  read_lef $sram_dir/lef/$program_sram.lef
}

# Timing views, slow corner first. A report may load one corner alone
# (FLOW_CORNER slow or fast), as sign-off does: with both loaded, the
# generated strobe clocks take latencies that mix the corners.
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) eq "typ"} {
  lassign $typical_corners corners io_corners sram_corners
} elseif {[info exists ::env(FLOW_CORNER)]} {
  set index [lsearch -glob $corners "$::env(FLOW_CORNER)*"]
  if {$index < 0} {
    utl::error FLW 2 "no corner $::env(FLOW_CORNER)"
  }
  set corners [lindex $corners $index]
  set io_corners [lindex $io_corners $index]
  set sram_corners [lindex $sram_corners $index]
}
define_corners {*}$corners
foreach corner $corners io_corner $io_corners sram_corner $sram_corners {
  read_liberty -corner $corner $kit_dir/lib/sg13g2_stdcell_$corner.lib
  read_liberty -corner $corner $kit_dir/lib/sg13g2_io_$io_corner.lib
  read_liberty -corner $corner $sram_dir/lib/${vector_sram}_$sram_corner.lib
  read_liberty -corner $corner $sram_dir/lib/${program_sram}_$sram_corner.lib
}

# Design
if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

# Constraints; a name that matches nothing stops the flow. Once the tree is
# built the SDC is read with ::clock_tree_built set and the clocks propagate.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
proc read_constraints {} {
  utl::redirectStringBegin
  foreach sdc $::env(FLOW_SDC) {
    read_sdc -echo $sdc
  }
  set messages [utl::redirectStringEnd]
  puts $messages
  set unmatched [regexp -all -nocase -line {^.*(not found|matches no|no match).*$} $messages]
  if {$unmatched > 0} {
    utl::error FLW 1 "$unmatched constraints match nothing"
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints

# Wire values and cells kept out of repair
source $kit_dir/setRC.tcl
if {$signoff_rc} {
  source [file dirname [info script]]/signoff_rc.tcl
  set_signoff_wire_rc
}
set_dont_use $dont_use

# A part may price area lower against period for the repairs
if {$repair_area_per_period > 0} {
  set_repair_area_price $repair_area_per_period
}

# Pads and core nets of the chip ports
proc pad_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 10 "no chip port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 11 "chip port $name reaches no pad"
}

proc core_net_of_port {block name} {
  set pad_net [[$block findBTerm $name] getNet]
  foreach pin [[pad_of_port $block $name] getITerms] {
    if {[$pin getSigType] ni {POWER GROUND} && [$pin getNet] ni [list NULL $pad_net]} {
      return [$pin getNet]
    }
  }
  utl::error FLW 12 "chip port $name has no core net"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The register that drives a data or strobe pad, seen through buffers and delay cells
proc pin_register {block port} {
  set inst [net_driver [core_net_of_port $block $port]]
  while {$inst ne "" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  if {$inst eq "" || ![regexp {dfr} [[$inst getMaster] getName]]} {
    utl::error FLW 60 "$port is not driven by a register"
  }
  return $inst
}

proc port_pin_names {port} {
  set names [list port${port}_strobe]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "port${port}_data\[$bit\]"
  }
  return $names
}

# Extracted wires for timing, and the loaded corner's SPEF where one is asked for
proc extract_wires {{spef ""}} {
  if {$::signoff_rc} {
    extract_signoff_parasitics $spef
  } else {
    extract_parasitics -for_timing -ext_model_file $::rc_rules
    if {$spef ne ""} {
      write_spef $spef
    }
  }
}

# Setup and hold at each corner, for the log and the run records
proc report_figures {stage} {
  foreach corner $::corners {
    puts [format "Setup: %s %s worst %.3f ns, total %.2f ns" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  }
  foreach corner $::corners {
    puts [format "Hold: %s %s worst %.3f ns, total %.2f ns" $stage $corner \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts [format "Limits: %s %d slew, %d capacitance, %d fanout violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Nets from the clk pad down the chain of single buffers and inverters to the first branch
proc clock_trunk_nets {block} {
  set net [core_net_of_port $block clk]
  set trunk {}
  while {1} {
    lappend trunk $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set next [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|inv)_} [[$next getMaster] getName]]} {
      return $trunk
    }
    foreach output [$next getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
  }
}

# The wires from the pin registers to their pads take no repair cells. With
# both corners in one session the strobes' generated clocks mix the corners'
# latencies, and hold repair would pad every data bit for a miss that does
# not exist at either corner alone.
proc keep_pin_nets {block} {
  foreach {side port} $::side_port {
    foreach name [port_pin_names $port] {
      [core_net_of_port $block $name] setDoNotTouch 1
    }
  }
}

# Clock pins from a register up through the clock gates above it, nearest first
proc clock_entry_pins {register} {
  set pins [list [$register findITerm CLK]]
  set driver [net_driver [[lindex $pins end] getNet]]
  while {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      lappend pins [$driver findITerm CLK]
    } elseif {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      break
    }
    set input [expr {$master eq $::clock_gate_cell ? "CLK" : "A"}]
    set driver [net_driver [[$driver findITerm $input] getNet]]
  }
  return $pins
}

# Clock pins, just below a port's root gate, that lead to the port's pin
# registers, through the gates that synthesis inferred below the root gate
proc pin_branch_loads {block port} {
  set loads {}
  foreach name [port_pin_names $port] {
    set pins [clock_entry_pins [pin_register $block $name]]
    if {[llength $pins] < 2} {
      utl::error FLW 61 "$name is clocked by no gate"
    }
    set pin [lindex $pins end-1]
    if {$pin ni $loads} {
      lappend loads $pin
    }
  }
  return $loads
}

# Loads below the test clock multiplexer that lead only to rising-edge
# registers, at the first net down from its output whose loads part the two
# edges: the falling-edge SPI registers hang behind an inverter of their own
proc test_clock_rise_loads {block} {
  set mux [$block findInst $::test_clock_mux]
  if {$mux eq "NULL"} {
    utl::error FLW 113 "no test clock multiplexer $::test_clock_mux"
  }
  set net [[$mux findITerm X] getNet]
  while {1} {
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set rising {}
    set mixed {}
    foreach load $loads {
      set edges [tree_edges $load]
      if {$edges eq "rise"} {
        lappend rising $load
      } elseif {$edges ne "fall"} {
        lappend mixed $load
      }
    }
    if {[llength $loads] == 1 && [llength $mixed] == 1} {
      set net [[lindex [lmap term [[[lindex $loads 0] getInst] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
      continue
    }
    if {[llength $mixed] > 0 || [llength $rising] == 0 || [llength $rising] == [llength $loads]} {
      utl::error FLW 114 "no net below $::test_clock_mux parts its rising and falling registers"
    }
    return $rising
  }
}

# Edges of the registers below a clock input pin, counted from the pin:
# rise, fall, or both
proc tree_edges {term} {
  set found {}
  set pending [list [list $term 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] load parity
    set pending [lrange $pending 1 end]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|slgcp)_} $master]} {
      set next [expr {[regexp {^sg13g2_inv_} $master] ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach below [[$output getNet] getITerms] {
          if {[$below isInputSignal]} {
            lappend pending [list $below $next]
          }
        }
      }
    } else {
      lappend found [expr {$parity ? "fall" : "rise"}]
    }
  }
  set found [lsort -unique $found]
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "both"}]
}

# Routing room over and beside the spare islands, which a revision's nets
# need to reach their pins without moving neighbours
proc spare_room_adjustments {block} {
  if {[llength $::spare_room] == 0} {
    return
  }
  set dbu [$block getDefUnits]
  set islands [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z0-9]+(_[0-9]+)?)_} [$inst getName] -> island]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $islands $island]} {
      lassign [dict get $islands $island] left bottom right top
      dict set islands $island [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    } else {
      dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set margin [expr {$::spare_room_margin * $dbu}]
  dict for {island box} $islands {
    lassign $box left bottom right top
    set region [list [expr {($left - $margin) / double($dbu)}] [expr {($bottom - $margin) / double($dbu)}] \
      [expr {($right + $margin) / double($dbu)}] [expr {($top + $margin) / double($dbu)}]]
    foreach {layer adjustment} $::spare_room {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
  }
  puts "Spares: routing room over [dict size $islands] islands"
}
if {[info exists ::env(FLOW_DB)]} {
  spare_room_adjustments [ord::get_db_block]
}
