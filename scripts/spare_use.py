#!/usr/bin/env python3
"""Spare cells used and left after an ECO, by region and kind, from the final netlist."""

import argparse
import csv
import re
import sys
from collections import Counter


def used_spares(netlist):
    text = open(netlist).read()
    used = set()
    seen = set()
    for match in re.finditer(r"^\s*(\w+)\s+\\?(spare_\S+)\s*\((.*?)\);", text, re.S | re.M):
        name = match.group(2)
        seen.add(name)
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        outputs = [pin for pin in ("Y", "QN", "Q", "H", "L") if pin in pins and pins[pin].strip()]
        if outputs and not name.endswith(("_tielo", "_tiehi")):
            used.add(name)
    return seen, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="CSV of the base's spares")
    parser.add_argument("--netlist", required=True, help="final netlist of the ECO")
    parser.add_argument("--csv", help="table by region and kind")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.spares)))
    if not rows:
        raise SystemExit("spare_use: no spare in the list")
    seen, used = used_spares(args.netlist)
    missing = [row["instance"] for row in rows if row["instance"] not in seen]
    if missing:
        raise SystemExit(f"spare_use: {len(missing)} spares are not in the netlist, first {missing[0]}")
    gates = [row for row in rows if row["kind"] not in ("tielo", "tiehi")]
    total = Counter((row["region"], row["kind"]) for row in gates)
    taken = Counter((row["region"], row["kind"]) for row in gates if row["instance"] in used)
    regions = sorted({row["region"] for row in gates})
    kinds = sorted({row["kind"] for row in gates})
    print(f"{'kind':8s}" + "".join(f"{region:>16s}" for region in regions) + f"{'all':>16s}")
    for kind in kinds:
        cells = [f"{taken[(region, kind)]}/{total[(region, kind)]}" for region in regions]
        all_taken = sum(taken[(region, kind)] for region in regions)
        all_total = sum(total[(region, kind)] for region in regions)
        print(f"{kind:8s}" + "".join(f"{cell:>16s}" for cell in cells) + f"{all_taken}/{all_total}".rjust(16))
    print(f"used {len(used)} of {len(gates)} spare gates and flops, {len(gates) - len(used)} left")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["region", "kind", "used", "total"])
            for region in regions:
                for kind in kinds:
                    if total[(region, kind)]:
                        writer.writerow([region, kind, taken[(region, kind)], total[(region, kind)]])
    return 0


if __name__ == "__main__":
    sys.exit(main())
