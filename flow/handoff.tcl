# Hand-off views of the routed chip at one corner: its timing model, and at
# the slow corner the abstract as well. One corner to a session, since with
# several loaded the fast model would take the slow clock-to-output.

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set corner [lindex $corners 0]
set handoff_dir $::env(HANDOFF_DIR)

read_spef $layout_dir/6_final_$::env(FLOW_CORNER).spef
write_timing_model -corner $corner $handoff_dir/${design}_$::env(FLOW_CORNER).lib

if {$::env(FLOW_CORNER) eq "slow"} {
  write_abstract_lef $handoff_dir/$design.lef
}
