# Active and poly fill in tiles, and the layer densities of the finished die

import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGESEAL = (39, 0)
PWELL_BLOCK = (46, 21)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

DENSITY_LAYERS = {
    "Activ": [(1, 0), (1, 20), (1, 22)],
    "GatPoly": [(5, 0), (5, 22)],
    "Metal1": [(8, 0), (8, 22)],
    "Metal2": [(10, 0), (10, 22)],
    "Metal3": [(30, 0), (30, 22)],
    "Metal4": [(50, 0), (50, 22)],
    "Metal5": [(67, 0), (67, 22)],
    "TopMetal1": [(126, 0), (126, 22)],
    "TopMetal2": [(134, 0), (134, 22)],
}

# Space between the fill and every placed cell's outline, which holds all
# of its base layers (the wells of a standard cell reach past its row).
# The kit's rules ask 1.1 um from poly and contacts, 1.0 from the wells.
CELL_SPACE = 1.1
SEAL_SPACE = 2.0
PWELL_BLOCK_SPACE = 1.5

# Main tile, 14.42 x 6 um: two Activ bars 0.42 apart, then a GatPoly bar
# 1.1 um from them and from the next tile. The two bars of Activ to one of
# poly bring both layers over their least global density on this die.
# The kit's rules set no space between Activ fill and GatPoly fill (1.1 um
# holds to drawn shapes only), so a part may take a narrower gap, which
# raises both densities: at 0.8 um the tile is 13.82 um wide. A part whose
# cells leave GatPoly short and Activ to spare may take one Activ bar a
# tile, which gives poly 39% of the tile against 31% at that gap.
TILE_HEIGHT = 6.0
TILE_ACTIV = [(0.0, 0.25, 4.9, 5.75), (5.32, 0.25, 7.32, 5.75)]
TILE_POLY_WIDTH = 4.9
TILE_POLY_Y = (0.4, 5.6)
TILE_GAP = 1.1


def main_tile(gap, bars):
    """Width of the main tile, its Activ bars and its GatPoly bar for a
    poly-to-Activ gap and a count of Activ bars"""
    activ = TILE_ACTIV[:bars]
    left = activ[-1][2] + gap
    right = left + TILE_POLY_WIDTH
    return (right + gap, TILE_HEIGHT), activ, [(left, TILE_POLY_Y[0], right, TILE_POLY_Y[1])]


# Small Activ tile for the strips that the main tile leaves
SMALL_TILE = (3.6, 3.6)
SMALL_ACTIV = [(0.7, 0.7, 2.9, 2.9)]


# Metal fill after the kit's: drawn, pin, nofill and slit shapes of each
# layer are kept 0.42 um from the fill (MFil.c), as is the kit's fill (MFil.b)
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METAL_FILLED = ["Metal2", "Metal3", "Metal4", "Metal5"]
METAL_BLOCKING = (0, 2, 23, 24)
METAL_FILL = 22
METAL_SPACE = 0.42
TRANS_SPACE = 1.0

# Fill shapes, longest first, each centred in a box 0.42 um wider and
# longer, so shapes in neighbouring boxes stay 0.42 apart. Bars of the
# least width (MFil.a1) and at most 5 um long (MFil.a2) fit the channels
# between routed wires, which the kit's squares on a fixed grid mostly miss.
METAL_SHAPES = [("bar_v", 1.0, 4.5), ("bar_h", 4.5, 1.0), ("square", 1.0, 1.0)]
METAL_VERTICAL = {"Metal2", "Metal4"}
METAL_TILE = 100.0
METAL_TARGET = 0.30


def layer_region(layout, top, layers, store=None):
    shapes = pya.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        part = pya.Region(iterator) if store is None else pya.Region(iterator, store)
        shapes = part if shapes.is_empty() else shapes + part
    return shapes


def tile_cell(layout, name, activ, gatpoly):
    cell = layout.create_cell(name)
    for box in activ:
        cell.shapes(layout.layer(*ACTIV_FILL)).insert(pya.DBox(*box))
    for box in gatpoly:
        cell.shapes(layout.layer(*GATPOLY_FILL)).insert(pya.DBox(*box))
    return cell


