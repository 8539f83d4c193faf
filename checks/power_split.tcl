# Power of one testbench run on the routed chip by unit, kind and clock gate, at the typical corner

# Largest share of driven nets that may lack extracted parasitics
set max_unannotated_share 0.005
# Smallest share of cell pins that must carry the run's activity
set min_activity_share 0.95
# Largest relative difference between two counts of the window or of the clock's rate
set max_window_mismatch 0.001
set core_clock_port clk

source [file join [file dirname [info script]] .. flow settings.tcl]
set typical_corner typ_1p20V_25C
set typical_io_corner typ_1p2V_3p3V_25C
set run $::env(POWER_RUN)

proc fail {message} {
  puts "Split: FAIL, $message"
  exit 1
}

foreach name {POWER_NETLIST POWER_SPEF POWER_ACTIVITY POWER_LOG POWER_JSON} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable file"
  }
}
foreach sdc $::env(POWER_SDC) {
  if {![file readable $sdc]} {
    fail "constraints $sdc cannot be read"
  }
}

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
  fail "no parasitic annotation figure for $::env(POWER_SPEF)"
}
set driven [llength [get_nets -hierarchical *]]
if {$unannotated > $max_unannotated_share * $driven} {
  fail "$unannotated of $driven nets have no parasitics in $::env(POWER_SPEF)"
}

# Activity of the run's window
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
  fail [format "%.1f%% of the pins carry the run's activity" [expr {100 * $activity_share}]]
}

# Window length from the run log, held against the activity file's own duration
set log_text [read [open $::env(POWER_LOG)]]
lassign $::env(POWER_WINDOW) start_figure end_figure
if {![regexp -line "^FIGURE $start_figure (\\d+)\\s*$" $log_text -> start_ns] ||
    ![regexp -line "^FIGURE $end_figure (\\d+)\\s*$" $log_text -> end_ns]} {
  fail "$::env(POWER_LOG) prints no $start_figure or $end_figure"
}
set window_ns [expr {$end_ns - $start_ns}]
if {$window_ns <= 0} {
  fail "$end_figure $end_ns is not after $start_figure $start_ns"
}
set saif_head [read [open $::env(POWER_ACTIVITY)] 4096]
if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)} $saif_head -> scale_count scale_unit] ||
    ![regexp {\(DURATION\s+(\d+)\)} $saif_head -> duration]} {
  fail "$::env(POWER_ACTIVITY) has no timescale or duration"
}
set duration_ns [expr {$duration * $scale_count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $scale_unit]}]
if {abs($duration_ns - $window_ns) > $max_window_mismatch * $window_ns} {
  fail [format "%s covers %.1f ns of a %d ns window" $::env(POWER_ACTIVITY) $duration_ns $window_ns]
}
set window [expr {1e-9 * $window_ns}]

# Units, and the names of the registers and SRAMs that make them up
set units {port0 port1 port2 port3 north south bist hub spi}
set unit_labels {port0 "port 0" port1 "port 1" port2 "port 2" port3 "port 3" north "banks 0-3" south "banks 4-7"
  bist BIST hub hub spi SPI shared shared}
set unit_bits [dict create]
set bit 1
foreach unit $units {
  dict set unit_bits $unit $bit
  set bit [expr {$bit << 1}]
}
# Spare flops of a base count with the hub, which their clocked ones stand beside
set name_rules {
  {^u_core\.g_port\[(\d)\]\.} port
  {^u_core\.u_xbar\.g_port\[(\d)\]\.} port
  {^u_core\.g_bank\[[0-3]\]\.} north
  {^u_core\.g_bank\[[4-7]\]\.} south
  {^u_core\.u_mbist\.} bist
  {^u_core\.(u_spi_slave|u_bridge|u_reg_file|u_request_sync)\.} spi
  {^u_core\.(u_clock_ctrl|u_xbar|g_fail_sync\[\d\]|u_reset_sync|u_spi_reset)\.} hub
  {^spare_} hub
}
proc name_unit {name} {
  foreach {pattern unit} $::name_rules {
    if {[regexp $pattern $name -> index]} {
      return [expr {$unit eq "port" ? "port$index" : $unit}]
    }
  }
  return ""
}
proc mask_unit {mask} {
  if {$mask == 0} {
    return ""
  }
  if {($mask & ($mask - 1)) != 0} {
    return shared
  }
  dict for {unit bit} $::unit_bits {
    if {$bit == $mask} {
      return $unit
    }
  }
}
proc port_mask {name} {
  if {[regexp {^port(\d)_} $name -> index]} {
    return [dict get $::unit_bits port$index]
  }
  if {[string match spi_* $name]} {
    return [dict get $::unit_bits spi]
  }
  return [dict get $::unit_bits hub]
}
proc add_power {sum part} {
  return [lmap total $sum value $part {expr {$total + $value}}]
}

