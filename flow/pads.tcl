# Pad ring: 24 pads a side in the order of the floorplan, fillers, corners and bond pads

# Supply pads have no port: the side is part of the instance name
set supply_masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}
foreach {kind master} $supply_masters {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp {(north|east|south|west)} [$inst getName] -> side] || [info exists supply_pad($side,$kind)]} {
      utl::error FLW 13 "supply pad [$inst getName] names no side of its own"
    }
    set supply_pad($side,$kind) [$inst getName]
  }
}
if {[array size supply_pad] != 16} {
  utl::error FLW 14 "[array size supply_pad] supply pads, 16 expected"
}

# Pad names of each side, clockwise
foreach {side port} $side_port {
  set pads {}
  foreach slot $side_order {
    if {[regexp {^data([0-9]+)$} $slot -> bit]} {
      lappend pads [[pad_of_port $block "port${port}_data\[$bit\]"] getName]
    } elseif {$slot in {strobe fail}} {
      lappend pads [[pad_of_port $block "port${port}_$slot"] getName]
    } elseif {$slot eq "A"} {
      lappend pads [[pad_of_port $block [dict get $side_a $side]] getName]
    } elseif {$slot eq "B"} {
      lappend pads [[pad_of_port $block [dict get $side_b $side]] getName]
    } else {
      lappend pads $supply_pad($side,$slot)
    }
  }
  set side_pads($side) $pads
}

# Pad rows; the bond pads and the seal ring lie outside them
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bondpad_size + $seal_ring_offset}]

# Pads spread evenly on 1 um steps, so a filler stands between every two pads
set row_start [expr {$bondpad_size + $seal_ring_offset + $pad_height}]
set row_length [expr {$die_side - 2 * $row_start}]
set pad_pitch [expr {$row_length / [llength $side_order]}]
foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  set index 0
  foreach pad $side_pads($side) {
    set offset [expr {floor($pad_pitch * ($index + 0.5) - $pad_width / 2)}]
    if {$side in {north west}} {
      set location [expr {$row_start + $offset}]
    } else {
      set location [expr {$die_side - $row_start - $offset - $pad_width}]
    }
    place_pad -row $row -location $location $pad
    incr index
  }
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
# The pads' supply rails join the core and I/O supply nets, not nets of their own
global_connect
connect_by_abutment

# Bond pads on every pad; they carry the chip ports
set all_pads [concat $side_pads(north) $side_pads(east) $side_pads(south) $side_pads(west)]
place_bondpad -bond bondpad_70x70 $all_pads -offset "5.0 -$bondpad_size"
remove_io_rows
