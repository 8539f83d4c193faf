# Clock tree from the clk pad, then timing repair with propagated clocks

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# Each port's data and strobe registers hang on one buffer of their own, so
# the tree gives them a branch of their own below the port's gate
set dbu [$block getDefUnits]
foreach {side port} $side_port {
  set loads [pin_branch_loads $block $port]
  if {[llength [lsort -unique [lmap load $loads {[$load getNet] getName}]]] != 1} {
    utl::error FLW 62 "pin registers of port $port hang on more than one root gate net"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach name [port_pin_names $port] {
    set box [[pin_register $block $name] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set count [llength [port_pin_names $port]]
  set pins [get_pins [lmap load $loads {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}]]
  insert_buffer -buffer_cell $clock_branch_cell -load_pins $pins -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
    -buffer_name port${port}_pins_clock -net_name port${port}_pins_clock
}

# Each macro's A_CLK and A_BIST_CLK hang on one buffer of their own, so the
# tree cannot part them. The Liberty times A_DOUT from A_CLK alone, and BIST
# reads are launched from A_BIST_CLK.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pins [get_pins [lmap term {A_CLK A_BIST_CLK} {string cat [$inst getName] / $term}]]
  insert_buffer -buffer_cell $clock_branch_cell -load_pins $pins -buffer_name macro_clock -net_name macro_clock
}

# The root gates stay one per port and bank group, so the tree copies none
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_skew_aim -no_gate_clones

# Even out each port's pin branch by hand. The strobe register and the gates
# that synthesis inferred for the data registers hang on separate
# sub-branches, which the tree balances only coarsely, so an early
# sub-branch gets a buffer in front of it until the registers lie close.
estimate_parasitics -placement
foreach {side port} $side_port {
  for {set round 0} {$round < $pin_branch_rounds} {incr round} {
    set entries {}
    set latest 0.0
    foreach load [pin_branch_loads $block $port] {
      set arrival 0.0
      foreach name [port_pin_names $port] {
        set register [pin_register $block $name]
        if {$load in [clock_entry_pins $register]} {
          set arrival [expr {max($arrival, [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise])}]
        }
      }
      lappend entries $load $arrival
      set latest [expr {max($latest, $arrival)}]
    }
    set early {}
    foreach {load arrival} $entries {
      if {$latest - $arrival > $pin_branch_aim} {
        lappend early [string cat [[$load getInst] getName] / [[$load getMTerm] getName]]
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach pin $early {
      insert_buffer -buffer_cell $pin_branch_delay_cell -load_pins [get_pins $pin] \
        -buffer_name port${port}_pins_delay -net_name port${port}_pins_delay
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Trunk from the pad to the first branch on the upper signal layers
set trunk_nets [clock_trunk_nets $block]
route_nets_on_layers [lmap net $trunk_nets {$net getName}] $clock_trunk_layers
puts "Clock: trunk of [llength $trunk_nets] nets on $clock_trunk_layers"

# Constraints again with the tree built: port budgets then follow the tree.
# The placement-time source latencies go first, or they would outlive the read.
set ::clock_tree_built 1
unset_clock_latency -source [all_clocks]
read_constraints
estimate_parasitics -placement

report_clock_skew -setup -clock clk
report_clock_latency -clock clk

keep_pin_nets $block

# Setup repair is bounded here: the long paths belong to the logic, not to the layout
repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_figures cts

write_db $layout_dir/3_cts.odb
write_def $layout_dir/3_cts.def
