#!/usr/bin/env python3
"""Die area, rows, blockages, regions, macros and pins of an ECO DEF against the frozen DEF."""

import argparse
import re
import sys
from collections import Counter

SKIPPED = {"NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "STYLES",
           "SCANCHAINS"}
KEPT = {"COMPONENTS", "PINS", "BLOCKAGES", "REGIONS"}


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.design = None
        self.die = None
        self.rows = {}
        self.sections = {name: [] for name in KEPT}
        self.declared = {}


def read_def(path):
    """The parts of a DEF that an ECO must leave alone, as lists of statement words."""
    layout = Layout(path)
    section = None
    words = []
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section in SKIPPED:
                if stripped.startswith("END ") and stripped.split()[1] == section:
                    section = None
                continue
            if section is None:
                first = stripped.split(None, 1)[0]
                if first in SKIPPED or first in KEPT:
                    parts = stripped.rstrip(";").split()
                    section = first
                    if first in KEPT:
                        layout.declared[first] = int(parts[1]) if len(parts) > 1 and parts[1].isdigit() else None
                    continue
                if first == "END":
                    if stripped.split()[1:] == ["DESIGN"]:
                        break
                    raise DefError(f"{path}:{number}: END outside a section: {stripped[:60]}")
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                if words:
                    raise DefError(f"{path}:{number}: statement without its semicolon in {section}")
                section = None
                continue

            words.extend(stripped.split())
            if words[-1] != ";":
                if words[-1].endswith(";"):
                    words[-1] = words[-1][:-1]
                    words.append(";")
                else:
                    continue
            statement, words = words[:-1], []
            if section is None:
                header(layout, statement, path, number)
            else:
                layout.sections[section].append(statement)
    if section is not None or words:
        raise DefError(f"{path}: ends inside {section or 'a statement'}")
    if layout.units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if layout.die is None:
        raise DefError(f"{path}: no DIEAREA")
    for name in KEPT:
        declared = layout.declared.get(name)
        if declared is not None and declared != len(layout.sections[name]):
            raise DefError(f"{path}: {name} declares {declared} entries and holds {len(layout.sections[name])}")
    return layout


def header(layout, statement, path, number):
    keyword = statement[0]
    if keyword == "UNITS":
        if statement[1:3] != ["DISTANCE", "MICRONS"] or len(statement) != 4:
            raise DefError(f"{path}:{number}: unparsed UNITS line")
        layout.units = int(statement[3])
    elif keyword == "DESIGN":
        layout.design = statement[1]
    elif keyword == "DIEAREA":
        layout.die = tuple(statement[1:])
    elif keyword == "ROW":
        if len(statement) < 6:
            raise DefError(f"{path}:{number}: unparsed ROW line")
        layout.rows[statement[1]] = tuple(statement[2:])


def macros(layout, pattern):
    """Macro instances: name, then master and every placement attribute."""
    found = {}
    for statement in layout.sections["COMPONENTS"]:
        if len(statement) < 3 or statement[0] != "-":
            raise DefError(f"{layout.path}: unparsed component: {' '.join(statement[:8])}")
        name, master = statement[1], statement[2]
        if not pattern.match(master):
            continue
        attributes = []
        index = 3
        while index < len(statement):
            if statement[index] != "+":
                raise DefError(f"{layout.path}: unparsed component {name}: {' '.join(statement[:12])}")
            stop = index + 1
            while stop < len(statement) and statement[stop] != "+":
                stop += 1
            if statement[index + 1] != "SOURCE":
                attributes.append(" ".join(statement[index + 1:stop]))
            index = stop
        found[name] = (master, *attributes)
    return found


def pins(layout):
    """Pins by name, with net, direction, use, and each port's layers, shapes and placement."""
    found = {}
    for statement in layout.sections["PINS"]:
        if len(statement) < 2 or statement[0] != "-":
            raise DefError(f"{layout.path}: unparsed pin: {' '.join(statement[:8])}")
        name = statement[1]
        if name in found:
            raise DefError(f"{layout.path}: pin {name} appears twice")
        found[name] = tuple(statement[2:])
    return found


