# Core clock from the clk pad at the slow corner: insertion delay, skew, fanout, pin branches, macro clock pins

set ::clock_tree_built 1
set ::env(FLOW_CORNER) slow
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set corner [lindex $corners 0]
set faults {}

# Wires as routed where they are, else as placed
set routed 0
foreach net [clock_trunk_nets $block] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
} else {
  estimate_parasitics -placement
}

# Arrivals without the OCV derates, which the timing checks apply on their own
unset_timing_derate

# Rising arrival of clk at every register and macro clock pin
set arrivals {}
foreach pin [get_pins [all_registers -clock_pins -clock clk]] {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e10} {
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
if {[llength $arrivals] == 0} {
  utl::error FLW 70 "no register sees clk"
}
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

set report [open $::env(CLOCK_REPORT) w]
puts $report "Core clock clk at $corner, [expr {$routed ? {extracted wires} : {placement estimates}}], without derates"
puts $report ""
puts $report [format "%-28s %10s %10s  %s" figure value limit pin]
puts $report [format "%-28s %10.3f %10s  %s" "earliest arrival (ns)" $earliest "" $earliest_pin]
puts $report [format "%-28s %10.3f %10.3f  %s" "insertion delay (ns)" $latest $clock_insertion_limit $latest_pin]
puts $report [format "%-28s %10.3f %10.3f" "skew (ns)" $skew $clock_skew_limit]
puts $report [format "%-28s %10d" "clock pins" [llength $arrivals]]
if {$latest > $clock_insertion_limit} {
  lappend faults "insertion delay [format %.3f $latest] ns"
}
if {$skew > $clock_skew_limit} {
  lappend faults "skew [format %.3f $skew] ns"
}

# Clock nets from the pad down, through buffers, inverters, gates and the test mux
set clock_net_count 0
set widest 0
set widest_net ""
set pending [list [core_net_of_port $block clk]]
array set seen {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  incr clock_net_count
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp|mux2)_} $master] && $pin in {A A0 A1 CLK}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$loads > $widest} {
    set widest $loads
    set widest_net [$net getName]
  }
}
puts $report [format "%-28s %10d %10d  %s" "largest clock fanout" $widest $clock_fanout $widest_net]
puts $report [format "%-28s %10d" "clock nets" $clock_net_count]
if {$widest > $clock_fanout} {
  lappend faults "fanout $widest on $widest_net"
}

# Each port's data and strobe registers: one branch of their own, arrivals close together
proc clock_driver {inst} {
  return [net_driver [[$inst findITerm CLK] getNet]]
}

# Clock gates pass the clock: the branch may hold those that synthesis inferred
proc clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::clock_gate_cell}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
puts $report ""
puts $report [format "%-6s %-34s %6s %10s %10s %10s" port branch sinks earliest latest spread]
foreach {side port} $side_port {
  set registers {}
  foreach name [port_pin_names $port] {
    lappend registers [pin_register $block $name]
  }

  # Buffers above each register, nearest first
  set chains {}
  foreach register $registers {
    set chain {}
    set driver [clock_driver $register]
    while {$driver ne "" && ([regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] || [clock_gate $driver])} {
      lappend chain $driver
      set driver [net_driver [[$driver findITerm [expr {[clock_gate $driver] ? "CLK" : "A"}]] getNet]]
    }
    lappend chains $chain
  }
  set branch ""
  foreach candidate [lindex $chains 0] {
    set shared 1
    foreach chain $chains {
      if {$candidate ni $chain} {
        set shared 0
      }
    }
    if {$shared} {
      set branch $candidate
      break
    }
  }

  # Registers below the branch point
  set sinks 0
  if {$branch ne ""} {
    set below [list [output_net $branch]]
    while {[llength $below] > 0} {
      set net [lindex $below 0]
      set below [lrange $below 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [clock_gate $inst]} {
          lappend below [output_net $inst]
        } else {
          incr sinks
        }
      }
    }
  }

  set times {}
  foreach register $registers {
    lappend times [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
  }
  set times [lsort -real $times]
  set spread [expr {[lindex $times end] - [lindex $times 0]}]
  puts $report [format "%-6s %-34s %6d %10.3f %10.3f %10.3f" $port \
    [expr {$branch eq "" ? "none" : [$branch getName]}] $sinks [lindex $times 0] [lindex $times end] $spread]
  if {$branch eq "" || $sinks != [llength $registers]} {
    lappend faults "port $port pin registers share no branch of their own"
  }
  if {$spread > $pin_branch_skew_limit} {
    lappend faults "port $port pin registers [format %.3f $spread] ns apart"
  }
}

# Both clock pins of every macro on one net
set split {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_net [[$inst findITerm A_CLK] getNet]
  set bist_net [[$inst findITerm A_BIST_CLK] getNet]
  if {$clock_net eq "NULL" || $clock_net ne $bist_net} {
    lappend split [$inst getName]
  }
}
puts $report ""
puts $report "macros with A_CLK and A_BIST_CLK apart: [llength $split]"
if {[llength $split] > 0} {
  lappend faults "macro clock pins apart on [join $split {, }]"
}

puts $report ""
if {[llength $faults] > 0} {
  puts $report "FAIL: [join $faults {; }]"
} else {
  puts $report "PASS"
}
close $report

if {[llength $faults] > 0} {
  utl::error FLW 71 "clock tree out of its limits: [join $faults {; }]"
}
puts "Clock: insertion [format %.3f $latest] ns, skew [format %.3f $skew] ns, fanout $widest"
