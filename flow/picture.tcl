# Layout picture from a DEF, for the README

source [file dirname [info script]]/settings.tcl
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/lef/sg13g2_io.lef
read_lef $kit_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/$vector_sram.lef
read_lef $sram_dir/lef/$program_sram.lef
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
