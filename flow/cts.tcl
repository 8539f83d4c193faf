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
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_skew_aim -no_gate_clones {*}$clock_tree_options

# Early clock branches (125 MHz grade). Each port's pin branch and each
# bank macro's clock buffer is moved up its branch, one net of the same
# polarity at a time, to the earliest that keeps its sink within the skew
# limit of the latest register. Pin registers then launch the strobes
# sooner, and the macros lead their capture and compare registers, since a
# read takes up to 6.8 ns from the macro's clock. The upper nets lie towards
# the hub, so each move is timed with its wire.
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The SPI registers behind the test clock multiplexer also take sclk's
# arrivals, half an sclk period and more, which are left out.
proc latest_register {} {
  set period [get_property [get_clocks clk] period]
  set latest 0.0
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $period / 2} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# The tree's buffers that drove a moved branch alone now drive nothing: from
# the branch's first net up, each net without a load goes with its driver
proc drop_unloaded {net} {
  while {[llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

proc lead_branch {buffer sink floor} {
  set input [$buffer findITerm A]
  set tap [$input getNet]
  set origin $tap
  set best [clock_arrival $sink]
  set net $tap
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      break
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
    set loads [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    if {$inverted || [net_driver $net] eq "" || $loads >= $::clock_fanout} {
      continue
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival $sink]
    if {$arrival < $floor} {
      set early $net
    }
    if {$arrival < $floor || $arrival >= $best} {
      break
    }
    set tap $net
    set best $arrival
  }
  if {[$input getNet] ne $tap} {
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
  }

  # Where the next free net up is too early, the branch may take it through
  # buffers until the sink is back at the floor, if it then leads further
  if {$::macro_clock_steps == 0} {
    return
  }
  if {![info exists early]} {
    drop_unloaded $origin
    return
  }
  $input disconnect
  $input connect $early
  set added {}
  for {set step 0} {$step < $::macro_clock_steps} {incr step} {
    set pad [insert_buffer -buffer_cell $::clock_branch_cell -load_pins [get_pins [$buffer getName]/A] \
      -buffer_name macro_clock_step -net_name macro_clock_step]
    set pad [[ord::get_db_block] findInst [get_full_name $pad]]
    lappend added $pad
    estimate_parasitics -placement
    if {[clock_arrival $sink] >= $floor} {
      break
    }
  }
  set arrival [clock_arrival $sink]
  if {$arrival >= $floor && $arrival < $best} {
    puts [format "Clock: %s from %.3f to %.3f ns through %d buffers" $sink $best $arrival [llength $added]]
    drop_unloaded $origin
    return
  }
  # no gain: the buffers go and the branch returns to its tap
  foreach pad $added {
    set output [[$pad findITerm X] getNet]
    set pad_input [[$pad findITerm A] getNet]
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $pad_input
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
  $input disconnect
  $input connect $tap
  drop_unloaded $origin
  estimate_parasitics -placement
}

if {$macro_clock_lead} {
  estimate_parasitics -placement
  foreach {side port} $side_port {
    set floor [expr {[latest_register] - $clock_skew_limit + $macro_clock_margin}]
    set strobe [pin_register $block port${port}_strobe]
    set branch [net_driver [[$strobe findITerm CLK] getNet]]
    while {$branch ne "" && ![string match port${port}_pins_clock* [$branch getName]]} {
      set input [$branch findITerm A]
      set branch [expr {$input eq "NULL" ? "" : [net_driver [$input getNet]]}]
    }
    if {$branch eq ""} {
      utl::error FLW 63 "no pin branch buffer above the port $port strobe register"
    }
    lead_branch $branch [$strobe getName]/CLK $floor
    puts [format "Clock: port %s pin branch at %.3f ns" $port [clock_arrival [$strobe getName]/CLK]]
  }
  set latest [latest_register]
  set floor [expr {$latest - $clock_skew_limit + $macro_clock_margin}]
  # the macros first, since a lead may remove tree buffers
  set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $vector_sram ? $inst : [continue]}}]
  foreach inst $banks {
    lead_branch [net_driver [[$inst findITerm A_CLK] getNet]] [$inst getName]/A_CLK $floor
  }
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $vector_sram} {
      continue
    }
    regexp -nocase $bank_pattern [$inst getName] -> bank
    set prefix [string map {u_sram.u_macro {} \\ {}} [$inst getName]]
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
      if {[string first $prefix [get_full_name $pin]] == 0} {
        lappend arrivals [clock_arrival [get_full_name $pin]]
      }
    }
    set arrivals [lsort -real $arrivals]
    puts [format "Clock: bank %s macro at %.3f ns, its %d registers %.3f to %.3f ns, latest register %.3f ns" $bank \
      [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise] [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end] $latest]
  }
}

