# Active and poly fill in tiles, and the layer densities of the finished die

import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGESEAL = (39, 0)
PWELL_BLOCK = (46, 21)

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
TILE = (14.42, 6.0)
TILE_ACTIV = [(0.0, 0.25, 4.9, 5.75), (5.32, 0.25, 7.32, 5.75)]
TILE_GATPOLY = [(8.42, 0.4, 13.32, 5.6)]

# Small Activ tile for the strips that the main tile leaves
SMALL_TILE = (3.6, 3.6)
SMALL_ACTIV = [(0.7, 0.7, 2.9, 2.9)]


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


def fill_active(layout, top, placed):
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

    main = tile_cell(layout, "fill_tile_activ_poly", TILE_ACTIV, TILE_GATPOLY)
    small = tile_cell(layout, "fill_tile_activ", SMALL_ACTIV, [])
    rest = pya.Region()
    free.fill(top, main.cell_index(), pya.Box(0, 0, dbu(TILE[0]), dbu(TILE[1])), None, rest, pya.Vector(), None)
    rest.fill(top, small.cell_index(), pya.Box(0, 0, dbu(SMALL_TILE[0]), dbu(SMALL_TILE[1])), None, None,
              pya.Vector(), None)
    for cell in (main, small):
        count = sum(inst.size() for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        print(f"GDS: {count} tiles of {cell.name}")
        if count == 0:
            raise SystemExit(f"GDS: no room for {cell.name}")


def densities(layout, top):
    """Share of the die that each layer covers, fill included."""
    store = pya.DeepShapeStore()
    store.threads = 4
    die_area = top.bbox().area()
    return {name: 100.0 * layer_region(layout, top, layers, store).merged().area() / die_area
            for name, layers in DENSITY_LAYERS.items()}
