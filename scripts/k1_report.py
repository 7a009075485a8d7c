#!/usr/bin/env python3
"""Figures of the kit update's run on the frozen layouts: wire capacitance, failing
paths by class, the repair that the ECO would need, and power with the IR estimate."""

import argparse
import fnmatch
import gzip
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_split  # noqa: E402

CHECKS = (("setup", "ss"), ("hold", "ss"), ("hold", "ff"))
CLASSES = ("port", "sram", "band", "inside")
NUMBER = r"-?\d+\.\d+(?:e[-+]?\d+)?"
SLACK_ROW = re.compile(
    rf"^(?P<mode>func|shift)\s+(?P<corner>ss|ff)\s+(?P<setup_wns>{NUMBER})\s+(?P<setup_tns>{NUMBER})\s+"
    rf"(?:(?P<setup_n>\d+)\s+)?(?P<hold_wns>{NUMBER})\s+(?P<hold_tns>{NUMBER})(?:\s+(?P<hold_n>\d+))?$")
# A run may fail on slack, which is a result here; any other reason means it did not run.
SLACK_FAILURE = re.compile(r"^FAIL: (setup|hold) WNS ")
CLASS_ROW = re.compile(r"^(?:func|shift)\s+(?P<name>port|sram|band)\s+(?P<setup_ss>\S+)\s+(?P<hold_ss>\S+)\s+(?P<hold_ff>\S+)$")
LIMIT_ROW = re.compile(r"^pins over a slew, capacitance or fanout limit at (?P<corner>ss|ff): (?P<pins>\d+)$")


class Failure(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}") from error


