# Specification limits for the vpg_chip level
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

# 2% of the rail at 1.25 times the heaviest workload, which signoff runs at 1.0 times
[limits]
ir_drop_pct = 1.6

# Power and drop at the heaviest load, parallel BIST of all twelve macros
[power]
mode = "mbist"
workload = "test=mbist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.51

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0

# SPI clock, 20 MHz at most
[[timing.clock]]
name = ["sclk"]
modes = ["func", "mbist"]
period_ns = 50.0

# Forwarded strobes at their fastest setting of two core cycles
[[timing.clock]]
name = ["strobe*"]
modes = ["func", "mbist"]
period_ns = 17.02

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# Vector buses against their own strobe pin
[[timing.port]]
name = ["port*_data*"]
modes = ["func", "mbist"]
output_ns = [-6.8, 6.8]
against = "pin"
load_ff = 10000

[[timing.port]]
name = ["port*_strobe"]
modes = ["func", "mbist"]
load_ff = 10000

# SPI, from the pins
[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 10.0]
against = "pin"
load_ff = 10000

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
against = "pin"

# Scan shift through the same pads
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
load_ff = 10000

# Sustained rate, sync release and sync alignment, from the full-load bench run
[[goal]]
figure = "bench_max_vector_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_max_sync_release_cycles"
max = 4

[[goal]]
figure = "bench_max_sync_skew_cycles"
max = 0

# Outline at RTL freeze: 52% starting utilization of the frozen netlist sets a
# core of 2,026 um and a die of 2,751.84 um square inside the pad ring
[[goal]]
figure = "die_area_um2"
max = 7572700
