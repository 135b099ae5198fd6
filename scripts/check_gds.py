#!/usr/bin/env python3
# Merged GDS check

import argparse
import collections
import re
import sys

import klayout.db as db

# Cut layers of the platform's layer map, datatype 0
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
KIT_UNIT_UM = 0.00025
KIT_CELL = "_ASAP7_75t_"

# Read the arguments
parser = argparse.ArgumentParser(description="Read a merged GDS back and hold it to its DEF.")
parser.add_argument("gds")
parser.add_argument("--top", default="dazaifu_mac")
parser.add_argument("--def", dest="def_file", help="the DEF that the GDS was streamed from")
parser.add_argument("--black-box", action="append", default=[],
                    help="a macro that the kit ships without layout; its cell may be missing or empty")
arguments = parser.parse_args()
failures = []


def report(name, good, detail):
    print(f"{'ok   ' if good else 'FAIL '} {name}: {detail}")
    if not good:
        failures.append(name)


def some(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# Read the layout
print(f"checking {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    print(f"FAIL  read: {error}")
    sys.exit(1)
report("unit", abs(layout.dbu - KIT_UNIT_UM) < 1e-9, f"database unit {layout.dbu:g} um")

# Check the top cell
tops = [cell.name for cell in layout.top_cells()]
report("top", tops == [arguments.top], f"top cells {some(tops) or 'none'}, expected {arguments.top} alone")
if not layout.has_cell(arguments.top):
    print("gds check FAILED: no top cell to check further")
    sys.exit(1)
top = layout.cell(arguments.top)

# Check every cell under the top
# A cell that is referenced but not defined in the file reads back as a ghost cell.
under = [layout.cell(index) for index in top.called_cells()]
missing = {cell.name for cell in under if cell.is_ghost_cell()}
empty = {cell.name for cell in under if not cell.is_ghost_cell() and cell.is_empty()}
unknown_boxes = set(arguments.black_box) - {cell.name for cell in under}
report("missing", not (missing - set(arguments.black_box)),
       f"{len(missing - set(arguments.black_box))} referenced cells not defined"
       + (f" ({some(missing - set(arguments.black_box))})" if missing - set(arguments.black_box) else ""))
report("empty", not (empty - set(arguments.black_box)),
       f"{len(empty - set(arguments.black_box))} referenced cells without shapes"
       + (f" ({some(empty - set(arguments.black_box))})" if empty - set(arguments.black_box) else ""))
report("black-boxes", not unknown_boxes,
       f"{len(arguments.black_box) - len(unknown_boxes)} of {len(arguments.black_box)} black boxes placed"
       + (f", not placed: {some(unknown_boxes)}" if unknown_boxes else ""))

# Count the cuts outside the kit's cells
kit_cells = [cell.cell_index() for cell in under if KIT_CELL in cell.name]
cuts = {}
for name, number in VIA_LAYERS.items():
    index = layout.find_layer(number, 0)
    cuts[name] = 0
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(kit_cells)
    while not shapes.at_end():
        cuts[name] += 1
        shapes.next()
empty_layers = [name for name, count in cuts.items() if count == 0]
report("via-layers", not empty_layers,
       ", ".join(f"{name} {count}" for name, count in cuts.items()) + " cuts")

# Count the instances in the top by cell
placed = collections.Counter()
for instance in top.each_inst():
    placed[re.sub(r"\$\d+$", "", instance.cell.name)] += instance.size()

# Hold the top to its DEF
# Each DEF via becomes an instance of a cell VIA_NAME, so a via that the
# reader could not resolve shows as a shortfall against the DEF's own count.
if arguments.def_file:
    components = collections.Counter()
    vias = collections.Counter()
    section = None
    via_reference = re.compile(
        r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)(?:\s+(?:N|S|E|W|FN|FS|FE|FW))?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    with open(arguments.def_file) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[2]] += 1
            elif section in ("NETS", "SPECIALNETS") and ")" in line:
                for name, columns, rows in via_reference.findall(line):
                    if name not in ("NEW", "RECT", "VIRTUAL", "MASK"):
                        vias[name] += int(columns or 1) * int(rows or 1)

    cells = collections.Counter({name: count for name, count in placed.items()
                                 if not name.startswith("VIA_") and not name.endswith("_DEF_FILL")})
    wrong_cells = {name for name in components.keys() | cells.keys() if components[name] != cells[name]}
    report("instances", not wrong_cells,
           f"{sum(cells.values())} cell instances in the top, {sum(components.values())} components in the DEF"
           + (f", counts differ for {some(wrong_cells)}" if wrong_cells else ""))

    drawn = collections.Counter({name[4:]: count for name, count in placed.items() if name.startswith("VIA_")})
    wrong_vias = {name for name in vias.keys() | drawn.keys() if vias[name] != drawn[name]}
    report("vias", not wrong_vias,
           f"{sum(drawn.values())} vias in the top, {sum(vias.values())} in the DEF's routing"
           + (f", counts differ for {some(wrong_vias)}"
              f" (first: {vias[min(wrong_vias)]} in the DEF, {drawn[min(wrong_vias)]} drawn)" if wrong_vias else ""))

if failures:
    print(f"gds check FAILED: {' '.join(failures)}")
    sys.exit(1)
print("gds check passed")
