# Power of one testbench run on the routed chip at the typical corner, from the run's own activity

# Largest share of driven nets that may lack extracted parasitics
set max_unannotated_share 0.005
# Smallest share of cell pins that must carry the run's activity
set min_activity_share 0.95

source [file join [file dirname [info script]] .. flow settings.tcl]
set typical_corner typ_1p20V_25C
set typical_io_corner typ_1p2V_3p3V_25C
set run $::env(POWER_RUN)

# Typical views
read_liberty $kit_dir/lib/sg13g2_stdcell_$typical_corner.lib
read_liberty $kit_dir/lib/sg13g2_io_$typical_io_corner.lib
read_liberty $sram_dir/lib/${vector_sram}_$typical_corner.lib
read_liberty $sram_dir/lib/${program_sram}_$typical_corner.lib

# Routed netlist, constraints and extracted wires
read_verilog $::env(POWER_NETLIST)
link_design $design
set ::clock_tree_built 1
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] parasitics.tcl]
set unannotated [unannotated_drivers $::env(POWER_SPEF)]
if {$unannotated < 0} {
  puts "Power: FAIL, no parasitic annotation figure for $::env(POWER_SPEF)"
  exit 1
}
set driven [llength [get_nets -hierarchical *]]
if {$unannotated > $max_unannotated_share * $driven} {
  puts "Power: FAIL, $unannotated of $driven nets have no parasitics in $::env(POWER_SPEF)"
  exit 1
}

# Activity of the run's window on every pin; the clock-gated nets carry their own counts
sta::redirect_string_begin
read_saif -scope vpg_chip_tb/dut $::env(POWER_ACTIVITY)
report_activity_annotation
set activity_log [sta::redirect_string_end]
set annotated 0
set missing 0
regexp -line {^saif\s+(\d+)} $activity_log -> annotated
regexp -line {^unannotated\s+(\d+)} $activity_log -> missing
set activity_share [expr {double($annotated) / max(1, $annotated + $missing)}]
if {$activity_share < $min_activity_share} {
  puts [format "Power: FAIL, %.1f%% of the pins carry the run's activity" [expr {100 * $activity_share}]]
  exit 1
}

# Groups: total, sequential, combinational, clock, macro, pad, each internal, switching, leakage, total
set scene [sta::cmd_scene]
set figures [sta::design_power $scene]
proc group_power {figures index} {
  return [lrange $figures [expr {4 * $index}] [expr {4 * $index + 3}]]
}
proc add_power {sum part} {
  return [lmap total $sum value $part {expr {$total + $value}}]
}
set registers [group_power $figures 1]
set logic [group_power $figures 2]
set clock_tree [group_power $figures 3]
set cells [add_power [add_power $registers $logic] $clock_tree]
set macros [group_power $figures 4]
set pads [group_power $figures 5]
set core [expr {[lindex $cells 3] + [lindex $macros 3]}]

# Every cell sorted as the analysis sorts it, so that the split can name what each part holds.
# A cell whose outputs all lie on clock nets belongs to the clock tree, clock gates included,
# and the switching of a net goes with the cell that drives it.
set register_names [dict create]
foreach inst [all_registers -cells] {
  dict set register_names [get_full_name $inst] 1
}
set parts [dict create]
foreach part {clock_tree registers other_logic srams pads} {
  dict set parts $part {0.0 0.0 0.0 0.0}
}
set tree_cells [dict create]
set register_count 0
set silent_pins 0
set clock_pad_switching 0.0
set board_switching 0.0
foreach inst [get_cells *] {
  set libcell [get_lib_cells -quiet -of_objects $inst]
  if {$libcell eq "" || $libcell eq "NULL"} {
    continue
  }
  set ref [get_property $inst ref_name]
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clocked [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clocked 0
    }
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ne "internal" && [lindex [get_property $pin activity] 2] eq "unknown"} {
      incr silent_pins
    }
  }
  set power [sta::instance_power $inst $scene]
  if {[get_property $libcell is_memory]} {
    set part srams
  } elseif {[string match sg13g2_IOPad* $ref]} {
    set part pads
    set output_names [lmap pin $outputs {get_property $pin lib_pin_name}]
    if {$clocked} {
      set clock_pad_switching [expr {$clock_pad_switching + [lindex $power 1]}]
    } elseif {$output_names eq "pad"} {
      set board_switching [expr {$board_switching + [lindex $power 1]}]
    }
  } elseif {$clocked} {
    set part clock_tree
    if {[string match *lgcp* $ref]} {
      set kind "clock gates"
    } elseif {[get_property $libcell is_buffer]} {
      set kind buffers
    } elseif {[get_property $libcell is_inverter]} {
      set kind inverters
    } elseif {[string match *mux* $ref]} {
      set kind "test clock mux"
    } else {
      set kind $ref
    }
    dict incr tree_cells $kind
  } elseif {[dict exists $register_names [get_full_name $inst]]} {
    set part registers
    incr register_count
  } else {
    set part other_logic
  }
  dict set parts $part [add_power [dict get $parts $part] $power]
}

# The sort must give the analysis' own groups back
foreach {part group} [list clock_tree $clock_tree registers $registers other_logic $logic srams $macros pads $pads] {
  set sorted [lindex [dict get $parts $part] 3]
  if {abs($sorted - [lindex $group 3]) > 1e-3 * max([lindex $group 3], 1e-9)} {
    puts [format "Power: FAIL, the cells sorted into %s draw %.6f mW, the analysis' group %.6f mW" \
      $part [expr {1e3 * $sorted}] [expr {1e3 * [lindex $group 3]}]]
    exit 1
  }
}

