# Static drop on the core supply at one testbench run's load, fed from the core supply pads alone

source [file join [file dirname [info script]] .. flow settings.tcl]
package require json
set typical_corner typ_1p20V_25C
set typical_io_corner typ_1p2V_3p3V_25C
set supply 1.2

# Views of the routed chip
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/lef/sg13g2_io.lef
read_lef $kit_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/$vector_sram.lef
read_lef $sram_dir/lef/$program_sram.lef
read_liberty $kit_dir/lib/sg13g2_stdcell_$typical_corner.lib
read_liberty $kit_dir/lib/sg13g2_io_$typical_io_corner.lib
read_liberty $sram_dir/lib/${vector_sram}_$typical_corner.lib
read_liberty $sram_dir/lib/${program_sram}_$typical_corner.lib
read_def $::env(IR_DEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
foreach sdc $::env(IR_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)
read_saif -scope vpg_chip_tb/dut $::env(IR_ACTIVITY)

# The grid is fed at its block pins. Each of them must be the bond pad of a core supply pad, one for each pad.
foreach {net pad_cell} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set pads [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $pad_cell]]
  set pins 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr pins
      set box [lindex [$bpin getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set bonded 0
      foreach iterm [[$block findNet $net] getITerms] {
        set inst [$iterm getInst]
        set bbox [$inst getBBox]
        if {[[$inst getMaster] getType] eq "COVER" && $x >= [$bbox xMin] && $x <= [$bbox xMax]
            && $y >= [$bbox yMin] && $y <= [$bbox yMax]} {
          set bonded 1
        }
      }
      if {!$bonded} {
        puts "IR: FAIL, a pin of $net at ($x, $y) lies on no bond pad of $net"
        exit 1
      }
    }
  }
  if {$pads == 0 || $pins != $pads} {
    puts "IR: FAIL, $net has $pins block pins for $pads supply pads ($pad_cell)"
    exit 1
  }
  puts "IR: $net fed at the bond pads of its $pads supply pads"
}

# Every cell draws its power in the run times the load scale, which sets the margin of the analysis.
# The pads' Liberty power is mostly their I/O supply's, so it is kept off the core grid.
# The SRAMs draw the power counted from their accesses.
set load_scale 1.0
if {[info exists ::env(IR_LOAD_SCALE)]} {
  set load_scale $::env(IR_LOAD_SCALE)
}
if {![string is double -strict $load_scale] || $load_scale <= 0} {
  puts "IR: FAIL, load scale $load_scale is not a positive number"
  exit 1
}
set macros [json::json2dict [read [open $::env(IR_MACROS)]]]
set sram_power [dict create]
dict for {name power} [dict get $macros instances] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    puts "IR: FAIL, no SRAM $name in the layout"
    exit 1
  }
  dict set sram_power [$inst getName] $power
}
set scene [sta::cmd_scene]
set load 0.0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[[$inst getMaster] isPad]} {
    set power 0.0
  } elseif {[dict exists $sram_power $name]} {
    set power [dict get $sram_power $name]
  } else {
    set power [lindex [sta::instance_power $cell $scene] 3]
  }
  set power [expr {$load_scale * $power}]
  set_pdnsim_inst_power -inst $name -power $power
  set load [expr {$load + $power}]
}
puts [format "IR: %s load %.4f mW, %s times the run's power" $::env(IR_RUN) [expr {1e3 * $load}] $load_scale]

# The grid analysis adds the timing analysis' own power of each cell to the power set above, so the
# activity and the clocks are cleared once the figures are taken. Only the leakage then counts twice.
delete_clock [all_clocks]
set_power_activity -pins [get_pins *] -density 0.0 -duty 0.0
lassign [sta::design_power $scene] internal switching leakage
set residual [expr {$internal + $switching}]
puts [format "IR: %.4f mW of the analysis' own switching power and %.4f mW of leakage left beside the set load" \
  [expr {1e3 * $residual}] [expr {1e3 * $leakage}]]
if {$residual > 1e-3 * max($load, 1e-9)} {
  puts "IR: FAIL, the analysis' own power is not cleared"
  exit 1
}

file mkdir $::env(IR_DIR)
foreach {net volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -voltage_file $::env(IR_DIR)/$net.voltage.csv
}
puts "IR: $::env(IR_RUN) voltages in $::env(IR_DIR)"
