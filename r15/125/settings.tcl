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

# Route ECO, on the routed chip's last repair pass. spi_miso, which only
# the shift mode times, missed its output bound by 0.022 ns behind a buf_4
# that drives 0.42 pF of wire to the pad, so the pad's drivers take a buf_8,
# as on the 117.5 MHz part.
set route_eco_pad_drivers {spi_miso sg13g2_buf_8}

# Route repair: on the netlists of the early search, the setup repair of the
# first pass stopped on an internal error of the router each time it placed
# a buffer, so the routed repairs size cells and insert no buffers
set route_repair_buffering 0

# Clock skew trim on the routed chip. The tree is balanced on placement
# estimates, which read the clock wires in the crowded hub up to 0.3 ns
# faster than they route and those out in the port strips up to 0.1 ns
# slower. On release 1.8's layout the sinks lay 0.48 ns apart on the tree
# stage's estimate and 0.68 ns apart routed, the port pin branches
# earliest. Added trim cells found no free site beside their drivers in the
# hub, so the trim takes the early branches' own buffers down in size
# instead, only where every sink below them is early and its registers keep
# 0.05 ns of setup slack. It aims at 0.57 ns, inside the clock check's
# 0.6 ns. At 0.55 ns it also took down the shift branch of the SPI
# registers on the sync search's netlist, which met 0.6 ns already, and the
# routed repairs then left the settle register 0.055 ns worse.
set clock_trim_skew 0.57
set clock_trim_sizing 1
set clock_trim_rounds 3
