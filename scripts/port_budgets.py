#!/usr/bin/env python3
"""Port budgets of a level by group and mode, from constraints that the timer wrote out."""

import argparse
import csv
import re
import sys
from collections import defaultdict

COLUMNS = ["mode", "group", "direction", "clock", "period_ps", "ports", "max_ps", "min_ps", "share_pct",
           "counted_from", "bound_ps", "names"]
DELAY_FLAGS = {"-min", "-max", "-add_delay", "-clock_fall", "-rise", "-fall",
               "-network_latency_included", "-source_latency_included"}
PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class BudgetError(Exception):
    pass


def commands(path):
    """The SDC's commands, with continued lines joined."""
    joined = []
    text = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                text += line[:-1] + " "
                continue
            text += line
            if text.strip() and not text.lstrip().startswith("#"):
                joined.append(text.strip())
            text = ""
    return joined


def read_sdc(path):
    """Clock periods, port delays, max_delay bounds from ports, and the design's ports."""
    periods = {}
    delays = defaultdict(lambda: defaultdict(dict))
    bounds = {}
    for command in commands(path):
        words = command.split()
        name = words[0]
        if name == "create_clock":
            clock = words[words.index("-name") + 1]
            periods[clock] = float(words[words.index("-period") + 1])
        elif name in ("set_input_delay", "set_output_delay"):
            direction = "input" if name == "set_input_delay" else "output"
            clock = CLOCK.search(command)
            ports = PORTS.search(command)
            if not clock or not ports:
                raise BudgetError(f"{path}: cannot read: {command[:120]}")
            rest = REFERENCE.sub(" ", PORTS.sub(" ", CLOCK.sub(" ", command))).split()[2:]
            unknown = [word for word in rest if word not in DELAY_FLAGS]
            if unknown:
                raise BudgetError(f"{path}: unknown words {unknown} in: {command[:120]}")
            if "-clock_fall" in rest or "-rise" in rest or "-fall" in rest:
                raise BudgetError(f"{path}: edge-specific delays are not tabled: {command[:120]}")
            value = float(words[1])
            sides = [side for side in ("max", "min") if f"-{side}" in rest] or ["max", "min"]
            counted_from = "mean arrival" if REFERENCE.search(command) else "clock edge"
            for port in ports.group(1).split():
                entry = delays[direction][port]
                if entry.get("clock", clock.group(1)) != clock.group(1):
                    raise BudgetError(f"{path}: {port} has delays on two clocks")
                entry["clock"] = clock.group(1)
                entry["counted_from"] = counted_from
                for side in sides:
                    entry[side] = value
        elif name == "set_max_delay" and "-from" in words:
            source = command[command.index("-from"):]
            source = source[:source.index("-to")] if "-to" in source else source
            value = float(words[-1])
            for group in PORTS.findall(source):
                for port in group.split():
                    bounds[port] = value
    if not periods:
        raise BudgetError(f"{path}: no create_clock")
    return periods, delays, bounds


def all_ports(pins_path):
    """Signal ports by direction, from the level's pin table."""
    ports = {"input": set(), "output": set()}
    with open(pins_path, newline="") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            if row["use"] in ("POWER", "GROUND"):
                continue
            direction = row["direction"].lower()
            if direction not in ports:
                raise BudgetError(f"{pins_path}: {row['pin']} is {row['direction']}")
            ports[direction].add(row["pin"])
    return ports


def port_groups(names):
    """Group of each port: the prefix up to its first underscore where two or more buses share
    it, and else the bus name itself."""
    bases = {BIT.sub(r"\1", name) for name in names}
    sharing = defaultdict(set)
    for base in bases:
        if "_" in base:
            sharing[base.split("_")[0] + "_"].add(base)
    group_of = {}
    for name in names:
        base = BIT.sub(r"\1", name)
        prefix = base.split("_")[0] + "_" if "_" in base else None
        group_of[name] = prefix if prefix and len(sharing[prefix]) > 1 else base
    return group_of


def compact(names):
    """Ports as buses with bit ranges, such as scan_in[43:1] scan_en."""
    bits = defaultdict(list)
    order = []
    for name in names:
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in bits:
            order.append(base)
        bits[base].append(bit)
    parts = []
    for base in sorted(order):
        indices = sorted(bit for bit in bits[base] if bit is not None)
        if not indices:
            parts.append(base)
            continue
        runs = []
        start = previous = indices[0]
        for bit in indices[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            runs.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if bit is not None:
                start = previous = bit
        parts.extend(reversed(runs))
    return " ".join(parts)


def number(value):
    return "" if value is None else f"{value:g}"


def budget_rows(modes, pins_path):
    ports = all_ports(pins_path)
    every = sorted(ports["input"] | ports["output"])
    if not every:
        raise BudgetError(f"{pins_path} lists no signal ports")
    group_of = port_groups(every)
    rows = []
    for mode, path in modes:
        periods, delays, bounds = read_sdc(path)
        for direction in ("input", "output"):
            table = defaultdict(list)
            for port in sorted(ports[direction]):
                entry = delays[direction].get(port, {})
                clock = entry.get("clock", "")
                key = (group_of[port], clock, entry.get("max"), entry.get("min"),
                       entry.get("counted_from", "none"), bounds.get(port))
                table[key].append(port)
            for (group, clock, maximum, minimum, counted_from, bound), names in sorted(
                    table.items(), key=lambda item: (item[0][0], item[0][1], str(item[0][2]))):
                period = periods.get(clock) if clock else None
                if clock and period is None:
                    raise BudgetError(f"{path}: clock {clock} has no period")
                share = f"{100 * maximum / period:.1f}" if period and maximum is not None else ""
                rows.append({
                    "mode": mode, "group": group, "direction": direction, "clock": clock,
                    "period_ps": number(period), "ports": str(len(names)), "max_ps": number(maximum),
                    "min_ps": number(minimum), "share_pct": share, "counted_from": counted_from,
                    "bound_ps": number(bound), "names": compact(names),
                })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="design name, for the header")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=PATH",
                        help="constraints of one mode as the timer wrote them")
    parser.add_argument("--pins", required=True, help="pin table of the level, which lists its ports")
    parser.add_argument("--csv", required=True, help="table to write")
    args = parser.parse_args()

    try:
        modes = []
        for item in args.sdc:
            mode, separator, path = item.partition("=")
            if not separator or not mode or not path:
                raise BudgetError(f"--sdc {item}: give MODE=PATH")
            modes.append((mode, path))
        rows = budget_rows(modes, args.pins)
        with open(args.csv, "w", newline="") as handle:
            sources = ", ".join(f"{mode} {path}" for mode, path in modes)
            handle.write(f"# {args.level} port budgets in ps, by scripts/port_budgets.py from {sources}\n")
            writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
    except (OSError, BudgetError, ValueError, IndexError) as error:
        print(f"port budgets: {error}")
        return 1
    print(f"port budgets: {len(rows)} rows for {args.level} in {', '.join(mode for mode, _ in modes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