# Wire capacitance
def spef_caps(path):
    """Total capacitance of every net of a SPEF, in pF, by net name."""
    names = {}
    caps = {}
    unit = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}") from error
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                factors = {"PF": 1.0, "FF": 1e-3}
                if scale.upper() not in factors:
                    raise Failure(f"{path}: unknown capacitance unit {scale}")
                unit = float(value) * factors[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = None
                fields = line.split()
                if len(fields) != 3:
                    raise Failure(f"{path}: unparsed net line {line.strip()!r}")
                name = names.get(fields[1], fields[1])
                if unit is None:
                    raise Failure(f"{path}: a net comes before *C_UNIT")
                caps[name] = caps.get(name, 0.0) + float(fields[2]) * unit
            elif section == "names" and line.startswith("*"):
                key, _, name = line.strip().partition(" ")
                names[key] = name
            elif section == "names" and line.strip():
                section = None
    if not caps:
        raise Failure(f"{path}: no nets")
    return caps


def command_caps(args):
    failures = []
    frozen = spef_caps(args.frozen)
    installed = spef_caps(args.installed)
    updated = spef_caps(args.updated)
    totals = [sum(caps.values()) for caps in (frozen, installed, updated)]
    print(f"{args.level}: nets frozen {len(frozen)}, installed {len(installed)}, updated {len(updated)}")
    print(f"{'SPEF':34} {'nets':>7} {'total pF':>11} {'ratio':>7}")
    for label, caps, total in zip(("frozen (final stage)", "installed rules, again", "updated rules"),
                                  (frozen, installed, updated), totals):
        print(f"{label:34} {len(caps):7d} {total:11.4f} {total / totals[0]:7.4f}")

    # The extraction with the installed rules must give the frozen SPEF again, net by net.
    if set(frozen) != set(installed):
        failures.append(f"{len(set(frozen) ^ set(installed))} nets are in only one of the frozen and installed SPEFs")
    moved = [name for name in set(frozen) & set(installed)
             if abs(frozen[name] - installed[name]) > max(args.net_tolerance * frozen[name], 1e-6)]
    print(f"nets whose capacitance differs from the frozen SPEF by over {100 * args.net_tolerance:g}%: {len(moved)}")
    if moved:
        failures.append(f"{len(moved)} nets differ from the frozen SPEF, first {sorted(moved)[0]}")
    if abs(totals[1] / totals[0] - 1) > args.net_tolerance:
        failures.append(f"installed total {totals[1]:.4f} pF against frozen {totals[0]:.4f} pF")

    # The update raises every layer by 6 to 10%, so the total must move by that much.
    ratio = totals[2] / totals[1]
    low, high = args.ratio_range
    if not low <= ratio <= high:
        failures.append(f"updated against installed total {ratio:.4f}, outside {low} to {high}")
    return failures


# Failing paths
def read_summary(path):
    """Slack rows of a flat timing or path run: {(mode, corner): {field: value}}."""
    rows = {}
    lines = read_text(path).splitlines()
    for line in lines:
        match = SLACK_ROW.match(line.strip())
        if match:
            rows[(match["mode"], match["corner"])] = {
                key: float(value) for key, value in match.groupdict().items()
                if value is not None and key not in ("mode", "corner")}
        elif match := CLASS_ROW.match(line.strip()):
            rows[("class", match["name"])] = {key: match[key] for key in ("setup_ss", "hold_ss", "hold_ff")}
        elif match := LIMIT_ROW.match(line):
            rows.setdefault(("limits", match["corner"]), {})["pins"] = float(match["pins"])
        elif line.startswith("FAIL: ") and not SLACK_FAILURE.match(line):
            raise Failure(f"{path}: {line}")
    if not lines or lines[-1].strip() not in ("PASS", "FAIL"):
        raise Failure(f"{path}: the run did not finish")
    if {key[1] for key in rows if key[0] in ("func", "shift")} != {"ss", "ff"}:
        raise Failure(f"{path}: slack rows for SS and FF expected, found {sorted(rows)}")
    return rows


def unit_of(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"^u_part[0-3]/", "", name)
    return name.split(".", 1)[0] if "." in name else "glue"


def classify(row):
    if "port" in (row["start_cell"], row["end_cell"]):
        return "port"
    if any(cell.startswith("fakeram7_") for cell in (row["start_cell"], row["end_cell"])):
        return "sram"
    if "shs_part" in (row["start_cell"], row["end_cell"]) or row["start_block"] != row["end_block"]:
        return "band"
    return "inside"


def read_paths(path):
    lines = read_text(path).splitlines()
    header = lines[0].split("\t") if lines else []
    expected = ["check", "corner", "rank", "slack", "start", "start_cell", "start_block",
                "end", "end_cell", "end_block"]
    if header != expected:
        raise Failure(f"{path}: unexpected header {header}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(expected):
            raise Failure(f"{path}:{number}: unparsed line {line!r}")
        row = dict(zip(expected, fields))
        row["rank"] = int(row["rank"])
        row["slack"] = float(row["slack"])
        row["class"] = classify(row)
        row["unit"] = unit_of(row["end"])
        rows.append(row)
    return rows


def command_timing(args):
    print(f"{'run':22} {'mode':5} {'setup SS':>16} {'hold SS':>16} {'hold FF':>16} {'limits SS/FF':>13}")
    for run in args.runs:
        label, _, folder = run.partition("=")
        for mode in ("func", "shift"):
            rows = read_summary(Path(folder) / mode / "summary.txt")
            cells = []
            for check, corner in CHECKS:
                row = rows[(mode, corner)]
                count = row.get(f"{check}_n")
                cells.append(f"{row[f'{check}_wns']:.1f}/{row[f'{check}_tns']:.1f}"
                             + (f"/{int(count)}" if count is not None else ""))
            limits = "/".join(str(int(rows[("limits", corner)]["pins"])) for corner in ("ss", "ff")
                              if ("limits", corner) in rows)
            print(f"{label:22} {mode:5} " + " ".join(f"{cell:>16}" for cell in cells) + f" {limits:>13}")
    print("each cell: WNS/TNS in ps, and the failing endpoints where the run counts them; limits: pins over a\n"
          "slew, capacitance or fanout limit, where the run counts them")
    return []


def command_paths(args):
    failures = []
    for run in args.runs:
        label, _, folder = run.partition("=")
        for mode in ("func", "shift"):
            base = Path(folder) / mode
            summary = read_summary(base / "summary.txt")
            rows = read_paths(base / "paths.tsv")
            print(f"\n== {label}, {mode}")
            print(f"{'check':6} {'corner':6} {'failing':>8} " + " ".join(f"{name:>6}" for name in CLASSES)
                  + "  units")
            for check, corner in CHECKS:
                failing = [row for row in rows if row["check"] == check and row["corner"] == corner
                           and row["rank"] == 0 and row["slack"] < 0]
                counts = {name: sum(row["class"] == name for row in failing) for name in CLASSES}
                units = {}
                for row in failing:
                    if row["class"] == "inside":
                        units[row["unit"]] = units.get(row["unit"], 0) + 1
                listed = ", ".join(f"{unit} {count}" for unit, count in
                                   sorted(units.items(), key=lambda item: -item[1])[:4])
                print(f"{check:6} {corner:6} {len(failing):8d} "
                      + " ".join(f"{counts[name]:6d}" for name in CLASSES) + f"  {listed}")
                counted = summary[(mode, corner)].get(f"{check}_n")
                if counted is None or int(counted) != len(failing):
                    failures.append(f"{label} {mode} {check} {corner}: summary counts {counted}, "
                                    f"table lists {len(failing)}")
            classes = [key[1] for key in summary if key[0] == "class"]
            if classes:
                print(f"worst slack by class: {'class':6} {'setup SS':>9} {'hold SS':>9} {'hold FF':>9}")
                for name in classes:
                    figures = summary[("class", name)]
                    print(f"                      {name:6} {figures['setup_ss']:>9} {figures['hold_ss']:>9} "
                          f"{figures['hold_ff']:>9}")
            for check, corner in CHECKS:
                worst = [row for row in rows if row["check"] == check and row["corner"] == corner
                         and row["rank"] > 0]
                print(f"-- worst {len(worst)} {check} paths at {corner.upper()}")
                for row in sorted(worst, key=lambda row: row["rank"]):
                    print(f"  {row['slack']:8.1f}  {row['class']:5} {row['start']} -> {row['end']}")
    return failures


# Instances and repair
def def_instances(path, fill_patterns, tap_patterns, banned):
    text = read_text(path)
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no COMPONENTS section")
    counts = {"logic": 0, "macro": 0, "fill": 0, "tap": 0, "unplaced": 0, "banned": 0}
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", match.group(2), re.S | re.M)
    if len(entries) != int(match.group(1)):
        raise Failure(f"{path}: COMPONENTS gives {match.group(1)}, {len(entries)} entries read")
    for _, master, rest in entries:
        if not re.search(r"\+\s+(PLACED|FIXED|COVER)", rest):
            counts["unplaced"] += 1
            continue
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in fill_patterns):
            counts["fill"] += 1
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in tap_patterns):
            counts["tap"] += 1
        elif master.startswith("fakeram7_") or master == "shs_part":
            counts["macro"] += 1
        else:
            counts["logic"] += 1
        if master in banned:
            counts["banned"] += 1
    return counts


