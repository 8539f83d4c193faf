# Clock tree of one mode at one corner, on the routed chip: insertion delay
# and skew of every clock from its pad, by the edge that clocks each sink;
# then fanout, the port pin registers' branches and the macro clock pins.
# The mode is the SDC that FLOW_SDC names (CLOCK_MODE gives its name), and
# FLOW_CORNER the one corner loaded, as sign-off loads one at a time.
#
# Sinks are every register and macro clock pin that the clock reaches in the
# mode. A sink belongs to the clock's rising or falling group by the edge of
# the clock at the pad that clocks it, found by counting inversions on the
# tree from the pad. Skew is the spread of arrivals within a group, without
# the OCV derates, which the timing checks apply to paths; the figures with
# the sign-off derate of 5% on late arrivals are listed beside them. The
# offset between the two groups of one clock is the input pad's fall delay
# less its rise delay, listed and not judged as skew.

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set corner [lindex $corners 0]
set mode $::env(CLOCK_MODE)
set faults {}

# Wires as routed where they are, else as placed
set routed 0
foreach net [clock_trunk_nets $block] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
}
if {$routed} {
  extract_wires
} else {
  estimate_parasitics -placement
}

# Clock sinks of the tree and the inversions above them, from one pad down
# through buffers, inverters, clock gates and the test clock multiplexer.
# Each sink pin maps to its number of inversions.
proc tree_sinks {net_list} {
  set sinks [dict create]
  set pending {}
  foreach net $net_list {
    lappend pending [list $net 0]
  }
  array set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) $parity
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|slgcp|mux2)_} $master] && $pin in {A A0 A1 CLK}} {
        set next [expr {[regexp {^sg13g2_inv_} $master] ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $next]
          }
        }
      } else {
        dict set sinks [string map {\\ ""} "[$inst getName]/$pin"] $parity
      }
    }
  }
  return $sinks
}

# Times of the rising and the falling edge in a clock's waveform
proc clock_edges {clock_name} {
  set clock [sta::find_clock $clock_name]
  set waveform [$clock waveform]
  if {[llength $waveform] != 2} {
    utl::error FLW 72 "clock $clock_name has no two-edge waveform"
  }
  # The waveform is in seconds, arrivals in the user's unit
  set scale [expr {[get_property [get_clocks $clock_name] period] / [$clock period]}]
  return [lmap time $waveform {expr {$time * $scale}}]
}

# Late arrival at each sink of one clock, counted from the edge at the pad
# that clocks it. A sink with an odd number of inversions takes the falling
# edge, whose time in the clock's waveform is subtracted.
proc clock_latencies {clock_name sinks} {
  lassign [clock_edges $clock_name] rise_time fall_time
  set groups [dict create rise {} fall {} lost {}]
  foreach pin [get_pins [all_registers -clock_pins -clock $clock_name]] {
    if {$clock_name ni [lmap other [get_property $pin clocks] {get_name $other}]} {
      continue
    }
    set name [string map {\\ ""} [get_full_name $pin]]
    if {![dict exists $sinks $name]} {
      dict lappend groups lost $name
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} {
      continue
    }
    set edge [expr {[dict get $sinks $name] % 2 ? "fall" : "rise"}]
    set origin [expr {$edge eq "fall" ? $fall_time : $rise_time}]
    dict lappend groups $edge [list [expr {$arrival - $origin}] $name]
  }
  return $groups
}