# Every cell sorted as checks/power.tcl sorts it: a cell whose outputs all lie on clock nets
# belongs to the clock tree, and the switching of a net goes with the cell that drives it
set register_names [dict create]
foreach inst [all_registers -cells] {
  dict set register_names [get_full_name $inst] 1
}
set scene [sta::cmd_scene]
set kind [dict create]
set power [dict create]
set outputs [dict create]
set cell_mask [dict create]
set unnamed {}
foreach inst [get_cells *] {
  set libcell [get_lib_cells -quiet -of_objects $inst]
  if {$libcell eq "" || $libcell eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set ref [get_property $inst ref_name]
  set pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
  dict set outputs $inst $pins
  set clocked [expr {[llength $pins] > 0}]
  foreach pin $pins {
    if {![sta::is_clock $pin]} {
      set clocked 0
    }
  }
  if {[get_property $libcell is_memory]} {
    set part srams
  } elseif {[string match sg13g2_IOPad* $ref]} {
    set part pads
  } elseif {$clocked} {
    set part clock_tree
  } elseif {[dict exists $register_names $name]} {
    set part registers
  } else {
    set part other_logic
  }
  dict set kind $inst $part
  dict set power $inst [sta::instance_power $inst $scene]
  if {$part eq "registers" || $part eq "srams"} {
    set unit [name_unit $name]
    if {$unit eq ""} {
      lappend unnamed $name
    } else {
      dict set cell_mask $inst [dict get $unit_bits $unit]
    }
  }
}
if {[llength $unnamed] > 0} {
  fail "[llength $unnamed] registers match no unit, [join [lrange $unnamed 0 4] {, }]"
}

# Clock gates, and the two kinds of them
set gates {}
set root_gates {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] {
  if {[dict get $kind $inst] ne "clock_tree" || [[$inst find_pin GCLK] net] eq "NULL"} {
    fail "clock gate [get_full_name $inst] drives no clock net"
  }
  lappend gates $inst
  set gate_name($inst) [get_full_name $inst]
  set inferred($inst) [regexp {^clockgate\$_\d+$} $gate_name($inst)]
  if {!$inferred($inst)} {
    lappend root_gates $inst
  }
  foreach count {flops all_flops lower_gates srams} {
    set gate_${count}($inst) 0
  }
}

# The tree from each clock pad down. The test clock mux passes the input that the
# constraints' case analysis selects, and the walk goes on through that one alone.
set stack {}
dict for {inst part} $kind {
  if {$part ne "pads"} {
    continue
  }
  foreach pin [dict get $outputs $inst] {
    if {[sta::is_clock $pin] && [$pin net] ne "NULL"} {
      lappend stack [list [$pin net] 0 {} {} [get_full_name [[$inst find_pin pad] net]]]
    }
  }
}
set mux_selects {}
set skipped_inputs {}
set other_clock_loads 0
while {[llength $stack] > 0} {
  lassign [lindex $stack end] net level path above clock
  set stack [lrange $stack 0 end-1]
  foreach load [sta::net_load_pins $net] {
    if {[$load is_top_level_port]} {
      continue
    }
    set inst [$load instance]
    if {![dict exists $kind $inst]} {
      continue
    }
    set part [dict get $kind $inst]
    set pin_name [get_property $load lib_pin_name]
    if {$part eq "clock_tree"} {
      if {[info exists inferred($inst)] && $pin_name ne "CLK"} {
        incr other_clock_loads
        continue
      }
      if {[string match *mux* [get_property $inst ref_name]]} {
        set select [sta::pin_sim_logic_value [$inst find_pin S]]
        if {$select ne "0" && $select ne "1"} {
          fail "the select of clock mux [get_full_name $inst] is not held constant by the constraints"
        }
        dict set mux_selects [get_full_name $inst] A$select
        if {$pin_name ne "A$select"} {
          lappend skipped_inputs [list $inst $path]
          continue
        }
      }
      if {[info exists tree_level($inst)]} {
        fail "clock tree cell [get_full_name $inst] is reached twice"
      }
      set tree_level($inst) $level
      set tree_clock($inst) $clock
      set tree_input($inst) $load
      set tree_mask($inst) 0
      set tree_part($inst) always
      if {[info exists inferred($inst)] && $inferred($inst)} {
        set tree_part($inst) gates
      } else {
        foreach gate $above {
          if {$inferred($gate)} {
            set tree_part($inst) gated
          }
        }
      }
      if {[info exists inferred($inst)] && [llength $above] > 0} {
        incr gate_lower_gates([lindex $above end])
      }
      set below [concat $path [list $inst]]
      set gates_below $above
      if {[info exists inferred($inst)]} {
        lappend gates_below $inst
      }
      foreach pin [dict get $outputs $inst] {
        if {[$pin net] ne "NULL"} {
          lappend stack [list [$pin net] [expr {$level + 1}] $below $gates_below $clock]
        }
      }
    } elseif {$part eq "registers" || $part eq "srams"} {
      set bit [dict get $cell_mask $inst]
      foreach cell $path {
        set tree_mask($cell) [expr {$tree_mask($cell) | $bit}]
      }
      if {$part eq "srams"} {
        if {[llength $above] > 0} {
          incr gate_srams([lindex $above end])
        }
        continue
      }
      if {![get_property [$load liberty_port] is_register_clock]} {
        incr other_clock_loads
        continue
      }
      set gated 0
      foreach gate $above {
        incr gate_all_flops($gate)
        if {$inferred($gate)} {
          set gated 1
        }
      }
      if {[llength $above] > 0} {
        incr gate_flops([lindex $above end])
      }
      set register_pin($inst) $load
      set register_clock($inst) $clock
      set register_gated($inst) $gated
      set register_gates($inst) [llength $above]
    } else {
      incr other_clock_loads
    }
  }
}
dict for {inst part} $kind {
  if {$part eq "clock_tree" && ![info exists tree_level($inst)]} {
    fail "clock tree cell [get_full_name $inst] lies below no clock pad"
  }
}

# Cells that only feed the mux's other input take the mux's unit
foreach skipped $skipped_inputs {
  lassign $skipped mux path
  foreach cell $path {
    set tree_mask($cell) [expr {$tree_mask($cell) | $tree_mask($mux)}]
  }
}

# Units of the tree cells from the registers below them, the root gates in the hub
foreach inst [array names tree_mask] {
  dict set cell_mask $inst $tree_mask($inst)
}
foreach inst $root_gates {
  dict set cell_mask $inst [dict get $unit_bits hub]
}

# Units of the other cells from the registers, SRAMs, clock cells and ports that they feed
proc feeds_mask {inst} {
  if {[dict exists $::cell_mask $inst]} {
    return [dict get $::cell_mask $inst]
  }
  dict set ::cell_mask $inst 0
  set mask 0
  if {[dict exists $::outputs $inst]} {
    set pins [dict get $::outputs $inst]
  } else {
    set pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
  }
  foreach pin $pins {
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [sta::net_load_pins $net] {
      if {[$load is_top_level_port]} {
        set mask [expr {$mask | [port_mask [get_full_name $load]]}]
      } else {
        set mask [expr {$mask | [feeds_mask [$load instance]]}]
      }
    }
  }
  dict set ::cell_mask $inst $mask
  return $mask
}
set feeding_nothing 0
dict for {inst part} $kind {
  if {$part eq "pads" || $part eq "srams"} {
    continue
  }
  set cell_unit($inst) [mask_unit [feeds_mask $inst]]
  if {$cell_unit($inst) eq ""} {
    incr feeding_nothing
    set cell_unit($inst) shared
  }
}

# Sums by unit and kind
set zero {0.0 0.0 0.0 0.0}
set kinds {clock_tree registers other_logic}
set tree_parts {always gates gated}
foreach unit [concat $units shared] {
  foreach part $kinds {
    set split($unit,$part) $zero
    set split_cells($unit,$part) 0
  }
}
foreach part $kinds {
  set kind_power($part) $zero
}
foreach part $tree_parts {
  set tree_power($part) $zero
  set tree_cells($part) 0
}
foreach inst [array names cell_unit] {
  set unit $cell_unit($inst)
  set part [dict get $kind $inst]
  set value [dict get $power $inst]
  set split($unit,$part) [add_power $split($unit,$part) $value]
  incr split_cells($unit,$part)
  set kind_power($part) [add_power $kind_power($part) $value]
  if {$part eq "clock_tree"} {
    set tree_power($tree_part($inst)) [add_power $tree_power($tree_part($inst)) $value]
    incr tree_cells($tree_part($inst))
  }
}

# The split must give the analysis' own groups and standard-cell total back
set figures [sta::design_power $scene]
set groups [dict create registers [lrange $figures 4 7] other_logic [lrange $figures 8 11] \
  clock_tree [lrange $figures 12 15]]
set cells $zero
dict for {part group} $groups {
  set cells [add_power $cells $group]
  set sorted [lindex $kind_power($part) 3]
  if {abs($sorted - [lindex $group 3]) > 1e-3 * max([lindex $group 3], 1e-9)} {
    fail [format "the cells sorted into %s draw %.6f mW, the analysis' group %.6f mW" \
      $part [expr {1e3 * $sorted}] [expr {1e3 * [lindex $group 3]}]]
  }
}
set split_total 0.0
foreach key [array names split] {
  set split_total [expr {$split_total + [lindex $split($key) 3]}]
}
if {abs($split_total - [lindex $cells 3]) > 1e-4 * [lindex $cells 3]} {
  fail [format "the units add up to %.6f mW, the analysis' standard cells %.6f mW" \
    [expr {1e3 * $split_total}] [expr {1e3 * [lindex $cells 3]}]]
}
set tree_total 0.0
foreach part $tree_parts {
  set tree_total [expr {$tree_total + [lindex $tree_power($part) 3]}]
}
set analysis_tree [lindex [dict get $groups clock_tree] 3]
if {abs($tree_total - $analysis_tree) > 1e-4 * $analysis_tree} {
  fail [format "the parts of the clock tree add up to %.6f mW, the analysis' clock tree %.6f mW" \
    [expr {1e3 * $tree_total}] [expr {1e3 * $analysis_tree}]]
}

# The same run's figures from checks/power.tcl
package require json
set power_figures [json::json2dict [read [open $::env(POWER_JSON)]]]
if {![dict exists $power_figures cells total]} {
  fail "$::env(POWER_JSON) holds no standard-cell total"
}
set reported [dict get $power_figures cells total]
if {abs($reported - [lindex $cells 3]) > 1e-4 * [lindex $cells 3]} {
  fail [format "%s gives %.6f mW of standard cells, this analysis %.6f mW" $::env(POWER_JSON) \
    [expr {1e3 * $reported}] [expr {1e3 * [lindex $cells 3]}]]
}

# Cycles in the window as the testbench counted them on the clock port. The analysis' rate at a
# register above every gate must give the same count, or the constraints' clock is not the bench's.
if {![regexp "\\($core_clock_port\\s+\\(T0 \\d+\\)\\s*\\(T1 \\d+\\)\\s*\\(TX \\d+\\)\\s*\\(TC (\\d+)\\)" $saif_head -> \
    clock_toggles]} {
  fail "$::env(POWER_ACTIVITY) has no toggle count of $core_clock_port"
}
set window_cycles [expr {$clock_toggles / 2.0}]
set candidates {}
foreach inst [array names register_clock] {
  if {$register_clock($inst) eq $core_clock_port && $register_gates($inst) == 0} {
    lappend candidates [list [get_full_name $inst] $inst]
  }
}
if {[llength $candidates] == 0} {
  fail "no register on $core_clock_port lies above every clock gate"
}
set always_on [lindex [lsort -index 0 $candidates] 0 1]
set always_on_activity [get_property $register_pin($always_on) activity]
set clock_density [lindex $always_on_activity 0]
if {abs($clock_density * $window / 2 / $window_cycles - 1) > $max_window_mismatch} {
  fail [format "the analysis clocks %s at %.5g transitions a second, %.1f cycles in the window,\
    the testbench counts %.1f" [get_full_name $always_on] $clock_density [expr {$clock_density * $window / 2}] \
    $window_cycles]
}
set period_ns ""
foreach clock [all_clocks] {
  if {[get_full_name [get_property $clock sources]] eq $core_clock_port} {
    set period_ns [get_property $clock period]
  }
}

# Clock gates: open cycles from the gated clock's own activity
set enable_nets [dict create]
set inferred_enable_nets [dict create]
set gate_power 0.0
set inferred_power 0.0
set source_nets [dict create]
foreach inst $gates {
  set net [[$inst find_pin GATE] net]
  if {$net eq "NULL"} {
    fail "clock gate $gate_name($inst) has no enable"
  }
  set gate_enable($inst) [get_full_name $net]
  dict lappend enable_nets $gate_enable($inst) $inst
  while {1} {
    set driver [lindex [sta::net_driver_pins $net] 0]
    if {$driver eq "" || [$driver is_top_level_port]} {
      break
    }
    set libcell [[$driver instance] liberty_cell]
    if {$libcell eq "NULL" || ![$libcell is_buffer]} {
      break
    }
    set input [[get_pins -of_objects [$driver instance] -filter "direction == input"] net]
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  set gate_source($inst) [get_full_name $net]
  if {$inferred($inst)} {
    dict lappend source_nets $gate_source($inst) $inst
  }
  set value [lindex [dict get $power $inst] 3]
  set gate_power [expr {$gate_power + $value}]
  if {$inferred($inst)} {
    dict lappend inferred_enable_nets $gate_enable($inst) $inst
    set inferred_power [expr {$inferred_power + $value}]
  }
  set input_density [lindex [get_property [$inst find_pin CLK] activity] 0]
  set output_density [lindex [get_property [$inst find_pin GCLK] activity] 0]
  set gate_clock_share($inst) [expr {$input_density / $clock_density}]
  set gate_open_cycles($inst) [expr {$output_density * $window / 2}]
  set gate_open_share($inst) [expr {$gate_open_cycles($inst) / $window_cycles}]
}
proc histogram {nets} {
  set counts [dict create]
  dict for {net members} $nets {
    dict incr counts [llength $members]
  }
  return [lsort -integer -stride 2 -index 0 $counts]
}
set histogram [histogram $enable_nets]
set inferred_histogram [histogram $inferred_enable_nets]
set source_histogram [histogram $source_nets]

# Tree by level, from each clock pad down
set part_order {always 0 gates 1 gated 2}
set level_keys {}
foreach inst [array names tree_level] {
  set key [list $tree_clock($inst) $tree_level($inst) $tree_part($inst)]
  if {![info exists level_cells($key)]} {
    lappend level_keys [list {*}$key [dict get $part_order $tree_part($inst)]]
    set level_cells($key) 0
    set level_input($key) 0.0
    set level_pins($key) 0.0
    set level_wire($key) 0.0
    set level_power($key) $zero
  }
  incr level_cells($key)
  set level_input($key) [expr {$level_input($key) + [[$tree_input($inst) liberty_port] capacitance $scene max]}]
  foreach pin [dict get $outputs $inst] {
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set level_pins($key) [expr {$level_pins($key) + [$net pin_capacitance $scene max]}]
    set level_wire($key) [expr {$level_wire($key) + [$net wire_capacitance $scene max]}]
  }
  set level_power($key) [add_power $level_power($key) [dict get $power $inst]]
}
set level_keys [lmap key [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 3 $level_keys]]] {
  lrange $key 0 2
}]

