# Views, netlist or database, constraints and wire values for every stage

source [file dirname [info script]]/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(FLOW_THREADS)

# Physical views
if {![info exists ::env(FLOW_DB)]} {
  read_lef $kit_dir/lef/sg13g2_tech.lef
  read_lef $kit_dir/lef/sg13g2_stdcell.lef
  read_lef $kit_dir/lef/sg13g2_io.lef
  read_lef $kit_dir/lef/bondpad_70x70.lef
  read_lef $sram_dir/lef/$vector_sram.lef
  read_lef $sram_dir/lef/$program_sram.lef
}

# Timing views, slow corner first
define_corners {*}$corners
foreach corner $corners io_corner $io_corners sram_corner $sram_corners {
  read_liberty -corner $corner $kit_dir/lib/sg13g2_stdcell_$corner.lib
  read_liberty -corner $corner $kit_dir/lib/sg13g2_io_$io_corner.lib
  read_liberty -corner $corner $sram_dir/lib/${vector_sram}_$sram_corner.lib
  read_liberty -corner $corner $sram_dir/lib/${program_sram}_$sram_corner.lib
}

# Design
if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

# Constraints; a name that matches nothing stops the flow
set sdc_messages ""
utl::redirectStringBegin
foreach sdc $::env(FLOW_SDC) {
  read_sdc -echo $sdc
}
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
set unmatched [regexp -all -nocase -line {^.*(not found|matches no|no match).*$} $sdc_messages]
if {$unmatched > 0} {
  utl::error FLW 1 "$unmatched constraints match nothing"
}

# Wire values and cells kept out of repair
source $kit_dir/setRC.tcl
set_dont_use $dont_use

# Pads and core nets of the chip ports
proc pad_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 10 "no chip port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 11 "chip port $name reaches no pad"
}

proc core_net_of_port {block name} {
  set pad_net [[$block findBTerm $name] getNet]
  foreach pin [[pad_of_port $block $name] getITerms] {
    if {[$pin getSigType] ni {POWER GROUND} && [$pin getNet] ni [list NULL $pad_net]} {
      return [$pin getNet]
    }
  }
  utl::error FLW 12 "chip port $name has no core net"
}
