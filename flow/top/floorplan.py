#!/usr/bin/env python3
"""Outline, macro places and pin slots of shs_top, written as Tcl for the floorplan stage."""

import argparse
import csv
import json
import math
import re
import sys

import flow_settings

# Routing tracks of the kit's track file (offset, pitch in um)
TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}
HORIZONTAL = ("M4", "M6")
VERTICAL = ("M5", "M7")
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}



def snap_up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(round(value / grid, 6)) * grid, 4)


def snap_near(value, grid):
    return round(round(value / grid) * grid, 4)


def read_macro(path, name):
    text = open(path).read()
    start = re.search(r"^\s*MACRO\s+" + re.escape(name) + r"\s*$", text, re.M)
    if not start:
        sys.exit(f"floorplan.py: no MACRO {name} in {path}")
    body = text[start.end():text.index(f"END {name}", start.end())]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        sys.exit(f"floorplan.py: no SIZE for {name} in {path}")
    signal_pins = 0
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            signal_pins += 1
    return float(size.group(1)), float(size.group(2)), signal_pins


def read_ports(path, top):
    text = open(path).read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"floorplan.py: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports.append(name)
        else:
            step = -1 if int(msb) >= int(lsb) else 1
            ports.extend(f"{name}[{bit}]" for bit in range(int(lsb), int(msb) - step, -step))
    if not ports:
        sys.exit(f"floorplan.py: no ports found for {top} in {path}")
    return ports


def cut_tracks(rules):
    """Horizontal tracks per um over the SRAM stack (M6) and beside it (M4 and M6), less the M6 straps."""
    width, _, pitch, _ = rules["strap_m6"]
    m6 = (1 - 2 * width / pitch) / TRACKS["M6"][1]
    return m6, m6 + 1 / TRACKS["M4"][1]


def band_height(wires, stack, rules):
    """Least band whose vertical cut beside the SRAM stack carries every wire."""
    over, beside = cut_tracks(rules)
    needed = wires / rules["band_cut_use"]
    band = stack + max(0.0, needed - stack * over) / beside
    return max(rules["band_least"], snap_up(band, rules["row_height"]))


def outline(part_width, part_height, band, rules):
    """Partition corners and the L: notch over P2 and P3, a quarter of the box."""
    site, row, margin, gap = (rules[key] for key in ("site_width", "row_height", "die_margin", "partition_gap"))
    low_x = snap_near(margin, site)
    low_y = snap_near(margin, row)
    columns = [low_x]
    for _ in range(2):
        columns.append(snap_up(columns[-1] + part_width + gap, site))
    width = snap_up(columns[-1] + part_width + margin, site)
    notch_x = columns[1]
    notch_width = width - notch_x
    band_bottom = round(low_y + part_height, 4)
    notch_y = snap_up(band_bottom + band, row)
    # Quarter rule: notch_width * (height - notch_y) = share * width * height
    share = rules["notch_fraction"]
    height = snap_near(notch_width * notch_y / (notch_width - share * width), row)
    return columns, low_y, width, height, notch_x, notch_y, band_bottom


def track_positions(layer, low, high):
    offset, pitch = TRACKS[layer]
    first = math.ceil(round((low - offset) / pitch, 6))
    last = math.floor(round((high - offset) / pitch, 6))
    return [round(offset + k * pitch, 4) for k in range(first, last + 1)]


def spread(ports, layers, low, high, edge, fixed, clearance, kept=None):
    """Even slots along one edge segment on every other track of each layer. With
    KEPT, a map of port to layer, each port takes the first slot of its own layer at
    or after its even slot, so that a new outline keeps the layers and the order. Where
    the layers' tracks fall so that a dense segment cannot hold that order, half the
    clearance at its ends is given up."""
    if kept is not None:
        try:
            return place_slots(ports, layers, low, high, edge, fixed, clearance, kept)
        except ValueError as error:
            print(f"floorplan.py: {error}; {edge} keeps {clearance / 2} um at its ends")
            clearance /= 2
    try:
        return place_slots(ports, layers, low, high, edge, fixed, clearance, kept)
    except ValueError as error:
        sys.exit(f"floorplan.py: {error}")


def place_slots(ports, layers, low, high, edge, fixed, clearance, kept):
    low += clearance
    high -= clearance
    candidates = sorted((position, layer) for layer in layers
                        for position in track_positions(layer, low, high)[::2])
    if len(ports) > len(candidates):
        raise ValueError(f"{len(ports)} pins on {edge} {low}-{high}, room for {len(candidates)}")
    if kept is not None:
        # Latest slot that each port can take with room for those after it
        latest = [0] * len(ports)
        bound = len(candidates)
        for index in reversed(range(len(ports))):
            if kept.get(ports[index]) not in layers:
                sys.exit(f"floorplan.py: {ports[index]} has no layer of {edge} in the kept pin table")
            bound -= 1
            while bound >= 0 and candidates[bound][1] != kept[ports[index]]:
                bound -= 1
            if bound < 0:
                raise ValueError(f"no {kept[ports[index]]} slot left for {ports[index]} on {edge}")
            latest[index] = bound
    slots = []
    taken = -1
    for index, port in enumerate(ports):
        slot = int((index + 0.5) * len(candidates) / len(ports))
        if kept is not None:
            slot = max(slot, taken + 1)
            while slot < latest[index] and candidates[slot][1] != kept[port]:
                slot += 1
            slot = min(slot, latest[index])
            taken = slot
        position, layer = candidates[slot]
        slots.append((port, layer) + fixed(position))
    return slots