# Register clock pins. The energy of one clock transition is measured per register type on
# registers that are quiet in this run, by giving their clock pin the full clock rate. The
# Liberty gives a register that holds its state (data equal to Q) about twice the clock energy
# of one that loads a new state, so both are measured, and each register takes them by the
# probability of holding that its pins' duties give. Zeroing a toggling register's clock
# instead would also move the power of its output arcs. Every pin is set before the next
# power query, because each query after a change propagates the activity anew.
set energy_samples 10
proc pin_duty {inst port} {
  set pin [$inst find_pin $port]
  if {$pin eq "NULL"} {
    return 0.0
  }
  return [lindex [get_property $pin activity] 1]
}
proc hold_share {inst} {
  set scan [pin_duty $inst SCE]
  set data [expr {$scan * [pin_duty $inst SCD] + (1 - $scan) * [pin_duty $inst D]}]
  set state [pin_duty $inst Q]
  return [expr {$data * $state + (1 - $data) * (1 - $state)}]
}
set sampled [dict create]
set by_name [lsort -index 0 [lmap inst [array names register_pin] {list [get_full_name $inst] $inst}]]
foreach inst [lmap entry $by_name {lindex $entry 1}] {
  set quiet 1
  foreach pin [get_pins -of_objects $inst] {
    lassign [get_property $pin activity] density duty origin
    if {$density > 0 || ($pin eq $register_pin($inst) && $origin ne "saif")} {
      set quiet 0
    }
  }
  if {!$quiet || [$inst find_pin D] eq "NULL" || [$inst find_pin Q] eq "NULL"} {
    continue
  }
  set sample [list [get_property $inst ref_name] [expr {[hold_share $inst] > 0.5 ? "hold" : "load"}]]
  if {[dict exists $sampled $sample] && [llength [dict get $sampled $sample]] >= $energy_samples} {
    continue
  }
  dict lappend sampled $sample $inst
  set pin_before($inst) [lindex [sta::instance_power $inst $scene] 0]
}
set user_density [expr {$clock_density * [sta::time_ui_sta 1.0]}]
dict for {sample members} $sampled {
  foreach inst $members {
    set_power_activity -pins $register_pin($inst) -density $user_density -duty 0.5
  }
}
set clock_energy [dict create]
dict for {sample members} $sampled {
  foreach inst $members {
    set density [lindex [get_property $register_pin($inst) activity] 0]
    if {abs($density / $clock_density - 1) > $max_window_mismatch} {
      fail "the clock pin of [get_full_name $inst] was set to $density transitions a second, not $clock_density"
    }
    set change [expr {[lindex [sta::instance_power $inst $scene] 0] - $pin_before($inst)}]
    dict lappend clock_energy $sample [expr {$change / $clock_density}]
  }
}
foreach group {gated ungated} {
  set group_registers($group) 0
  set group_estimated($group) 0
  set group_share($group) 0.0
  set group_power($group) 0.0
}
foreach inst [array names register_pin] {
  set group [expr {$register_gated($inst) ? "gated" : "ungated"}]
  set ref [get_property $inst ref_name]
  incr group_registers($group)
  if {[info exists pin_before($inst)]} {
    incr group_estimated($group)
    continue
  }
  set density [lindex [get_property $register_pin($inst) activity] 0]
  set group_share($group) [expr {$group_share($group) + $density / $clock_density}]
  if {[dict exists $clock_energy [list $ref hold]] && [dict exists $clock_energy [list $ref load]]} {
    set hold [dict get $clock_energy [list $ref hold]]
    set load [dict get $clock_energy [list $ref load]]
    set share [hold_share $inst]
    set energy [expr {$share * [tcl::mathop::+ {*}$hold] / [llength $hold] +
      (1 - $share) * [tcl::mathop::+ {*}$load] / [llength $load]}]
    set group_power($group) [expr {$group_power($group) + $density * $energy}]
    incr group_estimated($group)
  } elseif {$density == 0} {
    incr group_estimated($group)
  }
}
set unclocked {}
dict for {inst part} $kind {
  if {$part eq "registers" && ![info exists register_pin($inst)]} {
    lappend unclocked [get_full_name $inst]
  }
}

