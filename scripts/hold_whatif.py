#!/usr/bin/env python3
"""Summary of the hold-margin what-if of the routed partition (flow/part/hold_whatif.tcl).

For each margin: the hold endpoints under it before the routed ECO's repair, by corner
and by kind of endpoint, and the hold cells that the repair put in at that margin. With
--power, the sign-off power of each hold cell (power/instances.tsv, in W) gives the mean power
of one hold cell and so the cost of the difference between the margins.
"""

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

ENDPOINT = re.compile(r"^(?P<corner>\S+) (?P<slack>-?[0-9.]+) (?P<pin>\S+)$")
HOLD_CELL = re.compile(r"^hold\d+$")


def endpoint_kind(pin):
    if "/wd_in[" in pin or "/w_mask_in[" in pin or "/addr_in[" in pin or "/we_in" in pin or "/ce_in" in pin:
        return "SRAM pin"
    if pin.endswith("/SI"):
        return "scan-in (SI)"
    if pin.endswith("/D"):
        return "flop D"
    if "/" not in pin:
        return "output port"
    return "other"


def read_endpoints(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = ENDPOINT.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line {line!r}")
            rows.append((match["corner"], float(match["slack"]), match["pin"]))
    return rows


def read_summary(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            values[key] = int(value)
    for key in ("margin_ps", "hold_cells_before", "hold_cells_inserted"):
        if key not in values:
            raise ValueError(f"{path}: no {key}")
    return values


def hold_cell_power(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames:
            raise ValueError(f"{path}: no header")
        name_key = next((key for key in reader.fieldnames if key.lower() in ("instance", "name")), None)
        if name_key is None or "total_w" not in reader.fieldnames:
            raise ValueError(f"{path}: no instance or total_w column in {reader.fieldnames}")
        powers = [float(row["total_w"]) for row in reader if HOLD_CELL.match(row[name_key].split("/")[-1])]
    if not powers:
        raise ValueError(f"{path}: no hold cell")
    return len(powers), sum(powers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("margins", type=int, nargs="+")
    parser.add_argument("--power", type=Path, help="sign-off power/instances.tsv of the same layout")
    args = parser.parse_args()

    try:
        summaries = {m: read_summary(args.folder / f"margin_{m}" / "summary.txt") for m in args.margins}
        endpoints = read_endpoints(args.folder / f"margin_{max(args.margins)}" / "endpoints_before.txt")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    corners = sorted({corner for corner, _, _ in endpoints})
    print("hold endpoints before the routed ECO's repair (func), by margin, corner and kind")
    print(f"{'margin ps':>9} {'corner':>6} {'endpoints':>9}  kinds")
    for margin in args.margins:
        for corner in corners:
            under = [pin for c, slack, pin in endpoints if c == corner and slack < margin]
            kinds = Counter(endpoint_kind(pin) for pin in under)
            text = ", ".join(f"{kind} {count}" for kind, count in kinds.most_common())
            print(f"{margin:9d} {corner:>6} {len(under):9d}  {text}")
    between = sorted(
        (slack, corner, pin) for corner, slack, pin in endpoints if min(args.margins) <= slack < max(args.margins)
    )
    print(f"\n(endpoint, corner) pairs from {min(args.margins)} to {max(args.margins)} ps before repair: {len(between)}")
    for kind, count in Counter(endpoint_kind(pin) for _, _, pin in between).most_common():
        print(f"  {kind}: {count}")
    print("\nhold cells put in by the repair")
    for margin in args.margins:
        print(f"  at {margin} ps: {summaries[margin]['hold_cells_inserted']}")
    extra = summaries[max(args.margins)]["hold_cells_inserted"] - summaries[min(args.margins)]["hold_cells_inserted"]
    print(f"  cost of {max(args.margins)} ps against {min(args.margins)} ps: {extra:+d} hold cells")
    if args.power:
        try:
            count, total = hold_cell_power(args.power)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1
        mean = total / count
        print(f"\nsign-off power at TT of the layout's {count} hold cells: {total * 1e6:.1f} uW, {mean * 1e9:.1f} nW each")
        print(f"  cost of the {extra:+d} cells at that mean: {extra * mean * 1e6:+.1f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
