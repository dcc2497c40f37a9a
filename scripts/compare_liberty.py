#!/usr/bin/env python3
"""Compare the timing arcs of two Liberty views of one cell."""
import argparse
import fnmatch
import gzip
import re
import sys


# PARSER
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def groups(text, start, end):
    """Yield (head, argument, body_start, body_end) of each group in text[start:end]."""
    pattern = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
            if index > end:
                raise ValueError(f"unbalanced group {match.group(1)}({match.group(2)})")
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, start, end, name):
    match = re.compile(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;").search(text, start, end)
    return match.group(1).strip() if match else None


def top_level_attribute(text, start, end, name):
    """An attribute of this group itself, not of a group inside it."""
    inner = [(s, e) for _, _, s, e in groups(text, start, end)]
    for match in re.compile(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;").finditer(text, start, end):
        if not any(s <= match.start() < e for s, e in inner):
            return match.group(1).strip()
    return None


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def indexes(text, start, end):
    found = {}
    for number in (1, 2):
        match = re.compile(rf"index_{number}\s*\(([^)]*)\)").search(text, start, end)
        if match:
            found[number] = numbers(match.group(1))
    return found


def arcs(path):
    """{(pin, related_pin, timing_type, times): {table: (index_1, index_2, values)}} of every cell."""
    text = read_text(path)
    library = next(groups(text, 0, len(text)))
    templates = {}
    for head, name, start, end in groups(text, library[2], library[3]):
        if head == "lu_table_template":
            templates[name] = indexes(text, start, end)
    result = {}

    def walk(pin, start, end):
        for head, name, inner_start, inner_end in groups(text, start, end):
            if head in ("pin", "bus", "bundle"):
                walk(name, inner_start, inner_end)
            elif head == "timing":
                timing(pin, inner_start, inner_end)

    def timing(pin, start, end):
        related = top_level_attribute(text, start, end, "related_pin") or ""
        kind = top_level_attribute(text, start, end, "timing_type") or "combinational"
        early = top_level_attribute(text, start, end, "sdf_cond") is not None
        key = (pin, related, kind, "early" if early else "late")
        if key in result:
            raise ValueError(f"{path}: arc {key} appears twice")
        tables = {}
        for table, template, table_start, table_end in groups(text, start, end):
            match = re.search(r"values\s*\(([^)]*)\)", text[table_start:table_end])
            if not match:
                raise ValueError(f"{path}: {key} {table} has no values")
            index = dict(templates.get(template, {}))
            index.update(indexes(text, table_start, table_end))
            values = numbers(match.group(1))
            first, second = index.get(1, [0.0]), index.get(2, [0.0])
            if len(first) * len(second) != len(values):
                raise ValueError(f"{path}: {key} {table} has {len(values)} values for its index")
            tables[table] = (first, second, values)
        result[key] = tables

    for head, _, start, end in groups(text, library[2], library[3]):
        if head == "cell":
            walk(None, start, end)
    if not result:
        raise ValueError(f"{path}: no timing arcs")
    return result


# COMPARISON
def interpolate(axis, value):
    """The two points of axis around value, and the weight of the second."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, x, y):
    first, second, values = table
    i0, i1, wi = interpolate(first, x)
    j0, j1, wj = interpolate(second, y)
    columns = len(second)
    corner = lambda i, j: values[i * columns + j]
    low = corner(i0, j0) * (1 - wj) + corner(i0, j1) * wj
    high = corner(i1, j0) * (1 - wj) + corner(i1, j1) * wj
    return low * (1 - wi) + high * wi


def difference(a, b):
    """The largest difference of b from a, at a's index points inside b's range."""
    first, second, values = a
    worst = 0.0
    for i, x in enumerate(first):
        for j, y in enumerate(second):
            if b[0][0] <= x <= b[0][-1] and b[1][0] <= y <= b[1][-1]:
                worst = max(worst, abs(lookup(b, x, y) - values[i * len(second) + j]))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", default="*", help="pin pattern")
    parser.add_argument("--related", default="*", help="related pin pattern")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first, second = arcs(args.first), arcs(args.second)
    selected = sorted(key for key in set(first) | set(second)
                      if fnmatch.fnmatchcase(key[0], args.pins) and fnmatch.fnmatchcase(key[1] or "", args.related))
    if not selected:
        sys.exit("no arc matches the patterns")

    print(f"{'pin':<28} {'related':<10} {'type':<16} {'times':<6} {'table':<22} {'first_max':>10} {'second_max':>10} {'max_diff':>9}")
    missing = 0
    largest = 0.0
    for key in selected:
        if key not in first or key not in second:
            print(f"{key[0]:<28} {key[1] or '-':<10} {key[2]:<16} {key[3]:<6} only in {'second' if key not in first else 'first'}")
            missing += 1
            continue
        for table in sorted(set(first[key]) | set(second[key])):
            a, b = first[key].get(table), second[key].get(table)
            if a is None or b is None:
                print(f"{key[0]:<28} {key[1] or '-':<10} {key[2]:<16} {key[3]:<6} {table:<22} in one view only")
                missing += 1
                continue
            change = difference(a, b)
            largest = max(largest, change)
            print(f"{key[0]:<28} {key[1] or '-':<10} {key[2]:<16} {key[3]:<6} {table:<22} {max(a[2]):10.2f} {max(b[2]):10.2f} {change:9.2f}")
    print(f"arcs {len(selected)}, largest difference {largest:.2f}, arcs or tables in one view only {missing}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
