#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the platform's stdcell Verilog folder")
    parser.add_argument("--replace", nargs="*", default=[], help="cells that the project models itself")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # The kit's dff.v repeats the flops of the SEQ file without their tables
    sources = sorted(path for path in args.kit.glob("*.v") if path.name != "dff.v")
    if not sources:
        sys.exit(f"cell library: no models in {args.kit}")

    # Only the R flavour has models. The L and SL cells behave alike, so each
    # module is repeated under their names.
    text = "\n".join(path.read_text() for path in sources)
    for name in args.replace:
        text, count = re.subn(rf"\bmodule {re.escape(name)}\b.*?\bendmodule\b", "", text, flags=re.S)
        if count == 0:
            sys.exit(f"cell library: the kit has no {name} to replace")

    copies = []
    for flavour in FLAVOURS:
        copies.append(re.sub(r"\b(module\s+\w+_ASAP7_75t)_R\b", rf"\1_{flavour}", text))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(copies))

    cells = len(re.findall(r"^\s*module\s", copies[0], flags=re.M))
    print(f"cell library: {cells} cells in {len(FLAVOURS)} flavours from {len(sources)} files")


if __name__ == "__main__":
    main()