# Figures of the run
package require json::write
json::write indented 1
proc power_object {values} {
  lassign $values internal switching leakage total
  return [json::write object internal_w [format %.6e $internal] switching_w [format %.6e $switching] \
    leakage_w [format %.6e $leakage] total_w [format %.6e $total]]
}
set unit_objects {}
foreach unit [concat $units shared] {
  set members {}
  set total $zero
  foreach part $kinds {
    set total [add_power $total $split($unit,$part)]
    lappend members $part [json::write object cells $split_cells($unit,$part) power [power_object $split($unit,$part)]]
  }
  lappend unit_objects $unit [json::write object {*}$members total [power_object $total]]
}
set kind_objects {}
foreach part $kinds {
  lappend kind_objects $part [power_object $kind_power($part)]
}
set tree_objects {}
foreach part $tree_parts {
  lappend tree_objects $part [json::write object cells $tree_cells($part) power [power_object $tree_power($part)]]
}
set pin_objects {}
foreach group {gated ungated} {
  lappend pin_objects $group [json::write object registers $group_registers($group) \
    estimated $group_estimated($group) \
    clock_share [format %.4f [expr {$group_share($group) / max(1, $group_registers($group))}]] \
    power_w [format %.6e $group_power($group)]]
}
set energy_objects {}
dict for {sample energies} $clock_energy {
  lappend energy_objects [join $sample _] [json::write object samples [llength $energies] \
    mean_j [format %.4e [expr {[tcl::mathop::+ {*}$energies] / [llength $energies]}]] \
    min_j [format %.4e [tcl::mathfunc::min {*}$energies]] max_j [format %.4e [tcl::mathfunc::max {*}$energies]]]
}
foreach inst $gates {
  set gate_by_name($gate_name($inst)) $inst
}
set gate_names [lsort -dictionary [array names gate_by_name]]
set gate_objects {}
foreach name $gate_names {
  set inst $gate_by_name($name)
  lappend gate_objects [json::write object name [json::write string $name] \
    kind [json::write string [expr {$inferred($inst) ? "inferred" : "root"}]] \
    unit [json::write string $cell_unit($inst)] flops $gate_flops($inst) all_flops $gate_all_flops($inst) \
    lower_gates $gate_lower_gates($inst) srams $gate_srams($inst) enable [json::write string $gate_enable($inst)] \
    enable_source [json::write string $gate_source($inst)] \
    level $tree_level($inst) clock [json::write string $tree_clock($inst)] \
    clock_share [format %.4f $gate_clock_share($inst)] open_cycles [format %.1f $gate_open_cycles($inst)] \
    open_share [format %.4f $gate_open_share($inst)] power [power_object [dict get $power $inst]]]
}
set level_objects {}
foreach key $level_keys {
  lassign $key clock level part
  lappend level_objects [json::write object clock [json::write string $clock] level $level \
    part [json::write string $part] cells $level_cells($key) input_pin_f [format %.4e $level_input($key)] \
    driven_pin_f [format %.4e $level_pins($key)] driven_wire_f [format %.4e $level_wire($key)] \
    power [power_object $level_power($key)]]
}
set json [open $::env(SPLIT_JSON) w]
puts $json [json::write object \
  run [json::write string $run] \
  netlist [json::write string $::env(POWER_NETLIST)] \
  parasitics [json::write string $::env(POWER_SPEF)] \
  activity [json::write string $::env(POWER_ACTIVITY)] \
  corner [json::write string $typical_corner] \
  window_ns $window_ns \
  window_source [json::write string "$start_figure, $end_figure in [file tail $::env(POWER_LOG)]"] \
  clock_period_ns $period_ns \
  window_cycles [format %.1f $window_cycles] \
  cycle_source [json::write string "toggles of $core_clock_port in [file tail $::env(POWER_ACTIVITY)]"] \
  cells [power_object $cells] \
  kinds [json::write object {*}$kind_objects] \
  units [json::write object {*}$unit_objects] \
  clock_tree [json::write object {*}$tree_objects] \
  register_clock_pins [json::write object {*}$pin_objects] \
  clock_pin_energy [json::write object {*}$energy_objects] \
  unclocked_registers [llength $unclocked] \
  other_clock_loads $other_clock_loads \
  cells_feeding_nothing $feeding_nothing \
  gates [json::write object count [llength $gates] inferred [expr {[llength $gates] - [llength $root_gates]}] \
    root [llength $root_gates] enable_nets [dict size $enable_nets] \
    inferred_enable_nets [dict size $inferred_enable_nets] \
    gates_per_enable [json::write object {*}$histogram] \
    inferred_gates_per_enable [json::write object {*}$inferred_histogram] \
    inferred_enable_sources [dict size $source_nets] \
    inferred_gates_per_source [json::write object {*}$source_histogram] \
    power_w [format %.6e $gate_power] inferred_power_w [format %.6e $inferred_power] \
    list [json::write array {*}$gate_objects]] \
  levels [json::write array {*}$level_objects]]
