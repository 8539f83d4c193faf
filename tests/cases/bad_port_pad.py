#!/usr/bin/env python3
"""Bad input for the wiring check: the final DEF with the clk port's shape on Metal5 instead of its bond pad."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r"^    - clk \+ NET clk .*?;", text, re.S | re.M)
if not pin:
    sys.exit("no clk port in the PINS section")
moved = pin.group(0).replace("+ LAYER TopMetal2", "+ LAYER Metal5", 1)
if moved == pin.group(0):
    sys.exit("the clk port has no shape on TopMetal2")
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])
