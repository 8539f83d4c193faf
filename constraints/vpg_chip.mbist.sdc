# vpg_chip, memory BIST mode

source [file join [file dirname [info script]] vpg_chip.func.sdc]

# The BIST engine holds every macro on its BIST port for the whole run, so
# A_BIST_EN is 1 in this mode.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "direction == input && name == A_BIST_EN"]