close $json

# Per-gate table
proc milli {value} {
  return [format %.4f [expr {1e3 * $value}]]
}
set gate_header [format "%-40s %-8s %-6s %5s %5s %-10s %-10s %5s %7s %7s %7s %9s" gate kind unit flops all enable \
  source level "clock%" open "open%" "power uW"]
proc gate_line {inst} {
  global gate_name inferred cell_unit gate_flops gate_all_flops gate_enable gate_source tree_level \
    gate_clock_share gate_open_cycles gate_open_share power
  return [format "%-40s %-8s %-6s %5d %5d %-10s %-10s %5d %7.1f %7.0f %7.2f %9.3f" $gate_name($inst) \
    [expr {$inferred($inst) ? "inferred" : "root"}] $cell_unit($inst) $gate_flops($inst) $gate_all_flops($inst) \
    $gate_enable($inst) $gate_source($inst) $tree_level($inst) [expr {100 * $gate_clock_share($inst)}] \
    $gate_open_cycles($inst) [expr {100 * $gate_open_share($inst)}] [expr {1e6 * [lindex [dict get $power $inst] 3]}]]
}
set table [open $::env(SPLIT_GATES) w]
puts $table [format "Clock gates of vpg_chip in the testbench run +test=%s, window %d ns or %.0f cycles of %s" \
  $run $window_ns $window_cycles $core_clock_port]
