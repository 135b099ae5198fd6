#!/usr/bin/env python3
# Pin comparison of two abstracts

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def statements(path):
    """Yield (line number, tokens) for every statement of a LEF file."""
    # A block line (MACRO, PIN, PORT, OBS, UNITS or END) has no semicolon
    # and stands alone; every other statement runs to its semicolon.
    block_words = ("MACRO", "PIN", "PORT", "OBS", "UNITS", "END")
    with open(path) as handle:
        tokens = []
        start = None
        for line_number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            words = line.split()
            if not tokens and words and words[0] in block_words and ";" not in line:
                yield line_number, words
                continue
            for token in line.replace(";", " ; ").split():
                if start is None:
                    start = line_number
                if token == ";":
                    yield start, tokens
                    tokens = []
                    start = None
                else:
                    tokens.append(token)
        if tokens:
            raise LefError(f"line {start}: statement without a semicolon: {' '.join(tokens)}")


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise LefError(f"{where}: not a number: {text}")


def read_lef(path):
    """Return the one macro of a LEF file as a dict."""
    macros = []
    macro = None
    pin = None
    port_layer = None
    block = None
    for line, tokens in statements(path):
        where = f"line {line}"
        if not tokens:
            raise LefError(f"{where}: empty statement")
        keyword = tokens[0]

        # Outside a macro
        if macro is None:
            if keyword == "MACRO":
                macro = {"name": tokens[1], "properties": {}, "pins": {}, "line": line}
                macros.append(macro)
            elif keyword == "UNITS":
                block = "UNITS"
            elif block == "UNITS" and keyword == "END":
                block = None
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE") or keyword == "END" and tokens == ["END", "LIBRARY"]:
                pass
            else:
                raise LefError(f"{where}: cannot parse {' '.join(tokens)}")
            continue

        # Inside a pin's port
        if block == "PORT":
            if keyword == "END" and len(tokens) == 1:
                block = None
                port_layer = None
            elif keyword == "LAYER" and len(tokens) == 2:
                port_layer = tokens[1]
            elif keyword in ("RECT", "POLYGON"):
                values = tokens[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if port_layer is None or len(values) < 4 or len(values) % 2 or keyword == "RECT" and len(values) != 4:
                    raise LefError(f"{where}: cannot parse {' '.join(tokens)}")
                shape = (port_layer, keyword, tuple(number(value, where) for value in values))
                pin["shapes"].append(shape)
            else:
                raise LefError(f"{where}: cannot parse {' '.join(tokens)} in a port")
            continue

        # Inside the obstructions, which may differ
        if block == "OBS":
            if keyword == "END" and len(tokens) == 1:
                block = None
            continue

        # Inside a pin
        if pin is not None:
            if keyword == "PORT":
                block = "PORT"
            elif keyword == "END":
                if tokens[1:] != [pin["name"]]:
                    raise LefError(f"{where}: END {' '.join(tokens[1:])} inside pin {pin['name']}")
                pin = None
            elif len(tokens) >= 2:
                pin["properties"][keyword] = " ".join(tokens[1:])
            else:
                raise LefError(f"{where}: cannot parse {' '.join(tokens)} in pin {pin['name']}")
            continue

        # Inside the macro
        if keyword == "PIN":
            if tokens[1] in macro["pins"]:
                raise LefError(f"{where}: pin {tokens[1]} given twice")
            pin = {"name": tokens[1], "properties": {}, "shapes": []}
            macro["pins"][tokens[1]] = pin
        elif keyword == "OBS":
            block = "OBS"
        elif keyword == "SIZE":
            if len(tokens) != 4 or tokens[2] != "BY":
                raise LefError(f"{where}: cannot parse {' '.join(tokens)}")
            macro["size"] = (number(tokens[1], where), number(tokens[3], where))
        elif keyword == "END":
            if tokens[1:] != [macro["name"]]:
                raise LefError(f"{where}: END {' '.join(tokens[1:])} inside macro {macro['name']}")
            macro = None
        elif len(tokens) >= 2:
            macro["properties"][keyword] = " ".join(tokens[1:])
        else:
            raise LefError(f"{where}: cannot parse {' '.join(tokens)}")

    if macro is not None or pin is not None or block is not None:
        raise LefError("the file ends inside a block")
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, not one")
    if "size" not in macros[0]:
        raise LefError(f"macro {macros[0]['name']} has no SIZE")
    if not macros[0]["pins"]:
        raise LefError(f"macro {macros[0]['name']} has no pins")
    return macros[0]


def shape_text(shape):
    layer, kind, values = shape
    return f"{kind} {layer} ({' '.join(str(value) for value in values)})"


def compare(released, candidate):
    """Return the differences of the candidate from the released macro."""
    findings = []

    # Compare the macro itself
    if released["name"] != candidate["name"]:
        findings.append(f"macro is {candidate['name']}, released {released['name']}")
    for key in sorted(set(released["properties"]) | set(candidate["properties"])):
        old = released["properties"].get(key, "none")
        new = candidate["properties"].get(key, "none")
        if old != new:
            findings.append(f"macro {key} is {new}, released {old}")
    if released["size"] != candidate["size"]:
        findings.append("macro SIZE is {} BY {}, released {} BY {}".format(*candidate["size"], *released["size"]))

    # Compare every pin
    for name in sorted(set(released["pins"]) | set(candidate["pins"])):
        if name not in candidate["pins"]:
            findings.append(f"pin {name} is missing")
            continue
        if name not in released["pins"]:
            findings.append(f"pin {name} is not in the released abstract")
            continue
        old = released["pins"][name]
        new = candidate["pins"][name]
        for key in sorted(set(old["properties"]) | set(new["properties"])):
            old_value = old["properties"].get(key, "none")
            new_value = new["properties"].get(key, "none")
            if old_value != new_value:
                findings.append(f"pin {name} {key} is {new_value}, released {old_value}")
        old_layers = sorted({shape[0] for shape in old["shapes"]})
        new_layers = sorted({shape[0] for shape in new["shapes"]})
        if old_layers != new_layers:
            findings.append(f"pin {name} is on {' '.join(new_layers) or 'no layer'}, released on {' '.join(old_layers)}")
        missing = sorted((Counter(old["shapes"]) - Counter(new["shapes"])).elements())
        extra = sorted((Counter(new["shapes"]) - Counter(old["shapes"])).elements())
        if missing or extra:
            detail = []
            if missing:
                detail.append(f"missing {len(missing)} of its released shapes, first {shape_text(missing[0])}")
            if extra:
                detail.append(f"{len(extra)} shapes not in the release, first {shape_text(extra[0])}")
            findings.append(f"pin {name}: {'; '.join(detail)}")
    return findings


def main():
    parser = argparse.ArgumentParser(description="Compare the size and the pins of an abstract with the released one.")
    parser.add_argument("released", help="the released LEF")
    parser.add_argument("candidate", help="the LEF to compare")
    arguments = parser.parse_args()

    # Read both abstracts
    macros = []
    for path in (arguments.released, arguments.candidate):
        print(f"check_pins: reading {path}")
        try:
            macros.append(read_lef(path))
        except OSError as error:
            print(f"FAIL  cannot read {path}: {error.strerror}")
            print("check_pins: FAIL, the abstracts could not be compared")
            return 1
        except LefError as error:
            print(f"FAIL  cannot read {path}: {error}")
            print("check_pins: FAIL, the abstracts could not be compared")
            return 1
    released, candidate = macros
    shapes = sum(len(pin["shapes"]) for pin in released["pins"].values())
    print(f"check_pins: released macro {released['name']}, {len(released['pins'])} pins with {shapes} shapes")

    # Compare them
    findings = compare(released, candidate)
    for finding in findings:
        print(f"FAIL  {finding}")
    if findings:
        print(f"check_pins: FAIL, {len(findings)} differences in {arguments.candidate}")
        return 1
    print(f"check_pins: PASS, size and {len(candidate['pins'])} pins equal to the released abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
