#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
LEF_FLAVOURS = ("R", "L", "SL", "SRAM")


class CannotRun(Exception):
    pass


def read_sizes(platform):
    sizes = {}
    for flavour in LEF_FLAVOURS:
        path = os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        if not os.path.isfile(path):
            raise CannotRun(f"no cell LEF {path}")
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = float(words[1]) * float(words[3])
                    master = None
    return sizes


# MASTERS
# From a DEF, the COMPONENTS section; from a netlist, every instance line
def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise CannotRun(f"COMPONENTS gives {section.group(1)} cells, {len(masters)} read")
    return masters


def netlist_masters(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def share(path, sizes):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"no file {path}")
    with open(path, errors="replace") as source:
        text = source.read()
    is_def = re.search(r"^DESIGN\s+\S+\s*;", text, re.M) is not None
    masters = def_masters(text) if is_def else netlist_masters(text)

    cells = slvt = 0
    area = slvt_area = 0.0
    for master in masters:
        flavour = FLAVOUR.search(master)
        if not flavour or master.startswith(PHYSICAL):
            continue
        if master not in sizes:
            raise CannotRun(f"{master} is in no cell LEF")
        cells += 1
        area += sizes[master]
        if flavour.group(1) == "SL":
            slvt += 1
            slvt_area += sizes[master]
    if cells == 0:
        raise CannotRun(f"no standard cells in {path}")
    return cells, slvt, area, slvt_area


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a level's DEF or netlist")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE")
    parser.add_argument("--limit", type=float, default=0.28, help="largest share of cells")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--output", help="also write the lines to this file")
    arguments = parser.parse_args()

    lines = []
    status = 0
    try:
        sizes = read_sizes(arguments.platform)
        for item in arguments.levels:
            level, _, path = item.partition("=")
            if not path:
                raise CannotRun(f"{item} is not LEVEL=FILE")
            cells, slvt, area, slvt_area = share(path, sizes)
            over = slvt / cells > arguments.limit
            status = max(status, 1 if over else 0)
            lines.append(
                f"{'FAIL' if over else 'PASS'} slvt {level:<9} {slvt:6d} of {cells:6d} cells "
                f"{100.0 * slvt / cells:5.1f}%  {slvt_area:9.1f} of {area:9.1f} um2 "
                f"{100.0 * slvt_area / area:5.1f}%  limit {100.0 * arguments.limit:.0f}% of cells"
            )
    except (CannotRun, OSError, ValueError) as problem:
        lines.append(f"FAIL slvt cannot run: {problem}")
        status = 2

    for line in lines:
        print(line)
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
