# Vector banks in two mirrored pairs of rows around the hub, program SRAMs in a pinwheel

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc place_sram {inst x y orient} {
  global core_x0 site_width row_height
  set x [snap_down $x $core_x0 $site_width]
  set y [snap_down $y $core_x0 $row_height]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient -exact
}

set banks {}
set programs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $vector_sram} {
    if {![regexp -nocase $bank_pattern [$inst getName] -> index]} {
      utl::error FLW 20 "no bank number in [$inst getName]"
    }
    set bank($index) $inst
  } elseif {$master eq $program_sram} {
    if {![regexp -nocase $program_pattern [$inst getName] -> index]} {
      utl::error FLW 21 "no port number in [$inst getName]"
    }
    set program($index) $inst
  }
}
if {[array size bank] != 8 || [array size program] != 4} {
  utl::error FLW 22 "[array size bank] vector banks and [array size program] program SRAMs, 8 and 4 expected"
}

# Columns: even banks west, odd banks east, the centre gap between them
set west_x [expr {$core_x0 + ($core_side - 2 * $bank_width - $bank_column_gap) / 2}]
set east_x [expr {$west_x + $bank_width + $bank_column_gap}]

# Rows: R0 above each channel, MX below it, so the pin edges face the channel
set hub_middle [expr {$core_x0 + $core_side / 2}]
set north_lower [expr {$hub_middle + $hub_height / 2}]
set north_upper [expr {$north_lower + $bank_height + $bank_channel}]
set south_upper [expr {$hub_middle - $hub_height / 2 - $bank_height}]
set south_lower [expr {$south_upper - $bank_channel - $bank_height}]
foreach {index x y orient} [list \
    0 $west_x $north_upper R0  1 $east_x $north_upper R0 \
    2 $west_x $north_lower MX  3 $east_x $north_lower MX \
    4 $west_x $south_upper R0  5 $east_x $south_upper R0 \
    6 $west_x $south_lower MX  7 $east_x $south_lower MX] {
  place_sram $bank($index) $x $y $orient
}

# Program SRAMs in the core's corners next to their ports, pins towards the core
set core_top [expr {$core_x0 + $core_side - $program_height}]
set core_right [expr {$core_x0 + $core_side - $program_width}]
foreach {index x y orient} [list \
    0 $core_x0 $core_top R0  1 $core_right $core_top R0 \
    2 $core_right $core_x0 MX  3 $core_x0 $core_x0 MX] {
  place_sram $program($index) $x $y $orient
}
