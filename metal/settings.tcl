# Layout settings of the revision over the base's

source [file join [file dirname [info script]] .. spare settings.tcl]

# The revision routes through the room that the base kept over its islands
set spare_room {}

# Spares counted as in reach of the patch
set metal_spare_reach 400.0

# A spare with a pin under another net's wire counts as this much further away
set metal_covered_penalty 100.0