puts $table ""
puts $table $gate_header
foreach name $gate_names {
  puts $table [gate_line $gate_by_name($name)]
}
close $table

# Report
set tree_labels {always "always toggling" gates "inferred gates" gated "below gates"}
set report [open $::env(SPLIT_REPORT) w]
puts $report "Power split of the testbench run +test=$run on the routed vpg_chip"
puts $report "Netlist $::env(POWER_NETLIST)"
puts $report "Parasitics $::env(POWER_SPEF)"
puts $report [format "Activity %s (%.1f%% of the pins)" $::env(POWER_ACTIVITY) [expr {100 * $activity_share}]]
puts $report "Window $window_ns ns, from $start_figure $start_ns to $end_figure $end_ns in $::env(POWER_LOG)"
puts $report "Corner $typical_corner, constraints [join $::env(POWER_SDC) {, }]"
puts $report ""
puts $report "Registers and SRAMs go to a unit by name. Every other cell goes to the unit of the registers, SRAMs"
puts $report "and ports that it feeds, a clock tree cell to those below it, or to shared where these span units."
puts $report "The root gates belong to the hub, and the $feeding_nothing cells that feed nothing are counted as shared."
puts $report ""
puts $report [format "%-10s %12s %12s %12s %12s" unit "clock tree" registers "other logic" "total mW"]
foreach unit [concat $units shared] {
  set total 0.0
  set row [format "%-10s" [dict get $unit_labels $unit]]
  foreach part $kinds {
    set total [expr {$total + [lindex $split($unit,$part) 3]}]
    append row [format " %12s" [milli [lindex $split($unit,$part) 3]]]
  }
  puts $report "$row [format %12s [milli $total]]"
}
set row [format "%-10s" total]
foreach part $kinds {
  append row [format " %12s" [milli [lindex $kind_power($part) 3]]]
}
puts $report "$row [format %12s [milli $split_total]]"
puts $report "The analysis gives [milli [lindex $cells 3]] mW of standard cells."
puts $report ""

