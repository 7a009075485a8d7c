#!/usr/bin/env python3
"""Standard cells of a routed netlist by origin, with their area, and the hold cells by what they end on."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict


class NetlistError(Exception):
    pass


# Classes by origin, in the order of the table
HOLD = "hold"
REBUFFER = "setup rebuffer"
SETUP_LOGIC = "setup logic"
DESIGN_REPAIR = "design repair"
PORT_BUFFER = "port buffer"
CLOCK_TREE = "clock tree"
HCLK_DELAY = "hclk delay"
SCAN_LOCKUP = "scan lockup"
SPARE = "spare"
FLOP = "flop"
CLOCK_GATE = "clock gate"
LOGIC = "logic"
CLASSES = (HOLD, REBUFFER, SETUP_LOGIC, DESIGN_REPAIR, PORT_BUFFER, CLOCK_TREE, HCLK_DELAY,
           SCAN_LOCKUP, SPARE, FLOP, CLOCK_GATE, LOGIC)

# Cells that the router inserts, by instance name
INSERTED = (
    (HOLD, re.compile(r"hold\d+")),
    (REBUFFER, re.compile(r"(rebuffer|split)\d+")),
    (SETUP_LOGIC, re.compile(r"(remap|clone)\d+")),
    (DESIGN_REPAIR, re.compile(r"(load_slew|max_length|max_cap|fanout|wire)\d+")),
    (PORT_BUFFER, re.compile(r"port_buffer_?\d+|(input|output)\d+")),
    (CLOCK_TREE, re.compile(r"clkbuf_\w+|clkload\d+|delaybuf_\w+")),
    (HCLK_DELAY, re.compile(r"hclk_delay\d+")),
    (SCAN_LOCKUP, re.compile(r"scan_lockup_\d+")),
    (SPARE, re.compile(r"spare_c\d+_[a-z0-9]+(_\d+)?")),
)

# Names that synthesis gives: its own numbered cells, registers (with the register type
# after a $) and cells instantiated in the RTL, each behind an optional hierarchical path
SYNTHESIS_NAME = re.compile(r"([^.]+\.)*(_\d+_|[^.$]+\$_\w+|u_\w+)")
SYNTHESIS_MASTERS = (
    (FLOP, re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)")),
    (CLOCK_GATE, re.compile(r"ICG")),
)

# Verilog tokens of a netlist that the router writes
TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\v]+)
  | (?P<newline>\n)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
KEYWORDS = DECLARATIONS | {"module", "endmodule", "assign", "reg", "parameter", "localparam",
                           "always", "initial", "generate", "function", "task"}


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20].split()[0]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind == "word":
            tokens.append(("keyword" if value in KEYWORDS else "name", value, line))
        elif kind in ("number", "symbol"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Parser:

    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index]

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def take(self, kind=None, value=None):
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind
            self.fail(f"expected {wanted}, found '{token[1] or 'end of file'}'")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] in ("symbol", "keyword"):
            self.index += 1
            return True
        return False

    def number(self):
        return int(self.take("number"))

    def range(self):
        if not self.accept("["):
            return None
        high = self.number()
        self.take("symbol", ":")
        low = self.number()
        self.take("symbol", "]")
        return high, low

    def bits(self):
        # One operand of a connection or an assign, as a list of bit names
        token = self.peek()
        if token[0] == "number":
            self.index += 1
            return ["'const"]
        if self.accept("{"):
            bits = self.bits()
            while self.accept(","):
                bits += self.bits()
            self.take("symbol", "}")
            return bits
        name = self.take("name")
        if self.accept("["):
            high = self.number()
            low = high
            if self.accept(":"):
                low = self.number()
            self.take("symbol", "]")
            step = 1 if low >= high else -1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def module(self):
        module = {"ports": [], "directions": {}, "buses": {}, "instances": [], "assigns": []}
        self.take("keyword", "module")
        module["name"] = self.take("name")
        if self.accept("("):
            if not self.accept(")"):
                module["ports"].append(self.take("name"))
                while self.accept(","):
                    module["ports"].append(self.take("name"))
                self.take("symbol", ")")
        self.take("symbol", ";")

        while not self.accept("endmodule"):
            token = self.peek()
            if token[0] == "keyword" and token[1] in DECLARATIONS:
                self.declaration(module)
            elif token[0] == "keyword" and token[1] == "assign":
                self.index += 1
                left = self.bits()
                self.take("symbol", "=")
                right = self.bits()
                self.take("symbol", ";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                module["assigns"] += list(zip(left, right))
            elif token[0] == "name":
                module["instances"].append(self.instance())
            else:
                self.fail(f"unexpected '{token[1] or 'end of file'}' in module {module['name']}")
        return module

    def declaration(self, module):
        kind = self.take("keyword")
        bus = self.range()
        names = [self.take("name")]
        while self.accept(","):
            names.append(self.take("name"))
        self.take("symbol", ";")
        for name in names:
            if bus:
                module["buses"][name] = bus
            if kind in ("input", "output", "inout"):
                module["directions"][name] = kind

    def instance(self):
        line = self.peek()[2]
        master = self.take("name")
        name = self.take("name")
        pins = {}
        self.take("symbol", "(")
        if not self.accept(")"):
            while True:
                if self.peek()[1] != ".":
                    self.fail(f"instance {name}: connections must be by pin name")
                self.take("symbol", ".")
                pin = self.take("name")
                self.take("symbol", "(")
                bits = [] if self.peek()[1] == ")" else self.bits()
                self.take("symbol", ")")
                if pin in pins:
                    self.fail(f"instance {name}: pin {pin} connected twice")
                pins[pin] = bits
                if not self.accept(","):
                    break
            self.take("symbol", ")")
        self.take("symbol", ";")
        return {"master": master, "name": name, "pins": pins, "line": line}


def read_netlist(path):
    with open(path) as netlist:
        tokens = tokenize(netlist.read(), path)
    parser = Parser(tokens, path)
    modules = []
    while parser.peek()[0] != "end":
        modules.append(parser.module())
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, the router writes exactly one (a flat netlist)")
    module = modules[0]
    defined = {module["name"]}
    for instance in module["instances"]:
        if instance["master"] in defined:
            raise NetlistError(f"{path}:{instance['line']}: {instance['name']} is an instance of the module itself")
    return module


def read_lefs(paths):
    # SIZE and pin directions of every MACRO
    masters = {}
    for path in paths:
        current = None
        macro = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    current = {"size": None, "pins": {}}
                    masters[words[1]] = current
                    macro = words[1]
                    pin = None
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise NetlistError(f"{path}:{number}: cannot read SIZE")
                    current["size"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                    current = None
    for name, master in masters.items():
        if master["size"] is None:
            raise NetlistError(f"LEF macro {name} has no SIZE")
    return masters


def classify(instance, path):
    name = instance["name"]
    found = [cls for cls, pattern in INSERTED if pattern.fullmatch(name)]
    if SYNTHESIS_NAME.fullmatch(name):
        found.append(next((cls for cls, pattern in SYNTHESIS_MASTERS if pattern.match(instance["master"])), LOGIC))
    if len(found) != 1:
        what = "no class" if not found else "classes " + ", ".join(found)
        raise NetlistError(f"{path}:{instance['line']}: instance {name} ({instance['master']}) has {what}")
    return found[0]


class Nets:
    # Bit names joined by assigns

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, left, right):
        self.parent[self.find(left)] = self.find(right)


def port_bits(module):
    bits = {}
    for name, direction in module["directions"].items():
        if name in module["buses"]:
            high, low = module["buses"][name]
            step = 1 if low >= high else -1
            for bit in range(high, low + step, step):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    return bits


def end_kind(instance, cls, pin):
    if cls == FLOP and pin in ("D", "SI"):
        return pin
    if cls == FLOP:
        return "flop " + pin
    if cls == "macro":
        return instance["master"] + " pin"
    return cls + " input"


def hold_ends(module, cells, masters):
    # Loads of every net, and the hold cell that drives each net
    nets = Nets()
    for left, right in module["assigns"]:
        nets.join(left, right)
    loads = defaultdict(list)
    drivers = Counter()
    hold_output = {}
    hold_input = {}
    for instance, cls in cells:
        pins = masters.get(instance["master"], {}).get("pins", {})
        for pin, bits in instance["pins"].items():
            for bit in bits:
                if bit == "'const":
                    continue
                net = nets.find(bit)
                direction = pins.get(pin, "INPUT" if cls == "macro" else None)
                if direction is None:
                    raise NetlistError(f"{instance['name']}: {instance['master']} has no pin {pin} in the LEFs")
                if cls == HOLD and direction == "OUTPUT":
                    if instance["name"] in hold_output:
                        raise NetlistError(f"hold cell {instance['name']} has more than one output")
                    hold_output[instance["name"]] = net
                elif cls == HOLD and direction == "INPUT":
                    hold_input[instance["name"]] = net
                elif direction != "OUTPUT":
                    loads[net].append((instance, cls, pin))
                if direction == "OUTPUT":
                    drivers[net] += 1
    for bit, direction in port_bits(module).items():
        if direction != "input":
            loads[nets.find(bit)].append((None, "port", bit))

    followers = defaultdict(list)
    driven_by_hold = {}
    for name, net in hold_output.items():
        if drivers[net] != 1:
            raise NetlistError(f"net {net} of hold cell {name} has {drivers[net]} drivers")
        driven_by_hold[net] = name
    for name, net in hold_input.items():
        if net in driven_by_hold:
            followers[driven_by_hold[net]].append(name)
    for name in hold_input:
        if name not in hold_output:
            raise NetlistError(f"hold cell {name} has no connected output")

    # Ends and depth of each hold cell, from the last cell of each chain backwards
    ends = {}
    depth = {}
    order = []
    heads = [name for name in hold_output if hold_input.get(name) not in driven_by_hold]
    for head in heads:
        stack = [head]
        while stack:
            name = stack.pop()
            order.append(name)
            stack += followers[name]
    if len(order) != len(hold_output):
        raise NetlistError("hold cells in a loop")
    for name in reversed(order):
        kinds = set()
        for instance, cls, pin in loads[hold_output[name]]:
            kinds.add("output port" if cls == "port" else end_kind(instance, cls, pin))
        for follower in followers[name]:
            kinds |= ends[follower]
        ends[name] = kinds
        depth[name] = 1 + max((depth[follower] for follower in followers[name]), default=0)

    by_end = Counter()
    other_ends = Counter()
    for name, kinds in ends.items():
        if kinds == {"SI"}:
            by_end["scan-in"] += 1
        elif kinds == {"D"}:
            by_end["D"] += 1
        else:
            by_end["other"] += 1
            other_ends["no load" if not kinds else " and ".join(sorted(kinds))] += 1

    chains = defaultdict(lambda: [0, 0])
    for head in heads:
        size = 0
        stack = [head]
        while stack:
            name = stack.pop()
            size += 1
            stack += followers[name]
        chains[depth[head]][0] += 1
        chains[depth[head]][1] += size
    return by_end, other_ends, chains


def summarize(path, lef_paths, macro_pattern):
    module = read_netlist(path)
    masters = read_lefs(lef_paths)
    macros = re.compile(macro_pattern)

    cells = []
    macro_count = Counter()
    for instance in module["instances"]:
        if macros.match(instance["master"]):
            macro_count[instance["master"]] += 1
            cells.append((instance, "macro"))
            continue
        cls = classify(instance, path)
        if instance["master"] not in masters:
            raise NetlistError(f"{path}:{instance['line']}: master {instance['master']} of {instance['name']} is in none of the LEFs")
        cells.append((instance, cls))

    count = Counter()
    area = Counter()
    for instance, cls in cells:
        if cls != "macro":
            count[cls] += 1
            area[cls] += masters[instance["master"]]["size"]
    if not count:
        raise NetlistError(f"{path}: no standard cells")

    by_end, other_ends, chains = hold_ends(module, cells, masters)
    return {
        "netlist": path,
        "module": module["name"],
        # Spares are listed only where the layout has them, so that other tables keep their rows.
        "classes": {cls: {"cells": count[cls], "area_um2": round(area[cls], 4)} for cls in CLASSES
                    if cls != SPARE or count[cls]},
        "standard_cells": {"cells": sum(count.values()), "area_um2": round(sum(area.values()), 4)},
        "macros": dict(sorted(macro_count.items())),
        "hold_by_end": {kind: by_end[kind] for kind in ("scan-in", "D", "other")},
        "hold_other_ends": dict(other_ends.most_common()),
        "hold_chains": {str(depth): {"chains": chains[depth][0], "cells": chains[depth][1]}
                        for depth in sorted(chains)},
    }


def table(result):
    lines = [f"# Written by scripts/cell_classes.py from {result['netlist']} (module {result['module']})", ""]
    total = result["standard_cells"]
    lines.append(f"{'class':<16} {'cells':>7} {'area_um2':>10} {'cells_%':>8} {'area_%':>7}")
    for cls, figures in result["classes"].items():
        lines.append(f"{cls:<16} {figures['cells']:>7} {figures['area_um2']:>10.2f} "
                     f"{100.0 * figures['cells'] / total['cells']:>8.1f} {100.0 * figures['area_um2'] / total['area_um2']:>7.1f}")
    lines.append(f"{'standard cells':<16} {total['cells']:>7} {total['area_um2']:>10.2f} {100.0:>8.1f} {100.0:>7.1f}")
    lines.append("")

    lines.append(f"{'macro':<24} {'count':>7}")
    for master, count in result["macros"].items():
        lines.append(f"{master:<24} {count:>7}")
    if not result["macros"]:
        lines.append("(none)")
    lines.append("")

    hold = result["classes"][HOLD]["cells"]
    width = max([24] + [len(kind) + 9 for kind in result["hold_other_ends"]])
    lines.append(f"{'hold cells by end':<{width}} {'cells':>7} {'%':>6}")
    for kind, count in result["hold_by_end"].items():
        lines.append(f"{kind:<{width}} {count:>7} {100.0 * count / hold if hold else 0.0:>6.1f}")
    for kind, count in result["hold_other_ends"].items():
        lines.append(f"{'  other: ' + kind:<{width}} {count:>7}")
    lines.append("")

    lines.append(f"{'hold chain depth':<16} {'chains':>7} {'cells':>7}")
    for depth, figures in result["hold_chains"].items():
        lines.append(f"{depth:<16} {figures['chains']:>7} {figures['cells']:>7}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--macros", default=r"fakeram7_|shs_part$", help="masters that are macros, a regular expression")
    parser.add_argument("--json", help="also write the figures to this file")
    args = parser.parse_args()

    try:
        result = summarize(args.netlist, args.lef, args.macros)
    except (NetlistError, OSError) as error:
        print(f"cell_classes: {error}", file=sys.stderr)
        return 1

    sys.stdout.write(table(result))
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=2)
            out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