def read_repair(path):
    figures = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].lstrip("-").isdigit():
            figures[fields[0]] = int(fields[1])
    for key in ("added", "resized", "removed", "logic_before"):
        if key not in figures:
            raise Failure(f"{path}: no {key} line")
    return figures


def command_repair(args):
    failures = []
    banned = {line.strip() for line in read_text(args.banned).splitlines() if line.strip()}
    if not banned:
        raise Failure(f"{args.banned}: no banned cell")
    print(f"{'level':9} {'run':10} {'cells':>7} {'macros':>6} {'fill':>6} {'taps':>5} {'swaps':>5} {'added':>6} "
          f"{'resized':>7} {'removed':>7} {'share':>7} {'of 4%':>6} {'of 8%':>6}")
    shares = {}
    for spec in args.levels:
        level, def_path, *repairs = spec.split(",")
        counts = def_instances(def_path, args.fill, args.tap, banned)
        if counts["unplaced"]:
            failures.append(f"{level}: {counts['unplaced']} unplaced instances in {def_path}")
        instances = counts["logic"]
        for repair in repairs:
            label, _, path = repair.partition("=")
            figures = read_repair(path)
            changed = counts["banned"] + figures["added"] + figures["resized"]
            share = 100.0 * changed / instances
            shares[(level, label)] = share
            print(f"{level:9} {label:10} {instances:7d} {counts['macro']:6d} {counts['fill']:6d} {counts['tap']:5d} "
                  f"{counts['banned']:5d} {figures['added']:6d} {figures['resized']:7d} {figures['removed']:7d} "
                  f"{share:6.2f}% {share / 4.0:5.2f}x {share / 8.0:5.2f}x")
    decision = shares.get(("shs_top", args.decide))
    if decision is None:
        failures.append(f"no repair of shs_top labelled {args.decide}")
    else:
        verdict = "freeze the top as it stands" if decision <= 4.0 else "re-close the top"
        print(f"decision: {verdict} (swaps, added and resized {decision:.2f}% of the frozen top's cells, limit 4%)")
    print("cells: placed instances of the frozen DEF without macros, fill and taps; share: swaps, added and\n"
          "resized against them; of 4%, of 8%: the share as a multiple of each limit")
    return failures


