#!/usr/bin/env python3
"""Change of each endpoint's slack from the repair stages' parasitics to extracted ones."""

import argparse
import math
import re
import sys
from pathlib import Path

STAGE_VIEWS = ("placement", "groute")
VIEWS = STAGE_VIEWS + ("extracted",)
STAGES = STAGE_VIEWS + ("both",)
STAGE_TITLES = {"placement": "clock tree", "groute": "global route", "both": "both"}
COLUMN = re.compile(r"^(?P<corner>[a-z]+)_(?P<check>hold|setup)$")
PERCENTILES = (0.1, 1.0, 5.0, 50.0, 95.0)


class TableError(Exception):
    pass


def read_view(path, problems):
    """One view of one level: its level, view name, columns and {endpoint: [slack or None]}."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        problems.append(f"{path}: not readable ({error})")
        return None

    tags = {}
    columns = None
    rows = {}
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("# "):
            if columns is None:
                words = line[2:].split(" ", 1)
                if len(words) == 2 and words[0] in ("level", "view", "database"):
                    tags[words[0]] = words[1]
            else:
                problems.append(f"{where}: unparsed line (comment after the header): {line!r}")
            continue
        fields = line.split("\t")
        if columns is None:
            if fields[0] != "endpoint" or len(fields) < 2 or not all(COLUMN.match(field) for field in fields[1:]):
                problems.append(f"{where}: unparsed line (expected the header): {line!r}")
                return None
            columns = fields[1:]
            continue
        if len(fields) != len(columns) + 1 or not fields[0]:
            problems.append(f"{where}: unparsed line ({len(fields)} fields, {len(columns) + 1} expected): {line!r}")
            continue
        values = []
        for field in fields[1:]:
            if field == "NA":
                values.append(None)
                continue
            try:
                value = float(field)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                problems.append(f"{where}: unparsed line (slack {field!r}): {line!r}")
                break
            values.append(value)
        else:
            if fields[0] in rows:
                problems.append(f"{where}: endpoint {fields[0]} listed twice")
            rows[fields[0]] = values

    for tag in ("level", "view"):
        if tag not in tags:
            problems.append(f"{path}: no '# {tag}' line")
    if columns is None:
        problems.append(f"{path}: no header line")
        return None
    if not rows:
        problems.append(f"{path}: no endpoints")
    if tags.get("view") not in (None,) + VIEWS:
        problems.append(f"{path}: unknown view {tags['view']!r}")
    return {"path": path, "level": tags.get("level"), "view": tags.get("view"), "columns": columns, "rows": rows}


def gather(paths):
    """{level: {view: table}}, or TableError listing every problem found."""
    problems = []
    levels = {}
    for path in paths:
        table = read_view(path, problems)
        if table is None or table["level"] is None or table["view"] is None:
            continue
        views = levels.setdefault(table["level"], {})
        if table["view"] in views:
            problems.append(f"{path}: second {table['view']} view of {table['level']}, after {views[table['view']]['path']}")
            continue
        views[table["view"]] = table

    for level, views in levels.items():
        missing = [view for view in VIEWS if view not in views]
        if missing:
            problems.append(f"{level}: no {', '.join(missing)} view")
            continue
        extracted = views["extracted"]
        for view in STAGE_VIEWS:
            table = views[view]
            if table["columns"] != extracted["columns"]:
                problems.append(f"{level}: {view} has columns {table['columns']}, extracted {extracted['columns']}")
                continue
            only_stage = sorted(set(table["rows"]) - set(extracted["rows"]))
            only_extracted = sorted(set(extracted["rows"]) - set(table["rows"]))
            for name, names in ((view, only_stage), ("extracted", only_extracted)):
                if names:
                    problems.append(f"{level}: {len(names)} endpoints only in the {name} view, such as {names[0]}")
            for endpoint in sorted(set(table["rows"]) & set(extracted["rows"])):
                stage_row = table["rows"][endpoint]
                extracted_row = extracted["rows"][endpoint]
                for column, stage_value, extracted_value in zip(table["columns"], stage_row, extracted_row):
                    if (stage_value is None) != (extracted_value is None):
                        problems.append(f"{level}: {endpoint} {column} is timed in only one of {view} and extracted")
    if not levels and not problems:
        problems.append("no slack tables given")
    if problems:
        raise TableError("\n".join(problems))
    return levels


def percentile(values, share):
    """Linear interpolation between the two nearest ranks, as numpy's default."""
    ordered = sorted(values)
    position = share / 100.0 * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary_rows(views, near_hold, near_setup):
    """Rows of (selection, corner, check, stage, count, figures) for one level.

    Each stage's change is the extracted slack less the stage's slack. "both" takes the
    larger of the two changes at each endpoint: when both stages repair to one margin, the
    extracted slack is at least that margin plus it."""
    extracted = views["extracted"]
    columns = extracted["columns"]
    corners = sorted({COLUMN.match(column)["corner"] for column in columns}, key=lambda name: (name != "ff", name))
    selections = (("all", None), (f"hold < {near_hold:g}", ("hold", near_hold)),
                  (f"setup < {near_setup:g}", ("setup", near_setup)))
    rows = []
    for selection, limit in selections:
        for check in ("hold", "setup"):
            if limit and limit[0] == "setup" and check == "hold":
                continue
            for corner in corners:
                column = columns.index(f"{corner}_{check}")
                limit_column = columns.index(f"{corner}_{limit[0]}") if limit else None
                changes = {stage: [] for stage in STAGES}
                for endpoint, extracted_row in extracted["rows"].items():
                    extracted_value = extracted_row[column]
                    if extracted_value is None:
                        continue
                    if limit and (extracted_row[limit_column] is None or extracted_row[limit_column] >= limit[1]):
                        continue
                    stage_changes = [extracted_value - views[view]["rows"][endpoint][column] for view in STAGE_VIEWS]
                    for view, change in zip(STAGE_VIEWS, stage_changes):
                        changes[view].append(change)
                    changes["both"].append(max(stage_changes))
                for stage in STAGES:
                    values = changes[stage]
                    figures = [min(values)] + [percentile(values, share) for share in PERCENTILES] + [max(values)] \
                        if values else [None] * (len(PERCENTILES) + 2)
                    rows.append((selection, corner, check, stage, len(values), figures))
    return rows


