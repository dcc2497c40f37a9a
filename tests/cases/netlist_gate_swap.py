#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with one two-input gate turned into another.")
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--from-cell", default="NAND2x1_ASAP7_75t_R")
parser.add_argument("--to-cell", default="NOR2x1_ASAP7_75t_R")
parser.add_argument("--skip", type=int, default=0, help="pass over so many such gates first")
args = parser.parse_args()

text = open(args.netlist).read()

# A gate of the logic, not a spare: spares take their inputs from the tie net
# of their set and drive nothing
instance = re.compile(rf"^ {re.escape(args.from_cell)} (\S+) \((.*?)\);$", re.M | re.S)
candidates = [match for match in instance.finditer(text)
              if not match[1].startswith("spare_") and ".Y(" in match[2]]
if len(candidates) <= args.skip:
    sys.exit(f"gate swap: {args.netlist} has {len(candidates)} {args.from_cell} gates of the logic")
chosen = candidates[args.skip]

changed = f" {args.to_cell} {chosen[1]} ({chosen[2]});"
open(args.out, "w").write(text[:chosen.start()] + changed + text[chosen.end():])
print(f"gate swap: {chosen[1]} is now {args.to_cell}, was {args.from_cell}")
