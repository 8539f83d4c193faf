# Synthesis of vpg_chip at the slow corner
# Words: output folder, constraints file, then the RTL files in order
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# Libraries, standard cells first since they set the units, macros last
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $lib_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $lib_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads are placed by hand in the RTL, or synthesis would use input pads as
# buffers. Delay cells are left to hold repair in layout, scan flops to scan
# insertion, and lgcp_1 has no test enable, so it would stop scan shift.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_dlygate4sd*
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_dl*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_decap* sg13g2_fill*
}

# A revision built from spare cells maps its logic onto the islands' kinds
# alone: every other combinational cell of the library is left out
if {[info exists ::env(SYNTH_ONLY_CELLS)]} {
    set library [open $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set kept [concat $::env(SYNTH_ONLY_CELLS) sg13g2_dfrbpq_1 sg13g2_dlhrq_1 sg13g2_slgcp_1 sg13g2_tielo sg13g2_tiehi]
    set excluded {}
    foreach {- cell} [regexp -all -inline {cell\s*\(\s*"?(sg13g2_\w+)"?\s*\)} [read $library]] {
        if {$cell ni $kept} {
            lappend excluded $cell
        }
    }
    close $library
    set_dont_use $excluded
}

read_rtl -top vpg_chip $rtl_files

# Registers keep their RTL names and polarity, so that the sign-off's
# register-by-register compare with the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred gates use the cell with a test enable, which gatesyn ties low.
# The layout flow connects that pin to scan_en.
set_clock_gating -cells sg13g2_slgcp_1

# The functional constraints time the reset for synthesis alone, so that
# enables of registers with a clear can become clock gates.
set ::synthesis_reset_timed 1
read_sdc $sdc_file
synthesize

write_netlist $out_dir/vpg_chip.v
write_hints $out_dir/hints

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Summary with and without buffers
set cells [get_cells *]
set buffers [get_cells -filter "is_buffer == true || is_inverter == true" *]
set registers [all_registers -cells]
set summary [open $out_dir/summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "buffers_inverters [llength $buffers]"
puts $summary "cells_without_buffers [expr {[llength $cells] - [llength $buffers]}]"
puts $summary "registers [llength $registers]"
puts $summary "clock_gates [llength [get_cells -filter "ref_name == sg13g2_slgcp_1" *]]"
puts $summary "area_um2 [format %.1f [expr [join [lmap cell $cells {get_property $cell area}] +]]]"
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]]"
close $summary
