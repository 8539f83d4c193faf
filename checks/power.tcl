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

sta::redirect_string_begin
read_spef $::env(POWER_SPEF)
report_parasitic_annotation
set spef_log [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $spef_log -> unannotated]} {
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
set figures [sta::design_power [sta::cmd_scene]]
proc group_power {figures index} {
  return [lrange $figures [expr {4 * $index}] [expr {4 * $index + 3}]]
}
set cells {0.0 0.0 0.0 0.0}
foreach index {1 2 3} {
  set cells [lmap sum $cells part [group_power $figures $index] {expr {$sum + $part}}]
}
set macros [group_power $figures 4]
set pads [group_power $figures 5]
set core [expr {[lindex $cells 3] + [lindex $macros 3]}]

# Figures for the ratio check
set json [open $::env(POWER_JSON) w]
puts $json "{"
puts $json "  \"run\": \"$run\","
foreach {key values} [list cells $cells macros $macros pads $pads] {
  lassign $values internal switching leakage total
  puts $json [format "  \"%s\": {\"internal\": %.6e, \"switching\": %.6e, \"leakage\": %.6e, \"total\": %.6e}," \
    $key $internal $switching $leakage $total]
}
puts $json [format "  \"core\": %.6e," $core]
puts $json [format "  \"activity_share\": %.4f" $activity_share]
puts $json "}"
close $json

# Hand-off view
set report [open $::env(POWER_REPORT) w]
puts $report "Power of the testbench run +test=$run on the routed vpg_chip"
puts $report ""
puts $report "Corner $typical_corner, constraints [join $::env(POWER_SDC) {, }]"
puts $report "Netlist $::env(POWER_NETLIST), parasitics $::env(POWER_SPEF)"
puts $report "Activity $::env(POWER_ACTIVITY), window $::env(POWER_WINDOW)"
puts $report [format "%d of %d pins carry the run's activity (%.1f%%), clock pins and gated clock nets included" \
  $annotated [expr {$annotated + $missing}] [expr {100 * $activity_share}]]
puts $report "The simulation has no cell delays, so glitch power is left out."
puts $report "The analysis takes the SRAMs' energy per access from static pin probabilities, which misses that a read"
puts $report "or a write comes with its memory enable. The SRAM cycle count at the end gives their power instead, from"
puts $report "the typical Liberty's fixed energy per clock edge and state, so it is an estimate."
puts $report ""
puts $report [format "%-16s %12s %12s %12s %12s" part "internal mW" "switching mW" "leakage mW" "total mW"]
foreach {name values} [list "standard cells" $cells macros $macros pads $pads] {
  lassign $values internal switching leakage total
  puts $report [format "%-16s %12.4f %12.4f %12.4f %12.4f" $name [expr {1e3 * $internal}] \
    [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}
puts $report [format "%-16s %51.4f" "core" [expr {1e3 * $core}]]
puts $report ""
close $report
report_power -digits 6 >> $::env(POWER_REPORT)

puts [format "Power: %s standard cells %.4f mW (internal %.4f, switching %.4f, leakage %.4f), macros %.4f mW, pads %.4f mW" \
  $run [expr {1e3 * [lindex $cells 3]}] [expr {1e3 * [lindex $cells 0]}] [expr {1e3 * [lindex $cells 1]}] \
  [expr {1e3 * [lindex $cells 2]}] [expr {1e3 * [lindex $macros 3]}] [expr {1e3 * [lindex $pads 3]}]]
