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
  foreach name [dict keys $access] {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
  }
  set free_halo 0
  set held [hold_wires [dict keys $access] {}]
  set_routing_layers -signal Metal1-Metal4 -clock Metal2-Metal4
  global_route -allow_congestion
  set access_drc $layout_dir/spare_access_drc.rpt
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $access_drc -verbose 1
  lassign [read_violations $access_drc $held] conflicts violations
  release_wires $held
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {$violations > 0 || [llength [unrouted_nets]] > 0} {
    utl::error FLW 105 "the revision's nets below Via4 leave $violations violations and [llength [unrouted_nets]] unrouted nets"
  }
  dict for {name port} $access {
    if {[upper_shapes [$block findNet $name]]} {
      utl::error FLW 106 "$name ($port) still has wires above Metal4"
    }
  }
}
