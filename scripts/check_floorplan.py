#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

The same script serves the partition and the top; the settings file says which
rules apply. Every check prints PASS or FAIL with its figures, and the script
exits 1 if any check fails or cannot be made.
"""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import flow_settings

DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
CHAIN_PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
LOCKUP_LATCH = re.compile(r"^DLL")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")


class CheckError(Exception):
    pass


# LEF

def read_lef(paths):
    """Macros (size, class, pin directions and pin boxes) and routing layer order."""
    macros = {}
    layers = []
    for path in paths:
        macro = None
        pin = None
        layer = None
        section = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS":
                    section = ("properties", key)
                    continue
                if section and section[0] == "properties":
                    if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        section = None
                    continue
                if macro is None and key == "LAYER" and len(words) == 2 and section is None:
                    section = ("layer", words[1])
                    continue
                if section and section[0] == "layer":
                    if key == "TYPE" and words[1] == "ROUTING" and section[1] not in layers:
                        layers.append(section[1])
                    if key == "END" and len(words) > 1 and words[1] == section[1]:
                        section = None
                    continue
                if key == "MACRO":
                    macro = {"name": words[1], "size": None, "class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL", "boxes": []}
                    macro["pins"][words[1]] = pin
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif key == "LAYER" and pin is not None:
                    layer = words[1]
                elif key == "RECT" and pin is not None:
                    pin["boxes"].append((layer, *map(float, words[1:5])))
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
    return macros, layers


# DEF

def def_statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if not match:
        return None
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    points = [(int(x) / scale, int(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))

    components = {}
    statements = def_statements(text, "COMPONENTS")
    if statements is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unreadable component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": DEF_ORIENTS.get(place.group(4), place.group(4)) if place else None,
        }

    pins = {}
    for statement in def_statements(text, "PINS") or []:
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unreadable pin: {statement[:80]}")
        name, net, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        shapes = []
        for port in re.split(r"\+\s+PORT", rest):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if layer and place:
                box = [int(v) / scale for v in layer.groups()[1:]]
                origin = (int(place.group(1)) / scale, int(place.group(2)) / scale)
                shapes.append((layer.group(1), pin_box(box, origin, place.group(3))))
        pins[unescape(name)] = {
            "net": unescape(net),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "shapes": shapes,
        }

    nets = {}
    routed_layers = defaultdict(int)
    for statement in def_statements(text, "NETS") or []:
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unreadable net: {statement[:80]}")
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        connections = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[unescape(name)] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            routed_layers[layer] += 1
    return {"die": points, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "routed_layers": routed_layers}


def unescape(name):
    return name.replace("\\", "")


def pin_box(box, origin, orient):
    x0, y0, x1, y1 = box
    ox, oy = origin
    corners = {
        "N": [(x0, y0), (x1, y1)],
        "S": [(-x0, -y0), (-x1, -y1)],
        "W": [(-y0, x0), (-y1, x1)],
        "E": [(y0, -x0), (y1, -x1)],
        "FN": [(-x0, y0), (-x1, y1)],
        "FS": [(x0, -y0), (x1, -y1)],
        "FW": [(y0, x0), (y1, x1)],
        "FE": [(-y0, -x0), (-y1, -x1)],
    }[orient]
    xs = [ox + c[0] for c in corners]
    ys = [oy + c[1] for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# Geometry

def instance_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def polygon_edges(points):
    """Name each edge of a rectilinear outline: west, south, east, north, or notch_* for inner edges."""
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    edges = []
    for index, start in enumerate(points):
        end = points[(index + 1) % len(points)]
        if start[0] == end[0]:
            x = start[0]
            name = "west" if x == left else "east" if x == right else "notch_west"
            edges.append((name, (x, min(start[1], end[1]), x, max(start[1], end[1]))))
        else:
            y = start[1]
            name = "south" if y == bottom else "north" if y == top else "notch_south"
            edges.append((name, (min(start[0], end[0]), y, max(start[0], end[0]), y)))
    return edges


def edge_of(box, edges, tolerance=1e-3):
    for name, (x0, y0, x1, y1) in edges:
        if x0 == x1 and (abs(box[0] - x0) < tolerance or abs(box[2] - x0) < tolerance) \
                and box[1] >= y0 - tolerance and box[3] <= y1 + tolerance:
            return name
        if y0 == y1 and (abs(box[1] - y0) < tolerance or abs(box[3] - y0) < tolerance) \
                and box[0] >= x0 - tolerance and box[2] <= x1 + tolerance:
            return name
    return None


def area(points):
    total = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


# Checks

class Report:
    def __init__(self):
        self.lines = []
        self.failed = []

    def result(self, name, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def core_box(layout, settings):
    rows = layout["rows"]
    if not rows:
        raise CheckError("no ROW in the DEF, so the core is unknown")
    row_height = flow_settings.number(settings, "row_height")
    return (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] for r in rows), max(r[2] for r in rows) + row_height)


# A placed design lacks the clock tree and the hold and routing repair, which add about
# five points, so the settings' tolerance is wide. A routed design carries them all and
# holds the target within two points.
ROUTED_UTILIZATION_TOLERANCE = 0.02


def check_utilization(layout, macros, settings, report, routed=False):
    core = core_box(layout, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in layout["components"].items():
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {component['master']} ({name})")
        if master["class"].startswith("CORE SPACER"):
            continue
        used += master["size"][0] * master["size"][1]
    target = flow_settings.number(settings, "target_utilization")
    tolerance = flow_settings.number(settings, "utilization_tolerance")
    if routed:
        tolerance = ROUTED_UTILIZATION_TOLERANCE
    value = used / core_area
    report.result("utilization", abs(value - target) <= tolerance,
                  f"{value:.1%} of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
                  f"(target {target:.0%}, {'routed' if routed else 'placed'} tolerance {tolerance:.0%})")


def pin_side(master):
    """The edge of an unrotated macro that holds all its signal pins."""
    sides = set()
    width, height = master["size"]
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin["boxes"]:
            if x0 <= 1e-3:
                sides.add("west")
            elif x1 >= width - 1e-3:
                sides.add("east")
            elif y0 <= 1e-3:
                sides.add("south")
            elif y1 >= height - 1e-3:
                sides.add("north")
            else:
                sides.add("inside")
    return sides.pop() if len(sides) == 1 else None


def oriented_side(side, orient):
    flips_x = orient in {"MY", "R180"}
    flips_y = orient in {"MX", "R180"}
    swap = {"west": "east", "east": "west", "north": "south", "south": "north"}
    if side in ("west", "east") and flips_x:
        return swap[side]
    if side in ("north", "south") and flips_y:
        return swap[side]
    return side


def check_macros(layout, macros, settings, report):
    master_name = settings["sram_master"]
    found = {n: c for n, c in layout["components"].items() if c["master"] == master_name}
    expected = [settings[key] for key in ("sram_west", "sram_east") if key in settings]
    if len(found) != len(expected):
        report.result("macro_count", False, f"{len(found)} instances of {master_name}, expected {len(expected)}")
    master = macros[master_name]
    side = pin_side(master)
    if side is None:
        raise CheckError(f"{master_name} has signal pins on more than one edge")
    core = core_box(layout, settings)
    middle = (core[0] + core[2]) / 2
    row_height = flow_settings.number(settings, "row_height")
    core_top = core[3]
    pin_halo = flow_settings.number(settings, "sram_pin_side_halo")
    halo = flow_settings.number(settings, "sram_halo")
    wrong_orient = []
    off_edge = []
    intruders = []
    for name, component in sorted(found.items()):
        if not component["placed"]:
            wrong_orient.append(f"{name} unplaced")
            continue
        box = instance_box(component, macros)
        facing = oriented_side(side, component["orient"])
        centre = (box[0] + box[2]) / 2
        if (facing == "east") != (centre < middle):
            wrong_orient.append(f"{name} {component['orient']} faces {facing} from x = {centre:.1f}")
        if settings.get("pin_edge") == "north" and core_top - box[3] > row_height:
            off_edge.append(f"{name} top {box[3]:.3f} um, core top {core_top:.3f} um")
        keepout = (box[0] - (pin_halo if facing == "west" else halo), box[1] - halo,
                   box[2] + (pin_halo if facing == "east" else halo), box[3] + halo)
        for other, cell in layout["components"].items():
            if other == name or not cell["placed"]:
                continue
            cell_master = macros.get(cell["master"])
            if cell_master is None or cell_master["class"].startswith("BLOCK"):
                continue
            if overlap(instance_box(cell, macros), keepout):
                intruders.append(f"{other} in the keep-out of {name}")
    report.result("macro_orientation", not wrong_orient,
                  f"{len(found)} {master_name}, pins on the {side} edge unrotated, each facing the middle"
                  + (": " + "; ".join(wrong_orient) if wrong_orient else ""))
    if settings.get("pin_edge") == "north":
        report.result("macro_edge", not off_edge,
                      "against the pin edge" + (": " + "; ".join(off_edge) if off_edge else ""))
    report.result("macro_keepout", not intruders,
                  f"halo {pin_halo} um on the pin side and {halo} um elsewhere"
                  + (": " + "; ".join(intruders[:5]) + (f" and {len(intruders) - 5} more" if len(intruders) > 5 else "")
                     if intruders else ""))


def check_pins(layout, layers, settings, limit_layer, report):
    edges = polygon_edges(layout["die"])
    rules = pin_rules(settings)
    allowed_layers = flow_settings.words(settings, "pin_layers")
    limit = layers.index(limit_layer)
    wrong_side = []
    wrong_layer = []
    unplaced = []
    count = 0
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        expected = next((edge for prefix, edge in rules if name.startswith(prefix)), None)
        for layer, box in pin["shapes"]:
            side = edge_of(box, edges)
            if expected is None or side != expected:
                wrong_side.append(f"{name} on {side or 'no edge'}, expected {expected or 'no rule'}")
            if layer not in allowed_layers or layer not in layers or layers.index(layer) > limit:
                wrong_layer.append(f"{name} on {layer}")
    report.result("pins_placed", not unplaced and count > 0,
                  f"{count} signal pins" + (f", unplaced: {' '.join(unplaced[:8])}" if unplaced else ""))
    report.result("pin_sides", not wrong_side,
                  "every signal pin on its edge" + (": " + "; ".join(wrong_side[:8]) if wrong_side else ""))
    report.result("pin_layers", not wrong_layer,
                  f"signal pins on {' '.join(allowed_layers)}, at most {limit_layer}"
                  + (": " + "; ".join(wrong_layer[:8]) if wrong_layer else ""))


def pin_rules(settings):
    """(prefix, edge) pairs: pin_sides in the settings, else every pin on pin_edge."""
    if "pin_sides" in settings:
        return [tuple(flow_settings.tcl_words(pair)) for pair in flow_settings.words(settings, "pin_sides")]
    return [("", settings["pin_edge"])]


def check_routing_layers(layout, layers, settings, limit_layer, report):
    limit = layers.index(limit_layer)
    problems = []
    for key in ("max_routing_layer", "max_clock_layer"):
        if key in settings:
            layer = settings[key]
            if layer not in layers or layers.index(layer) > limit:
                problems.append(f"{key} is {layer}")
    if "max_routing_layer" not in settings:
        problems.append("no max_routing_layer in the settings")
    for layer, count in layout["routed_layers"].items():
        if layer in layers and layers.index(layer) > limit:
            problems.append(f"{count} signal wire segments on {layer}")
    report.result("routing_layers", not problems,
                  f"settings and signal wires at most {limit_layer}" + (": " + "; ".join(problems) if problems else ""))


def check_scan(layout, macros, settings, report):
    chains = int(settings["scan_chains"])
    balance = flow_settings.number(settings, "scan_balance")
    components = layout["components"]
    sinks = defaultdict(list)
    pin_nets = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                pin_nets[pin] = net
            sinks[net].append((owner, pin))
    outputs = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            if owner != "PIN" and owner in components:
                master = macros.get(components[owner]["master"])
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    outputs[(owner, pin)] = net

    def output_net(owner):
        master = macros[components[owner]["master"]]
        for pin, data in master["pins"].items():
            if data["direction"] == "OUTPUT" and (owner, pin) in outputs:
                return outputs[(owner, pin)]
        return None

    lengths = []
    problems = []
    on_chain = set()
    for index in range(chains):
        start = pin_nets.get(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        if start is None:
            problems.append(f"scan_in[{index}] drives nothing")
            lengths.append(0)
            continue
        length = 0
        net = start
        visited = set()
        while True:
            found = []
            frontier = [net]
            seen_nets = set()
            reached_end = False
            while frontier and not found:
                current = frontier.pop(0)
                if current in seen_nets:
                    continue
                seen_nets.add(current)
                for owner, pin in sinks[current]:
                    if owner == "PIN":
                        reached_end = reached_end or pin == end
                        continue
                    master = components[owner]["master"]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(owner)
                    elif (CHAIN_PASS_THROUGH.match(master) and macros[master]["pins"].get(pin, {}).get("direction") == "INPUT"
                          or LOCKUP_LATCH.match(master) and pin == "D"):
                        following = output_net(owner)
                        if following:
                            frontier.append(following)
            if found:
                if len(found) > 1:
                    problems.append(f"chain {index} forks to {' '.join(found[:3])}")
                    break
                flop = found[0]
                if flop in visited:
                    problems.append(f"chain {index} loops at {flop}")
                    break
                visited.add(flop)
                length += 1
                net = output_net(flop)
                if net is None:
                    problems.append(f"chain {index} stops at {flop}, whose output drives nothing")
                    break
                continue
            if not reached_end:
                problems.append(f"chain {index} does not reach {end}")
            break
        on_chain |= visited
        lengths.append(length)
    scan_flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])}
    plain_flops = sorted(n for n, c in components.items() if PLAIN_FLOP.match(c["master"]))
    # Spare flops stay off the chains where the settings place spares.
    spare_flops = [n for n in plain_flops if "spare_clusters" in settings and n.startswith("spare_")]
    plain_flops = [n for n in plain_flops if n not in spare_flops]
    off_chain = scan_flops - on_chain
    extra = sorted(p for p in layout["pins"] if re.match(r"scan_in\[(\d+)\]$", p)
                   and int(re.match(r"scan_in\[(\d+)\]$", p).group(1)) >= chains)
    report.result("scan_chain_count", not problems and len(lengths) == chains and not off_chain and not plain_flops,
                  f"{chains} chains traced from scan_in to scan_out"
                  + (f"; {len(off_chain)} scan flops on no chain" if off_chain else "")
                  + (f"; {len(plain_flops)} flops without scan, such as {plain_flops[0]}" if plain_flops else "")
                  + (f"; {len(spare_flops)} spare flops off the chains" if spare_flops else "")
                  + ("; " + "; ".join(problems) if problems else "")
                  + (f" (scan_in ports beyond them: {len(extra)})" if extra else ""))
    longest = max(lengths) if lengths else 0
    shortest = min(lengths) if lengths else 0
    spread = (longest - shortest) / longest if longest else 1.0
    report.result("scan_chain_balance", longest > 0 and spread <= balance,
                  f"lengths {' '.join(map(str, lengths))}, spread {spread:.1%} (at most {balance:.0%})")


def check_top(layout, macros, settings, report):
    points = layout["die"]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    box_area = (max(xs) - min(xs)) * (max(ys) - min(ys))
    notch = 1 - area(points) / box_area
    edges = polygon_edges(points)
    inner = [name for name, _ in edges if name.startswith("notch")]
    target = flow_settings.number(settings, "notch_fraction")
    tolerance = flow_settings.number(settings, "notch_tolerance")
    top_right = max(p for p in points if p[1] == max(ys))
    shape_ok = len(points) == 6 and len(inner) == 2 and top_right[0] < max(xs)
    report.result("outline", shape_ok and abs(notch - target) <= tolerance,
                  f"{len(points)} corners, notch {notch:.1%} of the bounding box at the "
                  f"{'northeast' if top_right[0] < max(xs) else 'wrong corner'} (target {target:.0%})")

    expected = dict(flow_settings.tcl_words(pair) for pair in flow_settings.words(settings, "partition_orients"))
    master = settings["partition_master"]
    placed = {n: c for n, c in layout["components"].items() if c["master"] == master}
    wrong = [f"{n} {placed[n]['orient'] if n in placed else 'missing'}, expected {o}"
             for n, o in sorted(expected.items())
             if n not in placed or placed[n]["orient"] != o]
    wrong += [f"{n} has no rule" for n in placed if n not in expected]
    report.result("partition_orientation", not wrong,
                  f"{len(placed)} {master}" + (": " + "; ".join(wrong) if wrong else ""))

    limit = flow_settings.number(settings, "channel_max")
    boxes = {n: instance_box(c, macros) for n, c in placed.items()}
    gaps = []
    for name, box in boxes.items():
        beside = [(other[0] - box[2], n) for n, other in boxes.items()
                  if n != name and other[0] >= box[2] - 1e-3
                  and min(box[3], other[3]) - max(box[1], other[1]) > 0.5 * (box[3] - box[1])]
        if beside:
            gaps.append((min(beside)[0], name, min(beside)[1]))
    bad = [f"{a} to {b} {gap:.2f} um" for gap, a, b in gaps if gap < 0 or gap > limit]
    report.result("channels", bool(gaps) and not bad,
                  f"{len(gaps)} channels, widest {max((g[0] for g in gaps), default=0):.2f} um (at most {limit} um)"
                  + (": " + "; ".join(bad) if bad else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--limits", help="the level's limits file, for the top routing layer")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed: tighter utilization tolerance")
    args = parser.parse_args()

    report = Report()
    try:
        settings = flow_settings.load(args.settings)
        macros, layers = read_lef(args.lef)
        if not layers:
            raise CheckError("no routing layers in the LEF files")
        limit_layer = settings.get("max_routing_layer")
        if args.limits:
            limits = tomllib.loads(Path(args.limits).read_text())
            limit_layer = limits.get("routing", {}).get("top_layer")
            if limit_layer is None:
                raise CheckError(f"{args.limits} has no [routing] top_layer")
        if limit_layer not in layers:
            raise CheckError(f"top routing layer {limit_layer} is not a routing layer of the LEF")
        layout = read_def(args.def_file)
        level = settings.get("check_level", "part")
        unplaced = [n for n, c in layout["components"].items() if not c["placed"]]
        report.result("placed", not unplaced,
                      f"{len(layout['components'])} instances" + (f", {len(unplaced)} unplaced" if unplaced else ""))
        if "target_utilization" in settings:
            check_utilization(layout, macros, settings, report, args.routed)
        if level == "top":
            check_top(layout, macros, settings, report)
        if "sram_master" in settings:
            check_macros(layout, macros, settings, report)
        check_pins(layout, layers, settings, limit_layer, report)
        check_routing_layers(layout, layers, settings, limit_layer, report)
        check_scan(layout, macros, settings, report)
    except (CheckError, KeyError, ValueError, OSError) as error:
        report.result("error", False, f"{type(error).__name__}: {error}")
    print(f"check_floorplan: {args.def_file} against {args.settings}")
    print("\n".join(report.lines))
    passed = len(report.lines) - len(report.failed)
    print(f"check_floorplan: {passed} passed, {len(report.failed)} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