def describe(words):
    text = " ".join(words)
    return text if len(text) < 160 else text[:157] + "..."


def difference(before, after):
    """The words around the first place where two entries differ."""
    index = next((index for index, (one, other) in enumerate(zip(before, after)) if one != other),
                 min(len(before), len(after)))
    start = max(0, index - 4)
    lead = "... " if start else ""
    return f"frozen {lead}{describe(before[start:index + 6])}; ECO {lead}{describe(after[start:index + 6])}"


def compare(label, frozen, eco, failures, limit=6):
    """Entries by name; a difference in any field, or an entry on one side only, fails."""
    moved = sorted(name for name in set(frozen) & set(eco) if frozen[name] != eco[name])
    gone = sorted(set(frozen) - set(eco))
    new = sorted(set(eco) - set(frozen))
    print(f"{label}: {len(frozen)} frozen, {len(eco)} ECO, {len(moved)} differ, {len(gone)} missing, {len(new)} new")
    for name in moved[:limit]:
        failures.append(f"{label} {name} differs: {difference(frozen[name], eco[name])}")
    for name in gone[:limit]:
        failures.append(f"{label} {name} is missing from the ECO")
    for name in new[:limit]:
        failures.append(f"{label} {name} is new in the ECO")
    extra = len(moved) + len(gone) + len(new) - min(len(moved), limit) - min(len(gone), limit) - min(len(new), limit)
    if extra:
        failures.append(f"{label}: {extra} more differences not listed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--macros", default=r"fakeram7_|shs_part$", help="masters that are macros, a regular expression")
    args = parser.parse_args()

    try:
        frozen = read_def(args.frozen)
        eco = read_def(args.eco)
        pattern = re.compile(args.macros)
        frozen_macros, eco_macros = macros(frozen, pattern), macros(eco, pattern)
        frozen_pins, eco_pins = pins(frozen), pins(eco)
    except DefError as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    print(f"eco_unmoved: frozen {args.frozen}, ECO {args.eco}")
    if frozen.design != eco.design:
        failures.append(f"design {frozen.design} became {eco.design}")
    print(f"units: {frozen.units} per micron in the frozen DEF, {eco.units} in the ECO")
    if frozen.units != eco.units:
        failures.append("the DEFs use different units, so no coordinate compares")

    die_frozen, die_eco = frozen.die, eco.die
    points = sum(1 for word in die_frozen if word == "(")
    print(f"die area: {points} points, {'same' if die_frozen == die_eco else 'different'}")
    if die_frozen != die_eco:
        failures.append(f"die area differs: {difference(die_frozen, die_eco)}")

    # Rows give the core outline
    compare("row", frozen.rows, eco.rows, failures)
    if not frozen.rows:
        failures.append("the frozen DEF has no rows")

    # Blockages and regions, as lists, since they have no names of their own
    for section, label in (("BLOCKAGES", "blockage"), ("REGIONS", "region")):
        before = Counter(tuple(words) for words in frozen.sections[section])
        after = Counter(tuple(words) for words in eco.sections[section])
        print(f"{label}s: {sum(before.values())} frozen, {sum(after.values())} ECO, "
              f"{sum((before - after).values())} missing, {sum((after - before).values())} new")
        for words in list((before - after).elements())[:4]:
            failures.append(f"{label} missing from the ECO: {describe(words)}")
        for words in list((after - before).elements())[:4]:
            failures.append(f"{label} new in the ECO: {describe(words)}")

    by_master = Counter(entry[0] for entry in frozen_macros.values())
    print("macro masters: " + (", ".join(f"{master} {count}" for master, count in sorted(by_master.items())) or "none"))
    compare("macro", frozen_macros, eco_macros, failures)
    if not frozen_macros:
        failures.append(f"no macro matches '{args.macros}' in the frozen DEF")

    supply = sum(1 for words in frozen_pins.values() if "SPECIAL" in words)
    print(f"pin kinds: {len(frozen_pins) - supply} signal and {supply} supply pins in the frozen DEF")
    compare("pin", frozen_pins, eco_pins, failures)
    if not frozen_pins:
        failures.append("the frozen DEF has no pins")

    for reason in failures:
        print(f"FAIL: {reason}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
