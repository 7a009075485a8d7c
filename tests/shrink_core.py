#!/usr/bin/env python3
"""Copy of a DEF without its topmost rows, for a bad input of the utilization check."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--drop-pct", type=float, default=8.0)
args = parser.parse_args()

with open(args.def_file) as handle:
    lines = handle.readlines()
row = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)")
heights = sorted({int(m.group(2)) for m in map(row.match, lines) if m})
dropped = set(heights[len(heights) - max(1, round(len(heights) * args.drop_pct / 100)):])
for line in lines:
    match = row.match(line)
    if match and int(match.group(2)) in dropped:
        continue
    print(line, end="")