def worst_rows(views):
    columns = views["extracted"]["columns"]
    rows = []
    for view in VIEWS:
        worst = []
        for index in range(len(columns)):
            values = [row[index] for row in views[view]["rows"].values() if row[index] is not None]
            worst.append(min(values) if values else None)
        rows.append((view, worst))
    return columns, rows


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return "--" if value is None else f"{value:.1f}"


def report(levels, near_hold, near_setup, command):
    lines = [f".. Generated by {command}", ""]
    for level in sorted(levels):
        views = levels[level]
        count = len(views["extracted"]["rows"])
        lines += [f"{level}: {count} endpoints, change in ps from the stage's slack to the extracted slack "
                  f"(negative: the stage was optimistic)", ""]
        header = ["endpoints", "corner", "check", "stage", "count", "min"] + \
            [f"{share:g}%" for share in PERCENTILES] + ["max"]
        table = []
        for selection, corner, check, stage, count, figures in summary_rows(views, near_hold, near_setup):
            table.append([selection, corner.upper(), check, STAGE_TITLES[stage], str(count)] + [number(v) for v in figures])
        lines += rst_table(header, table) + [""]

        columns, worst = worst_rows(views)
        lines += [f"{level}: worst slack in ps of each view", ""]
        header = ["view"] + [f"{COLUMN.match(c)['corner'].upper()} {COLUMN.match(c)['check']}" for c in columns]
        lines += rst_table(header, [[view] + [number(v) for v in values] for view, values in worst]) + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="per-endpoint slack TSVs, three views of each level")
    parser.add_argument("--near-hold", type=float, default=50.0,
                        help="extracted hold slack in ps under which an endpoint counts as one that hold repair touches")
    parser.add_argument("--near-setup", type=float, default=100.0,
                        help="extracted setup slack in ps under which an endpoint counts as near critical for setup")
    parser.add_argument("--out", help="file for the tables (default: standard output)")
    args = parser.parse_args()

    try:
        levels = gather(args.tables)
    except TableError as error:
        for line in str(error).splitlines():
            print(f"FAIL: {line}")
        return 1

    command = "python3 scripts/slack_correlation.py " + " ".join(args.tables)
    if args.near_hold != 50.0:
        command += f" --near-hold {args.near_hold:g}"
    if args.near_setup != 100.0:
        command += f" --near-setup {args.near_setup:g}"
    text = report(levels, args.near_hold, args.near_setup, command)
    if args.out:
        Path(args.out).write_text(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
