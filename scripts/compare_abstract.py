#!/usr/bin/env python3
# Abstract against a reference abstract
# Seen to fail on a copy of the 1.2 abstract with fe_valid moved one M7 track (64 nm) east, on one with VDD's
# first strap moved, on one with a pin's direction changed and on one with a pin left out, and without a tolerance on
# release 2.0's built abstract, whose 89 east-edge pins end at the outline where 1.2's reach 1 nm beyond it.

import argparse
import re
import sys
from decimal import Decimal


class AbstractError(Exception):
    pass


def parse(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise AbstractError(f"{path} can't be read: {error}")

    macros = {}
    macro = None
    pin = None
    layer = None
    in_port = False
    in_obstruction = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]

        if macro is None:
            if keyword == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}, "statements": []}
                macros[words[1]] = macro
            continue

        if pin is not None:
            if in_port:
                if keyword == "END":
                    in_port = False
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    if layer is None:
                        raise AbstractError(f"{path}:{number}: rectangle of pin {pin['name']} before any layer")
                    pin["shapes"].append((layer, "RECT", tuple(Decimal(value) for value in words[1:5])))
                elif keyword in ("POLYGON", "VIA"):
                    pin["shapes"].append((layer, keyword, tuple(words[1:])))
                else:
                    raise AbstractError(f"{path}:{number}: unparsed line in a port of pin {pin['name']}: {line}")
            elif keyword == "PORT":
                in_port = True
                layer = None
                pin["ports"] += 1
            elif keyword == "END":
                if len(words) < 2 or words[1] != pin["name"]:
                    raise AbstractError(f"{path}:{number}: pin {pin['name']} ends as {line}")
                pin = None
            else:
                pin["statements"].append(" ".join(words))
            continue

        if in_obstruction:
            if keyword == "END":
                in_obstruction = False
            continue

        if keyword == "PIN":
            pin = {"name": words[1], "statements": [], "shapes": [], "ports": 0}
            if words[1] in macro["pins"]:
                raise AbstractError(f"{path}:{number}: pin {words[1]} is given twice")
            macro["pins"][words[1]] = pin
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise AbstractError(f"{path}:{number}: unparsed SIZE: {line}")
            macro["size"] = (Decimal(words[1]), Decimal(words[3]))
        elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
        else:
            macro["statements"].append(" ".join(words))

    if len(macros) != 1:
        raise AbstractError(f"{path} holds {len(macros)} macros, not one")
    result = next(iter(macros.values()))
    if result["size"] is None:
        raise AbstractError(f"{path} gives no SIZE")
    if not result["pins"]:
        raise AbstractError(f"{path} holds no pins")
    for item in result["pins"].values():
        if not item["shapes"]:
            raise AbstractError(f"{path}: pin {item['name']} has no shapes")
    return result


def statement(pin, keyword):
    found = [text for text in pin["statements"] if text.split()[0] == keyword]
    return " ".join(found[0].split()[1:]) if found else "none"


def same_shape(a, b, tolerance):
    if a[0] != b[0] or a[1] != b[1]:
        return False
    if a[1] != "RECT":
        return a[2] == b[2]
    return all(abs(u - v) <= tolerance for u, v in zip(a[2], b[2]))


def shape_key(shape):
    return (shape[0], shape[1], tuple(str(value) for value in shape[2]))


def compare(built, reference, tolerance):
    differences = []
    if built["name"] != reference["name"]:
        differences.append(f"macro {built['name']}, not {reference['name']}")
    if built["size"] != reference["size"]:
        differences.append("SIZE %s BY %s, not %s BY %s" % (*built["size"], *reference["size"]))

    # Pins both ways, then each pin's statements and shapes
    for name in sorted(set(reference["pins"]) - set(built["pins"])):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(built["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} is not in the reference")
    counts = {"signal": 0, "supply": 0}
    for name in sorted(set(built["pins"]) & set(reference["pins"])):
        ours = built["pins"][name]
        theirs = reference["pins"][name]
        counts["supply" if statement(theirs, "USE") in ("POWER", "GROUND") else "signal"] += 1
        for keyword in ("DIRECTION", "USE"):
            if statement(ours, keyword) != statement(theirs, keyword):
                differences.append(f"pin {name} {keyword} {statement(ours, keyword)}, not {statement(theirs, keyword)}")
        others = [sorted(text for text in pin["statements"] if text.split()[0] not in ("DIRECTION", "USE"))
                  for pin in (ours, theirs)]
        if others[0] != others[1]:
            differences.append(f"pin {name} has {'; '.join(others[0]) or 'nothing'} beside its direction and use, "
                               f"not {'; '.join(others[1]) or 'nothing'}")
        if ours["ports"] != theirs["ports"]:
            differences.append(f"pin {name} has {ours['ports']} ports, not {theirs['ports']}")
        unmatched = sorted(theirs["shapes"], key=shape_key)
        extra = []
        for shape in sorted(ours["shapes"], key=shape_key):
            match = next((index for index, other in enumerate(unmatched) if same_shape(shape, other, tolerance)), None)
            if match is None:
                extra.append(shape)
            else:
                unmatched.pop(match)
        for shape in extra:
            differences.append(f"pin {name} has {shape[1]} {' '.join(map(str, shape[2]))} on {shape[0]}, not in the reference")
        for shape in unmatched:
            differences.append(f"pin {name} lacks {shape[1]} {' '.join(map(str, shape[2]))} on {shape[0]}")
    return differences, counts


def main():
    parser = argparse.ArgumentParser(description="Compare a built abstract with a reference abstract")
    parser.add_argument("built")
    parser.add_argument("reference")
    parser.add_argument("--tolerance-nm", type=int, default=0)
    arguments = parser.parse_args()
    tolerance = Decimal(arguments.tolerance_nm) / 1000

    print(f"abstract: {arguments.built} against {arguments.reference}, rectangles within {arguments.tolerance_nm} nm")
    try:
        built = parse(arguments.built)
        reference = parse(arguments.reference)
    except AbstractError as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1

    differences, counts = compare(built, reference, tolerance)
    for line in differences[:40]:
        print(f"  {line}")
    if len(differences) > 40:
        print(f"  and {len(differences) - 40} more")
    if differences:
        print(f"ABSTRACT FAIL: {len(differences)} differences from {arguments.reference}")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in built["pins"].values())
    print("abstract: SIZE %s BY %s, %d signal and %d supply pins, %d shapes, all as in the reference"
          % (*built["size"], counts["signal"], counts["supply"], shapes))
    print("ABSTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