def fill_active(layout, top, placed, gap=TILE_GAP, bars=len(TILE_ACTIV)):
    def dbu(value):
        return int(round(value / layout.dbu))

    seal = layer_region(layout, top, [EDGESEAL]).merged()
    if seal.is_empty():
        raise SystemExit("GDS: no seal ring to fill inside")
    inside = seal.holes().merged().sized(-dbu(SEAL_SPACE))

    outlines = pya.Region()
    for inst in top.each_inst():
        if layout.cell(inst.cell_index).name in placed:
            outlines.insert(inst.bbox())
    keep_out = outlines.merged().sized(dbu(CELL_SPACE))
    keep_out += layer_region(layout, top, [PWELL_BLOCK]).sized(dbu(PWELL_BLOCK_SPACE))
    free = inside - keep_out

    if not 0.0 <= gap <= TILE_GAP:
        raise SystemExit(f"GDS: fill gap {gap} um outside 0 to {TILE_GAP} um")
    if bars not in range(1, len(TILE_ACTIV) + 1):
        raise SystemExit(f"GDS: {bars} Activ bars a fill tile, not 1 to {len(TILE_ACTIV)}")
    tile, activ, gatpoly = main_tile(gap, bars)
    main = tile_cell(layout, "fill_tile_activ_poly", activ, gatpoly)
    small = tile_cell(layout, "fill_tile_activ", SMALL_ACTIV, [])
    rest = pya.Region()
    free.fill(top, main.cell_index(), pya.Box(0, 0, dbu(tile[0]), dbu(tile[1])), None, rest, pya.Vector(), None)
    rest.fill(top, small.cell_index(), pya.Box(0, 0, dbu(SMALL_TILE[0]), dbu(SMALL_TILE[1])), None, None,
              pya.Vector(), None)
    for cell in (main, small):
        count = sum(inst.size() for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        print(f"GDS: {count} tiles of {cell.name}")
        if count == 0:
            raise SystemExit(f"GDS: no room for {cell.name}")


def fill_metal(layout, top, blocks):
    def dbu(value):
        return int(round(value / layout.dbu))

    seal = layer_region(layout, top, [EDGESEAL]).merged()
    inside = seal.holes().merged().sized(-dbu(SEAL_SPACE))
    margin = dbu(METAL_SPACE / 2)
    trans = layer_region(layout, top, [TRANS]).sized(dbu(TRANS_SPACE) - margin)
    trans += layer_region(layout, top, [NO_METAL_FILL]).sized(margin)

    # Block cells (SRAMs, pads) keep out the fill on each layer that they draw
    # on themselves, so the SRAMs take fill on Metal5 only.
    block_layers = {}
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if cell.name not in blocks:
            continue
        for name, layer in METAL_LAYERS.items():
            index = layout.find_layer(layer, 0)
            if index is not None and not cell.bbox_per_layer(index).empty():
                block_layers.setdefault(name, pya.Region()).insert(inst.bbox())

    shape_cells = {}
    for name in METAL_FILLED:
        cells = []
        shapes = METAL_SHAPES if name in METAL_VERTICAL else [METAL_SHAPES[1], METAL_SHAPES[0], METAL_SHAPES[2]]
        for label, width, height in shapes:
            cell = layout.create_cell(f"fill_{name.lower()}_{label}")
            cell.shapes(layout.layer(METAL_LAYERS[name], METAL_FILL)).insert(
                pya.Box(margin, margin, margin + dbu(width), margin + dbu(height)))
            cells.append((cell, pya.Box(0, 0, dbu(width) + 2 * margin, dbu(height) + 2 * margin)))
        shape_cells[name] = cells

    # Tiles bound the flat work. Each fill box lies inside one tile, so fill
    # of neighbouring tiles keeps the spacing too. Only a tile under the
    # target density is filled, which holds the global densities well under
    # their 60% limit.
    die = top.bbox()
    step = dbu(METAL_TILE)
    for name in METAL_FILLED:
        layer = METAL_LAYERS[name]
        indexes = {datatype: layout.find_layer(layer, datatype) for datatype in METAL_BLOCKING + (METAL_FILL,)}
        blocked = block_layers.get(name, pya.Region()).merged().sized(margin)
        placed_before = sum(inst.size() for inst in top.each_inst())
        filled = 0
        for left in range(die.left, die.right, step):
            for bottom in range(die.bottom, die.top, step):
                tile = pya.Box(left, bottom, min(left + step, die.right), min(bottom + step, die.top))
                near = tile.enlarged(dbu(2 * TRANS_SPACE), dbu(2 * TRANS_SPACE))
                shapes = {datatype: pya.Region(top.begin_shapes_rec_overlapping(index, near))
                          for datatype, index in indexes.items() if index is not None}
                empty = pya.Region()
                covered = (shapes.get(0, empty) + shapes.get(METAL_FILL, empty)) - shapes.get(24, empty)
                if (covered & pya.Region(tile)).area() >= METAL_TARGET * tile.area():
                    continue
                free = inside & pya.Region(tile)
                for region in shapes.values():
                    free -= region.sized(margin)
                free -= trans
                free -= blocked
                for cell, box in shape_cells[name]:
                    rest = pya.Region()
                    free.fill(top, cell.cell_index(), box, None, rest, pya.Vector(), None)
                    free = rest
                filled += 1
        placed = sum(inst.size() for inst in top.each_inst()) - placed_before
        print(f"GDS: {placed} metal fill shapes on {name} in {filled} tiles")
        if placed == 0:
            raise SystemExit(f"GDS: no room for metal fill on {name}")


def densities(layout, top):
    """Share of the die that each layer covers, fill included."""
    store = pya.DeepShapeStore()
    store.threads = 4
    die_area = top.bbox().area()
    return {name: 100.0 * layer_region(layout, top, layers, store).merged().area() / die_area
            for name, layers in DENSITY_LAYERS.items()}
