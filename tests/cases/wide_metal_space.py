#!/usr/bin/env python3
"""Bad input for the wide-line space check: a GDS of TopMetal2 line pairs, two of which break the rule.

Writes the GDS named on the command line, top cell vpg_chip. Breaking: two
10 um lines 3.0 um apart over 2000 um (the core ring's pitch before it kept
the rule), and a 10 um line beside a 4 um line 3.0 um away over 100 um.
Keeping: the same 10 um pair 5.0 um apart, a 10 um pair 3.0 um apart over
40 um, and two 4 um lines 3.0 um apart over 100 um. The check must find two
markers.
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vpg_chip")
metal = layout.layer(134, 0)

pairs = [
    # (first line, second line) as (x0, y0, x1, y1) in um
    ((0, 0, 2000, 10), (0, 13, 2000, 23)),          # breaks: ring pair at 3.0 um
    ((0, 100, 2000, 110), (0, 115, 2000, 125)),     # keeps: ring pair at 5.0 um
    ((0, 200, 100, 210), (0, 213, 100, 217)),       # breaks: wide beside narrow at 3.0 um
    ((300, 200, 400, 210), (330, 213, 370, 223)),   # keeps: run of 40 um
    ((600, 200, 700, 204), (600, 207, 700, 211)),   # keeps: both 4 um wide
]
for pair in pairs:
    for box in pair:
        top.shapes(metal).insert(db.Box(*[round(v * 1000) for v in box]))
layout.write(sys.argv[1])
