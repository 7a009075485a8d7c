#!/usr/bin/env python3
"""Late kit update check: capacitance ratios by layer between two extractions, and the cells of the updated Liberty."""

import argparse
import re
import sys
from collections import defaultdict

# Capacitance factors that the update must show, and the tolerance on each ratio
TARGETS = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.10, "M5": 1.06, "M6": 1.06, "M7": 1.06}
TOLERANCE = 0.01
CORNERS = ("SS", "TT", "FF")


def read_nets(path):
    nets = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"kit_rc_check: {path}:{number}: unparsed line: {line.strip()}")
            name, layers, lengths, total, coupling = fields
            by_layer = {}
            for item in lengths.split(","):
                layer, length = item.split(":")
                by_layer[layer] = float(length)
            nets[name] = (tuple(layers.split(",")), by_layer, float(total), float(coupling))
    if not nets:
        raise SystemExit(f"kit_rc_check: {path}: no nets")
    return nets


def check_rc(args):
    installed = read_nets(args.installed)
    updated = read_nets(args.updated)
    failures = []
    if set(installed) != set(updated):
        failures.append(f"the two extractions hold different nets ({len(set(installed) ^ set(updated))} differ)")

    # Nets that lie on one layer, by layer (and by name prefix for the test block), and
    # nets with most of their wire on one layer, which are shown but not judged
    alone = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    mostly = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    mixed = [0, 0.0, 0.0]
    for name, (layers, lengths, total, coupling) in installed.items():
        if name not in updated:
            continue
        after = updated[name][2]
        group = name.split("_")[0] if args.groups else ""
        if len(layers) == 1 and layers[0] in TARGETS:
            entry = alone[(group, layers[0])]
        else:
            mixed[0] += 1
            mixed[1] += total
            mixed[2] += after
            wire = sum(lengths.values())
            layer = max(lengths, key=lengths.get)
            if wire <= 0 or lengths[layer] < args.mostly * wire or layer not in TARGETS:
                continue
            entry = mostly[(group, layer)]
        entry[0] += 1
        entry[1] += total
        entry[2] += after
        entry[3] += coupling

    layers = args.layers.split(",")
    required = set(args.require.split(",")) if args.require else set(layers)
    groups = args.groups.split(",") if args.groups else [""]
    print(args.title)
    print("nets whose wires lie on one layer only")
    header = (f"{'group':<8}{'layer':<7}{'nets':>7}{'installed fF':>14}{'updated fF':>14}{'coupling':>10}"
              f"{'ratio':>9}{'target':>8}  verdict")
    print(header)
    judged = 0
    for group in groups:
        for layer in layers:
            nets, before, after, coupling = alone.get((group, layer), [0, 0.0, 0.0, 0.0])
            if nets < args.min_nets or before <= 0:
                needed = layer in required
                print(f"{group:<8}{layer:<7}{nets:>7}{'':>14}{'':>14}{'':>10}{'':>9}{TARGETS[layer]:>8.2f}  "
                      f"{'FAIL' if needed else 'too few nets'}")
                if needed:
                    failures.append(f"{layer}{' ' + group if group else ''}: {nets} nets on this layer alone, "
                                    f"at least {args.min_nets} needed")
                continue
            ratio = after / before
            good = abs(ratio / TARGETS[layer] - 1) <= TOLERANCE
            judged += 1
            print(f"{group:<8}{layer:<7}{nets:>7}{before:>14.2f}{after:>14.2f}{100 * coupling / before:>9.1f}%"
                  f"{ratio:>9.4f}{TARGETS[layer]:>8.2f}  {'pass' if good else 'FAIL'}")
            if not good:
                failures.append(f"{layer}{' ' + group if group else ''}: ratio {ratio:.4f}, "
                                f"{TARGETS[layer]:.2f} within {100 * TOLERANCE:.0f}% needed")
    if not judged:
        failures.append("no layer has nets on it alone")
    if mostly:
        print(f"nets on several layers with at least {100 * args.mostly:.0f}% of their wire on one (not judged)")
        print(header[:-len("  verdict")])
        for group, layer in sorted(mostly):
            nets, before, after, coupling = mostly[(group, layer)]
            print(f"{group:<8}{layer:<7}{nets:>7}{before:>14.2f}{after:>14.2f}{100 * coupling / before:>9.1f}%"
                  f"{after / before:>9.4f}{TARGETS[layer]:>8.2f}")
    if mixed[0]:
        print(f"all nets on several layers (not judged): {mixed[0]}, ratio {mixed[2] / mixed[1]:.4f}")
    return failures


