#!/usr/bin/env python3
import argparse
import json
import re
import sys

HIDDEN = re.compile(r"^(\$|_\d+_$)")


class CannotRun(Exception):
    pass


def number(value):
    if isinstance(value, int):
        return value
    try:
        return int(value, 2)
    except (TypeError, ValueError):
        raise CannotRun(f"parameter value {value!r} is not a number")


# NAMES
# A word's name is the shortest net that holds exactly its bits, else the
# nets that its bits come from
def namer(module):
    exact = {}
    by_bit = {}
    for name, net in module.get("netnames", {}).items():
        bits = tuple(net["bits"])
        hidden = bool(HIDDEN.match(name))
        if bits not in exact or (HIDDEN.match(exact[bits]) and not hidden) or \
                (hidden == bool(HIDDEN.match(exact[bits])) and len(name) < len(exact[bits])):
            exact[bits] = name
        for bit in bits:
            if isinstance(bit, int) and (bit not in by_bit or HIDDEN.match(by_bit[bit])):
                by_bit[bit] = name

    def name_of(bits):
        bits = tuple(bits)
        if bits in exact and not HIDDEN.match(exact[bits]):
            return exact[bits]
        nets = []
        for bit in bits:
            net = by_bit.get(bit, "?") if isinstance(bit, int) else None
            if net and net not in nets:
                nets.append(net)
        if not nets:
            return "constant"
        return ", ".join(nets[:2]) + (f" and {len(nets) - 2} more" if len(nets) > 2 else "")
    return name_of


# INDEX RANGE
# The largest value that an index can take: constant bits as they are, a
# product of a word and a constant by its largest value, any other bit as one
def products(module):
    driver = {}
    for cell in module["cells"].values():
        if cell["type"] != "$mul":
            continue
        a, b = cell["connections"]["A"], cell["connections"]["B"]
        if all(isinstance(bit, str) for bit in b):
            word, constant = a, b
        elif all(isinstance(bit, str) for bit in a):
            word, constant = b, a
        else:
            continue
        if any(bit not in ("0", "1") for bit in constant):
            continue
        largest = (2 ** len(word) - 1) * int("".join(reversed(constant)), 2)
        for place, bit in enumerate(cell["connections"]["Y"]):
            driver[bit] = (id(cell), place, largest, len(cell["connections"]["Y"]), word)
    return driver


def largest_index(bits, driver):
    signals = [(place, bit) for place, bit in enumerate(bits) if isinstance(bit, int)]
    fixed = sum(1 << place for place, bit in enumerate(bits) if bit != "0" and not isinstance(bit, int))
    if signals and all(bit in driver for _, bit in signals):
        cells = {driver[bit][0] for _, bit in signals}
        start = signals[0][0]
        product = driver[signals[0][1]]
        in_order = all(driver[bit][1] == place - start for place, bit in signals)
        if len(cells) == 1 and in_order and product[1] == 0 and product[2] < 2 ** product[3]:
            return fixed + (min(product[2], 2 ** len(signals) - 1) << start)
    return fixed + sum(1 << place for place, _ in signals)


# READS
def check(design):
    modules = design.get("modules")
    if not modules:
        raise CannotRun("the design holds no module")
    reads = []
    for module_name, module in modules.items():
        name_of = namer(module)
        driver = products(module)
        memories = module.get("memories", {})
        for cell_name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            parameters = cell.get("parameters", {})
            if kind == "$shiftx":
                width = number(parameters["A_WIDTH"])
                size = number(parameters["Y_WIDTH"])
                index = cell["connections"]["B"]
                if number(parameters.get("B_SIGNED", 0)) and index[-1] != "0":
                    reach = None
                else:
                    reach = largest_index(index, driver) + size
                array = name_of(cell["connections"]["A"])
                pointer = name_of(next((driver[bit][4] for bit in index if bit in driver), index))
                inside = reach is not None and reach <= width
                what = f"{size} of {width} bits of {array} by {pointer}"
                reads.append((inside, what, "a negative index" if reach is None else f"up to bit {reach - 1}"))
            elif kind.startswith("$memrd"):
                memory = memories.get(parameters.get("MEMID"))
                if memory is None:
                    raise CannotRun(f"{module_name}: the memory read {cell_name} names no memory of the module")
                entries = number(memory["size"])
                offset = number(memory.get("offset", 0))
                address = cell["connections"]["ADDR"]
                reach = largest_index(address, driver) + 1
                inside = offset == 0 and reach <= entries
                what = f"{parameters['MEMID']} of {entries} entries by {name_of(address)}"
                reads.append((inside, what, f"up to entry {reach - 1}"))
            elif kind in ("$mem", "$mem_v2"):
                raise CannotRun(f"{module_name}: {cell_name} is a merged memory, which this check cannot read")
    return reads


def main():
    parser = argparse.ArgumentParser(description="Reads by a variable index that can pass the end of their array, from a design's JSON")
    parser.add_argument("design")
    parser.add_argument("--label", default="", help="name of the design in the report")
    arguments = parser.parse_args()
    label = arguments.label or arguments.design
    try:
        try:
            with open(arguments.design) as source:
                design = json.load(source)
        except (OSError, ValueError) as error:
            raise CannotRun(f"cannot read {arguments.design}: {error}")
        reads = check(design)
    except (CannotRun, KeyError) as error:
        print(f"FAIL index reads: {label}: {error}")
        return 1

    outside = [(what, reach) for inside, what, reach in reads if not inside]
    for what, reach in sorted(outside):
        print(f"FAIL {what}, {reach}")
    print(f"index reads: {label}: {len(outside)} of {len(reads)} reads by a variable index can pass the end of their array")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
