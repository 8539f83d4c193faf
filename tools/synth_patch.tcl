# Synthesis of a revision's patch logic onto the spare islands' cell kinds
# Words: output netlist, the kinds allowed, then the RTL files
lassign $argv netlist kinds
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 1

read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $lib_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $lib_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Every cell that no island holds is barred
set library [open $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set excluded {}
foreach {- cell} [regexp -all -inline {cell\s*\(\s*"?(sg13g2_\w+)"?\s*\)} [read $library]] {
    if {$cell ni $kinds} {
        lappend excluded $cell
    }
}
close $library
set_dont_use $excluded

read_rtl -top metal_patch $rtl_files
synthesize -goal area
write_netlist $netlist
report_cell_usage
