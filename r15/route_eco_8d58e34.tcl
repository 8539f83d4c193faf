# Route ECO cell sizes of release 1.8's layouts built at 8d58e34, by that
# netlist's instance names. The layouts of the early search have other
# names, so neither part's settings source this file. To rebuild those
# layouts, check out 8d58e34, where the lines stand in each part's settings.

# 117.5 MHz part: scan_en buffers of size 1 left SCE pins at up to 2.71 ns
# of slew at sign-off's slow corner against 2.507 ns
set route_eco_sized_cells_117 {max_cap2557 sg13g2_buf_4 max_cap2457 sg13g2_buf_4 max_cap2468 sg13g2_buf_4
  max_cap2611 sg13g2_buf_4}

# 125 MHz part: a bank 7 read bit's buf_1 over its 0.3 pF limit, three
# scan_en buffers, and the settle register's three cells of size 1
set route_eco_sized_cells_125 {
  fanout5302 sg13g2_buf_2
  max_cap3188 sg13g2_buf_4 max_cap3190 sg13g2_buf_4 max_cap3194 sg13g2_buf_4
  fanout24621 sg13g2_buf_4 rebuffer15173 sg13g2_inv_4 _042783_ sg13g2_inv_4
}
