#!/usr/bin/env python3
"""Faulty copies of a frozen netlist or DEF, the bad inputs of the ECO checks."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from gen_scan_shift import read_chains  # noqa: E402

CELL = re.compile(r"^(\s*)([A-Za-z_]\w*?)(_ASAP7_75t_(?:R|L|SL))(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")
DRIVE = re.compile(r"^(.+?)(xp?\d\w*)$")
POINT = re.compile(r"(\+ (?:PLACED|FIXED|COVER) \( )(-?\d+) (-?\d+)( \))")


def fail(message):
    sys.exit(f"eco_faults: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def over_limit(args):
    """Vt swaps, drive changes and added buffers, together args.share percent of the instances."""
    lines = read(args.netlist)
    cells = [index for index, line in enumerate(lines) if CELL.match(line)]
    if not cells:
        fail(f"no standard cells in {args.netlist}")
    drives = {}
    for index in cells:
        match = DRIVE.match(CELL.match(lines[index]).group(2))
        if match:
            drives.setdefault(match.group(1), set()).add(match.group(2))
    target = math.ceil(len(cells) * args.share / 100)
    swaps, resized, added = target // 3, target // 3, target - 2 * (target // 3)

    # Spread over the netlist first, then take any cell left
    stride = max(1, len(cells) // (swaps + resized))
    order = cells[::stride] + [index for position, index in enumerate(cells) if position % stride]
    done_swaps = done_resized = 0
    for index in order:
        if done_swaps == swaps and done_resized == resized:
            break
        match = CELL.match(lines[index])
        indent, base, vt, gap, name, opening = match.groups()
        family = DRIVE.match(base)
        if done_resized < resized and family and len(drives.get(family.group(1), ())) > 1:
            base = family.group(1) + sorted(drives[family.group(1)] - {family.group(2)})[0]
            done_resized += 1
        elif done_swaps < swaps:
            vt = "_ASAP7_75t_L" if vt == "_ASAP7_75t_R" else "_ASAP7_75t_R"
            done_swaps += 1
        else:
            continue
        lines[index] = indent + base + vt + gap + name + opening + lines[index][match.end():]
    if done_swaps + done_resized < swaps + resized:
        fail(f"only {done_swaps + done_resized} of {swaps + resized} cells could be changed")

    end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
    extra = []
    for number in range(added):
        extra.append(f" wire eco_fault_net_{number};")
        extra.append(f" BUFx2_ASAP7_75t_R eco_fault_buffer_{number} (.A(1'b0), .Y(eco_fault_net_{number}));")
    lines[end:end] = extra
    write(args.out, lines)
    print(f"eco_faults: {done_swaps} Vt swaps, {done_resized} drive changes and {added} added buffers, "
          f"{100.0 * target / len(cells):.2f}% of {len(cells)} standard cells, in {args.out}")


def rename_register(args):
    lines = read(args.netlist)
    for index, line in enumerate(lines):
        match = CELL.match(line)
        if match and re.match(r"SDF|DFF", match.group(2)):
            name = match.group(5)
            renamed = name.rstrip() + "_eco " if name.startswith("\\") else name + "_eco"
            lines[index] = line[:match.start(5)] + renamed + line[match.end(5):]
            write(args.out, lines)
            print(f"eco_faults: register {name.strip()} renamed in {args.out}")
            return
    fail(f"no register in {args.netlist}")


def change_macro(args):
    lines = read(args.netlist)
    for index, line in enumerate(lines):
        match = re.match(r"^(\s*)(fakeram7_\w+)(\s+)(\\\S+|\w+)", line)
        if match:
            master = "fakeram7_64x28" if match.group(2) != "fakeram7_64x28" else "fakeram7_64x256"
            lines[index] = match.group(1) + master + line[match.end(2):]
            write(args.out, lines)
            print(f"eco_faults: macro {match.group(4).strip()} changed from {match.group(2)} to {master} in {args.out}")
            return
    fail(f"no SRAM instance in {args.netlist}")


def scan_swap(args):
    """The scan inputs of two neighbouring flops of one chain trade nets, which loops the first
    flop onto itself and lets the second skip it."""
    chains, _ = read_chains(args.chains, "scan_in", "scan_out")
    if args.chain >= len(chains) or args.position + 1 >= len(chains[args.chain]):
        fail(f"chain {args.chain} has no positions {args.position} and {args.position + 1}")
    names = chains[args.chain][args.position:args.position + 2]
    text = "\n".join(read(args.netlist))
    spans = []
    for name in names:
        instance = re.search(r"^\s*\w+\s+" + re.escape(escaped(name)) + r"\s*\((.*?)\);", text, re.M | re.S)
        if not instance:
            fail(f"no instance {name} in {args.netlist}")
        pin = re.compile(r"\.SI\((\\\S+\s|[^()\s]+)\s*\)").search(text, instance.start(1), instance.end(1))
        if not pin:
            fail(f"instance {name} has no SI connection")
        spans.append((pin.start(1), pin.end(1), pin.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco_faults: chain {args.chain} positions {args.position} and {args.position + 1} "
          f"({names[0]}, {names[1]}) trade scan inputs in {args.out}")


def move_def(args):
    """One signal pin and one macro of a DEF move by the given offset in x."""
    lines = read(args.def_file)
    section = None
    pin = special = None
    moved_pin = moved_macro = None
    macro = re.compile(args.macros)
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("PINS", "COMPONENTS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "PINS" and moved_pin is None:
            if words[0] == "-":
                pin, special = words[1], "SPECIAL" in words
            point = POINT.search(line)
            if point and not special:
                lines[index] = line[:point.start(2)] + str(int(point.group(2)) + args.offset) + line[point.end(2):]
                moved_pin = pin
        elif section == "COMPONENTS" and moved_macro is None and words[0] == "-" and macro.match(words[2]):
            point = POINT.search(line)
            if not point:
                fail(f"macro {words[1]} has no placement on its first line")
            lines[index] = line[:point.start(2)] + str(int(point.group(2)) + args.offset) + line[point.end(2):]
            moved_macro = words[1]
    if moved_pin is None or moved_macro is None:
        fail(f"found no signal pin or no macro to move in {args.def_file}")
    write(args.out, lines)
    print(f"eco_faults: moved pin {moved_pin}")
    print(f"eco_faults: moved macro {moved_macro}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kinds = parser.add_subparsers(dest="kind", required=True)

    kind = kinds.add_parser("over-limit", help="too many added and resized instances")
    kind.add_argument("--share", type=float, default=8.5, help="percent of the instances to change")
    kind.set_defaults(run=over_limit)
    kind = kinds.add_parser("rename-register", help="one register renamed")
    kind.set_defaults(run=rename_register)
    kind = kinds.add_parser("change-macro", help="one SRAM given another master")
    kind.set_defaults(run=change_macro)
    for name in ("over-limit", "rename-register", "change-macro"):
        kinds.choices[name].add_argument("--netlist", required=True)
        kinds.choices[name].add_argument("--out", required=True)

    kind = kinds.add_parser("scan-swap", help="two flops of a chain trade scan inputs")
    kind.add_argument("--netlist", required=True)
    kind.add_argument("--chains", required=True)
    kind.add_argument("--chain", type=int, default=0)
    kind.add_argument("--position", type=int, default=10)
    kind.add_argument("--out", required=True)
    kind.set_defaults(run=scan_swap)

    kind = kinds.add_parser("move-def", help="one pin and one macro moved")
    kind.add_argument("--def", dest="def_file", required=True)
    kind.add_argument("--offset", type=int, default=1080, help="move in x, in database units")
    kind.add_argument("--macros", default=r"fakeram7_|shs_part$")
    kind.add_argument("--out", required=True)
    kind.set_defaults(run=move_def)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
