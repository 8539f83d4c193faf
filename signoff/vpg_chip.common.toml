# Views, corners, modes, timing cases, crossings and netlist compares that
# release 1.0 and the release 1.1 ECO share

# The layout's views: the kit's technology and cells, its I/O cells and the
# flow platform's bond pad, which the kit's own lists leave out
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Pad cells at each corner, core supply first in the name
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The SPI domain's reset latch is transparent while spi_cs_n is high, so the
# constraints clock it from spi_cs_n. Frames and the gap between them take
# at least 100 ns from one rising edge of spi_cs_n to the next.
[[timing.clock]]
name = ["spi_cs"]
modes = ["func", "mbist"]
period_ns = 100.0

# The output pads' Liberty limit is 2.1 pF, below the 10 pF board load that
# the specification gives; their delay tables reach 15 pF.
[[timing.macro_pin]]
name = ["u_pad_port*_data_*.u_cell/pad", "u_pad_port*_strobe.u_cell/pad", "u_pad_spi_miso.u_cell/pad"]
reason = "board load of 10 pF on an output pad whose Liberty limit is 2.1 pF; held to the SDC's load"

# Coverage
[[coverage.exclude]]
module = "sram_*"
text = ["reduce && |nibble_mismatch"]
reason = "a BIST fail bit sets only on a read that differs from the background, which needs a faulty macro"

# The deck's extra rules run on one core and take over an hour on this die;
# a release leaves them out at this size as well. The project's own deck
# holds the space beside wide TopMetal2 lines, the kit's recommended rule
# TM2.bR, which the core ring's lines fall under.
[decks]
extra_rules = false
own = ["checks/wide_metal_space.drc"]

# The SPI domain's reset is released by a latch that is transparent while
# spi_cs_n is high, so that no SPI register leaves reset near an sclk edge
[[allow]]
what = "latch"
names = ["u_core.u_spi_reset.u_cell"]
reason = "the SPI domain's reset latch, transparent while spi_cs_n is high (the plan, section Clocks and resets)"

# Crossings. The SPI domain's reset comes first, since rst_n also starts the
# core's reset synchronizer further down.
[[crossing]]
scheme = "other"
from = ["rst_n", "u_core.u_reset_sync.stage2"]
to = ["u_core.u_spi_reset.u_cell"]
reason = "the SPI reset latch is cleared by rst_n and takes the synchronized core reset only while spi_cs_n is high and sclk idles (the plan, section Clocks and resets)"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_reset.u_cell"]
to = ["u_core.u_spi_slave.*"]
reason = "the SPI domain's reset, asserted by the latch's clear from rst_n and released by the latch while spi_cs_n is high, when no sclk edge comes (the plan, section Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["port*_fail"]
to = ["u_core.g_fail_sync[*].u_sync.stage1"]
reason = "the fail flags are asynchronous outside pins, held for at least two core cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.req_toggle", "u_core.u_bridge.ack_q"]
reason = "request and answer toggles of the SPI handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_write", "u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_wdata"]
to = ["u_core.u_bridge.write_q", "u_core.u_bridge.addr_q", "u_core.u_bridge.wdata_q"]
reason = "the held SPI command, captured once on the synchronized request toggle's edge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bridge.response_q"]
to = ["u_core.u_spi_slave.shift_out"]
reason = "the read answer, held from the answer toggle on and loaded when the synchronized toggle matches the request"

# Scan is stitched by the layout flow, on the fail inputs and the data[0]
# outputs, so the netlists are compared with scan_en low
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# Synthesis turns register enables into clock gates and regroups the FIFO's
# and the sequencer's register words, which the register-by-register compare
# with the RTL does not follow. The equivalence job proves the synthesized
# and the placed netlists equal to the RTL (make equivalence, make equivalence-place).
[[retimed]]
registers = ["u_core.g_port[*].u_fifo.*", "u_core.g_port[*].u_sequencer.*", "u_core.g_port[*].u_port_out.*", "u_core.g_port[*].u_port_pins.*", "u_core.g_bank[*].u_bank.*", "u_core.g_bank[*].u_arbiter.*", "u_core.g_port_gate[*].u_gate.*", "u_core.g_group_gate[*].u_gate.*"]
reason = "clock gating and regrouped register words that the register compare cannot pair; proved equal by the equivalence job"
