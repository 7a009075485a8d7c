#!/usr/bin/env python3
"""Pin order table of a level from its final DEF, and its comparison with a committed table."""

import argparse
import csv
import io
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["pin", "direction", "use", "edge", "order", "layer", "x_um", "y_um", "width_um", "depth_um"]
SUPPLY_USES = {"POWER", "GROUND"}
# Orientation of a pin's shapes about its placement point, as (x, y) -> (x', y')
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}


class PinError(Exception):
    pass


# DEF

def read_def(path):
    """Units, outline and the PINS section's statements of a DEF."""
    units = None
    outline = None
    statements = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                outline = read_points(words[1:])
            elif words[0] == "PINS":
                statements = read_statements(handle)
                break
    if units is None or outline is None:
        raise PinError(f"{path}: no UNITS or DIEAREA before PINS")
    if not statements:
        raise PinError(f"{path}: no PINS section")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return units, outline, statements


def read_statements(handle):
    statements = []
    words = []
    for line in handle:
        if line.split()[:2] == ["END", "PINS"]:
            return statements
        for word in line.split():
            if word == ";":
                statements.append(words)
                words = []
            else:
                words.append(word)
    raise PinError("PINS section without END PINS")


def read_points(words):
    """Points in '( x y )' groups; '*' repeats the previous coordinate, as in a DEF polygon."""
    points = []
    numbers = [word for word in words if word not in ("(", ")", ";")]
    for index in range(0, len(numbers) - 1, 2):
        x, y = numbers[index], numbers[index + 1]
        last = points[-1] if points else (None, None)
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    return points


def read_pins(statements):
    """Each pin as (name, direction, use, [(layer, box)]) with boxes in die coordinates."""
    pins = []
    for words in statements:
        if words[0] != "-":
            raise PinError(f"unexpected statement in PINS: {' '.join(words[:6])}")
        name = words[1]
        direction = "INPUT"
        use = "SIGNAL"
        ports = []
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                index += 1
                continue
            key = words[index + 1]
            index += 2
            if key == "DIRECTION":
                direction = words[index]
            elif key == "USE":
                use = words[index]
            elif key == "PORT":
                if shapes:
                    ports.append((shapes, None))
                shapes = []
            elif key in ("LAYER", "POLYGON"):
                layer = words[index]
                end = next((at for at in range(index + 1, len(words)) if words[at] == "+"), len(words))
                points = read_points(skip_rules(words[index + 1:end]))
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = end
            elif key in ("FIXED", "PLACED", "COVER"):
                x, y = int(words[index + 1]), int(words[index + 2])
                orient = words[index + 4]
                if orient not in ORIENTS:
                    raise PinError(f"pin {name}: unknown orientation {orient}")
                ports.append((shapes, (x, y, orient)))
                shapes = []
            elif key == "VIA":
                raise PinError(f"pin {name}: via shapes are not read")
        if shapes:
            ports.append((shapes, None))
        boxes = []
        for port_shapes, place in ports:
            if place is None:
                raise PinError(f"pin {name}: a port has no placement")
            x, y, orient = place
            for layer, (x0, y0, x1, y1) in port_shapes:
                corners = [ORIENTS[orient](px, py) for px, py in ((x0, y0), (x1, y1))]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        if not boxes:
            raise PinError(f"pin {name} has no shapes")
        pins.append((name, direction, use, boxes))
    return pins


