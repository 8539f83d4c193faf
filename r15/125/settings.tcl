# Layout settings of the 125 MHz part over the grade's

source [file join [file dirname [info script]] .. .. grade125 settings.tcl]

# The core ring's VDD and VSS lines, 10 um wide on TopMetal2 along the south
# and north sides, stand 5.0 um apart, as the kit's recommended rule TM2.bR
# asks beside a TopMetal2 line wider than 5.0 um over a run of more than
# 50 um (SG13G2 layout rules, section 5.25 TopMetal2); at the base's 3.0 um
# they broke it along both sides (runs/core_ring.rst)
set core_ring_spacing 5.0

# The sync logic's paths from the port buffers across the core kept chains
# of the smallest buffers and missed by up to 0.28 ns routed, where the
# repairs had stopped because each further step cost more area than its
# slack was worth. The core has room (45% of the cell area free at the tree
# stage), so area is priced lower against period.
set repair_area_per_period 20

# Global route: the crowded hub sends the sync search's nets from the port
# buffers round detours, and with no setup repair before detailed routing
# the routed repairs left the search's thresholds 1.74 ns short.
set global_route_setup_repair 1

# Route repair: its working parasitics left out the wires' couplings and
# read -0.194 ns where the extraction read -0.498 ns, so it stopped short.
# The repair prices the wires by sign-off's rules at its corner, over three
# passes (slow, fast, slow), as on the 117.5 MHz part.
set route_repair_scaled 1

# Repairs aim at 0.25 ns of setup slack, as on the 117.5 MHz part. Without a
# margin the routed chip kept one read of bank 6 0.013 ns late in sign-off,
# and sizing its buffer by route ECO moved the buffer 0.16 pF of wire away
# from the macro's pin (-0.360 ns).
set setup_margin 0.25

# Route ECO, on the routed chip's last repair pass. The names are this
# netlist's, and of cells that the repairs before the ECO placed.
# - A buf_1 that fans out a read word bit of bank 7 to the bridge's response
#   logic drives 0.32 pF of wire at sign-off's slow corner, against its limit
#   of 0.3 pF; it takes the next size.
# - scan_en is a constant in every mode, so the repairs see no edge on its
#   buffer tree: three buf_1 cells in it left 15 SCE pins of port 3's FIFO
#   and of the clock gates at 2.52 to 2.61 ns of slew at sign-off's slow
#   corner, against 2.507 ns; they take a buf_4.
# - The search's settle register missed setup by 0.086 ns in sign-off behind
#   three cells of size 1 that each drive about 40 fF to seven or eight
#   loads; they take size 4.
# - spi_miso, which only the shift mode times, missed its output bound by
#   0.022 ns behind a buf_4 that drives 0.42 pF of wire to the pad; the pad's
#   drivers take a buf_8, as on the 117.5 MHz part.
set route_eco_pad_drivers {spi_miso sg13g2_buf_8}
set route_eco_sized_cells {
  fanout5302 sg13g2_buf_2
  max_cap3188 sg13g2_buf_4 max_cap3190 sg13g2_buf_4 max_cap3194 sg13g2_buf_4
  fanout24621 sg13g2_buf_4 rebuffer15173 sg13g2_inv_4 _042783_ sg13g2_inv_4
}
