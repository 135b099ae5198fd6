#!/usr/bin/env python3
# Gaps at short edges
#
# The kit's design rule manual sets the spacing between two facing metal
# edges by the lengths of both edges (M1-M3 Design Rules and M8-M9 Design
# Rules). The flow's KLayout deck filters its markers by the edges that they
# touch, and a marker between two short edges always touches the long sides
# next to them, so it reports none of the tip rules. This check measures
# every pair of facing edges in which at least one edge is short, over the
# whole die, and classes each pair by the lengths of its two whole edges:
#
#   M1 to M3 (short: 36 nm or less; tip: under 24 nm)
#     S.2  one edge 36 nm or less, the other over 36 nm   25 nm
#     S.3  both edges 24 to 36 nm                         27 nm
#     S.4  both edges under 24 nm                         31 nm
#     S.5  one edge 24 to 36 nm, the other under 24 nm    31 nm
#   M8 and M9 (short: under 80 nm)
#     S.2  one edge under 80 nm, the other 80 nm or over  43 nm
#     S.3  both edges under 80 nm                         46 nm
#
# Each failing item also counts the pairs that two parts of the layer hold
# by themselves: the shapes outside the kit's cells (the router's wires and
# vias and the power grid), and the kit's cells as placed. A part is merged
# on its own, so its edges can differ from those of the whole layer, and
# its count is a guide to the cause rather than a share of the total.
#
# Facing edges are measured by projection: two edges count when their
# outsides face each other and one projects onto the other. Corners that do
# not face each other fall under the corner-to-corner rules, which the deck
# measures and this check does not.

import argparse
import collections
import sys

import klayout.db as db

# Layers of the platform's layer map, datatype 0
KIT_CELL = "_ASAP7_75t_"
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90}

# Edge classes and rules, in nm
# Each class is a half-open range of whole-edge lengths [low, high).
# The manual's 36 nm bound is inclusive, so its class ends at 36 nm plus one
# database unit.
UNIT_NM = 0.25
LOWER_CLASSES = {"tip": (0, 24), "end": (24, 36 + UNIT_NM), "side": (36 + UNIT_NM, None)}
LOWER_RULES = [
    ("S.2", "tip", "side", 25),
    ("S.2", "end", "side", 25),
    ("S.3", "end", "end", 27),
    ("S.4", "tip", "tip", 31),
    ("S.5", "end", "tip", 31),
]
UPPER_CLASSES = {"short": (0, 80), "long": (80, None)}
UPPER_RULES = [
    ("S.2", "short", "long", 43),
    ("S.3", "short", "short", 46),
]
LAYER_RULES = {
    "M1": (LOWER_CLASSES, LOWER_RULES),
    "M2": (LOWER_CLASSES, LOWER_RULES),
    "M3": (LOWER_CLASSES, LOWER_RULES),
    "M8": (UPPER_CLASSES, UPPER_RULES),
    "M9": (UPPER_CLASSES, UPPER_RULES),
}

parser = argparse.ArgumentParser(description="Measure the gaps at short metal edges of a GDS.")
parser.add_argument("gds")
parser.add_argument("--top", default="dazaifu_mac")
parser.add_argument("--layers", default=",".join(METAL_LAYERS),
                    help="comma-separated metal layers to check (default: all of %(default)s)")
parser.add_argument("--places", type=int, default=5, help="places printed per rule")
arguments = parser.parse_args()
failures = []


def report(name, good, detail):
    print(f"{'ok   ' if good else 'FAIL '} {name}: {detail}")
    if not good:
        failures.append(name)


def to_units(nm, unit):
    return None if nm is None else int(round(nm / unit))


# Read the layout
print(f"checking {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    print(f"FAIL  read: {error}")
    sys.exit(1)
unit_nm = layout.dbu * 1000.0
if abs(unit_nm - UNIT_NM) > 1e-9:
    print(f"FAIL  unit: database unit {layout.dbu:g} um, expected {UNIT_NM / 1000.0:g}")
    sys.exit(1)
if not layout.has_cell(arguments.top):
    print(f"FAIL  top: no cell {arguments.top}")
    sys.exit(1)
top = layout.cell(arguments.top)

layers = [name.strip() for name in arguments.layers.split(",") if name.strip()]
unknown = [name for name in layers if name not in METAL_LAYERS]
if unknown or not layers:
    print(f"FAIL  layers: unknown or none: {', '.join(unknown) or 'none given'}")
    sys.exit(1)

for name in layers:
    classes, rules = LAYER_RULES[name]
    index = layout.find_layer(METAL_LAYERS[name], 0)
    if index is None:
        report(f"{name} shapes", False, f"no layer {METAL_LAYERS[name]}/0 in the stream")
        continue
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    # The same layer without the kit's cells: the router's wires and vias
    # and the power grid, to tell which pairs need no cell shape
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(f"*{KIT_CELL}*")
    drawn = db.Region(shapes)
    drawn.merge()
    # The kit's cells alone, to tell which pairs the cells' own draw holds
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(f"*{KIT_CELL}*")
    cells = db.Region(shapes)
    cells.merge()
    if region.is_empty():
        report(f"{name} shapes", False, "the layer holds no shape")
        continue
    edges = region.edges()
    by_class = {}
    for label, (low, high) in classes.items():
        by_class[label] = edges.with_length(to_units(low, unit_nm), to_units(high, unit_nm), False)
    counts = ", ".join(f"{by_class[label].count()} {label}" for label in classes)
    total = sum(by_class[label].count() for label in classes)
    report(f"{name} edges", total == edges.count(),
           f"{edges.count()} merged edges: {counts}")
    drawn_edges = drawn.edges()
    drawn_class = {label: drawn_edges.with_length(to_units(low, unit_nm), to_units(high, unit_nm), False)
                   for label, (low, high) in classes.items()}
    cell_edges = cells.edges()
    cell_class = {label: cell_edges.with_length(to_units(low, unit_nm), to_units(high, unit_nm), False)
                  for label, (low, high) in classes.items()}

    def close_pairs(edge_class, first, second, distance):
        if first == second:
            return edge_class[first].space_check(distance, True, db.Metrics.Projection)
        return edge_class[first].separation_check(edge_class[second], distance, True,
                                                  db.Metrics.Projection)

    for rule, first, second, space_nm in rules:
        distance = to_units(space_nm, unit_nm)
        pairs = close_pairs(by_class, first, second, distance)
        alone = close_pairs(drawn_class, first, second, distance).count()
        in_cells = close_pairs(cell_class, first, second, distance).count()
        places = []
        gaps = collections.Counter()
        for pair in pairs.each():
            gap = pair.distance() * unit_nm
            gaps[round(gap, 2)] += 1
            box = pair.bbox()
            places.append((box.center().x * layout.dbu, box.center().y * layout.dbu, gap))
        places.sort(key=lambda place: (place[2], place[0], place[1]))
        detail = (f"{first} edge to {second} edge at least {space_nm} nm: {len(places)} pairs closer")
        if places:
            shown = "; ".join(f"{gap:.2f} nm at ({x:.3f}, {y:.3f}) um"
                              for x, y, gap in places[:arguments.places])
            smallest = min(gaps)
            detail += (f" ({alone} of them without the kit's cells, {in_cells} in the kit's cells alone),"
                       f" smallest {smallest:.2f} nm; {shown}")
        report(f"{name}.{rule} {first}-{second}", not places, detail)

if failures:
    print(f"edge gap check FAILED: {len(failures)} items: {', '.join(failures)}")
    sys.exit(1)
print("edge gap check passed")
