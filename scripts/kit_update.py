#!/usr/bin/env python3
"""Late kit update: a copy of the installed ASAP7 platform with the banned cells taken out and wire capacitance raised."""

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import sys
import time
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor

SLVT_SUFFIX = "_ASAP7_75t_SL"
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG")
CLASSES = ("flop", "latch", "clock gate", "xp33")
CORNERS = ("SS", "TT", "FF")

# Capacitance factors by routing layer
CAP_FACTORS = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.10, "M5": 1.06, "M6": 1.06, "M7": 1.06}

# The generic set_wire_rc values stand for wire of unknown layer before global routing.
# They take the larger factor, so that early estimates never come out lighter than the
# per-layer values that replace them.
GENERIC_FACTOR = 1.10

RULES_FILE = "rcx_patterns.rules"
SET_RC_FILE = "setRC.tcl"
CONFIG_FILE = "config.mk"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"


class KitError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(
    r'"(?:\\.|[^"\\])*"|/\*.*?\*/|[{}]'
    r"|\b(?:cell|ff|ff_bank|latch|latch_bank|statetable|clock_gating_integrated_cell)\b",
    re.S)
CELL_HEADER = re.compile(r'\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
GROUP_OPEN = re.compile(r"\s*\(")
ATTRIBUTE = re.compile(r"\s*:")
CELL_LINE = re.compile(r"^\s*cell\s*\(", re.M)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="latin-1", newline="") as stream:
        return stream.read()


def write_text(path, text):
    data = text.encode("latin-1")
    if path.endswith(".gz"):
        # No name or time in the header, so that the same input gives the same file
        with open(path, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw,
                                                    compresslevel=6, mtime=0) as stream:
            stream.write(data)
    else:
        with open(path, "wb") as stream:
            stream.write(data)


def parse_liberty(text, path):
    """Cells of a Liberty library: name, span in the text and the state groups it holds."""
    cells = []
    depth = 0
    current = None
    for token in LIBERTY_TOKEN.finditer(text):
        word = token.group()
        if word[0] in '"/':
            continue
        if word == "{":
            depth += 1
            continue
        if word == "}":
            depth -= 1
            if depth < 0:
                raise KitError(f"{path}: unbalanced braces")
            if current is not None and depth == 1:
                current["end"] = token.end()
                cells.append(current)
                current = None
            continue
        if word == "cell":
            header = CELL_HEADER.match(text, token.end())
            if depth == 1 and header:
                if current is not None:
                    raise KitError(f"{path}: cell {header.group(1)} opens inside cell {current['name']}")
                current = {"name": header.group(1), "start": token.start(), "groups": set()}
            continue
        if current is None:
            continue
        if word == "clock_gating_integrated_cell":
            if ATTRIBUTE.match(text, token.end()):
                current["groups"].add(word)
        elif GROUP_OPEN.match(text, token.end()):
            current["groups"].add(word)
    if depth != 0 or current is not None:
        raise KitError(f"{path}: the library does not close")
    expected = len(CELL_LINE.findall(text))
    if expected != len(cells):
        raise KitError(f"{path}: {len(cells)} cells parsed, {expected} cell headers in the text")
    return cells


def cell_class(name, groups):
    if "clock_gating_integrated_cell" in groups:
        return "clock gate"
    if groups & {"ff", "ff_bank"}:
        return "flop"
    if groups & {"latch", "latch_bank", "statetable"}:
        return "latch"
    if "xp33" in name:
        return "xp33"
    return None


def banned_class(name, groups):
    if not name.endswith(SLVT_SUFFIX):
        return None
    return cell_class(name, groups)


def cut_cells(text, cells):
    """The text without the given cells, each taken out with its whole lines."""
    pieces = []
    position = 0
    for cell in sorted(cells, key=lambda cell: cell["start"]):
        start = text.rfind("\n", 0, cell["start"]) + 1
        if text[start:cell["start"]].strip():
            start = cell["start"]
        end = cell["end"]
        line_end = text.find("\n", end)
        if line_end >= 0 and not text[end:line_end].strip():
            end = line_end + 1
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def liberty_corner(path):
    match = re.search(r"_(SS|TT|FF)_", os.path.basename(path))
    return match.group(1) if match else None


