# Layout settings of vpg_chip, by stage

# Design and views
set design vpg_chip
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set vector_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set program_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set corners {slow_1p08V_125C fast_1p32V_m40C}
set io_corners {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C}
set sram_corners {slow_1p08V_125C fast_1p32V_m55C}
# Typical corner, for the hand-off views alone
set typical_corners {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}

# Floorplan. The outline is fixed at RTL freeze: a core of 2,026.08 um and a
# die of 2,751.84 um square, which 52% starting utilization of the frozen
# netlist gave (the plan, section Floorplan). A later netlist keeps it.
set core_side 2026.08
set die_side 2751.84
set core_utilization 0.52
set site CoreSite
set row_height 3.78
# common multiple of the site width and the row height, so the core stays square
set core_side_step 30.24
set site_width 0.48
set core_to_pad 40.0
set pad_height 180.0
set bondpad_size 70.0
set seal_ring_offset 70.0
set pad_width 80.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Pads of one side, clockwise; A, B, strobe, fail and data stand for the side's own signals
set side_order {data15 data14 data13 data12 iovss data11 data10 data9 data8 vss A strobe fail B vdd data7 data6 data5 data4 iovdd data3 data2 data1 data0}
set side_port {north 0 east 1 south 2 west 3}
set side_a {north clk east spi_sclk south spi_mosi west scan_en}
set side_b {north rst_n east spi_cs_n south spi_miso west test_mode}

# Macros
set macro_halo 40.0
set bank_channel 130.0
set bank_column_gap 260.0
set hub_height 400.0
set macro_orients {R0 MX}

# Power grid. The ring's VDD and VSS lines are 10 um wide and run side by
# side along each side of the core. At 3.0 um apart they break the 5.0 um
# that the kit's layout rules ask beside a TopMetal2 line wider than 5.0 um
# over a run of more than 50 um (SG13G2 layout rules, section 5.25
# TopMetal2, TM2.bR). Releases 1.0 to 1.7 were laid out and released so, and
# keep the spacing here, since their recorded layout digests and the 1.4
# revision's base hold their layouts as released; release 1.8's parts set
# 5.0 um (r15/settings.tcl, r15/125/settings.tcl), and a new part sets it too.
set core_ring_width 10.0
set core_ring_spacing 3.0
set core_ring_offset 3.0
set rail_width 0.44
set mesh_width 4.0
set mesh_pitch 75.6
set mesh_offset 20.0
set macro_strap_width 2.2
set macro_strap_pitch 20.0

# Routing
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set track_pitch_x 0.48
set track_pitch_y 0.42
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Placement
set place_density 0.60
set max_place_utilization 0.60
set scan_chains 4
set scan_flop_map {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set clock_gate_cell sg13g2_slgcp_1

# Clock tree: limits at the slow corner, measured from the clk pad
set clock_insertion_limit 3.5
set clock_skew_limit 0.6
set clock_skew_aim 0.3
set pin_branch_skew_limit 0.2
set clock_fanout 8
set clock_branch_cell sg13g2_buf_8
set clock_trunk_layers Metal4-Metal5
set pin_branch_aim 0.06
set pin_branch_rounds 4
set pin_branch_delay_cell sg13g2_buf_1
# Skew trim on the routed tree (flow/clock_trim.tcl), off at 0: early parts
# of the tree get a delay cell until their sinks lie within clock_trim_skew
# of the latest, which keeps clock_trim_guard in hand
set clock_trim_skew 0
set clock_trim_guard 0.02
set clock_trim_rounds 2
# a new cell placed further than this from its driver (um) is taken out, off at 0
set clock_trim_max_move 0
# at 1 the trim takes tree buffers and inverters down in size instead of
# adding cells, and only in branches whose sinks are all early. A resized
# cell leaves no edge at the registers and macros it drives slower than
# clock_trim_slew, and the registers below it keep clock_trim_slack of setup
# slack (ns).
set clock_trim_sizing 0
set clock_trim_slew 0.19
set clock_trim_slack 0.05
# the test clock multiplexer, whose clk input clocks the SPI registers in shift
set test_clock_mux {u_core.u_sclk_mux.u_cell}
# at most this many buffers hold the rising-edge SPI registers in shift
# where they were, once the multiplexer's clk input leads (test_clock_lead)
set test_clock_steps 12
# in about the order of their delay, the strong buffers the shortest
set clock_trim_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Sizing on the routed chip's last repair pass (flow/route_eco.tcl): output
# ports with the cell that their pad driver takes, and pins with the buffer
# that each takes, none by default
set route_eco_pad_drivers {}
set route_eco_buffered_pins {}

# Clock tree leaf buffers whose registers see slower edges on the placement
# estimate take the next size (flow/cts.tcl), off at 0
set clock_leaf_slew 0

# Timing repair; the SRAM inputs need about 1 ns of hold at the slow corner
set hold_margin 0.1
set slew_margin 50
set routed_hold_margin 0.03
set setup_repair_tns 30

# Routing stages
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_rules $kit_dir/rcx_patterns.rules

# Macro instance names carry the bank or the port number
set bank_pattern {bank[^0-9]*([0-9]+)}
set program_pattern {(?:port|seq)[^0-9]*([0-9]+)}