# Clocks of the mode that come from a chip port and feed registers; the
# strobes' generated clocks on the output ports and the SPI reset latch's
# clock on its gate have no tree of their own.
set clock_names {}
foreach clock [all_clocks] {
  set sources [$clock sources]
  if {[$clock is_generated] || [llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
    continue
  }
  set port [get_full_name [lindex $sources 0]]
  if {[get_property [get_ports $port] direction] ne "input"} {
    continue
  }
  lappend clock_names [list [get_name $clock] $port]
}
if {[llength $clock_names] == 0} {
  utl::error FLW 70 "mode $mode has no clock from a chip port"
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock tree, mode $mode, corner $corner, [expr {$routed ? {extracted wires} : {placement estimates}}]"
puts $report "Skew and insertion without derates; in brackets with 5% late derate"
puts $report ""
puts $report [format "%-6s %-5s %6s %9s %9s %17s %17s  %s" clock edge sinks earliest macros insertion skew "earliest and latest sink"]
set clock_lines {}
foreach entry $clock_names {
  lassign $entry clock_name port
  set sinks [tree_sinks [list [core_net_of_port $block $port]]]
  unset_timing_derate
  set nominal [clock_latencies $clock_name $sinks]
  set_timing_derate -late 1.05
  set derated [clock_latencies $clock_name $sinks]
  unset_timing_derate
  set registered 0
  set lost [dict get $nominal lost]
  if {[llength $lost] > 0} {
    lappend faults "[llength $lost] $clock_name sinks off the tree from the pad, such as [lindex $lost 0]"
  }
  foreach edge {rise fall} {
    set times [lsort -real -index 0 [dict get $nominal $edge]]
    if {[llength $times] == 0} {
      continue
    }
    incr registered [llength $times]
    set late_times [lsort -real -index 0 [dict get $derated $edge]]
    set macro_count [llength [lsearch -all -regexp [lmap item $times {lindex $item 1}] {/A_(BIST_)?CLK$}]]
    lassign [lindex $times 0] earliest earliest_pin
    lassign [lindex $times end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set late_latest [lindex $late_times end 0]
    set late_skew [expr {$late_latest - [lindex $late_times 0 0]}]
    puts $report [format "%-6s %-5s %6d %9.3f %9d %7.3f (%7.3f) %7.3f (%7.3f)  %s %s" $clock_name $edge [llength $times] \
      $earliest $macro_count $latest $late_latest $skew $late_skew $earliest_pin $latest_pin]
    dict set clock_lines $clock_name $edge [list $earliest $latest]
    if {$latest > $clock_insertion_limit} {
      lappend faults "$clock_name $edge insertion [format %.3f $latest] ns"
    }
    if {$skew > $clock_skew_limit} {
      lappend faults "$clock_name $edge skew [format %.3f $skew] ns"
    }
  }
  if {$registered == 0} {
    lappend faults "$clock_name reaches no register"
  }
}
puts $report [format "limits: insertion %.3f ns, skew %.3f ns" $clock_insertion_limit $clock_skew_limit]

# The two groups of one clock apart: the pad's rise and fall delays
puts $report ""
dict for {clock_name edges} $clock_lines {
  if {[dict exists $edges rise] && [dict exists $edges fall]} {
    set port [lindex [lsearch -inline -index 0 $clock_names $clock_name] 1]
    set pad [pad_of_port $block $port]
    set pad_pin [get_pins "[$pad getName]/p2c"]
    lassign [clock_edges $clock_name] rise_time fall_time
    set pad_rise [get_property $pad_pin arrival_max_rise]
    set pad_fall [expr {[get_property $pad_pin arrival_max_fall] - $fall_time}]
    puts $report [format "%s: falling group %.3f to %.3f ns against rising %.3f to %.3f ns; input pad %.3f ns rising, %.3f ns falling (not judged as skew)" \
      $clock_name {*}[dict get $edges fall] {*}[dict get $edges rise] $pad_rise $pad_fall]
  }
}
puts $report ""
puts $report [format "%-28s %10s %10s  %s" figure value limit net]

# Clock nets from the pad down, through buffers, inverters, gates and the test mux
set clock_net_count 0
set widest 0
set widest_net ""
set pending [lmap entry $clock_names {core_net_of_port $block [lindex $entry 1]}]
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

  # Buffers above each register, nearest first. The skew trim's delay cells
  # are buffers of the tree as well, and one can sit at a pin branch's top.
  set chains {}
  foreach register $registers {
    set chain {}
    set driver [clock_driver $register]
    while {$driver ne "" && ([regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$driver getMaster] getName]] || [clock_gate $driver])} {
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
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]] || [clock_gate $inst]} {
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
puts "Clock: mode $mode $corner within limits, fanout $widest"
