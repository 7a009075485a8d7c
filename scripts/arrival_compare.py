#!/usr/bin/env python3
"""Compare the port registers' clock arrivals of an ECO layout with its base."""

import argparse
import csv
import sys


def read(path):
    arrivals = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames != ["corner", "pin", "arrival_ps"]:
            raise SystemExit(f"arrival_compare: {path} has columns {rows.fieldnames}")
        for row in rows:
            try:
                arrivals[(row["corner"], row["pin"])] = float(row["arrival_ps"])
            except (TypeError, ValueError):
                raise SystemExit(f"arrival_compare: unparsed row in {path}: {row}")
    if not arrivals:
        raise SystemExit(f"arrival_compare: {path} has no arrival")
    return arrivals


def compare(base, eco, tolerance):
    problems = []
    for key in sorted(set(base) | set(eco)):
        if key not in eco:
            problems.append(f"{key[0]} {key[1]}: missing in the ECO layout")
        elif key not in base:
            problems.append(f"{key[0]} {key[1]}: not a port register of the base")
        elif abs(eco[key] - base[key]) > tolerance:
            problems.append(f"{key[0]} {key[1]}: {base[key]:.2f} -> {eco[key]:.2f} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    args = parser.parse_args()

    base = read(args.base)
    eco = read(args.eco)
    problems = compare(base, eco, args.tolerance_ps)
    shift = max(abs(eco[key] - base[key]) for key in base if key in eco) if set(base) & set(eco) else float("nan")
    corners = sorted({corner for corner, _ in base})
    print(f"arrival_compare: {len(base)} arrivals at {', '.join(corners)}, largest shift {shift:.2f} ps, "
          f"tolerance {args.tolerance_ps} ps")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL: {len(problems)} port register arrivals differ from the base")
        return 1
    print("PASS: port register arrivals equal the base's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
