# vpg_chip, functional mode

# Core clock and SPI clock. The 125 MHz grade sets core_period before it
# reads this file; every bound of one core cycle below follows it.
if {![info exists core_period]} {
    set core_period 8.51
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name sclk -period 50.0 [get_ports spi_sclk]

# Forwarded strobes, timed at their fastest setting of two core cycles
foreach port {0 1 2 3} {
    create_generated_clock -name strobe$port -source [get_ports clk] -master_clock clk -divide_by 2 \
        [get_ports port${port}_strobe]
}

# The SPI reset latch opens while spi_cs_n is high, so chip select clocks it.
# The clock starts at the latch's gate, which leaves spi_cs_n a timed input
# everywhere else. Frames and the 50 ns gap between them give at least 100 ns
# from one rising edge of spi_cs_n to the next.
set reset_latch [get_cells -hierarchical -filter "ref_name == sg13g2_dlhrq_1"]
create_clock -name spi_cs -period 100.0 [get_pins -of_objects $reset_latch -filter "direction == input && name == GATE"]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test straps are low in operation. The clock mux then gives the SPI
# registers spi_sclk, and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] vpg_chip.common.sdc]

# Vector buses against their own strobe
foreach port {0 1 2 3} {
    set_output_delay -clock strobe$port -max 6.8 [get_ports port${port}_data*]
    set_output_delay -clock strobe$port -min -6.8 [get_ports port${port}_data*]
}

# A vector's data changes at clk edge D and its strobe rises at D+1, which
# is the default setup check. The next data change comes at D+P with P at
# least 2, never on an edge where the strobe rises (the testbench asserts
# this in every run), so the hold check moves one clk cycle later.
foreach port {0 1 2 3} {
    set_multicycle_path -hold 1 -from [get_clocks clk] -to [get_ports port${port}_data*]
}

# Before the tree is built the strobes are ideal, while each data bit pays
# its flop and pad. Until then the strobes carry their own flop and pad
# delay at the slow corner (about 0.5 and 4.3 ns), as they will once clocks
# are propagated.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -source 4.8 [get_clocks strobe*]
}

# Each strobe leaves within the cycle that launched it, like its data. Its
# window against the data is timed above with the strobe as the clock.
set_output_delay -clock clk -max 0.0 [get_ports port*_strobe]
set_output_delay -clock clk -min 0.0 [get_ports port*_strobe]

# SPI host in mode 0: MOSI changes on falling sclk and chip select on
# rising sclk, MISO is launched on the falling edge and due 10 ns before the
# next rising one
set_input_delay -clock sclk -clock_fall -max 20.0 [get_ports spi_mosi]
set_input_delay -clock sclk -clock_fall -min 0.0 [get_ports spi_mosi]
set_input_delay -clock sclk -max 20.0 [get_ports spi_cs_n]
set_input_delay -clock sclk -min 0.0 [get_ports spi_cs_n]
set_output_delay -clock sclk -max 10.0 [get_ports spi_miso]
set_output_delay -clock sclk -min 0.0 [get_ports spi_miso]

# The falling-edge registers of the SPI response are cleared while
# spi_cs_n is high. Its release comes with sclk idle, before the frame's
# first rising edge, so the first falling edge that can meet it is one sclk
# period after the one that the input delay points to.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks sclk]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks sclk]

# Fail flags are asynchronous and enter through synchronizers. Their paths
# are bounded to one core cycle, and hold has no meaning there. The input
# delay only gives the bound a clocked start, so that the synchronizers'
# first stages count as constrained endpoints.
set_input_delay -clock clk 0.0 [get_ports {port0_fail port1_fail port2_fail port3_fail}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {port0_fail port1_fail port2_fail port3_fail}]
set_false_path -hold -from [get_ports {port0_fail port1_fail port2_fail port3_fail}]

# rst_n is asynchronous too and is bounded alike. Synthesis infers clock
# gates only for registers whose clear it can time, and every clear passes
# the test-mode bypass of the reset synchronizer. Its script therefore sets
# ::synthesis_reset_timed, and there rst_n and the test strap are timed to
# clk instead, as the synchronizer's output is in operation.
if {[info exists ::synthesis_reset_timed]} {
    set_input_delay -clock clk 1.0 [get_ports {rst_n test_mode}]
    # Synthesis times the SPI reset latch from the far edge of its gate
    # clock and then relaxes the whole core clock for that one net. Layout
    # and sign-off bound it with the maximum delays further down.
    set_false_path -from [get_clocks spi_cs]
} else {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}

# SPI request into the core: the toggle passes two clk flops before the
# held command and data are read, so the held bits need only arrive within
# one core cycle of their launch.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks clk]

# Core answer into the sclk registers: the acknowledge toggle passes two
# sclk flops and the read word is held from the acknowledge on. One core
# cycle bounds their skew, far inside the half sclk period before the word
# is loaded.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sclk]

# SPI domain reset: the synchronized core reset enters the latch, which
# passes its release to the sclk registers only while spi_cs_n is high and
# sclk is idle. The two steps are bounded apart, into the latch and out of
# it from its gate, with its data to output arc disabled. The next sclk edge
# is at least 50 ns away, so one core cycle for each has room to spare.
set_disable_timing -from D -to Q $reset_latch
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_cs]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_cs]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_cs] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks spi_cs] -to [get_clocks sclk]
