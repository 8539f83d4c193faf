# laypnr's own commands behind the layout flow's hook procedures

# Routing layers of single nets, which the global and detailed router keep to
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Repair on extracted wires, with rerouting and extraction after each round.
# Its slew repair stops laypnr 0.25.0 with an internal error (LPN-0009,
# buf/sites.rs) on this design, so it is left out. Where its setup repair
# stops the same way, buffering is left out too.
proc repair_routed {hold_margin extract_args route_args {setup_margin 0} {recover 0} {buffering 1}} {
  set margins [list -hold_margin $hold_margin]
  if {!$buffering} {
    lappend margins -repair_args -skip_buffering
  }
  if {$setup_margin > 0} {
    lappend margins -setup_margin $setup_margin
  }
  if {$recover} {
    lappend margins -recover
  }
  repair_routed_timing -rounds 3 {*}$margins -skip_design \
    -extract_args $extract_args -route_args $route_args
}

# Extraction engine whose capacitance agrees with sign-off's extractor; the
# current one reads some 5% more on short nets
proc match_signoff_extraction {} {
  set_extraction_version e6c046fa
}

# Percent of cell area that one percent of the clock period is worth to the
# sizing and buffering repairs
proc set_repair_area_price {percent} {
  set_opt_config -area_per_period $percent
}
