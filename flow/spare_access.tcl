# Nets that a planned revision taps or rewires, routed below Via4 where the
# base gave them Metal5, so that the revision can change them with the
# masks below Via4 alone. Every other wire is held as it is.

source [file dirname [info script]]/eco_route.tcl
source $spare_access_ports
source [file dirname [info script]]/metal_ports.tcl

set access [dict create]
foreach {port net} $input_net {
  if {[lindex [dict get $patch_inputs $port] 0] eq "spare_flop"} {
    continue
  }
  set free 0
  foreach copy [net_copies $net] {
    if {![upper_shapes $copy]} {
      set free 1
    }
  }
  if {!$free} {
    dict set access [$net getName] $port
  }
}
dict for {port pins} $output_pins {
  foreach iterm $pins {
    set net [$iterm getNet]
    if {[upper_shapes $net]} {
      dict set access [$net getName] $port
    }
  }
}
puts "Spares: [dict size $access] nets that the revision meets are routed below Via4"

if {[dict size $access] > 0} {
  set routed [route_below_via4 [dict keys $access] $layout_dir/spare_access_drc.rpt 0]
  foreach name $routed {
    if {[upper_shapes [$block findNet $name]]} {
      utl::error FLW 106 "$name still has wires above Metal4"
    }
  }
  puts "Spares: [llength $routed] nets routed below Via4, [expr {[llength $routed] - [dict size $access]}] of them to make room"
}
