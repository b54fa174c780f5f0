#!/usr/bin/env python3
# ============================================================================
# check_abstract.py  --  two partition abstracts hold equal pins and obstructions
# ============================================================================
"""Usage: check_abstract.py REFERENCE.lef NEW.lef

Compares the macro's class, size, and every pin (direction, use, layer and
rectangles) and obstruction of two abstracts, in any order. Exits 1 on any
difference, on a file that holds no macro, or on a line that it can't read.
"""
import sys


def read_abstract(path):
    macro = {"size": None, "class": None, "pins": {}, "obs": set()}
    found = False
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                if found:
                    raise ValueError(f"{path}:{number}: a second macro")
                found = True
            elif not found:
                continue
            elif key == "CLASS" and section is None:
                macro["class"] = " ".join(words[1:])
            elif key == "SIZE" and section is None:
                macro["size"] = (words[1], words[3])
            elif key == "FOREIGN" or key == "ORIGIN" or key == "SYMMETRY" or key == "SITE":
                continue
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": set()}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key in ("PORT", "SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA"):
                continue
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                shape = (layer, tuple(words[1:5]))
                (pin["shapes"] if section == "pin" else macro["obs"]).add(shape)
            elif key == "END":
                if len(words) == 1:
                    if section == "obs":
                        section = None
                    continue
                if section == "pin" and words[1] in macro["pins"]:
                    section = None
                elif words[1] not in ("LIBRARY",):
                    section = None
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE"):
                continue
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
    if not found:
        raise ValueError(f"{path}: no macro")
    return macro


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    try:
        reference, new = (read_abstract(path) for path in sys.argv[1:])
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    faults = []
    for key in ("class", "size"):
        if reference[key] != new[key]:
            faults.append(f"{key}: {reference[key]} against {new[key]}")
    for name in sorted(set(reference["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            faults.append(f"pin {name} missing")
        elif name not in reference["pins"]:
            faults.append(f"pin {name} added")
        elif reference["pins"][name] != new["pins"][name]:
            faults.append(f"pin {name} differs")
    missing = reference["obs"] - new["obs"]
    added = new["obs"] - reference["obs"]
    if missing or added:
        faults.append(f"obstructions differ: {len(missing)} missing, {len(added)} added")
    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    pins = len(reference["pins"])
    if faults:
        print(f"FAIL: {len(faults)} differences between {sys.argv[1]} and {sys.argv[2]}")
        return 1
    print(f"PASS: {pins} pins and {len(reference['obs'])} obstructions equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
