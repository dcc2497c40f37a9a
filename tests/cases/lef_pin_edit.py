#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal

parser = argparse.ArgumentParser(description="Copy a LEF abstract with the first shape of one pin moved or put on another layer.")
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--pin", required=True)
parser.add_argument("--move", type=Decimal, help="um to the right")
parser.add_argument("--layer", help="the shape's new layer")
args = parser.parse_args()

lines = open(args.source).read().splitlines(keepends=True)
inside = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", args.pin]:
        inside = True
    elif inside and words[:1] == ["LAYER"] and args.layer:
        was = words[1]
        lines[index] = line.replace(f"LAYER {was}", f"LAYER {args.layer}")
        print(f"pin edit: {args.pin} from {was} to {args.layer}")
        break
    elif inside and words[:1] == ["RECT"] and args.move is not None:
        x1, y1, x2, y2 = (Decimal(word) for word in words[1:5])
        indent = line[:len(line) - len(line.lstrip())]
        lines[index] = f"{indent}RECT  {x1 + args.move} {y1} {x2 + args.move} {y2} ;\n"
        print(f"pin edit: {args.pin} moved from x {x1} to {x1 + args.move}")
        break
else:
    sys.exit(f"pin edit: no shape of pin {args.pin} in {args.source}")
open(args.copy, "w").writelines(lines)
