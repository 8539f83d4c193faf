# One inferred clock gate per enable
#
# Synthesis splits the registers of one enable over gates of at most eight,
# the gate's fanout limit, so every enable's CLK pins toggle several times
# over. Gates that share a clock, a test enable and an enable (through
# buffers) are merged into one, whose registers the tree then reaches through
# a subtree of their own that toggles only while the gate is open. Where
# clock_gate_merge_flops is set, the gates of one enable are merged in runs
# of consecutive names up to that many registers, since one gate over a
# thousand registers takes a subtree that is deeper than the rest of the tree.

proc enable_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc register_count {gate} {
  set net [[$gate findITerm GCLK] getNet]
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

set groups [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell || ![string match {clockgate$*} [$inst getName]]} {
    continue
  }
  set key [list [[$inst findITerm CLK] getNet] [[$inst findITerm SCE] getNet] \
    [enable_source [[$inst findITerm GATE] getNet]]]
  dict lappend groups $key $inst
}

set runs {}
dict for {key gates} $groups {
  if {$clock_gate_merge_flops == 0} {
    lappend runs $key $gates
    continue
  }
  set run {}
  set flops 0
  foreach gate $gates {
    set count [register_count $gate]
    if {[llength $run] > 0 && $flops + $count > $clock_gate_merge_flops} {
      lappend runs $key $run
      set run {}
      set flops 0
    }
    lappend run $gate
    incr flops $count
  }
  lappend runs $key $run
}

set merged 0
set freed {}
set report [open $layout_dir/gate_merge.rpt w]
puts $report [format "%-28s %6s %6s  %s" "clock gate" gates flops enable]
foreach {key gates} $runs {
  lassign $key clock test_enable enable
  set keeper [lindex $gates 0]
  set gated [[$keeper findITerm GCLK] getNet]
  lappend freed [[[$keeper findITerm GATE] getNet] getName]
  [$keeper findITerm GATE] disconnect
  [$keeper findITerm GATE] connect $enable
  foreach gate [lrange $gates 1 end] {
    set net [[$gate findITerm GCLK] getNet]
    lappend freed [[[$gate findITerm GATE] getNet] getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $gated
      }
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    incr merged
  }
  set flops [llength [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  puts $report [format "%-28s %6d %6d  %s" [$keeper getName] [llength $gates] $flops [$enable getName]]
}
close $report

# Enable buffers left without loads
set removed 0
while {[llength $freed] > 0} {
  set net [$block findNet [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] \
      || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  lappend freed [[[$driver findITerm A] getNet] getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "Clock gates: [expr {[llength $runs] / 2}] inferred gates after merging $merged, $removed enable buffers removed"