def skip_rules(words):
    """The point words of a LAYER or POLYGON, past MASK, SPACING or DESIGNRULEWIDTH."""
    while words and words[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        words = words[2:]
    return words


# Outline

def outline_edges(points):
    """Named edges of a rectilinear outline: (name, vertical, position, low, high, outward).

    Edges on the bounding box are named by the side they face. An edge inside the
    bounding box bounds a notch and is named after the side of the notch that it forms,
    so the notch's south edge faces north.
    """
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    clockwise = area < 0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and y0 == y1:
            continue
        if x0 != x1 and y0 != y1:
            raise PinError("the outline is not rectilinear")
        vertical = x0 == x1
        if vertical:
            upward = y1 > y0
            outward = "east" if upward != clockwise else "west"
            position, low, high = x0, min(y0, y1), max(y0, y1)
            on_box = position in (box[0], box[2])
        else:
            eastward = x1 > x0
            outward = "south" if eastward != clockwise else "north"
            position, low, high = y0, min(x0, x1), max(x0, x1)
            on_box = position in (box[1], box[3])
        name = outward if on_box else "notch_" + OPPOSITE[outward]
        edges.append([name, vertical, position, low, high, outward])
    counts = defaultdict(int)
    for edge in edges:
        counts[edge[0]] += 1
    seen = defaultdict(int)
    for edge in edges:
        if counts[edge[0]] > 1:
            seen[edge[0]] += 1
            edge[0] = f"{edge[0]}_{seen[edge[0]]}"
    return [tuple(edge) for edge in edges]


def edge_of(box, edges):
    """The edges that a shape reaches, each with the shape's extent along and into the die."""
    x0, y0, x1, y1 = box
    found = []
    for name, vertical, position, low, high, outward in edges:
        if vertical:
            reaches = x0 < position <= x1 if outward == "east" else x0 <= position < x1
            if reaches and low <= y0 and y1 <= high:
                found.append((name, vertical, y1 - y0, x1 - x0))
        else:
            reaches = y0 < position <= y1 if outward == "north" else y0 <= position < y1
            if reaches and low <= x0 and x1 <= high:
                found.append((name, vertical, x1 - x0, y1 - y0))
    return found


# Table

def pin_rows(path):
    units, outline, statements = read_def(path)
    edges = outline_edges(outline)
    places = {name: index for index, (name, *_rest) in enumerate(edges)}
    digits = len(str(units)) - 1

    def microns(value):
        return f"{value / units:.{digits}f}"

    entries = []
    for name, direction, use, boxes in read_pins(statements):
        for layer, box in boxes:
            x0, y0, x1, y1 = box
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            if use in SUPPLY_USES:
                # Supply shapes are straps, rails and their ends. Each is named by the
                # edges it reaches, or area for none, and counted apart from the signals.
                reached = edge_of(box, edges)
                edge = "+".join(found[0] for found in reached) or "area"
                upright = (y1 - y0) >= (x1 - x0)
                width, depth = sorted((x1 - x0, y1 - y0))
                key = (len(edges), edge, name, layer, centre if upright else centre[::-1])
                entries.append([key, name, direction, use, edge, layer, centre, width, depth])
                continue
            found = edge_of(box, edges)
            if len(found) != 1:
                where = "no edge" if not found else "edges " + " ".join(edge[0] for edge in found)
                raise PinError(f"pin {name} on {layer} at {microns(centre[0])} {microns(centre[1])} touches {where}")
            edge, vertical, width, depth = found[0]
            along = centre[1] if vertical else centre[0]
            key = (places[edge], along, layer, name)
            entries.append([key, name, direction, use, edge, layer, centre, width, depth])

    entries.sort(key=lambda entry: entry[0])
    rows = []
    order = defaultdict(int)
    for key, name, direction, use, edge, layer, centre, width, depth in entries:
        group = (edge, name, layer) if use in SUPPLY_USES else edge
        order[group] += 1
        rows.append({
            "pin": name, "direction": direction, "use": use, "edge": edge, "order": str(order[group]),
            "layer": layer, "x_um": microns(centre[0]), "y_um": microns(centre[1]),
            "width_um": microns(width), "depth_um": microns(depth),
        })
    return rows


def header_line(level, def_path):
    return (f"# {level} pins, by scripts/pin_order.py from {def_path}; order counts from the "
            "west end of a horizontal edge and the south end of a vertical one")


def write_csv(rows, path, header):
    with open(path, "w", newline="") as handle:
        handle.write(header + "\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def rst_table(columns, lines):
    widths = [max(len(column), *(len(line[index]) for line in lines)) for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    return "\n".join(text)


def write_rst(rows, path, level, def_path):
    signals = [row for row in rows if row["use"] not in SUPPLY_USES]
    supplies = defaultdict(list)
    for row in rows:
        if row["use"] in SUPPLY_USES:
            supplies[(row["pin"], row["layer"], row["edge"])].append(row)
    edges = []
    for row in signals:
        if row["edge"] not in edges:
            edges.append(row["edge"])

    out = io.StringIO()
    out.write(f".. Generated by scripts/pin_order.py from {def_path}\n\n")
    title = f"Pins of {level}"
    out.write(f"{title}\n{'=' * len(title)}\n\n")
    out.write(f"The table lists the {len(signals)} signal pins of ``{level}`` by edge, in the order in which "
              "they lie along it, counted from the west end of a horizontal edge and from the south end of "
              "a vertical one. Places are the centres of the pin shapes in um from the origin of the "
              "outline. The width runs along the edge and the depth into the die.\n\n")
    counts = ", ".join(f"{sum(1 for row in signals if row['edge'] == edge)} on {edge}" for edge in edges)
    out.write(f"The pins lie {counts}.\n\n")
    lines = [[row["edge"], row["order"], f"``{row['pin']}``", row["direction"].lower(), row["layer"],
              row["x_um"], row["y_um"], row["width_um"], row["depth_um"]] for row in signals]
    out.write(rst_table(["Edge", "Order", "Pin", "Dir", "Layer", "x", "y", "Width", "Depth"], lines))
    out.write("\n\nSupply pins\n-----------\n\n")
    out.write("The supply pins are the straps and rails of the power grid and their ends. Each row below "
              "stands for the shapes of one supply pin on one layer that reach the same edges (area for "
              "none), which the CSV table lists one by one.\n\n")
    lines = []
    for (name, layer, edge), shapes in sorted(supplies.items()):
        first, last = shapes[0], shapes[-1]
        lines.append([f"``{name}``", layer, edge, str(len(shapes)), first["width_um"],
                      f"{first['x_um']} {first['y_um']}", f"{last['x_um']} {last['y_um']}"])
    out.write(rst_table(["Pin", "Layer", "Edge", "Shapes", "Width", "First centre", "Last centre"], lines))
    out.write("\n")
    Path(path).write_text(out.getvalue())


# Comparison

def read_table(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        raise PinError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
    return list(reader)


def compare(rows, committed_path):
    """Differences between a generated table and a committed one, by pin."""
    committed = read_table(committed_path)
    if not committed:
        raise PinError(f"{committed_path} lists no pins")

    def by_pin(table):
        shapes = defaultdict(list)
        for row in table:
            shapes[row["pin"]].append(tuple(row[column] for column in COLUMNS))
        return shapes

    new, old = by_pin(rows), by_pin(committed)
    problems = []
    for name in sorted(set(new) | set(old)):
        if name not in new:
            problems.append(f"{name}: missing")
        elif name not in old:
            problems.append(f"{name}: not in the committed table")
        elif new[name] != old[name]:
            changed = [(before, after) for before, after in zip(old[name], new[name]) if before != after]
            if len(old[name]) != len(new[name]):
                problems.append(f"{name}: {len(old[name])} shapes, now {len(new[name])}")
            for before, after in changed[:3]:
                fields = [f"{column} {a} -> {b}" for column, a, b in zip(COLUMNS, before, after) if a != b]
                problems.append(f"{name}: " + ", ".join(fields))
            if len(changed) > 3:
                problems.append(f"{name}: {len(changed) - 3} more shapes differ")
    return committed, problems


ORDER_COLUMNS = ["pin", "direction", "use", "edge", "order", "layer"]


def compare_order(rows, committed_path):
    """Differences in edge, order and layer of the signal pins, whatever their places."""
    committed = [row for row in read_table(committed_path) if row["use"] not in SUPPLY_USES]
    if not committed:
        raise PinError(f"{committed_path} lists no signal pins")
    new = {row["pin"]: tuple(row[column] for column in ORDER_COLUMNS)
           for row in rows if row["use"] not in SUPPLY_USES}
    old = {row["pin"]: tuple(row[column] for column in ORDER_COLUMNS) for row in committed}
    problems = []
    for name in sorted(set(new) | set(old)):
        if name not in new:
            problems.append(f"{name}: missing")
        elif name not in old:
            problems.append(f"{name}: not in the committed table")
        elif new[name] != old[name]:
            fields = [f"{column} {a} -> {b}" for column, a, b in zip(ORDER_COLUMNS, old[name], new[name]) if a != b]
            problems.append(f"{name}: " + ", ".join(fields))
    return problems, len(new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--level", required=True, help="design name, for the headers")
    parser.add_argument("--csv", help="table to write")
    parser.add_argument("--rst", help="reStructuredText table to write")
    parser.add_argument("--check", help="committed table that the DEF must match exactly")
    parser.add_argument("--check-order", help="committed table whose signal pins' edges, order and layers "
                        "the DEF must keep, wherever they lie along the edge")
    args = parser.parse_args()
    if not (args.csv or args.rst or args.check or args.check_order):
        parser.error("give --csv, --rst, --check or --check-order")

    try:
        rows = pin_rows(args.def_path)
        if args.csv:
            write_csv(rows, args.csv, header_line(args.level, args.def_path))
        if args.rst:
            write_rst(rows, args.rst, args.level, args.def_path)
        pins = len({row["pin"] for row in rows})
        if args.check_order:
            problems, signals = compare_order(rows, args.check_order)
            if problems:
                for problem in problems[:20]:
                    print(f"  {problem}")
                print(f"FAIL pin order: {len(problems)} of {signals} signal pins of {args.def_path} "
                      f"leave the edge, order or layer of {args.check_order}")
                return 1
            print(f"PASS pin order: {signals} signal pins of {args.def_path} keep the edges, order and "
                  f"layers of {args.check_order}")
        if args.check:
            committed, problems = compare(rows, args.check)
            if problems:
                for problem in problems:
                    print(f"  {problem}")
                print(f"FAIL pin order: {len({p.split(':')[0] for p in problems})} of {pins} pins of "
                      f"{args.def_path} differ from {args.check}")
                return 1
            print(f"PASS pin order: {pins} pins, {len(rows)} shapes of {args.def_path} match {args.check}")
        else:
            print(f"pin order: {pins} pins, {len(rows)} shapes from {args.def_path}")
    except (OSError, PinError, ValueError, IndexError) as error:
        print(f"FAIL pin order: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