def update_liberty(source, target):
    """Read one Liberty file, write the copy without banned cells, and return what was found."""
    text = read_text(source)
    cells = parse_liberty(text, source)
    banned = []
    found = []
    for cell in cells:
        kind = banned_class(cell["name"], cell["groups"])
        state = cell_class(cell["name"], cell["groups"]) not in (None, "xp33")
        found.append((cell["name"], kind, state))
        if kind:
            banned.append(cell)
    if banned:
        kept = cut_cells(text, banned)
        left = {cell["name"] for cell in parse_liberty(kept, target)}
        names = {cell["name"] for cell in cells}
        removed = {cell["name"] for cell in banned}
        if left != names - removed:
            raise KitError(f"{target}: the cut left {len(left)} cells, {len(names - removed)} expected")
        write_text(target, kept)
    return {"path": source, "corner": liberty_corner(source), "cells": found, "removed": len(banned)}


# Cell patterns for the flow's list of cells not to use

DRIVE = re.compile(r"^(.*?)x(?=p?\d)")


def dont_use_patterns(banned, all_names):
    """Glob patterns that match exactly the banned cells among every cell of the kit."""
    by_pattern = defaultdict(set)
    for name, kind in banned.items():
        stem = DRIVE.match(name)
        if kind == "xp33" and name.endswith("xp33" + SLVT_SUFFIX):
            by_pattern["*xp33" + SLVT_SUFFIX].add(name)
        elif stem:
            by_pattern[stem.group(1) + "x*" + SLVT_SUFFIX].add(name)
        else:
            by_pattern[name].add(name)
    patterns = []
    for pattern, members in sorted(by_pattern.items()):
        matched = {name for name in all_names if fnmatch.fnmatchcase(name, pattern)}
        if matched == members:
            patterns.append(pattern)
        else:
            patterns.extend(sorted(members))
    covered = {name for name in all_names if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
    if covered != set(banned):
        raise KitError("the dont-use patterns do not match the banned cells exactly")
    return patterns


def update_config(path, patterns):
    with open(path) as stream:
        lines = stream.read().split("\n")
    assignments = [index for index, line in enumerate(lines) if re.match(r"\s*export\s+DONT_USE_CELLS\s*\+?=", line)]
    if not assignments:
        raise KitError(f"{path}: no DONT_USE_CELLS assignment")
    addition = ["# Late kit update: SLVT flops, latches, clock gates and xp33 cells",
                "export DONT_USE_CELLS          += " + " ".join(patterns)]
    lines[assignments[-1] + 1:assignments[-1] + 1] = addition
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# Flow RC settings

LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*)$")
WIRE_RC = re.compile(r"^(\s*set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)(\S+)(.*)$")


def update_set_rc(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    changes = []
    seen = set()
    for index, line in enumerate(lines):
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer and layer.group(2) in CAP_FACTORS:
            name, factor, match = layer.group(2), CAP_FACTORS[layer.group(2)], layer
        elif wire:
            name, factor, match = "generic " + wire.group(2), GENERIC_FACTOR, wire
        else:
            continue
        if name in seen:
            raise KitError(f"{path}: {name} is set twice")
        seen.add(name)
        old = float(match.group(3))
        new = old * factor
        lines[index] = f"{match.group(1)}{new:.5E}{match.group(4)}"
        changes.append((name, old, new))
    missing = sorted(set(CAP_FACTORS) - seen)
    if missing:
        raise KitError(f"{path}: no capacitance for {' '.join(missing)}")
    header = "# Late kit update: capacitance x1.10 on M1 to M4, x1.06 on M5 to M7 and x1.10 on the generic wire"
    with open(path, "w") as stream:
        stream.write(header + "\n" + "\n".join(lines))
    return changes


# Extraction rules
#
# A DIST line of an OVER, UNDER, OVERUNDER or DIAGUNDER table reads: spacing, coupling
# capacitance to the neighbour on the same layer, fringe capacitance (in a DIAGUNDER
# table, to the wire diagonally above), resistance. Only the second and third columns
# are scaled.
# RESOVER tables hold two spacings, an unused column and the resistance, and stay as
# they are.
#
# Every table belongs to the layer of the wire being measured ("Metal 4 UNDER 6" is an
# M4 wire under M6) and takes that layer's factor, so capacitance between an M4 and an
# M6 wire grows by 10% where it is read from the M4 wire's tables and by 6% where it is
# read from the M6 wire's. The router's extractor charges each net only from its own
# layer's tables. OpenROAD's also charges the upper net, from the lower wire's tables,
# where a wire two layers up sees the lower one through a gap in the layer between: in
# the check's test block 3.4% of the M6 nets' capacitance came from M4 tables, which
# reads as 1.061 in place of 1.060, well inside the check's 1%.

METAL_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|DIAGOVER|OVERUNDER)$")
METAL_TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|DIAGOVER)( \d+)+$|^Metal (\d+) OVER \d+ UNDER \d+$")
DIST_HEADER = re.compile(r"^DIST count (\d+) width \S+")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def routing_layers(tech_lef):
    layers = []
    name = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[:2] == ["TYPE", "ROUTING"] and name not in layers:
                layers.append(name)
    return layers


