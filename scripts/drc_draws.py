"""Summarize draws of the sign-off's DRC windows: windows, markers by rule, and coverage."""
import argparse
import collections
import json
import math
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0


# ONE DRAW
def draw(folder):
    report = json.loads((folder / "report.json").read_text())
    checks = report["checks"]
    drc = checks.get("drc") if isinstance(checks, dict) else next((c for c in checks if c.get("name") == "drc"), None)
    if drc is None:
        raise ValueError(f"{folder}: the report has no drc check")
    figures = drc.get("figures", {})
    for name in ("drc_violations", "drc_stock_markers"):
        if name not in figures:
            raise ValueError(f"{folder}: the drc check has no figure {name}")
    window_note = next((note for note in drc.get("notes", []) if "windows" in note), None)
    match = re.search(r"ran on (\d+) of the die's (\d+) windows", window_note or "")
    if not match:
        raise ValueError(f"{folder}: no note gives the windows of the draw")
    drawn, total = int(match.group(1)), int(match.group(2))

    # A window's layout keeps some layers whole along one axis, and cell
    # layers stop where the rows end, so each axis takes the centre of the
    # span of the layers clipped along it. The window is named by its column
    # and row of the die's grid of windows of 10 um or a little less.
    windows = []
    for path in sorted((folder / "drc").glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem))):
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        extents = [top.dbbox_per_layer(layer) for layer in layout.layer_indexes()]
        across = [box for box in extents if not box.empty() and box.width() < 1.5 * WINDOW_UM]
        up = [box for box in extents if not box.empty() and box.height() < 1.5 * WINDOW_UM]
        if not across or not up:
            raise ValueError(f"{path}: no layer is clipped to the window")
        box_x = (min(box.left for box in across) + max(box.right for box in across)) / 2
        box_y = (min(box.bottom for box in up) + max(box.top for box in up)) / 2
        die = top.dbbox()
        columns, rows = math.ceil(die.width() / WINDOW_UM - 1e-6), math.ceil(die.height() / WINDOW_UM - 1e-6)
        windows.append((int(box_x // (die.width() / columns)), int(box_y // (die.height() / rows))))
    if len(windows) != drawn:
        raise ValueError(f"{folder}: {len(windows)} window layouts for {drawn} windows drawn")
    for path in (folder / "drc").glob("window*.log"):
        if "DECK FINISHED" not in path.read_text():
            raise ValueError(f"{path}: the deck did not finish")

    rules = collections.Counter()
    for line in (folder / "drc" / "violations.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"{folder}: unparsed marker line '{line}'")
        rules[fields[0]] += 1
    return {
        "die": (die.width(), die.height()),
        "grid": (columns, rows),
        "status": drc["status"],
        "windows": windows,
        "total": total,
        "judged": figures["drc_violations"]["value"],
        "stock": figures["drc_stock_markers"]["value"],
        "rules": rules,
        "failed": [item["name"] for item in drc.get("items", []) if item.get("status") != "pass"],
    }


# WINDOWS BY WHAT LIES UNDER THEM
def macros(def_path, lef_paths):
    """Rectangles (master, x0, y0, x1, y1) in um of the DEF's components whose master has a size in the LEFs."""
    sizes = {}
    for lef in lef_paths:
        master = None
        for line in pathlib.Path(lef).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
    text = pathlib.Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        master = match.group(2)
        if master not in sizes:
            continue
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        found.append((master, x, y, x + width, y + height))
    if not found:
        raise ValueError(f"{def_path}: no component of the LEFs' macros is placed")
    return found


def window_kind(column, row, die, grid, rectangles):
    x0, y0 = column * die[0] / grid[0], row * die[1] / grid[1]
    x1, y1 = x0 + die[0] / grid[0], y0 + die[1] / grid[1]
    for master, left, bottom, right, top in rectangles:
        if x0 < right and left < x1 and y0 < top and bottom < y1:
            return master
    return "standard cells and wires only"


# ALL DRAWS
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--def", dest="def_path", help="the level's DEF, to sort windows by the macros under them")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs that give the macros' sizes")
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    lines = []
    covered = set()
    total = None
    all_rules = collections.Counter()
    failed = False
    for folder in args.folders:
        result = draw(folder)
        total = result["total"]
        die, grid = result["die"], result["grid"]
        if len(set(result["windows"])) != len(result["windows"]):
            raise ValueError(f"{folder}: two windows of the draw fall on one grid square")
        new = set(result["windows"]) - covered
        covered |= set(result["windows"])
        all_rules.update(result["rules"])
        failed |= result["status"] != "pass" or result["judged"] != 0
        lines.append(f"draw {folder.name}: {result['status']}, {len(result['windows'])} of {total} windows "
                     f"({len(new)} not in an earlier draw), markers judged {result['judged']}, "
                     f"stock markers {result['stock']} in {len(result['rules'])} rules"
                     + (f", failed items {' '.join(result['failed'])}" if result["failed"] else ""))
        lines.append("  windows (column,row): " + " ".join(f"{column},{row}" for column, row in sorted(result["windows"])))
    lines.append("stock markers by rule, all draws: " + ", ".join(f"{rule} {count}" for rule, count in sorted(all_rules.items())))
    if args.def_path:
        rectangles = macros(args.def_path, args.lef)
        kinds = collections.Counter(window_kind(c, r, die, grid, rectangles) for c in range(grid[0]) for r in range(grid[1]))
        reached = collections.Counter(window_kind(c, r, die, grid, rectangles) for c, r in covered)
        lines.append("windows reached by kind: " + ", ".join(f"{kind} {reached[kind]} of {count}" for kind, count in sorted(kinds.items())))
    lines.append(f"{'FAIL' if failed else 'PASS'} drc draws: {len(args.folders)} draws, {len(covered)} of {total} windows checked at least once")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  windows")))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