# Power and IR
def read_power(path):
    groups = {}
    macros = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields[:1] == ["group"] and len(fields) == 6:
            groups[fields[1]] = [float(value) for value in fields[2:]]
        elif fields[:1] == ["macro"] and len(fields) == 3:
            macros[fields[1]] = int(fields[2])
    for group in ("total", "macro"):
        if group not in groups:
            raise Failure(f"{path}: no {group} group")
    return groups, macros


def command_power(args):
    failures = []
    print(f"{'level':9} {'run':10} {'cells mW':>9} {'switching':>9} {'SRAM mW':>8} {'total mW':>9}")
    ratios = {}
    bounds = {}
    for spec in args.levels:
        level, limits, installed, updated = spec.split(",")
        macro_mw = tomllib.loads(read_text(limits)).get("power", {}).get("macro_mw", {})
        totals = []
        cell_totals = []
        for label, path in (("installed", installed), ("updated", updated)):
            groups, macros = read_power(path)
            sram = 0.0
            for master, count in macros.items():
                if master not in macro_mw:
                    failures.append(f"{level}: no power estimate for {master} in {limits}")
                    continue
                sram += count * macro_mw[master]
            cells = 1e3 * (groups["total"][3] - groups["macro"][3])
            switching = 1e3 * (groups["total"][1] - groups["macro"][1])
            totals.append(cells + sram)
            cell_totals.append(cells)
            print(f"{level:9} {label:10} {cells:9.2f} {switching:9.2f} {sram:8.1f} {cells + sram:9.2f}")
        ratios[level] = totals[1] / totals[0]
        bounds[level] = cell_totals[1] / cell_totals[0]
        print(f"{level:9} ratio updated/installed {ratios[level]:.4f}, cells alone {bounds[level]:.4f}")

    part = ir_split.rail_drops(args.part_report, "shs_part", failures)
    top = ir_split.rail_drops(args.top_report, "shs_top", failures)
    for scale, factors in (("total power", ratios), ("cells alone, the SRAMs' share scaled too", bounds)):
        print(f"\nIR drop scaled by the ratio of {scale}")
        print(f"{'rail':5} {'part %':>7} {'scaled':>7} {'top %':>7} {'scaled':>7} {'sum':>7}  shares 1 / 2 / 3")
        for rail in sorted(set(part) & set(top)):
            part_scaled = part[rail] * factors.get("shs_part", float("nan"))
            top_scaled = top[rail] * factors.get("shs_top", float("nan"))
            total = part_scaled + top_scaled
            within = part_scaled <= 1.0 and top_scaled <= 2.0 and total <= 3.0
            print(f"{rail:5} {part[rail]:7.3f} {part_scaled:7.3f} {top[rail]:7.3f} {top_scaled:7.3f} {total:7.3f}  "
                  f"{'within' if within else 'OVER'}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    caps = commands.add_parser("caps", help="total wire capacitance of a level, frozen against re-extracted")
    caps.add_argument("--level", required=True)
    caps.add_argument("--frozen", required=True)
    caps.add_argument("--installed", required=True)
    caps.add_argument("--updated", required=True)
    caps.add_argument("--net-tolerance", type=float, default=1e-3)
    caps.add_argument("--ratio-range", type=float, nargs=2, default=(1.055, 1.105))

    timing = commands.add_parser("timing", help="slack table of flat timing and path runs")
    timing.add_argument("runs", nargs="+", help="LABEL=FOLDER, with func/ and shift/ below")

    paths = commands.add_parser("paths", help="failing endpoints by class and the worst ten paths")
    paths.add_argument("runs", nargs="+", help="LABEL=FOLDER, with func/ and shift/ below")

    repair = commands.add_parser("repair", help="repair counts against the frozen instance count")
    repair.add_argument("--banned", required=True)
    repair.add_argument("--fill", action="append", required=True, help="pattern of fill cells, repeated")
    repair.add_argument("--tap", action="append", required=True, help="pattern of tap cells, repeated")
    repair.add_argument("--decide", default="updated", help="the top's run that decides")
    repair.add_argument("levels", nargs="+", help="LEVEL,DEF,LABEL=REPAIR_TXT[,...]")

    power = commands.add_parser("power", help="power ratio and the IR estimate")
    power.add_argument("--part-report", required=True)
    power.add_argument("--top-report", required=True)
    power.add_argument("levels", nargs="+", help="LEVEL,LIMITS_TOML,INSTALLED_TXT,UPDATED_TXT")

    args = parser.parse_args()
    try:
        failures = {"caps": command_caps, "timing": command_timing, "paths": command_paths, "repair": command_repair,
                    "power": command_power}[args.command](args)
    except Failure as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
