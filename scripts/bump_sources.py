#!/usr/bin/env python3
"""Power sources of the top for the sign-off command, from its final DEF.

Bumps stand on a grid of 40 um across and 52 um up for each rail, the VSS
grid 20 um across from the VDD grid. Each bump is a 16 um pad over the M9
straps beneath it, so it feeds every strap of its net whose centre lies
within 8 um of the bump's centre, at three points 6 um apart along the
strap. Prints the [power] table for signoff/rop_top.toml.

usage: bump_sources.py FINAL.def
"""
import re
import sys


def straps(path):
    """Centres (x, y0, y1) of each net's M9 stripes, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        raise SystemExit(f"bump_sources: {path} has no SPECIALNETS section")
    special = text[start:end]
    found = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                raise SystemExit(f"bump_sources: {net} has an M9 stripe that is not vertical")
            found.setdefault(net, set()).add(
                (int(x0) / units, int(y0) / units, int(y1) / units))
    return found


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    found = straps(sys.argv[1])
    if set(found) != {"VDD", "VSS"}:
        raise SystemExit(f"bump_sources: M9 stripes of {sorted(found)}, not of VDD and VSS")
    print("[power]")
    for net, shift in (("VDD", 0.0), ("VSS", 20.0)):
        lines = sorted(found[net])
        x_min = min(x for x, _, _ in lines)
        x_max = max(x for x, _, _ in lines)
        y_low = max(y0 for _, y0, _ in lines)
        y_high = min(y1 for _, _, y1 in lines)
        points = []
        bump_x = x_min + 8.0 + shift
        while bump_x <= x_max:
            bump_y = y_low + 26.0
            while bump_y <= y_high - 8.0:
                for x, _, _ in lines:
                    if abs(x - bump_x) <= 8.0:
                        for step in (-6.0, 0.0, 6.0):
                            points.append(f'["M9", {x:.3f}, {bump_y + step:.3f}]')
                bump_y += 52.0
            bump_x += 40.0
        if not points:
            raise SystemExit(f"bump_sources: no source point for {net}")
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