def update_rules(source, target, layers):
    with open(source) as stream:
        lines = stream.read().split("\n")
    counts = defaultdict(lambda: [0, 0])
    metal = None
    kind = None
    remaining = None
    layer_count = None
    for index, line in enumerate(lines):
        text = line.strip()
        if remaining:
            fields = text.split()
            if len(fields) != 4 or not all(NUMBER.match(field) for field in fields):
                raise KitError(f"{source}:{index + 1}: a DIST line needs four numbers: {text}")
            remaining -= 1
            layer = layers[metal - 1]
            if kind == "RESOVER" or layer not in CAP_FACTORS:
                continue
            factor = CAP_FACTORS[layer]
            for column in (1, 2):
                fields[column] = f"{float(fields[column]) * factor:.6g}"
            lines[index] = " ".join(fields)
            counts[layer][1] += 1
            continue
        if text.startswith("LayerCount"):
            layer_count = int(text.split()[1])
            if layer_count != len(layers):
                raise KitError(f"{source}: LayerCount {layer_count}, but the technology has {len(layers)} routing layers")
            continue
        header = METAL_HEADER.match(text)
        table = METAL_TABLE.match(text)
        if header or table:
            metal = int(text.split()[1])
            if not 1 <= metal <= len(layers):
                raise KitError(f"{source}:{index + 1}: no routing layer {metal}")
            kind = text.split()[2]
            if table and kind != "RESOVER" and layers[metal - 1] in CAP_FACTORS:
                counts[layers[metal - 1]][0] += 1
            continue
        dist = DIST_HEADER.match(text)
        if dist:
            if metal is None:
                raise KitError(f"{source}:{index + 1}: DIST before any table")
            remaining = int(dist.group(1))
            continue
        if text in ("", "END DIST", "DIAGMODEL ON", "DIAGMODEL OFF", "Extraction Rules for OpenRCX") \
                or text.startswith(("WIDTH Table", "DensityRate", "DensityModel", "END DensityModel")):
            continue
        raise KitError(f"{source}:{index + 1}: unexpected line: {text}")
    if remaining:
        raise KitError(f"{source}: the last table ends early")
    if layer_count is None:
        raise KitError(f"{source}: no LayerCount")
    missing = sorted(set(CAP_FACTORS) - set(counts))
    if missing:
        raise KitError(f"{source}: no capacitance table for {' '.join(missing)}")
    with open(target, "w") as stream:
        stream.write("\n".join(lines))
    return counts


# Copy of the platform

def copy_platform(source, target):
    if os.path.lexists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target, symlinks=True)
    for folder, _, files in os.walk(target):
        for name in files:
            path = os.path.join(folder, name)
            if os.path.islink(path):
                link = os.readlink(path)
                resolved = os.path.normpath(os.path.join(folder, link))
                if os.path.isabs(link) or not resolved.startswith(os.path.abspath(target) + os.sep):
                    raise KitError(f"{path}: the link {link} leaves the platform")


