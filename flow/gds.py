# Chip GDS from the routed DEF: kit cell layouts, seal ring, metal fill and active fill

import os
import pathlib
import re
import subprocess
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402
from gds_fill import densities, fill_active, fill_metal  # noqa: E402

settings = read_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"))
kit_dir = pathlib.Path(settings["kit_dir"])
sram_dir = pathlib.Path(settings["sram_dir"])
kit_scripts = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/scripts"
srams = [settings["vector_sram"], settings["program_sram"]]
work_dir = pathlib.Path(work)  # noqa: F821
work_dir.mkdir(parents=True, exist_ok=True)

lef_files = [kit_dir / "lef/sg13g2_tech.lef", kit_dir / "lef/sg13g2_stdcell.lef", kit_dir / "lef/sg13g2_io.lef",
             kit_dir / "lef/bondpad_70x70.lef"] + [sram_dir / f"lef/{name}.lef" for name in srams]
cell_gds = [kit_dir / "gds/sg13g2_stdcell.gds", kit_dir / "gds/sg13g2_io.gds", kit_dir / "gds/bondpad_70x70.gds"] \
    + [sram_dir / f"gds/{name}.gds" for name in srams]


def klayout(script, *arguments):
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(script)] + list(arguments)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit(f"GDS: {script.name} failed")


# Stream: the DEF gives wires, vias and placed cells; the LEFs only name the
# cells, whose layouts come from the kit's GDS files
options = pya.Technology.technology_by_name("sg13g2").load_layout_options.dup()
lefdef = options.lefdef_config
lefdef.lef_files = [str(path) for path in lef_files]
lefdef.map_file = str(kit_dir / "sg13g2.map")
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()
for path in cell_gds:
    layout.read(str(path))
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise SystemExit(f"GDS: no layout for {', '.join(sorted(missing))}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    raise SystemExit("GDS: more than one top cell")
die = top.bbox().to_dtype(layout.dbu)
placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
placed = {name for name in placed if not name.startswith("VIA")}
print(f"GDS: {top.name} {die.width():.2f} x {die.height():.2f} um, {len(placed)} kinds of placed cells")
streamed = work_dir / "streamed.gds"
layout.write(str(streamed))

# Seal ring around the whole die, from the kit's generator
sealed = work_dir / "sealed.gds"
klayout(kit_scripts / "sealring.py", "-rd", f"width={die.width()}", "-rd", f"height={die.height()}",
        "-rd", f"input={streamed}", "-rd", f"output={sealed}",
        "-rd", f"offset_x={die.left}", "-rd", f"offset_y={die.bottom}")

# Active and poly fill in tiles. The kit's own fill of that layer pair takes
# far too long on a die this size. A part may set the gap between the poly
# and Activ bars of a tile (-rd fill_gap=um) and the count of Activ bars in
# it (-rd fill_bars=1 or 2).
layout = pya.Layout()
layout.read(str(sealed))
tile_options = {}
if "fill_gap" in globals():
    tile_options["gap"] = float(fill_gap)  # noqa: F821
if "fill_bars" in globals():
    tile_options["bars"] = int(fill_bars)  # noqa: F821
fill_active(layout, layout.top_cell(), placed, **tile_options)
active_filled = work_dir / "active_filled.gds"
layout.write(str(active_filled))

# Metal and top metal fill from the kit
kit_filled = work_dir / "kit_filled.gds"
klayout(kit_scripts / "filler.py", "-rd", f"output_file={kit_filled}", "-rd", "no_activ", str(active_filled))

# The kit's fill leaves Metal2, Metal3 and Metal5 under the least local
# density in the windows over the hub and the bank channels, so the gaps
# that it leaves get fill of our own.
layout = pya.Layout()
layout.read(str(kit_filled))
if len(layout.top_cells()) != 1:
    raise SystemExit("GDS: more than one top cell after fill")
blocks = set(srams)
for path in lef_files[2:4]:
    blocks |= set(re.findall(r"^MACRO (\S+)", path.read_text(), re.MULTILINE))
fill_metal(layout, layout.top_cell(), blocks)
layout.write(gds)  # noqa: F821

for name, percent in densities(layout, layout.top_cell()).items():
    print(f"GDS: density {name} {percent:.1f}%")
print(f"GDS: written {gds}")  # noqa: F821