puts $report "Each clock tree cell carries the switching of the clock net that it drives. The always-toggling part"
puts $report "is all that no inferred gate can stop, the trunk and the root gates included, although the root gates"
puts $report "stop the part below them."
puts $report [format "%-16s %6s %12s %12s %12s %12s" "clock tree" cells "internal mW" "switching mW" "leakage mW" \
  "total mW"]
foreach part $tree_parts {
  lassign $tree_power($part) internal switching leakage total
  puts $report [format "%-16s %6d %12s %12s %12s %12s" [dict get $tree_labels $part] $tree_cells($part) \
    [milli $internal] [milli $switching] [milli $leakage] [milli $total]]
}
puts $report ""

puts $report "Register clock pins take the energy of one clock transition of their type, measured on registers"
puts $report "that are quiet in this run by giving them the full clock, times each pin's own activity. A register"
puts $report "that holds its state draws more than one that loads a new state, and each register is weighted by"
puts $report "the probability of holding that its pins' duties give."
puts $report [format "%-22s %9s %14s %12s %14s" registers count "clock share %" "power mW" "per register uW"]
foreach {group label} {gated "behind inferred gates" ungated "not behind them"} {
  puts $report [format "%-22s %9d %14.1f %12s %14.3f" $label $group_registers($group) \
    [expr {100 * $group_share($group) / max(1, $group_registers($group))}] [milli $group_power($group)] \
    [expr {1e6 * $group_power($group) / max(1, $group_estimated($group))}]]
}
dict for {sample energies} $clock_energy {
  lassign $sample ref state
  puts $report [format "Clock transition energy of %s, %s: %.2f fJ from %d registers (%.2f to %.2f fJ)" $ref \
    [dict get {hold "holding its state" load "loading a new state"} $state] \
    [expr {1e15 * [tcl::mathop::+ {*}$energies] / [llength $energies]}] [llength $energies] \
    [expr {1e15 * [tcl::mathfunc::min {*}$energies]}] [expr {1e15 * [tcl::mathfunc::max {*}$energies]}]]
}
foreach {group label} {gated "behind inferred gates" ungated "not behind them"} {
  if {$group_estimated($group) < $group_registers($group)} {
    puts $report "[expr {$group_registers($group) - $group_estimated($group)}] registers $label have no figure."
  }
}
if {[llength $unclocked] > 0} {
  puts $report "Registers below no clock pad: [join [lrange $unclocked 0 4] {, }][expr {[llength $unclocked] > 5 ?
    " and [expr {[llength $unclocked] - 5}] more" : ""}]"
}
puts $report ""

