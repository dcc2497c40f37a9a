#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
import tomllib

# The sign-off's bar where its limits name none
DEFAULT_LIMIT_PCT = 5.0


def load(path, limits, seen=()):
    """A configuration with the files it includes, whose keys add up. Every
    drop limit met on the way is kept, since a file may tighten a bar and
    never loosen it."""
    if path in seen:
        sys.exit(f"ir settings: {path} includes itself")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    if "ir_drop_pct" in config.get("limits", {}):
        limits.append(config["limits"]["ir_drop_pct"])
    merged = {}
    includes = config.pop("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        merge(merged, load(included, limits, seen + (path,)))
    merge(merged, config)
    return merged


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def block_power(summary):
    """The total power of a level's own estimate, from its summary line."""
    try:
        with open(summary) as handle:
            for line in handle:
                match = re.match(r"power \S+ \S+ tree \S+: total ([0-9.]+) mW", line)
                if match:
                    return float(match.group(1))
    except OSError as error:
        sys.exit(f"ir settings: no estimate of the block's power: {error}")
    sys.exit(f"ir settings: no power line in {summary}")


def main():
    parser = argparse.ArgumentParser(description="The drop limit, macro power and feed points of a sign-off configuration, as shell variables.")
    parser.add_argument("config", help="the level's sign-off configuration")
    parser.add_argument("--sources", required=True, help="file to write the feed points to, one 'NET LAYER X Y' a line")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=SUMMARY",
                        help="a hardened block and the summary of its own estimate, for its power")
    args = parser.parse_args()

    limits = []
    try:
        config = load(args.config, limits)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"ir settings: cannot read {args.config}: {error}")
    limit = min(limits, default=DEFAULT_LIMIT_PCT)
    power = config.get("power", {})

    macro_mw = dict(power.get("macro_mw", {}))
    for entry in args.block:
        master, _, summary = entry.partition("=")
        if not summary:
            sys.exit(f"ir settings: --block {entry} is not MASTER=SUMMARY")
        macro_mw.setdefault(master, block_power(summary))

    with open(args.sources, "w") as out:
        for net, points in sorted(power.get("sources", {}).items()):
            for point in points:
                if len(point) != 3:
                    sys.exit(f"ir settings: source {point} of {net} is not [layer, x, y]")
                layer, x, y = point
                out.write(f"{net} {layer} {x} {y}\n")

    print(f"LIMIT_PCT={limit}")
    print("MACRO_MW=" + shlex.quote(" ".join(f"{master} {mw}" for master, mw in sorted(macro_mw.items()))))


if __name__ == "__main__":
    main()
