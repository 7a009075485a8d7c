#!/usr/bin/env python3
"""Spare cells of a stage's DEF against the list that placement wrote."""

import argparse
import csv
import fnmatch
import re
import sys

TIE_KINDS = ("tielo", "tiehi")


def def_statements(path, section):
    """Statements ('- NAME ... ;') of one DEF section, joined onto one line each."""
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            statement.extend(words)
            if words[-1] == ";":
                yield statement
                statement = []


def unescape(name):
    return name.replace("\\", "")


def banned_patterns(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"set\s+kit_banned_cells\s*\{([^}]*)\}", text)
    if not match:
        raise ValueError(f"{path} sets no kit_banned_cells")
    return match.group(1).split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spares.csv written when the spares were placed")
    parser.add_argument("--banned", required=True, help="the kit update's dont_use.tcl")
    parser.add_argument("--stage", default="")
    args = parser.parse_args()

    with open(args.spares) as handle:
        spares = {row["instance"]: row for row in csv.DictReader(handle)}
    if not spares:
        sys.exit(f"spare_check: {args.spares} lists no spare")
    banned = banned_patterns(args.banned)

    placed = {}
    for words in def_statements(args.def_path, "COMPONENTS"):
        name = unescape(words[1])
        if name.startswith("spare_"):
            placed[name] = words[2]

    connected = {}
    for words in def_statements(args.def_path, "NETS"):
        net = unescape(words[1])
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        for inst, pin in pins:
            inst = unescape(inst)
            if inst.startswith("spare_"):
                connected[(inst, pin)] = net

    faults = []
    for name, row in spares.items():
        if name not in placed:
            faults.append(f"{name}: missing")
            continue
        if placed[name] != row["master"]:
            faults.append(f"{name}: master {placed[name]}, listed as {row['master']}")
        if any(fnmatch.fnmatchcase(placed[name], pattern) for pattern in banned):
            faults.append(f"{name}: {placed[name]} is banned by the kit update")
    for name in sorted(set(placed) - set(spares)):
        faults.append(f"{name}: not in the spare list")

    # Ties drive their own nets, and every gate input sits on the cluster's tie net
    for (inst, pin), net in sorted(connected.items()):
        row = spares.get(inst)
        if row is None:
            continue
        cluster = row["cluster"]
        if row["kind"] in TIE_KINDS:
            expected = f"spare_{cluster}_{'lo' if row['kind'] == 'tielo' else 'hi'}"
            if net != expected:
                faults.append(f"{inst}/{pin}: on {net}, not {expected}")
        elif pin == "CLK":
            continue
        elif net not in (f"spare_{cluster}_lo", f"spare_{cluster}_hi"):
            faults.append(f"{inst}/{pin}: on {net}, not on a tie net of {cluster}")
    for name, row in spares.items():
        if row["kind"] == "dff" and (name, "CLK") not in connected:
            faults.append(f"{name}/CLK: unconnected")

    clusters = {row["cluster"] for row in spares.values()}
    label = f"{args.stage}: " if args.stage else ""
    if faults:
        for fault in faults[:40]:
            print(f"FAIL {fault}")
        if len(faults) > 40:
            print(f"FAIL ... {len(faults) - 40} more")
        print(f"spare_check: {label}{len(faults)} faults in {len(spares)} spares")
        sys.exit(1)
    print(f"spare_check: {label}{len(spares)} spares in {len(clusters)} clusters kept with their masters, "
          f"none banned, inputs on their tie nets")


if __name__ == "__main__":
    main()
