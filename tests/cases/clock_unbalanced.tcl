# A bad input for the clock check: the routed chip with one register of the
# BIST engine clocked through a chain of delay cells, about 2 ns late at the
# slow corner. The clock check must fail on the database that this writes.

set ::clock_tree_built 1
source flow/setup.tcl

set register [lindex [lsort [get_cells -filter "is_sequential == true" {u_core.u_mbist.*}]] 0]
if {$register eq ""} {
  utl::error FLW 90 "no BIST register to delay"
}
set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
for {set stage 0} {$stage < 6} {incr stage} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clock_pin \
    -buffer_name unbalanced_delay -net_name unbalanced_clock
}
puts "Unbalanced: [get_full_name $clock_pin] behind 6 delay cells"
write_db $::env(BAD_DB)
