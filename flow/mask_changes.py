#!/usr/bin/env python3
"""Mask change list between a base GDS and its metal-only revision, layer by layer."""

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DEFAULT_ALLOW = "Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3"

# A bare layer name in the allowed list stands for these purposes. The
# router's labels land on the text purpose (datatype 25), the kit's on label.
LAYER_PURPOSES = ("drawing", "label", "pin", "filler", "text")
ROUTING_LAYER = re.compile(r"^(Metal|Via|TopMetal|TopVia)\d$")
SHOWN_INSTANCES = 5


def read_layer_map(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        found = re.match(r"^(\d+)/(\d+)", source)
        if name and found:
            names.setdefault((int(found.group(1)), int(found.group(2))), name)
    return names


def allowed_layers(text, names):
    by_name = {name: pair for pair, name in names.items()}
    allowed = set()
    for item in re.split(r"[,\s]+", text.strip()):
        if not item:
            continue
        pair = re.match(r"^(\d+)/(\d+)$", item)
        if pair:
            allowed.add((int(pair.group(1)), int(pair.group(2))))
        elif item in by_name:
            allowed.add(by_name[item])
        elif any(f"{item}.{purpose}" in by_name for purpose in LAYER_PURPOSES):
            allowed |= {by_name[f"{item}.{purpose}"] for purpose in LAYER_PURPOSES if f"{item}.{purpose}" in by_name}
        else:
            raise ValueError(f"allowed layer {item} is not in the layer map")
    return allowed


def layer_label(pair, names):
    return f"{names.get(pair, 'unnamed')} {pair[0]}/{pair[1]}"


class Chip:
    def __init__(self, path, wiring_layers):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells: {', '.join(cell.name for cell in tops)}")
        self.top = tops[0]
        self.layers = {(info.layer, info.datatype): index for index, info in
                       ((index, self.layout.get_info(index)) for index in self.layout.layer_indexes())}

        # Routed vias and fill are written as cells of the top, so their
        # shapes are compared as the top's own and not as placed instances
        wiring_indexes = {index for pair, index in self.layers.items() if pair in wiring_layers}
        self.wiring = set()
        for cell in self.top.each_child_cell():
            child = self.layout.cell(cell)
            if child.child_cells() or child.parent_cells() != 1:
                continue
            used = [index for index in self.layout.layer_indexes() if not child.shapes(index).is_empty()]
            if used and all(index in wiring_indexes for index in used):
                self.wiring.add(cell)
        self.placed = [cell.cell_index() for cell in self.layout.each_cell()
                       if cell.cell_index() not in self.wiring and cell.cell_index() != self.top.cell_index()]
        flat_cells = [self.top] + [self.layout.cell(cell) for cell in self.wiring]
        self.flat_layers = {pair for pair, index in self.layers.items()
                            if any(not cell.shapes(index).is_empty() for cell in flat_cells)}
        self.text_layers = {pair for pair, index in self.layers.items()
                            if any(True for cell in flat_cells for _ in cell.shapes(index).each(db.Shapes.STexts))}

    def names(self):
        return {cell.name for cell in self.layout.each_cell() if cell.cell_index() not in self.wiring}

    def shape_iterator(self, cell, pair, flat):
        index = self.layers.get(pair)
        if index is None:
            return None
        iterator = cell.begin_shapes_rec(index)
        if flat:
            iterator.unselect_cells(self.placed)
        else:
            iterator.max_depth = 0
        return iterator

    def polygons(self, cell, pair, flat):
        region = db.Region()
        region.merged_semantics = False
        iterator = self.shape_iterator(cell, pair, flat)
        if iterator is not None:
            iterator.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
            region.insert(iterator)
        return region

    def texts(self, cell, pair, flat):
        found = collections.Counter()
        iterator = self.shape_iterator(cell, pair, flat)
        if iterator is None or (flat and pair not in self.text_layers):
            return found
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found[(text.string, text.x, text.y, text.trans.rot, text.size, text.font,
                   int(text.halign), int(text.valign))] += 1
            iterator.next()
        return found

    def instances(self, cell):
        found = collections.Counter()
        for instance in cell.each_inst():
            if instance.cell_index in self.wiring:
                continue
            name = self.layout.cell(instance.cell_index).name
            for transform in instance.cell_inst.each_cplx_trans():
                found[(name, transform.angle, transform.is_mirror(), transform.mag, transform.disp.x,
                       transform.disp.y)] += 1
        return found


def shape_changes(base_region, revision_region):
    only_base = base_region.not_in(revision_region).count()
    only_revision = revision_region.not_in(base_region).count()

    # not_in looks shapes up in a set, so a shape drawn twice on one side
    # shows only as a difference between the shared counts
    doubled = (base_region.count() - only_base) - (revision_region.count() - only_revision)
    return only_base + max(doubled, 0), only_revision + max(-doubled, 0)


def counter_changes(base, revision):
    return sum((base - revision).values()), sum((revision - base).values())


def compare_cell(base, revision, base_cell, revision_cell, flat, layers):
    changes = {}
    for pair in layers:
        if flat and pair not in base.flat_layers and pair not in revision.flat_layers:
            continue
        only_base, only_revision = shape_changes(base.polygons(base_cell, pair, flat),
                                                 revision.polygons(revision_cell, pair, flat))
        text_base, text_revision = counter_changes(base.texts(base_cell, pair, flat),
                                                   revision.texts(revision_cell, pair, flat))
        if only_base + only_revision + text_base + text_revision:
            changes[pair] = (only_base + text_base, only_revision + text_revision)
    return changes


def describe_instance(key, dbu):
    name, angle, mirror, magnification, x, y = key
    return f"{name} {db.DCplxTrans(magnification, angle, mirror, x * dbu, y * dbu)}"


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("revision", help="GDS of the metal-only revision")
    parser.add_argument("--allow", default=DEFAULT_ALLOW,
                        help="layers that may change: kit names (Metal2, Metal2.pin) or LAYER/DATATYPE")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                           "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()

    try:
        names = read_layer_map(args.layer_map)
        allowed = allowed_layers(args.allow, names)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"Mask changes: FAIL, {error}")
        return 2
    wiring_layers = {pair for pair, name in names.items()
                     if name.endswith(".filler")
                     or (name.endswith(".drawing") and ROUTING_LAYER.match(name.split(".")[0]))}

    try:
        base = Chip(args.base, wiring_layers)
        revision = Chip(args.revision, wiring_layers)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"Mask changes: FAIL, {error}")
        return 2
    print(f"Mask changes: {base.top.name}, base {args.base}, revision {args.revision}")

    failures = []
    if base.top.name != revision.top.name:
        failures.append(f"top cell {base.top.name} became {revision.top.name}")
    if abs(base.layout.dbu - revision.layout.dbu) > 1e-12:
        failures.append(f"database unit {base.layout.dbu} became {revision.layout.dbu}")
    layers = sorted(set(base.layers) | set(revision.layers))
    layer_changes = collections.defaultdict(lambda: [0, 0])

    # Top cell: wiring and fill as shapes, every other cell by placement
    for pair, (only_base, only_revision) in compare_cell(base, revision, base.top, revision.top, True, layers).items():
        layer_changes[pair][0] += only_base
        layer_changes[pair][1] += only_revision

    # Every other cell in both files must be identical
    base_names = base.names() - {base.top.name}
    revision_names = revision.names() - {revision.top.name}
    for name in sorted(base_names ^ revision_names):
        side = "base" if name in base_names else "revision"
        print(f"Cell {name}: only in the {side}")
        failures.append(f"cell {name} only in the {side}")
    compared = [base.top.name] if base.top.name == revision.top.name else []
    for name in sorted(base_names & revision_names):
        base_cell = base.layout.cell(name)
        revision_cell = revision.layout.cell(name)
        changes = compare_cell(base, revision, base_cell, revision_cell, False, layers)
        for pair, (only_base, only_revision) in changes.items():
            layer_changes[pair][0] += only_base
            layer_changes[pair][1] += only_revision
        if changes:
            listed = ", ".join(f"{layer_label(pair, names)} ({sum(count)})" for pair, count in changes.items())
            print(f"Cell {name}: shapes differ on {listed}")
            failures.append(f"content of cell {name} differs")
        compared.append(name)

    # Placed instances by cell name and transformation
    for name in compared:
        base_cell = base.layout.cell(name)
        revision_cell = revision.layout.cell(name)
        base_instances = base.instances(base_cell)
        revision_instances = revision.instances(revision_cell)
        only_base = base_instances - revision_instances
        only_revision = revision_instances - base_instances
        if not only_base and not only_revision:
            continue
        print(f"Instances of {name}: {sum(only_base.values())} only in the base, "
              f"{sum(only_revision.values())} only in the revision")
        for side, keys in (("base", only_base), ("revision", only_revision)):
            for key in sorted(keys)[:SHOWN_INSTANCES]:
                print(f"  only in the {side}: {describe_instance(key, base.layout.dbu)}")
        failures.append(f"instances added, removed or moved in {name}")

    # Mask change list
    refused = []
    for pair in sorted(layer_changes):
        only_base, only_revision = layer_changes[pair]
        note = "" if pair in allowed else ", not allowed"
        print(f"Changed {layer_label(pair, names)}: {plural(only_base + only_revision, 'shape')} "
              f"({only_base} only in the base, {only_revision} only in the revision){note}")
        if pair not in allowed:
            refused.append(names.get(pair, f"{pair[0]}/{pair[1]}"))
    if refused:
        failures.insert(0, f"{plural(len(refused), 'layer')} changed outside the allowed list ({', '.join(refused)})")

    if failures:
        print(f"Mask changes: FAIL, {', '.join(failures)}")
        return 1
    print(f"Mask changes: PASS, {plural(len(layer_changes), 'layer')} changed, all of them allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
