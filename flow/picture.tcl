# Picture of the routed chip for the README

source [file dirname [info script]]/settings.tcl
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/lef/sg13g2_io.lef
read_lef $kit_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/$vector_sram.lef
read_lef $sram_dir/lef/$program_sram.lef
read_def $::env(PICTURE_DEF)

# Cells only: wires, the supply grid and the fill cells would cover them
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground {Instances/Physical/Fill cell} Layers/Metal1 Layers/TopMetal1 Layers/TopMetal2 Misc/Instances/Names}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_SIZE) {*}$options $::env(PICTURE_PNG)
