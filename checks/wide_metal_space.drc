# Space beside wide TopMetal2 lines, the recommended rule TM2.bR of the
# SG13G2 layout rules (section 5.25 TopMetal2): beside a TopMetal2 line wider
# than 5.0 um, over a parallel run of more than 50 um, the space is at least
# 5.0 um; inductor regions are left out, as the rule says. The chip's core
# ring draws such lines, two 10 um lines side by side along each side of the
# core.
#
# Run by the sign-off's DRC as one of the project's own decks, and by
# make check-wide-space on a part's GDS; on any GDS:
#   klayout -b -r checks/wide_metal_space.drc -rd input=GDS -rd top_cell=vpg_chip -rd report=FILE.lyrdb

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

space_min = 5.0
wide_min = 5.0
run_min = 50.0

metal = (input(134, 0) - input(27, 0)).merged

# The parts of the metal wider than 5.0 um: a line of 5.0 um or less is gone
# after shrinking by half that width
wide = metal.sized((-wide_min / 2.0).um).sized((wide_min / 2.0).um) & metal

# Every pair of facing edges closer than 5.0 um over more than 50 um, between
# two lines or across a notch of one, as the gap between the two edges
gaps = metal.space(space_min.um, projection, projection_limits(run_min.um + 0.001.um, nil)).polygons

# A gap breaks the rule where it runs beside a wide part for more than 50 um:
# its edge strip of 5 nm, cut by the wide parts, is that long
beside = (gaps.sized(0.005.um) & wide).with_bbox_max(run_min.um + 0.001.um, nil)
gaps.interacting(beside).output("TM2.bR",
  "TM2.bR: min. space of #{space_min} um beside a TopMetal2 line wider than #{wide_min} um over a parallel run of more than #{run_min} um")
