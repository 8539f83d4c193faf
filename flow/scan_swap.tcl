# Scan flops in place of plain flops, and every clock gate's test enable on scan_en

set scan_enable [core_net_of_port $block scan_en]
set db [ord::get_db]

# Swap: a new instance of the same name takes every connection, SCE joins scan_en
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $plain]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $plain]] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped, scan enable net [$scan_enable getName]"

# Clock gates: list each test enable, and move those that are not on scan_en
set gates 0
set moved 0
set report [open $layout_dir/clock_gates.rpt w]
puts $report [format "%-60s %-12s %s" "clock gate" "cell" "test enable"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set before [expr {[$test_enable getNet] eq "NULL" ? "open" : [[$test_enable getNet] getName]}]
  if {[$test_enable getNet] ne $scan_enable} {
    if {[$test_enable getNet] ne "NULL"} {
      $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr moved
    set before "$before, now [$scan_enable getName]"
  }
  puts $report [format "%-60s %-12s %s" [$inst getName] $clock_gate_cell $before]
  incr gates
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {gcp} $master] && $master ne $clock_gate_cell} {
    puts $report [format "%-60s %-12s %s" [$inst getName] $master "no test enable"]
    utl::warn FLW 31 "clock gate [$inst getName] is $master, which has no test enable"
  }
}
close $report
puts "Scan: $gates clock gates, $moved test enables moved to [$scan_enable getName]"
