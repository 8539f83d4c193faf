# Wire resistance and capacitance of the 125 MHz grade, as sign-off sets them

# Sign-off's extraction: the kit's rules (the platform's rcx_patterns.rules
# holds the same), one nominal run, and ohms per cut as in the technology LEF.
# The platform's setRC.tcl sets the cuts ten times lower, and that value is
# stored on the layers that extraction reads, so they are set again here.
set signoff_rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set signoff_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Each corner scales the nominal capacitance; resistance stays nominal
set signoff_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc signoff_corner_scale {corner} {
  set kind [lindex [split $corner _] 0]
  if {![dict exists $::signoff_cap_scale $kind]} {
    utl::error FLW 120 "no sign-off capacitance scale for corner $corner"
  }
  return [dict get $::signoff_cap_scale $kind]
}

# Cut resistance on the layers, and the router's hook that makes its
# extraction count capacitance as sign-off's extractor does. Its default
# reads some 5% more on short nets, up to 60 ps late on a long path.
proc use_signoff_extraction {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::signoff_cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  match_signoff_extraction
}

# Extract once, write the nominal SPEF, and read a copy into each loaded
# corner with only its *C_UNIT changed, as sign-off writes its corner files.
# The files carry the session's process id, since the clock check runs six
# sessions side by side in one folder, and are removed once read; the loaded
# corner's copy goes to spef where that is given.
# Sign-off's extraction passes over special nets, and the 80 nets from the
# ports through the bond pads to the pad cells are special, so their pins
# alone load them there. They are left out of the SPEF here too: with them,
# each pad pin took some 1.6 pF of extracted metal.
proc extract_signoff_parasitics {{spef ""}} {
  use_signoff_extraction
  extract_parasitics -ext_model_file $::signoff_rc_rules
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
  set nominal $::layout_dir/signoff_nominal_[pid].spef
  write_spef -nets $names $nominal

  foreach corner $::corners {
    set scale [signoff_corner_scale $corner]
    set copy $::layout_dir/signoff_${corner}_[pid].spef
    set input [open $nominal r]
    set output [open $copy w]
    set found 0
    while {!$found && [gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        set line "*C_UNIT $scale PF"
        set found 1
      } elseif {[string match {\*C_UNIT*} $line] || [string match {\*D_NET*} $line]} {
        break
      }
      puts $output $line
    }
    if {!$found} {
      close $input
      close $output
      utl::error FLW 121 "$nominal has no *C_UNIT 1 PF line in its header"
    }
    fcopy $input $output
    close $input
    close $output
    read_spef -corner $corner $copy
    if {$spef ne ""} {
      file copy -force $copy $spef
    }
    file delete $copy
  }
  file delete $nominal
}

# Estimates before routing at sign-off's values, each corner with its own
# capacitance scale
proc set_signoff_wire_rc {} {
  use_signoff_extraction
  foreach corner $::corners {
    set scale [signoff_corner_scale $corner]
    dict for {layer values} $::signoff_layer_rc {
      lassign $values resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    dict for {layer ohms} $::signoff_cut_resistance {
      if {$layer ne "Cont"} {
        set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms / 1000.0}]
      }
    }
    foreach kind {signal clock} {
      lassign [dict get $::signoff_wire_rc $kind] resistance capacitance
      set_wire_rc -corner $corner -$kind -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# The kit's rules with every capacitance scaled to one corner, for a repair
# that extracts as it goes and so can't take a scaled SPEF. Resistance and
# the distance columns stay; the file goes into the layout folder.
proc signoff_rules_at {corner} {
  set scale [signoff_corner_scale $corner]
  set path $::layout_dir/signoff_rules_[lindex [split $corner _] 0].rules
  set input [open $::signoff_rc_rules r]
  set output [open $path w]
  set section ""
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^Metal\s+\d+\s+(\w+)} $line -> kind]} {
      set section $kind
    } elseif {$section ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
      incr scaled
    }
    puts $output $line
  }
  close $input
  close $output
  if {$scaled == 0} {
    utl::error FLW 122 "no capacitance rows found in $::signoff_rc_rules"
  }
  return $path
}
