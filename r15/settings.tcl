# Layout settings of release 1.5's 117.5 MHz part over the 1.4 base's

source [file join [file dirname [info script]] .. spare settings.tcl]

# The core ring's VDD and VSS lines, 10 um wide on TopMetal2 along the south
# and north sides, stand 5.0 um apart, as the kit's recommended rule TM2.bR
# asks beside a TopMetal2 line wider than 5.0 um over a run of more than
# 50 um (SG13G2 layout rules, section 5.25 TopMetal2); at the base's 3.0 um
# they broke it along both sides (runs/core_ring.rst)
set core_ring_spacing 5.0

# The nets that the 1.4 revision tapped are the 1.1 netlist's, which this
# netlist does not have, so no net is kept below Via4
set spare_access_ports {}

# The low-power tree left buf_1 leaves before seven registers of banks 1 and
# 3 whose edges came out slowest on the tree stage's estimate, 0.198 ns for
# bank 3. Routed, that leaf read 0.245 ns at the slow corner and 154 ps at
# typical, against sign-off's 150 ps, while leaves up to 0.186 ns routed
# under 140 ps, so leaves over 0.19 ns take the next size.
set clock_leaf_slew 0.19

# spi_miso, which only the shift mode times, follows the falling-edge SPI
# registers, 3.35 ns down the tree in shift at the slow corner, and missed
# its output bound by 0.010 ns in sign-off behind a buf_8 that drives 0.31 pF
# of wire to the pad; the pad's drivers take a buf_16. The scan enable
# reached the SCE pin of port 0's root gate at 2.546 ns of slew in sign-off's
# extraction, against 2.507 ns.
set route_eco_pad_drivers {spi_miso sg13g2_buf_16}
set route_eco_buffered_pins {u_core.g_port_gate\[0\].u_gate.u_cell/SCE sg13g2_buf_4}

# The search's marker meetings share one enable over about a thousand
# registers. Merged into one gate they took a subtree that left bank group
# 1's macros and registers 0.4 to 1 ns behind the rest of the tree, so one
# gate takes at most as many registers as the largest other enable.
set clock_gate_merge_flops 64

# The core is fuller than the base's, and the trim's detailed placement put
# one delay cell 299 um from its driver, which left its branch 1.2 ns late.
# A trim cell further than 40 um from its driver is taken out again.
set clock_trim_max_move 40

# With the larger sync logic the core holds no free site near most tree
# buffers, and the trim's cells landed 130 to 480 um from their drivers, so
# the cells within 10 um of a trim point may make way for its cell.
set clock_trim_room 10

# The meeting registers can be the tree's latest sinks, and trimming to
# within 0.42 ns of them delayed the ports' pin branches until ports 1 and 3
# left their strobes 0.18 ns late. The trim aims at 0.55 ns, inside the clock
# check's 0.6 ns.
set clock_trim_skew 0.55

# Tree
set clock_tree_options {}

# The test_mode pad's own output drove a wire of about 1.9 mm from the west
# side to the reset bypasses and the test clock multiplexer at the hub, and
# reached them at 1.327 ns of slew at sign-off's slow corner, against 1.2 ns.
# A buffer at the pad's core-side pin takes the wire.
set route_eco_input_pad_buffers {test_mode sg13g2_buf_8}

# The sync search's rounds are paths of about 25 cells whose nets each reach
# eight markers. Power recovery on the tree stage's estimate took their
# fan-out buffers down to the smallest sizes, and the repairs, which price
# area against period, then left chains of them, which put the search's
# settle register 1.8 ns late after routing. The part keeps its cell sizes,
# and area is priced lower, as on the 125 MHz part.
set power_recovery 0
set repair_area_per_period 20

# Route ECO: the last SPI shift register drove the spi_miso pad across the
# core from its own output, 0.33 pF at 1.04 ns of slew, and spi_miso, which
# only the shift mode times, missed its output bound by 0.80 ns at the slow
# corner. A buffer at the register takes the wire.
set route_eco_driver_buffers {u_core.u_spi_slave.shift_out\[31\]$_DFF_NN0_ sg13g2_buf_8}

# Clock tree: in shift the SPI registers take clk through the test clock
# multiplexer, whose clk input the tree put on a leaf at 1.7 ns, and the
# falling-edge ones then reached 3.49 ns on the tree stage's estimate and
# 3.765 ns routed, over the insertion limit of 3.5 ns, since the clk pad's
# falling edge comes 1.1 ns after its rising one. The input is moved up the
# tree by 0.5 ns, and buffers below the multiplexer hold the rising-edge
# SPI registers where they were.
set test_clock_lead 0.5

# Global route: the crowded hub sends the sync search's nets from the port
# buffers round detours, and setup read -1.68 ns on the routed estimate
# against +0.26 ns after the tree. With no setup repair before detailed
# routing, the routed repairs stopped at -0.92 ns.
set global_route_setup_repair 1

# Route repair: on the netlists of the early search, the setup repair of the
# first pass stopped on an internal error of the router each time it placed
# a buffer, so the routed repairs size cells and insert no buffers
set route_repair_buffering 0
