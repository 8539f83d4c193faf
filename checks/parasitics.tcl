# Drivers without extracted parasitics, leaving out open outputs: a spare
# cell's output drives no net and no load, so it has no wire to extract.
# Returns the count, or -1 where the annotation report cannot be read.
proc unannotated_drivers {spef} {
  sta::redirect_string_begin
  read_spef $spef
  report_parasitic_annotation -report_unannotated
  set spef_log [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found \d+ partially} $spef_log -> count listing]} {
    return -1
  }
  set names [regexp -all -inline {\S+} $listing]
  if {[llength $names] != $count} {
    return -1
  }
  set open 0
  foreach name $names {
    if {[string first / $name] < 0} {
      continue
    }
    set nets [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $nets] == 0 || [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]] == 0} {
      incr open
    }
  }
  puts "Parasitics: $count drivers without parasitics in $spef, $open of them with no cell input to drive"
  return [expr {$count - $open}]
}