def liberty_files(platform):
    found = []
    for folder, _, files in os.walk(os.path.join(platform, "lib")):
        for name in sorted(files):
            path = os.path.join(folder, name)
            if name.endswith((".lib", ".lib.gz")) and not os.path.islink(path):
                found.append(os.path.relpath(path, platform))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("platform", help="installed platform folder")
    parser.add_argument("out", help="folder that receives the updated platform and the lists")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    source = os.path.abspath(args.platform)
    out = os.path.abspath(args.out)
    name = os.path.basename(source.rstrip("/"))
    target = os.path.join(out, name)
    staging = target + ".new"
    os.makedirs(out, exist_ok=True)
    copy_platform(source, staging)

    # Liberty
    files = liberty_files(source)
    if not files:
        raise KitError(f"{source}: no Liberty files under lib/")
    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(update_liberty, [os.path.join(source, path) for path in files],
                                [os.path.join(staging, path) for path in files]))

    banned_by_corner = {corner: {} for corner in CORNERS}
    all_names = set()
    disagreements = set()
    for result in results:
        for cell, kind, state in result["cells"]:
            all_names.add(cell)
            if kind and result["corner"] is None:
                raise KitError(f"{result['path']}: banned cell {cell} in a file of no corner")
            if kind:
                banned_by_corner[result["corner"]][cell] = kind
            if cell.endswith(SLVT_SUFFIX) and state != cell.startswith(SEQUENTIAL_PREFIXES):
                disagreements.add((cell, "state group" if state else "no state group"))

    reference = banned_by_corner["SS"]
    for corner in CORNERS:
        if banned_by_corner[corner] != reference:
            differ = sorted(set(banned_by_corner[corner]).symmetric_difference(reference))
            raise KitError(f"corner {corner} bans a different set than SS: {' '.join(differ[:10])}")
    for kind in CLASSES:
        if kind not in reference.values():
            raise KitError(f"no banned cell of class {kind}; the Liberty reading is suspect")

    table = ["class        " + "".join(f"{corner:>6}" for corner in CORNERS)]
    for kind in CLASSES + ("total",):
        counts = [sum(1 for value in banned_by_corner[corner].values() if kind in (value, "total"))
                  for corner in CORNERS]
        table.append(f"{kind:<13}" + "".join(f"{count:>6}" for count in counts))
    if disagreements:
        cross_check = "name prefixes disagree with the Liberty state groups for: " + \
            ", ".join(f"{cell} ({why})" for cell, why in sorted(disagreements))
    else:
        cross_check = "the name prefixes " + "/".join(SEQUENTIAL_PREFIXES) + \
            " select exactly the SLVT cells with a state group"
    removed_files = [result for result in results if result["removed"]]

    # Cells not to use
    patterns = dont_use_patterns(reference, all_names)
    update_config(os.path.join(staging, CONFIG_FILE), patterns)
    banned_names = sorted(reference)

    # RC settings and extraction rules
    rc_changes = update_set_rc(os.path.join(staging, SET_RC_FILE))
    layers = routing_layers(os.path.join(source, TECH_LEF))
    rule_counts = update_rules(os.path.join(source, RULES_FILE), os.path.join(staging, RULES_FILE), layers)

    # Lists and summary
    with open(os.path.join(out, "banned_cells.txt"), "w") as stream:
        stream.write("\n".join(banned_names) + "\n")
    with open(os.path.join(out, "dont_use.tcl"), "w") as stream:
        stream.write("# Cells that the late kit update bans, for set_dont_use $kit_banned_cells\n")
        stream.write("set kit_banned_cells {\n" + "".join(f"  {cell}\n" for cell in banned_names) + "}\n")

    summary = [
        f"Late kit update of {source}",
        "",
        f"Banned cells, by class and corner ({len(banned_names)} names):",
        *("  " + line for line in table),
        "",
        f"Prefix cross-check: {cross_check}.",
        f"Liberty: {len(files)} files read, {len(removed_files)} rewritten, "
        f"{sum(result['removed'] for result in results)} cell groups removed.",
        f"config.mk: DONT_USE_CELLS += {len(patterns)} patterns covering the {len(banned_names)} names.",
        "setRC.tcl capacitance:",
        *(f"  {name:<15}{old:.5E} -> {new:.5E} (x{new / old:.2f})" for name, old, new in rc_changes),
        f"{RULES_FILE}: coupling and fringe columns scaled, resistance left alone:",
        *(f"  {layer:<4}x{CAP_FACTORS[layer]:.2f}  {tables} tables, {rows} rows"
          for layer, (tables, rows) in sorted(rule_counts.items())),
        "Each table takes the factor of its own layer, also where it holds capacitance to a layer of the",
        "other group. The generic set_wire_rc values take the larger factor.",
        "Unchanged: LEF, GDS, the cell Verilog and the synthesis maps, which still name the banned cells.",
        "",
    ]
    with open(os.path.join(out, "README"), "w") as stream:
        stream.write("\n".join(summary))

    if os.path.lexists(target):
        shutil.rmtree(target)
    os.rename(staging, target)
    print("\n".join(summary))
    print(f"kit_update: {target} written in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        sys.exit(f"kit_update: FAIL: {error}")