# Pin drivers (125 MHz grade). A strong buffer next to each data and strobe
# register drives the pad alone, since a slow edge at the pad's input
# lengthens the pad by up to half a nanosecond at the slow corner, and the
# strobe register is sized up for the bound that each strobe leaves its pin
# within its cycle.
if {[llength $pad_drivers] > 0} {
  lassign $pad_drivers pad_buffer strobe_register pin_fanout_buffer
  foreach {side port} $side_port {
    foreach name [port_pin_names $port] {
      set register [pin_register $block $name]
      if {$name eq "port${port}_strobe" && [[$register getMaster] getName] ne $strobe_register} {
        replace_cell [$register getName] $strobe_register
      }
      lassign [$register getLocation] x y
      set pad_pin [get_pins [[pad_of_port $block $name] getName]/c2p]
      set buffer [insert_buffer -buffer_cell $pad_buffer -load_pins $pad_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port${port}_pad_driver -net_name port${port}_pad_driver]
      set buffer [$block findInst [get_full_name $buffer]]
      if {$name eq "port${port}_strobe" && [dict exists $strobe_delay $port]} {
        set delay [insert_buffer -buffer_cell [dict get $strobe_delay $port] \
          -load_pins [get_pins [$buffer getName]/A] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name port${port}_strobe_delay -net_name port${port}_strobe_delay]
        [$block findInst [get_full_name $delay]] setDoNotTouch 1
      }
      $buffer setDoNotTouch 1
      # The register's other loads (scan, its own logic) go behind a buffer
      # of their own, so that their wires don't slow the edge to the pad
      set q_net [[$register findITerm Q] getNet]
      if {$pin_fanout_buffer ne ""} {
        set others {}
        foreach iterm [$q_net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && $inst ne $buffer && ![string match port${port}_strobe_delay* [$inst getName]]} {
            lappend others [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          }
        }
        if {[llength $others] > 0} {
          insert_buffer -buffer_cell $pin_fanout_buffer -load_pins $others \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port${port}_pin_fanout -net_name port${port}_pin_fanout
        }
      }
      $q_net setDoNotTouch 1
    }
  }
  detailed_placement
}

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

# Test clock lead (117.5 MHz part). In shift the SPI registers take clk
# through the test clock multiplexer, whose clk input the tree puts on a
# leaf, and the falling-edge ones come about 1.1 ns later still, as the clk
# pad's falling edge is that much slower than its rising one. Their insertion
# then runs over the limit once routed. The multiplexer's clk input moves up
# the tree by up to test_clock_lead, and buffers below the multiplexer hold
# the rising-edge registers where they were, within the skew of the rest.
proc shift_spi_earliest {clock_pin sclk_pin} {
  set period [get_property [get_clocks sclk] period]
  set earliest 1e9
  foreach pin [get_pins [all_registers -clock_pins -clock sclk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < $period / 2} {
      set earliest [expr {min($earliest, $arrival)}]
    }
  }
  return [expr {$earliest + [clock_arrival $clock_pin] - [clock_arrival $sclk_pin]}]
}