def read_cells(path):
    files = {}
    cells = defaultdict(set)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("file", "cell"):
                raise SystemExit(f"kit_rc_check: {path}:{number}: unparsed line: {line.strip()}")
            if fields[0] == "file":
                files[fields[1]] = int(fields[2])
            else:
                cells[fields[1]].add(fields[2])
    for name, count in files.items():
        if len(cells[name]) != count:
            raise SystemExit(f"kit_rc_check: {path}: {name} lists {len(cells[name])} cells of {count}")
    if not files:
        raise SystemExit(f"kit_rc_check: {path}: no Liberty files")
    return files, cells


def corner_of(name):
    match = re.search(r"_(SS|TT|FF)_", name)
    return match.group(1) if match else None


def check_liberty(args):
    installed_files, installed = read_cells(args.installed)
    updated_files, updated = read_cells(args.updated)
    with open(args.banned) as stream:
        banned = {line.strip() for line in stream if line.strip()}
    failures = []
    if not banned:
        failures.append("the banned list is empty")
    if set(installed_files) != set(updated_files):
        failures.append(f"the Liberty files differ: {' '.join(sorted(set(installed_files) ^ set(updated_files)))}")

    remaining = set()
    missing = set()
    extra = set()
    by_corner = {corner: [0, 0, 0] for corner in CORNERS}
    for name in sorted(set(installed_files) & set(updated_files)):
        remaining |= {(name, cell) for cell in updated[name] & banned}
        missing |= {(name, cell) for cell in installed[name] - banned - updated[name]}
        extra |= {(name, cell) for cell in updated[name] - installed[name]}
        corner = corner_of(name)
        if corner:
            by_corner[corner][0] += len(installed[name])
            by_corner[corner][1] += len(updated[name])
            by_corner[corner][2] += len(installed[name] & banned)

    print(f"{'corner':<8}{'installed':>10}{'updated':>10}{'banned':>8}")
    for corner in CORNERS:
        before, after, removed = by_corner[corner]
        print(f"{corner:<8}{before:>10}{after:>10}{removed:>8}")
        if removed != len(banned):
            failures.append(f"corner {corner}: {removed} of the {len(banned)} banned cells are in the installed Liberty")
        if before - removed != after:
            failures.append(f"corner {corner}: {after} cells left, {before - removed} expected")
    print(f"banned cells left in the updated Liberty: {len(remaining)}")
    print(f"other cells missing from the updated Liberty: {len(missing)}")
    print(f"cells added to the updated Liberty: {len(extra)}")
    for label, found in (("banned cell left", remaining), ("cell missing", missing), ("cell added", extra)):
        for name, cell in sorted(found)[:10]:
            failures.append(f"{label}: {cell} in {name}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    rc = commands.add_parser("rc", help="capacitance ratios by layer")
    rc.add_argument("--installed", required=True, help="nets extracted with the installed rules")
    rc.add_argument("--updated", required=True, help="the same nets extracted with the updated rules")
    rc.add_argument("--layers", required=True, help="layers to show, e.g. M1,M2,M3")
    rc.add_argument("--require", help="layers that must have nets on them alone (default: every layer shown)")
    rc.add_argument("--mostly", type=float, default=0.9, help="share of wire length for the table of mixed nets")
    rc.add_argument("--min-nets", type=int, default=1)
    rc.add_argument("--groups", help="prefixes of the net names that each need every layer, e.g. alone,stack")
    rc.add_argument("--title", default="capacitance by layer")
    liberty = commands.add_parser("liberty", help="cells of the updated Liberty")
    liberty.add_argument("--installed", required=True)
    liberty.add_argument("--updated", required=True)
    liberty.add_argument("--banned", required=True)
    args = parser.parse_args()

    failures = check_rc(args) if args.command == "rc" else check_liberty(args)
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
