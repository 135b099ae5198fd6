#!/usr/bin/env python3
# SRAM view latency check

import argparse
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# List each macro's internal clock latency in ps
LATENCY_PS = {"fakeram_256x128": 40, "fakeram_256x64": 30}

# Give each table's expected shift in units of L
RULES = {
    "rising_edge": {"cell_rise": 1, "cell_fall": 1, "rise_transition": 0, "fall_transition": 0},
    "setup_rising": {"rise_constraint": -1, "fall_constraint": -1},
    "hold_rising": {"rise_constraint": 1, "fall_constraint": 1},
}

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.items = []

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, tuple) and item[0] == name:
                return item[1]
        return None

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and kind in (None, item.kind)]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if not word.isspace() and not word.startswith("/*") and word != "\\\n":
            yield word


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position] if position < len(stream) else None

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def arguments():
        found = []
        while peek() != ")":
            word = take()
            if word != ",":
                found.append(unquote(word))
        take()
        return found

    def body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take()
                group.items.append((name, unquote(take())))
                if peek() == ";":
                    take()
            elif peek() == "(":
                take()
                values = arguments()
                if peek() == "{":
                    take()
                    child = Group(name, values)
                    body(child)
                    take()
                    group.items.append(child)
                else:
                    if peek() == ";":
                        take()
                    group.items.append((name, values))
            else:
                raise ValueError(f"unexpected token {name!r}")

    if take() != "library" or take() != "(":
        raise ValueError("the file does not start with a library group")
    top = Group("library", arguments())
    if take() != "{":
        raise ValueError("the library group has no body")
    body(top)
    return top


def numbers(values):
    return [Decimal(number) for value in values for number in NUMBER.findall(value)]


def distinct(values):
    return "/".join(dict.fromkeys(str(value) for value in values))


def compare(kit, view, path, shift, faults, counts):
    kit_items, view_items = kit.items, view.items
    if len(kit_items) != len(view_items):
        faults.append(f"{path}: {len(kit_items)} items in the kit view, {len(view_items)} in the new one")
        return
    timing_type = kit.attribute("timing_type") if kit.kind == "timing" else None
    if timing_type is not None and timing_type != view.attribute("timing_type"):
        faults.append(f"{path}: timing type {view.attribute('timing_type')} instead of {timing_type}")
        return
    for kit_item, view_item in zip(kit_items, view_items):
        if isinstance(kit_item, Group) != isinstance(view_item, Group):
            faults.append(f"{path}: a group and an attribute do not line up")
            continue
        if isinstance(kit_item, Group):
            label = f"{path}/{kit_item.kind}"
            if kit_item.kind == "timing":
                label += f"({kit_item.attribute('timing_type')})"
            elif timing_type is None:
                label += f"({','.join(kit_item.arguments)})"
            if kit_item.kind != view_item.kind or kit_item.arguments != view_item.arguments:
                faults.append(f"{label}: found {view_item.kind}({','.join(view_item.arguments)})")
                continue
            table_shift = 0
            if timing_type is not None:
                rules = RULES.get(timing_type)
                if rules is None:
                    faults.append(f"{path}: timing type {timing_type} has no rule")
                    continue
                if kit_item.kind not in rules:
                    faults.append(f"{label}: table kind not expected for {timing_type}")
                    continue
                table_shift = rules[kit_item.kind] * shift
                if rules[kit_item.kind]:
                    counts[timing_type] = counts.get(timing_type, 0) + 1
            if table_shift:
                compare_table(kit_item, view_item, label, table_shift, faults)
            else:
                compare(kit_item, view_item, label, shift, faults, counts)
            continue
        name, value = kit_item
        if name != view_item[0]:
            faults.append(f"{path}: attribute {view_item[0]} where the kit has {name}")
        elif name == "comment" and kit.kind == "library":
            continue
        elif value != view_item[1]:
            faults.append(f"{path}: {name} is {view_item[1]} where the kit has {value}")


def compare_table(kit, view, path, offset, faults):
    for kit_item, view_item in zip(kit.items, view.items):
        if kit_item[0] != view_item[0]:
            faults.append(f"{path}: {view_item[0]} where the kit has {kit_item[0]}")
        elif kit_item[0] != "values":
            if kit_item[1] != view_item[1]:
                faults.append(f"{path}: {kit_item[0]} changed")
        else:
            kit_values = numbers(kit_item[1])
            expected = [value + offset for value in kit_values]
            found = numbers(view_item[1])
            if expected != found:
                faults.append(f"{path}: {distinct(found)} ns where {distinct(expected)} is expected "
                              f"(kit {distinct(kit_values)} {offset * 1000:+.0f} ps)")
    if len(kit.items) != len(view.items):
        faults.append(f"{path}: the table has other entries than the kit's")


def check(macro, kit_path, view_path):
    faults = []
    latency = Decimal(LATENCY_PS[macro]) / 1000
    for path in (kit_path, view_path):
        if not path.is_file():
            return [f"{path} is missing"], {}
    kit, view = parse(kit_path.read_text()), parse(view_path.read_text())

    # Hold both views to ns and to the one macro cell
    for label, library in (("kit", kit), ("view", view)):
        if library.attribute("time_unit") != "1ns":
            faults.append(f"{label} time_unit is {library.attribute('time_unit')}, not 1ns")
        cells = [cell.arguments[0] for cell in library.groups("cell")]
        if cells != [macro]:
            faults.append(f"{label} cells are {cells}, not [{macro}]")

    counts = {}
    compare(kit, view, macro, latency, faults, counts)

    # Require every kind of arc to have been seen
    for kind in RULES:
        if not counts.get(kind):
            faults.append(f"no {kind} tables were compared")
    return faults, counts


def main():
    parser = argparse.ArgumentParser(description="Compare the generated fakeram views with the kit's.")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM")
    parser.add_argument("--views", type=Path, default=ROOT / "build/constraints")
    arguments = parser.parse_args()

    failed = 0
    for macro, latency in LATENCY_PS.items():
        view_path = arguments.views / f"{macro}.lib"
        print(f"check_sram_views: {view_path} against the kit, L = {latency} ps", flush=True)
        try:
            faults, counts = check(macro, arguments.kit / f"{macro}.lib", view_path)
        except (ValueError, IndexError) as error:
            faults, counts = [f"cannot parse: {error}"], {}
        for fault in faults[:20]:
            print(f"check_sram_views:   FAIL {fault}", flush=True)
        if len(faults) > 20:
            print(f"check_sram_views:   and {len(faults) - 20} more", flush=True)
        if not faults:
            tables = ", ".join(f"{count} {kind}" for kind, count in counts.items())
            print(f"check_sram_views:   ok ({tables} tables shifted as expected, all else equal)", flush=True)
        failed += bool(faults)

    print(f"check_sram_views: {'FAIL' if failed else 'PASS'} ({len(LATENCY_PS) - failed} of {len(LATENCY_PS)} views)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
