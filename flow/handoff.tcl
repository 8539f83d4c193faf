# Hand-off views of the routed chip at one corner: parasitics and timing
# model, and at the slow corner the abstract as well. One corner to a
# session, since with several loaded the fast model would take the slow
# clock-to-output. The kit's extraction rules hold one process corner, so the
# releases' three parasitics files differ only by the corner's name, while
# the 125 MHz grade's scale each corner's capacitance as sign-off does.

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set corner [lindex $corners 0]
set handoff_dir $::env(HANDOFF_DIR)
set label $::env(FLOW_CORNER)

if {$signoff_rc} {
  extract_wires $handoff_dir/${design}_$label.spef
} else {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $handoff_dir/${design}_$label.spef
}
write_timing_model -corner $corner $handoff_dir/${design}_$label.lib

if {$label eq "slow"} {
  write_abstract_lef $handoff_dir/$design.lef
}
puts "Handoff: $label views of $design at $corner"
