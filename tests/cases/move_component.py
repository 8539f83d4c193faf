#!/usr/bin/env python3
"""Copy a DEF with its first placed standard cell moved one site to the right."""

import re
import sys

SITE_DBU = 480

source, target = sys.argv[1:3]
pattern = re.compile(r"(\+ PLACED \( )(\d+)( \d+ \))")
moved = None
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        if moved is None and line.lstrip().startswith("- ") and "sg13g2_" in line and "+ PLACED" in line:
            line, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + SITE_DBU}{m.group(3)}", line, count=1)
            if count:
                moved = line.split()[1]
        out.write(line)
if moved is None:
    sys.exit(f"move_component: no placed cell in {source}")
print(f"moved {moved} by {SITE_DBU} database units")
