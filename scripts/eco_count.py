#!/usr/bin/env python3
"""Instances that an ECO added, removed and resized, counted by name between the frozen and the ECO netlist."""

import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri", "wand", "wor"}
MODULE = re.compile(r"^[ \t]*module\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)^[ \t]*endmodule\b", re.M | re.S)
PIECE = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[^\\;/]+|/|;", re.S)
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\((.*)\)\s*$", re.S)
MASTER = re.compile(r"^(?P<base>.+?)(?P<vt>_ASAP7_75t_(?:R|L|SL|SRAM))?$")
DRIVE = re.compile(r"^(?P<family>.+?)(?P<drive>xp?\d\w*)?$")


class NetlistError(Exception):
    pass


def statements(body):
    """Statements of a module body, split at semicolons outside escaped names and comments."""
    text = []
    for piece in PIECE.finditer(body):
        token = piece.group(0)
        if token.startswith("//") or token.startswith("/*"):
            text.append(" ")
        elif token == ";":
            yield "".join(text).strip()
            text = []
        else:
            text.append(token)
    if "".join(text).strip():
        raise NetlistError(f"text after the last statement: {''.join(text).strip()[:80]!r}")


def read_modules(path):
    """Leaf and module instances of every module in a netlist, as {module: [(master, name)]}."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        body = statements(match.group(2))
        next(body, None)
        instances = []
        for statement in body:
            first = statement.split(None, 1)[0] if statement else ""
            if first in KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{path}: unparsed statement in module {name}: {statement[:100]!r}")
            instances.append((instance.group(1), instance.group(2).lstrip("\\")))
        modules[name] = instances
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def leaf_instances(path, top):
    """Leaf instances of module TOP, flattened, as {path: master}."""
    modules = read_modules(path)
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    leaves = {}

    def walk(module, prefix, stack):
        for master, name in modules[module]:
            if master in modules:
                if master in stack:
                    raise NetlistError(f"{path}: module {master} instantiates itself")
                walk(master, prefix + name + "/", stack + [master])
            else:
                full = prefix + name
                if full in leaves:
                    raise NetlistError(f"{path}: instance {full} appears twice")
                leaves[full] = master

    walk(top, "", [top])
    return leaves


def split_master(master):
    """(family, drive, vt) of a kit cell name, e.g. BUFx12f_ASAP7_75t_L is (BUF, x12f, L)."""
    match = MASTER.match(master)
    vt = match.group("vt")
    drive = DRIVE.match(match.group("base"))
    return drive.group("family"), drive.group("drive") or "", vt[len("_ASAP7_75t_"):] if vt else ""


def change_kind(before, after):
    family_before, drive_before, vt_before = split_master(before)
    family_after, drive_after, vt_after = split_master(after)
    if family_before != family_after:
        return "other"
    if drive_before != drive_after:
        return "drive"
    return "vt" if vt_before != vt_after else "other"


def share(count, total):
    return 100.0 * count / total


def listed(names, limit=8):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--eco", required=True, help="netlist of the ECO layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-changed-pct", type=float, default=8.0,
                        help="added plus resized instances must stay under this share of the frozen count")
    parser.add_argument("--macros", default=r"fakeram7_|shs_part$", help="masters that are macros, a regular expression")
    parser.add_argument("--registers", default=r"DFF|SDF|DHL|DLL|ICG", help="masters that are registers, a regular expression")
    parser.add_argument("--banned", help="file of banned masters, one a line; the ECO must place none")
    args = parser.parse_args()

    try:
        frozen = leaf_instances(args.frozen, args.top)
        eco = leaf_instances(args.eco, args.top)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1
    if not frozen:
        print(f"FAIL: no instances in module {args.top} of {args.frozen}")
        return 1

    macro = re.compile(args.macros)
    register = re.compile(args.registers)
    failures = []
    total = len(frozen)

    # Instances by name
    added = sorted(set(eco) - set(frozen))
    removed = sorted(set(frozen) - set(eco))
    kinds = Counter()
    other = []
    for name in set(frozen) & set(eco):
        if frozen[name] != eco[name] and not macro.match(frozen[name]) and not macro.match(eco[name]):
            kind = change_kind(frozen[name], eco[name])
            kinds[kind] += 1
            if kind == "other":
                other.append(f"{name} ({frozen[name]} to {eco[name]})")
    resized = sum(kinds.values())
    changed = len(added) + resized

    frozen_macros = {name: master for name, master in frozen.items() if macro.match(master)}
    print(f"eco_count: {args.top}, frozen {args.frozen}, ECO {args.eco}")
    print(f"frozen instances {total} (standard cells {total - len(frozen_macros)}, macros {len(frozen_macros)}; "
          f"the netlist holds no fill or taps)")
    print(f"ECO instances {len(eco)}")
    rows = [("added", len(added)), ("removed", len(removed)), ("resized", resized),
            ("  Vt swaps", kinds["vt"]), ("  drive changes", kinds["drive"]), ("  other masters", kinds["other"]),
            ("added plus resized", changed)]
    for label, count in rows:
        print(f"{label:20} {count:7d} {share(count, total):7.2f}%")
    if other:
        print(f"other master changes: {listed(other)}")
    added_masters = Counter(eco[name] for name in added)
    if added_masters:
        print("added by master: " + ", ".join(f"{master} {count}" for master, count in added_masters.most_common(6)))
    if share(changed, total) >= args.max_changed_pct:
        failures.append(f"added plus resized {changed} is {share(changed, total):.2f}% of {total}, "
                        f"not under {args.max_changed_pct:g}%")

    # Registers keep their names
    frozen_registers = {name for name, master in frozen.items() if register.match(master)}
    eco_registers = {name for name, master in eco.items() if register.match(master)}
    lost = frozen_registers - eco_registers
    new = eco_registers - frozen_registers
    print(f"registers {len(frozen_registers)} frozen, {len(eco_registers)} ECO, "
          f"{len(lost)} gone or renamed, {len(new)} new or renamed")
    if lost:
        failures.append(f"frozen registers gone or renamed ({len(lost)}): {listed(lost)}")
    if new:
        failures.append(f"registers new or renamed ({len(new)}): {listed(new)}")

    # Macros stay as they were
    eco_macros = {name: master for name, master in eco.items() if macro.match(master)}
    macro_faults = [f"{name} {frozen_macros.get(name, 'absent')} to {eco_macros.get(name, 'absent')}"
                    for name in sorted(set(frozen_macros) | set(eco_macros))
                    if frozen_macros.get(name) != eco_macros.get(name)]
    print(f"macros {len(frozen_macros)} frozen, {len(eco_macros)} ECO, {len(macro_faults)} changed")
    if macro_faults:
        failures.append(f"macros changed: {listed(macro_faults)}")

    # Banned masters of the kit update
    if args.banned:
        try:
            with open(args.banned) as handle:
                banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        except OSError as error:
            banned = None
            failures.append(f"cannot read the banned list: {error}")
        if banned is not None:
            placed = Counter(master for master in eco.values() if master in banned)
            print(f"banned masters {len(banned)} listed, {sum(placed.values())} ECO instances of them")
            if not banned:
                failures.append(f"{args.banned} lists no cell")
            if placed:
                failures.append("ECO places banned cells: "
                                + ", ".join(f"{master} {count}" for master, count in sorted(placed.items())))

    for reason in failures:
        print(f"FAIL: {reason}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
