# The placed design stops here on an unconstrained endpoint, an illegal macro or an open supply pin

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

set faults 0
set report [open $layout_dir/place_checks.rpt w]

# Endpoints without a constraint
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::redirectStringEnd]
set endpoints [regexp -all -line {^\s+\S+} $unconstrained]
puts $report "unconstrained endpoints: $endpoints"
if {$endpoints > 0} {
  puts $report $unconstrained
  incr faults
}

# Macros inside the core, on the grid, upright and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set problems {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getOrient] ni $macro_orients} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend problems "not fixed"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  if {$problems ne ""} {
    puts $report "illegal macro [$inst getName]: [join $problems {, }]"
    incr faults
  }
}
puts $report "macros: [llength $macros]"

# Supply pins on their nets
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $report "open supply pin [$iterm getName]"
      incr open_pins
    }
  }
}
puts $report "open supply pins: $open_pins"
if {$open_pins > 0} {
  incr faults
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $report "$net grid: $message"
    incr faults
  }
}

# Figures for the run record
estimate_parasitics -placement
utl::redirectStringBegin
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
set figures [utl::redirectStringEnd]
puts $report $figures
close $report
puts $figures

if {$faults > 0} {
  utl::error FLW 50 "$faults placement checks failed, see $layout_dir/place_checks.rpt"
}
