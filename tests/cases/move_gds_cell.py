#!/usr/bin/env python3
"""Copy a chip GDS with its first placed logic cell moved one site to the right."""

import sys

import klayout.db as db

SITE_UM = 0.48
ROW_UM = 3.78
BOUNDARY = (189, 4)
METAL1_LABEL = (8, 25)
SUPPLIES = {"VDD", "VSS"}

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
boundary = layout.find_layer(*BOUNDARY)
label = layout.find_layer(*METAL1_LABEL)
if boundary is None or label is None:
    sys.exit(f"move_gds_cell: no cell boundaries or pin labels in {source}")


# A logic cell is one row high and has a signal pin, which fill cells lack
def is_logic(cell):
    pins = {shape.text.string for shape in cell.shapes(label).each(db.Shapes.STexts)}
    return cell.bbox(boundary).height() == row and bool(pins - SUPPLIES)


row = int(round(ROW_UM / layout.dbu))
logic = {index for index in top.each_child_cell() if is_logic(layout.cell(index))}
moved = next((instance for instance in top.each_inst()
              if instance.cell_index in logic and instance.size() == 1), None)
if moved is None:
    sys.exit(f"move_gds_cell: no logic cell placed in {top.name} of {source}")

before = moved.dcplx_trans.disp
moved.transform(db.DTrans(SITE_UM, 0.0))
layout.write(target)
print(f"moved {layout.cell(moved.cell_index).name} at ({before.x:.3f}, {before.y:.3f}) by {SITE_UM} um, "
      f"wrote {target}")