if {$test_clock_lead > 0} {
  estimate_parasitics -placement
  set mux [$block findInst $test_clock_mux]
  set clock_pin ""
  foreach term {A0 A1} {
    set clocks [lmap clock [get_property [get_pins [$mux getName]/$term] clocks] {get_name $clock}]
    if {"clk" in $clocks} {
      set clock_pin [$mux getName]/$term
    } elseif {"sclk" in $clocks} {
      set sclk_pin [$mux getName]/$term
    }
  }
  if {$clock_pin eq "" || ![info exists sclk_pin]} {
    utl::error FLW 115 "the test clock multiplexer takes clk and sclk on no two inputs"
  }
  set input [$block findITerm $clock_pin]
  set origin [$input getNet]
  set start [clock_arrival $clock_pin]
  set rise_start [shift_spi_earliest $clock_pin $sclk_pin]

  # up the tree, one net of the same polarity with room for a load at a time,
  # short of the routed trunk
  set tap $origin
  set net $origin
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      break
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
    set loads [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    if {$inverted || [net_driver $net] eq "" || $loads >= $clock_fanout || $net in $trunk_nets} {
      continue
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    if {[clock_arrival $clock_pin] < $start - $test_clock_lead} {
      break
    }
    set tap $net
  }
  if {[$input getNet] ne $tap} {
    $input disconnect
    $input connect $tap
  }
  drop_unloaded $origin
  estimate_parasitics -placement
  set lead_arrival [clock_arrival $clock_pin]

  # the rising-edge registers back to where they were
  set loads [get_pins [lmap term [test_clock_rise_loads $block] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]]
  set steps 0
  while {[shift_spi_earliest $clock_pin $sclk_pin] < $rise_start - $clock_trim_guard && $steps < $test_clock_steps} {
    set step [insert_buffer -buffer_cell $clock_branch_cell -load_pins $loads \
      -buffer_name test_clock_step -net_name test_clock_step]
    set loads [get_pins [get_full_name $step]/A]
    incr steps
    estimate_parasitics -placement
  }
  puts [format "Clock: test clock multiplexer's clk input from %.3f to %.3f ns, rising-edge SPI registers in shift from %.3f to %.3f ns through %d buffers" \
    $start $lead_arrival $rise_start [shift_spi_earliest $clock_pin $sclk_pin] $steps]
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew -setup -clock clk
report_clock_latency -clock clk

keep_pin_nets $block

# Setup repair is bounded here: the long paths belong to the logic, not to the layout
if {$setup_margin > 0} {
  repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp -setup_margin $setup_margin
} else {
  repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp
}

# Slack beyond the margin goes to smaller cells. The pin registers, their pad
# drivers and the window's delay cells keep their sizes, or the window moves.
if {$power_recovery > 0} {
  set kept {}
  foreach {side port} $side_port {
    foreach name [port_pin_names $port] {
      lappend kept [pin_register $block $name]
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^port\d+_(pad_driver|strobe_delay|pins_clock|pins_delay)} [$inst getName]]} {
      lappend kept $inst
    }
  }
  set kept [lmap inst $kept {expr {[$inst isDoNotTouch] ? [continue] : $inst}}]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  repair_timing -recover_power $power_recovery -setup_margin $setup_margin
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  puts "Sizing: [llength $kept] pin path cells kept out of power recovery"
}

# Leaf buffers whose registers see edges slower than clock_leaf_slew on the
# placement estimate take the next size, after power recovery, which would
# take them down again, and while the cells round them can still make way.
# The routed wires slow these edges by a further 10 to 15%.
if {$clock_leaf_slew > 0} {
  estimate_parasitics -placement
  set resized {}
  set slowest 0.0
  foreach pin [get_pins [all_registers -clock_pins -clock clk]] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set slowest [expr {max($slowest, $slew)}]
    if {$slew <= $clock_leaf_slew} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || $inst in $resized} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_buf_(1|2|4|8)$} $master -> size]} {
        utl::warn FLW 64 "[$inst getName] ($master) drives a clock pin at $slew ns and is no buffer to size up"
        continue
      }
      replace_cell [$inst getName] sg13g2_buf_[expr {$size * 2}]
      lappend resized $inst
      puts [format "Clock: leaf %s from %s, its registers at %.3f ns" [$inst getName] $master $slew]
    }
  }
  puts [format "Clock: slowest register edge %.3f ns, %d leaves resized" $slowest [llength $resized]]
  if {[llength $resized] > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
}

repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_figures cts

write_db $layout_dir/3_cts.odb
write_def $layout_dir/3_cts.def