def kept_layers(path):
    """Layer of each signal pin in a pin table written by scripts/pin_order.py."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    layers = {row["pin"]: row["layer"] for row in rows if row["use"] == "SIGNAL"}
    if not layers:
        sys.exit(f"floorplan.py: {path} lists no signal pins")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--sram-lef", nargs=2, required=True, metavar=("DATA", "TAG"))
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = flow_settings.load(args.settings)
    rules = {key: flow_settings.number(settings, key) for key in (
        "row_height", "site_width", "die_margin", "partition_gap", "notch_fraction", "notch_tolerance",
        "band_least", "band_cut_use", "sram_cut_bus", "bank_strip", "bank_gap", "pin_depth", "pin_end_clearance",
        "west_port_depth")}
    rules["strap_m6"] = [float(value) for value in flow_settings.words(settings, "strap_m6")]
    row, site, depth = rules["row_height"], rules["site_width"], rules["pin_depth"]

    part_width, part_height, part_pins = read_macro(args.partition_lef, settings["partition_master"])
    data_width, data_height, _ = read_macro(args.sram_lef[0], "fakeram7_64x256")
    tag_width, tag_height, _ = read_macro(args.sram_lef[1], "fakeram7_64x28")

    # Band from the track cut beside the SRAM stack, then the L by the quarter rule
    stack = data_height + tag_height
    wires = part_pins + int(rules["sram_cut_bus"])
    band = band_height(wires, stack, rules)
    columns, low_y, width, height, notch_x, notch_y, band_bottom = outline(part_width, part_height, band, rules)
    over, beside = cut_tracks(rules)
    tracks = stack * over + (notch_y - band_bottom - stack) * beside
    notch_share = (width - notch_x) * (height - notch_y) / (width * height)
    if abs(notch_share - rules["notch_fraction"]) > rules["notch_tolerance"]:
        sys.exit(f"floorplan.py: notch takes {notch_share:.4f} of the box")

    # Partitions: P0 above the band at the west end, mirrored, P1 to P3 below it
    top_y = snap_down(height - rules["die_margin"] - part_height, row)
    if top_y < notch_y:
        sys.exit("floorplan.py: P0 does not clear the band")
    orients = dict(flow_settings.tcl_words(pair) for pair in flow_settings.words(settings, "partition_orients"))
    partitions = [
        ("u_part0", columns[0], top_y),
        ("u_part1", columns[0], low_y),
        ("u_part2", columns[1], low_y),
        ("u_part3", columns[2], low_y),
    ]
    partitions = [(name, x, y, orients[name]) for name, x, y in partitions]
    channels = [(round(left[1] + part_width, 4), right[1]) for left, right in zip(partitions[1:], partitions[2:])]

    # SRAMs: per bank, way 0 mirrored and way 1 upright with their pins facing one
    # strip, tags under the data arrays at the strip's edges, bank 1 at the east end
    strip = rules["bank_strip"]
    group = 2 * data_width + strip
    east = partitions[3][1] + part_width
    data_y = snap_down(notch_y - data_height, row)
    tag_y = snap_down(data_y - tag_height, row)
    srams = []
    strips = []
    for bank in (0, 1):
        left = snap_down(east - (2 - bank) * group - (1 - bank) * rules["bank_gap"], site)
        strip_left = round(left + data_width, 4)
        strip_right = snap_near(strip_left + strip, site)
        srams.append(("data", bank, 0, left, data_y, "MY"))
        srams.append(("data", bank, 1, strip_right, data_y, "R0"))
        srams.append(("tag", bank, 0, round(strip_left - tag_width, 4), tag_y, "MY"))
        srams.append(("tag", bank, 1, strip_right, tag_y, "R0"))
        strips.append((strip_left, tag_y, strip_right, notch_y))

    # Pins by group, on their planned edges
    ports = read_ports(args.netlist, settings["design"])

    def pick(*patterns):
        chosen = [port for port in ports if any(re.fullmatch(pattern, port) for pattern in patterns)]
        for port in chosen:
            ports.remove(port)
        return chosen

    def chain_ports(chains):
        return [f"scan_{kind}[{bit}]" for bit in chains for kind in ("in", "out")]

    clearance = rules["pin_end_clearance"]
    kept = kept_layers(settings["pin_layer_table"]) if "pin_layer_table" in settings else None
    pins = []
    west = pick(r"qreq_\w+(\[\d+\])?")
    middle = len(west) // 2
    west = west[:middle] + pick("sclk", "srst_n") + west[middle:]
    pins += spread(west, HORIZONTAL, band_bottom, top_y, "west", lambda y: (depth / 2, y), clearance, kept)

    # South pins: AHB and hclk through the first channel, results through the second,
    # the top's chains and those of P0 to P2 beside them. P3's chain pins lie at the
    # east end of its pin edge, so its chains leave by the die margin east of P3.
    south = lambda x: (x, depth / 2)
    first = pick("hclk", "hrst_n", r"ahb_\w+(\[\d+\])?", "scan_en") \
        + pick(*map(re.escape, chain_ports(list(range(0, 6)) + list(range(12, 28)))))
    second = pick(r"qres_\w+(\[\d+\])?") \
        + pick(*map(re.escape, chain_ports(list(range(6, 12)) + list(range(28, 36)))))
    east_margin = pick(*map(re.escape, chain_ports(range(36, 44))))
    pins += spread(first, VERTICAL, *channels[0], "south channel 1", south, clearance, kept)
    pins += spread(second, VERTICAL, *channels[1], "south channel 2", south, clearance, kept)
    pins += spread(east_margin, VERTICAL, partitions[3][1] + part_width, width, "south east margin", south,
                   clearance / 2, kept)

    # Notch south edge: the raw port over P2, the metadata port over the SRAMs
    notch_pin = lambda x: (x, round(notch_y - depth / 2, 4))
    split = partitions[3][1]
    pins += spread(pick(r"l1_\w+(\[\d+\])?"), VERTICAL, notch_x, split, "notch south", notch_pin, clearance, kept)
    pins += spread(pick(r"l2_\w+(\[\d+\])?"), VERTICAL, split, width, "notch south", notch_pin, clearance, kept)
    if ports:
        sys.exit(f"floorplan.py: ports with no planned edge: {' '.join(ports[:10])}")

    # Tcl for the floorplan stage
    lines = ["# Generated by flow/top/floorplan.py from the settings, the netlist and the LEF sizes"]
    lines.append(f"set die_area {{0 0 {width} {height}}}")
    lines.append(f"set notch {{{notch_x} {notch_y} {width} {height}}}")
    lines.append("set partition_places {")
    lines += [f"  {name} {{{x} {y} {orient}}}" for name, x, y, orient in partitions]
    lines.append("}")
    lines.append("set sram_places {")
    lines += [f"  {{{kind} {bank} {way}}} {{{x} {y} {orient}}}" for kind, bank, way, x, y, orient in srams]
    lines.append("}")
    lines.append(f"set west_port_region {{0 {band_bottom} {rules['west_port_depth']} {top_y}}}")
    lines.append("set channels {")
    lines += [f"  {{{left} 0 {right} {band_bottom}}}" for left, right in channels]
    lines.append("}")
    # Die margins and the gap between P0 and the notch, outside the band
    p0_right = round(partitions[0][1] + part_width, 4)
    p3_right = round(partitions[3][1] + part_width, 4)
    margins = [
        (0, 0, width, low_y),
        (0, low_y, columns[0], band_bottom),
        (p3_right, low_y, width, band_bottom),
        (0, top_y, columns[0], height),
        (p0_right, top_y, notch_x, height),
        (columns[0], round(top_y + part_height, 4), p0_right, height),
    ]
    lines.append("set margins {")
    lines += ["  {" + " ".join(str(value) for value in box) + "}" for box in margins]
    lines.append("}")
    lines.append("set pin_places {")
    for port, layer, x, y in pins:
        size = (PIN_WIDTH[layer], depth) if layer in VERTICAL else (depth, PIN_WIDTH[layer])
        lines.append(f"  {{{port}}} {{{layer} {x} {y} {size[0]} {size[1]}}}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    summary = {
        "die": [0, 0, width, height],
        "notch": [notch_x, notch_y, width, height],
        "notch_share": round(notch_share, 4),
        "band": {"bottom": band_bottom, "top_east": notch_y, "top_west": top_y,
                 "height_east": round(notch_y - band_bottom, 3), "height_west": round(top_y - band_bottom, 3)},
        "band_cut": {"wires": wires, "tracks": round(tracks), "use": round(wires / tracks, 3)},
        "partition": {"width": part_width, "height": part_height, "signal_pins": part_pins},
        "partitions": {name: {"x": x, "y": y, "orient": orient} for name, x, y, orient in partitions},
        "channels": [{"x": [left, right], "width": round(right - left, 3)} for left, right in channels],
        "srams": [{"kind": kind, "bank": bank, "way": way, "x": x, "y": y, "orient": orient}
                  for kind, bank, way, x, y, orient in srams],
        "bank_strips": [list(box) for box in strips],
        "pins": len(pins),
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=2)
    print(json.dumps({key: summary[key] for key in ("die", "notch", "notch_share", "band", "band_cut")}))


if __name__ == "__main__":
    main()
