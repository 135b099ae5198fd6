#!/usr/bin/env python3
# SRAM timing views with internal latency

import argparse
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The fakeram abstracts clock the array L after the clk pin. The views carry
# that delay, so the tree can balance the pins L early against the flops.
LATENCY_NS = {
    "fakeram_256x128": Decimal("0.040"),
    "fakeram_256x64": Decimal("0.030"),
}

# Give each table's shift direction by timing type
SHIFTS = {
    "rising_edge": {"cell_rise": 1, "cell_fall": 1},
    "setup_rising": {"rise_constraint": -1, "fall_constraint": -1},
    "hold_rising": {"rise_constraint": 1, "fall_constraint": 1},
}

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def closing_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"unbalanced braces after offset {start}")


def shift_values(table, offset):
    def replace(match):
        return str(Decimal(match.group(0)) + offset)

    head, body = table.split("values", 1)
    return head + "values" + NUMBER.sub(replace, body)


def shift_timing_group(body, latency, counts):
    kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", body)
    if not kind:
        raise ValueError("a timing group has no timing_type")
    kind = kind.group(1)
    if kind not in SHIFTS:
        raise ValueError(f"timing type {kind} has no rule for the internal latency")

    # Shift only the tables that this timing type names
    pieces = []
    position = 0
    for table in re.finditer(r"\b(\w+)\s*\([^)]*\)\s*\{", body):
        name = table.group(1)
        if name not in SHIFTS[kind] or table.start() < position:
            continue
        end = closing_brace(body, table.end() - 1)
        pieces.append(body[position:table.start()])
        pieces.append(shift_values(body[table.start():end + 1], SHIFTS[kind][name] * latency))
        position = end + 1
        counts[kind] = counts.get(kind, 0) + 1
    pieces.append(body[position:])
    return "".join(pieces)


def make_view(text, macro, latency):
    if not re.search(r"time_unit\s*:\s*\"1ns\"", text):
        raise ValueError(f"{macro}: the kit view is not in ns")
    if len(re.findall(r"\bcell\s*\(", text)) != 1:
        raise ValueError(f"{macro}: the kit view must hold exactly one cell")

    # Rename the library only, so the cell still matches its LEF
    text, renamed = re.subn(rf"\blibrary\s*\(\s*{macro}\s*\)", f"library({macro}_latency)", text, count=1)
    if not renamed:
        raise ValueError(f"{macro}: no library group named {macro}")
    note = f"SRAM, internal clock latency of {latency} ns in clock-to-output, setup and hold"
    text = re.sub(r"(\n\s*comment\s*:\s*)\"[^\"]*\"", lambda match: f'{match.group(1)}"{note}"', text, count=1)

    # Walk every timing group
    counts = {}
    pieces = []
    position = 0
    for group in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        end = closing_brace(text, group.end() - 1)
        pieces.append(text[position:group.start()])
        pieces.append(shift_timing_group(text[group.start():end + 1], latency, counts))
        position = end + 1
    pieces.append(text[position:])
    return "".join(pieces), counts


def first_values(text, kind, table):
    for group in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        body = text[group.start():closing_brace(text, group.end() - 1) + 1]
        if re.search(rf"timing_type\s*:\s*\"?{kind}\"?\s*;", body):
            values = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{.*?values\s*\((.*?)\)", body, re.S)
            return NUMBER.findall(values.group(1))[0]
    return "none"


def main():
    parser = argparse.ArgumentParser(description="Write the fakeram views with their internal clock latency.")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM")
    parser.add_argument("--out", type=Path, default=ROOT / "build/constraints")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for macro, latency in LATENCY_NS.items():
        source = arguments.kit / f"{macro}.lib"
        print(f"sram_views: reading {source}", flush=True)
        text = source.read_text()
        view, counts = make_view(text, macro, latency)

        # Refuse a kit view that lacks one of the three arc kinds
        missing = [kind for kind in SHIFTS if not counts.get(kind)]
        if missing:
            sys.exit(f"sram_views: {macro} has no {', '.join(missing)} arcs")

        target = arguments.out / f"{macro}.lib"
        target.write_text(view)
        summary = ", ".join(
            f"{label} {first_values(text, kind, table)} -> {first_values(view, kind, table)} ns"
            for label, kind, table in (("clock-to-output", "rising_edge", "cell_rise"),
                                       ("setup", "setup_rising", "rise_constraint"),
                                       ("hold", "hold_rising", "rise_constraint")))
        print(f"sram_views: wrote {target} (L = {latency} ns; {summary})", flush=True)


if __name__ == "__main__":
    main()
