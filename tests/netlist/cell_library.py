#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the platform's stdcell Verilog folder")
    parser.add_argument("--replace", nargs="*", default=[], type=pathlib.Path,
                        help="the project's own models, each named after its R cell")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # The kit's dff.v repeats the flops of the SEQ file without their tables
    sources = sorted(path for path in args.kit.glob("*.v") if path.name != "dff.v")
    if not sources:
        sys.exit(f"cell library: no models in {args.kit}")

    # Only the R flavour has models. The L and SL cells behave alike, so each
    # module is repeated under their names.
    text = "\n".join(path.read_text() for path in sources)
    for path in args.replace:
        name = path.stem
        text, count = re.subn(rf"\bmodule {re.escape(name)}\b.*?\bendmodule\b", "", text, flags=re.S)
        if count == 0:
            sys.exit(f"cell library: the kit has no {name} to replace")

    copies = []
    for flavour in FLAVOURS:
        copies.append(re.sub(r"\b(module\s+\w+_ASAP7_75t)_R\b", rf"\1_{flavour}", text))

    # The project's own models are read as they are for R, and repeated here
    # for the other flavours, which repair may choose for them too
    for path in args.replace:
        own = path.read_text()
        if not re.search(rf"\bmodule {re.escape(path.stem)}\b", own):
            sys.exit(f"cell library: {path} holds no module {path.stem}")
        for flavour in FLAVOURS[1:]:
            copies.append(re.sub(r"\b(module\s+\w+_ASAP7_75t)_R\b", rf"\1_{flavour}", own))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(copies))

    cells = len(re.findall(r"^\s*module\s", copies[0], flags=re.M))
    print(f"cell library: {cells} cells in {len(FLAVOURS)} flavours from {len(sources)} files")


if __name__ == "__main__":
    main()
