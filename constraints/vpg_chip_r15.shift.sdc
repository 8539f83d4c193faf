# vpg_chip, scan shift mode of both parts from release 1.7, which keeps the
# 40 ns clock of every release

source [file join [file dirname [info script]] vpg_chip.shift.sdc]

# The tester holds spi_mosi low while the chains shift, as the scan shift
# simulation does (Integration notes, Scan test). Timed as an input that
# changes with the clk edge, it took about 3 ns of hold delay cells (slow
# corner) in front of the SPI registers' data inputs, which scan_en leaves
# unused in shift, and those cells then broke MOSI's setup bound in func.
set_case_analysis 0 [get_ports spi_mosi]
