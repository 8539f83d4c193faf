# Layout settings of the spare-cell base over the low-power build's

source [file join [file dirname [info script]] .. lowpower settings.tcl]

# A bank macro whose clock buffer finds no free net between its own and one
# that is too early takes the early net through up to four buffers, and
# leads the latest register by at most 0.35 ns on the placement estimate
set macro_clock_steps 4
set macro_clock_margin 0.25

# Skew trim on the routed tree: early parts of the tree get a delay cell
# until every clk sink lies within 0.42 ns of the latest, on extracted wires
# (runs/clock_trim.rst)
set clock_trim_skew 0.42

# Shift hold kept 0.15 ns in hand at global route: with 0.1 the routed base
# held 0.029 ns at the fast corner, under 1.1's 0.039 ns
set shift_hold_margin 0.15

# Spare islands on a grid over the standard-cell area; their flops have the
# clock tied and stay off the chains, so they cost no clock power
set spare_pitch 200.0
set spare_grid_cells {sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_mux2_1 1
  sg13g2_xor2_1 1 sg13g2_buf_8 1 sg13g2_sdfrbpq_1 2}

# Two free sites after each spare keep its pins reachable on Metal1 and
# Metal2 when the cells beside it are wired too
set spare_gap_sites 2

# Larger islands beside the fail synchronizers and the register file, where
# the 1.3 layout placed them. Their flops run on the always-on clock and the
# register file's reset and sit on the chains, so a revision can use them as
# registers with a multiplexer as load enable, and scan tests them.
set spare_clock_anchor {u_core.u_reg_file.fail_q[0]$_DFF_PN0_}
set spare_sites {
  port0 {1405 1640}
  port1 {1660 1330}
  port2 {1375 945}
  port3 {1190 1425}
  read {1500 1380}
}
set spare_site_cells {sg13g2_inv_2 2 sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_a21oi_1 2 sg13g2_mux2_1 2
  sg13g2_xor2_1 2 sg13g2_buf_8 1 sg13g2_sdfrbpq_1 2}

# Four fifths of the Metal2 to Metal4 tracks over each island and 10 um round it
# kept from the base's global route; the revision's route lifts it
set spare_room {Metal2 0.8 Metal3 0.8 Metal4 0.8}
set spare_room_margin 10.0

# The nets that the 1.4 revision meets stay below Via4 (design review M3)
set spare_access_ports [file join [file dirname [info script]] .. metal patch_ports.tcl]

# Decap cells in the free sites, plain fill where none fits
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
