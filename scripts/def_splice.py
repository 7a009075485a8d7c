#!/usr/bin/env python3
"""Put the routed wiring of the changed nets into the patched DEF."""

import argparse
import re
import sys


def sections(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"def_splice: no {name} section")
    return match


def entries(body):
    found = {}
    order = []
    current = None
    for line in body.splitlines(keepends=True):
        if line.lstrip().startswith("- "):
            current = line.split()[1].replace("\\", "")
            order.append(current)
            found[current] = [line]
        elif current is not None:
            found[current].append(line)
        else:
            raise SystemExit(f"def_splice: unparsed line {line!r}")
        if line.rstrip().endswith(";"):
            current = None
    return order, {name: "".join(lines) for name, lines in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    wanted = [line.strip() for line in open(args.nets) if line.strip()]

    nets_match = sections(patched, "NETS")
    order, patched_nets = entries(nets_match.group(2))
    _, routed_nets = entries(sections(routed, "NETS").group(2))
    spliced = 0
    for name in wanted:
        def_name = name.replace("\\", "")
        if def_name not in patched_nets:
            raise SystemExit(f"def_splice: changed net {name} is not in the patched DEF")
        if def_name not in routed_nets:
            raise SystemExit(f"def_splice: changed net {name} is not in the routed DEF")
        entry = routed_nets[def_name]
        pins = lambda text: sorted(re.findall(r"\( (\S+ \S+) \)", text.split("+")[0]))
        if pins(entry) != pins(patched_nets[def_name]):
            raise SystemExit(f"def_splice: net {name} has other pins in the routed DEF")
        patched_nets[def_name] = entry
        spliced += 1

    # Vias that the router made for the changed nets
    vias_match = sections(patched, "VIAS")
    via_order, patched_vias = entries(vias_match.group(2))
    _, routed_vias = entries(sections(routed, "VIAS").group(2))
    added_vias = [name for name in routed_vias if name not in patched_vias]
    for name in added_vias:
        via_order.append(name)
        patched_vias[name] = routed_vias[name]

    body_nets = "".join(patched_nets[name] for name in order)
    body_vias = "".join(patched_vias[name] for name in via_order)
    text = (patched[:vias_match.start()] + f"VIAS {len(via_order)} ;\n" + body_vias + "END VIAS\n"
            + patched[vias_match.end():nets_match.start()] + f"NETS {len(order)} ;\n" + body_nets + "END NETS\n"
            + patched[nets_match.end():])
    with open(args.out, "w") as out:
        out.write(text)
    print(f"def_splice: {spliced} nets spliced, {len(added_vias)} vias added")


if __name__ == "__main__":
    sys.exit(main())
