# vpg_chip, scan shift mode

# Core clock at the tester's 25 MHz. There is no SPI clock and no strobe.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift straps. Test mode gives the SPI registers clk and bypasses both
# reset synchronizers, and scan enable opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high while the chains shift. Test mode takes every
# register's reset straight from the pad, so a reset edge would meet the
# shifting registers on no defined clock edge.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] vpg_chip.common.sdc]

# Test mode bypasses the SPI reset latch, so its gate is held open to leave
# no latch behind that nothing clocks.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_dlhrq_1"] -filter "direction == input && name == GATE"]

# Every pin 10 ns in and out of the period
set_input_delay -clock clk -max 10.0 [all_inputs -no_clocks]
set_input_delay -clock clk -min 0.0 [all_inputs -no_clocks]
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
