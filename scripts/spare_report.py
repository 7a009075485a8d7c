#!/usr/bin/env python3
"""Spare cells of a routed level by cluster and region, with area (LEF) and leakage (Liberty)."""

import argparse
import collections
import csv
import gzip
import re
import sys

from spare_check import def_statements, unescape

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_areas(paths):
    areas = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return areas, blocks


def liberty_leakage(paths, cells):
    """Leakage of each wanted cell with its data inputs low, as spares are tied.

    The states' leakage_power groups are summed over the supply pins of each state, and
    the states in which every data input is low are averaged (a flop's clock and output
    take either value). A cell without states gives the mean of its groups."""
    groups = {}
    inputs = {}
    unit = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            block = None
            for line in handle:
                match = re.match(r'\s*leakage_power_unit\s*:\s*"?([0-9.]+\s*[a-zA-Z]+)"?', line)
                if match:
                    unit = match.group(1).replace(" ", "")
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in cells else None
                    if cell:
                        groups[cell] = {}
                        inputs[cell] = set()
                    continue
                if not cell:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                elif pin and re.match(r"\s*direction\s*:\s*input", line):
                    inputs[cell].add(pin)
                    pin = None
                elif re.match(r"\s*leakage_power\s*\(", line):
                    block = {"when": "", "value": None}
                elif block is not None:
                    match = re.match(r"\s*value\s*:\s*([0-9.eE+-]+)", line)
                    if match:
                        block["value"] = float(match.group(1))
                    match = re.match(r'\s*when\s*:\s*"([^"]*)"', line)
                    if match:
                        block["when"] = match.group(1).replace(" ", "")
                    if "}" in line:
                        if block["value"] is not None:
                            groups[cell][block["when"]] = groups[cell].get(block["when"], 0.0) + block["value"]
                        block = None
    leakage = {}
    for cell, states in groups.items():
        if not states:
            continue
        data = inputs[cell] - {"CLK"}
        tied = []
        for when, value in states.items():
            literals = [literal for literal in re.split(r"[*&()]+", when) if literal]
            if when and all(literal.startswith("!") for literal in literals if literal.lstrip("!") in data):
                tied.append(value)
        chosen = tied or list(states.values())
        leakage[cell] = sum(chosen) / len(chosen)
    return leakage, unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--spares", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="typical-corner Liberty")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.spares) as handle:
        spares = list(csv.DictReader(handle))
    with open(args.clusters) as handle:
        clusters = list(csv.DictReader(handle))

    areas, blocks = lef_areas(args.lef)
    placed = {}
    standard = 0
    for words in def_statements(args.def_path, "COMPONENTS"):
        name, master = unescape(words[1]), words[2]
        if master in blocks or PHYSICAL.match(master):
            continue
        standard += 1
        if name.startswith("spare_"):
            placed[name] = master

    masters = {row["master"] for row in spares}
    leakage, unit = liberty_leakage(args.liberty, masters)
    faults = [f"{master}: no area in the LEF" for master in sorted(masters - set(areas))]
    faults += [f"{master}: no leakage in the Liberty" for master in sorted(masters - set(leakage))]
    faults += [f"{row['instance']}: not in the routed DEF" for row in spares if placed.get(row["instance"]) != row["master"]]
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        sys.exit(1)

    by_cluster = collections.defaultdict(list)
    for row in spares:
        by_cluster[row["cluster"]].append(row)

    def totals(rows):
        return (len(rows), sum(areas[row["master"]] for row in rows), sum(leakage[row["master"]] for row in rows))

    lines = [f"Spare cells of {args.level} in {args.def_path}", ""]
    count, area, power = totals(spares)
    unit = re.sub(r"^1(?=[a-zA-Z])", "", unit or "")
    lines.append(f"spares {count} in {len(clusters)} clusters, {area:.2f} um2, leakage {power:.1f} {unit} (TT, inputs low)")
    lines.append(f"standard cells {standard}, spares {100.0 * count / standard:.2f}%")
    lines.append("")

    lines.append("Regions")
    lines.append(f"{'region':<10} {'clusters':>8} {'cells':>6} {'area_um2':>9} {'leakage':>9}")
    regions = []
    for cluster in clusters:
        if cluster["region"] not in regions:
            regions.append(cluster["region"])
    for region in regions:
        names = [cluster["cluster"] for cluster in clusters if cluster["region"] == region]
        count, area, power = totals([row for name in names for row in by_cluster[name]])
        lines.append(f"{region:<10} {len(names):>8} {count:>6} {area:>9.2f} {power:>9.1f}")
    lines.append("")

    lines.append("Kinds")
    kinds = collections.OrderedDict()
    for row in spares:
        kinds.setdefault((row["kind"], row["master"]), []).append(row)
    lines.append(f"{'kind':<6} {'master':<24} {'cells':>6} {'area_um2':>9} {'leakage':>9}")
    for (kind, master), rows in kinds.items():
        count, area, power = totals(rows)
        lines.append(f"{kind:<6} {master:<24} {count:>6} {area:>9.2f} {power:>9.1f}")
    lines.append("")

    lines.append("Clusters")
    lines.append(f"{'cluster':<8} {'region':<10} {'x_um':>8} {'y_um':>8} {'cells':>6} {'area_um2':>9} {'leakage':>9}")
    for cluster in clusters:
        count, area, power = totals(by_cluster[cluster["cluster"]])
        lines.append(f"{cluster['cluster']:<8} {cluster['region']:<10} {float(cluster['x']):>8.2f} {float(cluster['y']):>8.2f} "
                     f"{count:>6} {area:>9.2f} {power:>9.1f}")
    lines.append("")

    lines.append("Cells")
    for cluster in clusters:
        rows = by_cluster[cluster["cluster"]]
        lines.append(f"{cluster['cluster']} ({cluster['region']}): "
                     + " ".join(f"{row['instance']}={row['master']}" for row in rows))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))


if __name__ == "__main__":
    main()