puts $report [format "Clock gates: %d (%d inferred and %d root gates), drawing %s mW, the inferred ones %s mW" \
  [llength $gates] [expr {[llength $gates] - [llength $root_gates]}] [llength $root_gates] [milli $gate_power] \
  [milli $inferred_power]]
puts $report "Enable nets: [dict size $enable_nets], [dict size $inferred_enable_nets] of them on inferred gates,\
  which have [dict size $source_nets] enable sources"
puts $report "Open cycles follow from each gated clock's activity over the window. The activity file counts"
puts $report [format "%.0f cycles of %s in it, as many as the clock pin of %s gives," $window_cycles $core_clock_port \
  [get_full_name $always_on]]
puts $report [format "a register above every gate (activity origin %s, period %.3f ns in the constraints)." \
  [lindex $always_on_activity 2] $period_ns]
dict for {mux input} $mux_selects {
  puts $report "The test clock mux $mux passes $input, as the case analysis selects."
}
puts $report ""
puts $report "An enable source is the net above the buffers that the layout flow added on an enable."
puts $report [format "%-15s %12s %15s %15s" "gates per net" "enable nets" "inferred only" "enable sources"]
foreach size [lsort -integer -unique [concat [dict keys $histogram] [dict keys $source_histogram]]] {
  set row [format "%-15d" $size]
  foreach counts [list $histogram $inferred_histogram $source_histogram] width {12 15 15} {
    append row [format " %${width}d" [expr {[dict exists $counts $size] ? [dict get $counts $size] : 0}]]
  }
  puts $report $row
}
puts $report ""
puts $report "Root gates, then the 20 inferred gates that draw the most. Flops counts the registers on the gate's"
puts $report "own clock, all counts them through lower gates too. [file tail $::env(SPLIT_GATES)] lists every gate."
puts $report $gate_header
set ranked {}
foreach name $gate_names {
  set inst $gate_by_name($name)
  if {$inferred($inst)} {
    lappend ranked [list [lindex [dict get $power $inst] 3] $inst]
  } else {
    puts $report [gate_line $inst]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 19] {
  puts $report [gate_line [lindex $entry 1]]
}
puts $report ""

puts $report "Tree by level, each level holding the cells that lie that many clock cells below the pad, with the"
puts $report "load of their own clock inputs and the pins and wires of the nets that they drive."
puts $report [format "%-9s %5s %-16s %6s %10s %10s %10s %10s" clock level part cells "input pF" "driven pF" \
  "wire pF" "power mW"]
foreach key $level_keys {
  lassign $key clock level part
  puts $report [format "%-9s %5d %-16s %6d %10.4f %10.4f %10.4f %10s" $clock $level [dict get $tree_labels $part] \
    $level_cells($key) [expr {1e12 * $level_input($key)}] [expr {1e12 * $level_pins($key)}] \
    [expr {1e12 * $level_wire($key)}] [milli [lindex $level_power($key) 3]]]
}
close $report

puts [format "Split: %s standard cells %s mW, clock tree %s mW (always toggling %s, inferred gates %s,\
  below gates %s), %d clock gates on %d enable nets" $run [milli [lindex $cells 3]] \
  [milli [lindex $kind_power(clock_tree) 3]] [milli [lindex $tree_power(always) 3]] \
  [milli [lindex $tree_power(gates) 3]] [milli [lindex $tree_power(gated) 3]] [llength $gates] \
  [dict size $enable_nets]]