# SRAM power from the counted accesses
package require json
set counted [json::json2dict [read [open $::env(POWER_MACROS)]]]
set srams [list [dict get $counted access] [lindex $macros 1] [dict get $counted leakage]]
lappend srams [expr {[lindex $srams 0] + [lindex $srams 1] + [lindex $srams 2]}]
set split_core [expr {[lindex $cells 3] + [lindex $srams 3]}]
set split [list "clock tree" clock_tree $clock_tree registers registers $registers "other logic" other_logic $logic \
  "SRAMs, estimate" srams $srams pads pads $pads]

# Figures for the ratio check
set json [open $::env(POWER_JSON) w]
puts $json "{"
puts $json "  \"run\": \"$run\","
foreach {key values} [list cells $cells macros $macros pads $pads] {
  lassign $values internal switching leakage total
  puts $json [format "  \"%s\": {\"internal\": %.6e, \"switching\": %.6e, \"leakage\": %.6e, \"total\": %.6e}," \
    $key $internal $switching $leakage $total]
}
puts $json "  \"split\": {"
foreach {name key values} $split {
  lassign $values internal switching leakage total
  puts $json [format "    \"%s\": {\"internal\": %.6e, \"switching\": %.6e, \"leakage\": %.6e, \"total\": %.6e}," \
    $key $internal $switching $leakage $total]
}
puts $json [format "    \"core\": %.6e," $split_core]
puts $json "    \"estimates\": \[\"srams\", \"core\"\]"
puts $json "  },"
puts $json [format "  \"clock_pad_switching\": %.6e," $clock_pad_switching]
puts $json [format "  \"board_switching\": %.6e," $board_switching]
puts $json "  \"silent_pins\": $silent_pins,"
puts $json [format "  \"core\": %.6e," $core]
puts $json [format "  \"activity_share\": %.4f" $activity_share]
puts $json "}"
close $json

# Hand-off view
set tree_list [lmap kind [lsort [dict keys $tree_cells]] {format "%d %s" [dict get $tree_cells $kind] $kind}]
set tree_list "[join [lrange $tree_list 0 end-1] {, }] and [lindex $tree_list end]"
set report [open $::env(POWER_REPORT) w]
puts $report "Power of the testbench run +test=$run on the routed vpg_chip"
puts $report ""
puts $report "Corner $typical_corner, constraints [join $::env(POWER_SDC) {, }]"
puts $report "Netlist $::env(POWER_NETLIST), parasitics $::env(POWER_SPEF)"
puts $report "Activity $::env(POWER_ACTIVITY), window $::env(POWER_WINDOW)"
puts $report [format "%d of %d pins carry the run's activity (%.1f%%), clock pins and gated clock nets included" \
  $annotated [expr {$annotated + $missing}] [expr {100 * $activity_share}]]
puts $report "The simulation has no cell delays, so glitch power is left out."
puts $report ""
puts $report [format "%-16s %12s %12s %12s %12s" part "internal mW" "switching mW" "leakage mW" "total mW"]
foreach {name key values} $split {
  lassign $values internal switching leakage total
  puts $report [format "%-16s %12.4f %12.4f %12.4f %12.4f" $name [expr {1e3 * $internal}] \
    [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}
puts $report [format "%-16s %51.4f" "standard cells" [expr {1e3 * [lindex $cells 3]}]]
puts $report [format "%-16s %51.4f" "core, estimate" [expr {1e3 * $split_core}]]
puts $report ""
puts $report "The clock tree holds $tree_list,"
puts $report "with the switching of the clock nets that they drive. The $register_count registers (flip-flops and"
puts $report "latches) keep the internal power of their own clock pins."
puts $report [format "The nets from the clock pads into the tree are switched by the pads, %.4f mW, and stay with them." \
  [expr {1e3 * $clock_pad_switching}]]
puts $report "The SRAM row takes its internal power from the counted accesses at the end of this report and its"
puts $report "leakage from the typical Liberty, so it is an estimate, as is the core figure."
puts $report [format "The analysis alone gives the SRAMs %.4f mW from static pin probabilities, which miss that a read or" \
  [expr {1e3 * [lindex $macros 3]}]]
puts $report "a write comes with its memory enable."
puts $report "$silent_pins cell pins carry no activity in the analysis and add no power. The analysis gives none to the"
puts $report "SRAM outputs, and it passes that on through the logic they drive up to the next registers."
puts $report "The pads' figure includes their I/O supply: the Liberty's internal energy on iovdd as well as vdd, and"
puts $report [format "%.4f mW of switching into the board loads at 3.3 V. It is not part of the core figure." \
  [expr {1e3 * $board_switching}]]
puts $report ""
close $report
report_power -digits 6 >> $::env(POWER_REPORT)

puts [format "Power: %s clock tree %.4f mW, registers %.4f mW, other logic %.4f mW, standard cells %.4f mW\
  (internal %.4f, switching %.4f, leakage %.4f), SRAMs %.4f mW (estimate), pads %.4f mW" \
  $run [expr {1e3 * [lindex $clock_tree 3]}] [expr {1e3 * [lindex $registers 3]}] [expr {1e3 * [lindex $logic 3]}] \
  [expr {1e3 * [lindex $cells 3]}] [expr {1e3 * [lindex $cells 0]}] [expr {1e3 * [lindex $cells 1]}] \
  [expr {1e3 * [lindex $cells 2]}] [expr {1e3 * [lindex $srams 3]}] [expr {1e3 * [lindex $pads 3]}]]
