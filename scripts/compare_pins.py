#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


# PARSER
def number(text, path, line_number):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise LefError(f"{path}:{line_number}: '{text}' is not a number") from None


def statement(line, path, line_number):
    """The words of one statement, which must end on its own line."""
    words = line.split()
    if words[-1] != ";":
        if not words[-1].endswith(";"):
            raise LefError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
        words[-1] = words[-1][:-1]
    else:
        words = words[:-1]
    return words


def read_lef(path):
    """{'name', 'size', 'pins': {name: {'direction', 'use', 'shapes'}}} of the one macro."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"{path}: cannot read: {error}") from None

    macro = None
    pin = None
    layer = None
    block_end = None                     # UNITS, PROPERTYDEFINITIONS and OBS are read past whole
    in_port = False
    for line_number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        keyword = words[0]
        where = f"{path}:{line_number}"

        if block_end is not None:
            if words == block_end:
                block_end = None
            continue

        # Inside a pin every line must be understood
        if pin is not None:
            if in_port:
                if keyword == "END" and len(words) == 1:
                    in_port = False
                    layer = None
                elif keyword == "LAYER":
                    words = statement(text, path, line_number)
                    if len(words) != 2:
                        raise LefError(f"{where}: cannot parse '{text}'")
                    layer = words[1]
                elif keyword == "RECT":
                    words = statement(text, path, line_number)
                    if len(words) != 5 or layer is None:
                        raise LefError(f"{where}: cannot parse '{text}'")
                    x1, y1, x2, y2 = (number(word, path, line_number) for word in words[1:])
                    shape = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    pin["shapes"].append(shape)
                else:
                    raise LefError(f"{where}: cannot parse '{text}' in the port of pin {pin['name']}")
            elif keyword == "PORT" and len(words) == 1:
                in_port = True
            elif keyword == "END":
                if len(words) != 2 or words[1] != pin["name"]:
                    raise LefError(f"{where}: '{text}' does not end pin {pin['name']}")
                if not pin["shapes"]:
                    raise LefError(f"{where}: pin {pin['name']} has no shape")
                pin = None
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                words = statement(text, path, line_number)
                if len(words) != 2:
                    raise LefError(f"{where}: cannot parse '{text}'")
                pin[keyword.lower()] = words[1]
            else:
                raise LefError(f"{where}: cannot parse '{text}' in pin {pin['name']}")
            continue

        if keyword in ("UNITS", "PROPERTYDEFINITIONS") and len(words) == 1:
            block_end = ["END", keyword]
            continue
        if keyword == "OBS" and len(words) == 1 and macro is not None:
            block_end = ["END"]
            continue
        if keyword == "MACRO":
            if macro is not None:
                raise LefError(f"{where}: a second macro, {words[1] if len(words) > 1 else ''}")
            if len(words) != 2:
                raise LefError(f"{where}: cannot parse '{text}'")
            macro = {"name": words[1], "size": None, "pins": {}, "ended": False}
        elif macro is None or macro["ended"]:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword == "END" and words[1:] == ["LIBRARY"]:
                continue
            raise LefError(f"{where}: cannot parse '{text}' outside the macro")
        elif keyword == "PIN":
            if len(words) != 2:
                raise LefError(f"{where}: cannot parse '{text}'")
            if words[1] in macro["pins"]:
                raise LefError(f"{where}: pin {words[1]} appears twice")
            pin = {"name": words[1], "direction": None, "use": None, "shape": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "SIZE":
            words = statement(text, path, line_number)
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{where}: cannot parse '{text}'")
            macro["size"] = (number(words[1], path, line_number), number(words[3], path, line_number))
        elif keyword == "END":
            if words[1:] != [macro["name"]]:
                raise LefError(f"{where}: '{text}' does not end macro {macro['name']}")
            macro["ended"] = True
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "DENSITY"):
            continue
        else:
            raise LefError(f"{where}: cannot parse '{text}' in macro {macro['name']}")

    if macro is None:
        raise LefError(f"{path}: no macro")
    if pin is not None or block_end is not None or not macro["ended"]:
        raise LefError(f"{path}: ends inside macro {macro['name']}")
    if macro["size"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: macro {macro['name']} has no pins")
    return macro


# COMPARISON
def text_of(shape):
    layer, *corners = shape
    return f"{layer} ({' '.join(str(value) for value in corners)})"


def compare(release, grade):
    differences = []
    if release["name"] != grade["name"]:
        differences.append(f"macro: {release['name']} in the release, {grade['name']} in the grade")
    if release["size"] != grade["size"]:
        differences.append("size: {} BY {} in the release, {} BY {} in the grade".format(*release["size"], *grade["size"]))

    for name in sorted(set(release["pins"]) - set(grade["pins"])):
        differences.append(f"pin {name}: only in the release")
    for name in sorted(set(grade["pins"]) - set(release["pins"])):
        differences.append(f"pin {name}: only in the grade")

    for name in sorted(set(release["pins"]) & set(grade["pins"])):
        old, new = release["pins"][name], grade["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                differences.append(f"pin {name}: {key} {old[key]} in the release, {new[key]} in the grade")
        old_shapes, new_shapes = sorted(old["shapes"]), sorted(new["shapes"])
        for shape in old_shapes:
            if shape in new_shapes:
                new_shapes.remove(shape)
            else:
                differences.append(f"pin {name}: shape {text_of(shape)} only in the release")
        for shape in new_shapes:
            differences.append(f"pin {name}: shape {text_of(shape)} only in the grade")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two LEF abstracts of one macro.")
    parser.add_argument("release", help="LEF of the released macro")
    parser.add_argument("grade", help="LEF that must drop into the same place")
    args = parser.parse_args()

    try:
        release = read_lef(args.release)
        grade = read_lef(args.grade)
    except LefError as error:
        print(f"FAIL {error}")
        print("pins: not compared")
        return 1

    differences = compare(release, grade)
    for line in differences:
        print(f"FAIL {line}")
    shapes = sum(len(pin["shapes"]) for pin in release["pins"].values())
    count = f"{len(differences)} difference" + ("" if len(differences) == 1 else "s")
    print(f"pins: {count} from the release's {len(release['pins'])} pins and {shapes} shapes of {release['name']}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
