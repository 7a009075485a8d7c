#!/usr/bin/env python3
"""GDS of the routed top, with the kit's cells and the partition's own GDS merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block and the GDS whose top cell it is")
    parser.add_argument("--black-box", action="append", default=[], help="pattern of the cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given here, since the technology file counts them from the DEF's
    # folder and the GDS would otherwise lose its vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 0
    config.macro_layout_files = args.cells

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"stream.py: {args.def_path} gives no single top cell")

    # Each block's own GDS is read over the empty cell that the DEF left for it. Its
    # standard cells come from the same kit files, so overwriting them changes nothing.
    blocks = dict(item.split("=", 1) for item in args.block)
    for name, path in blocks.items():
        block_layout = db.Layout()
        block_layout.read(path)
        if [cell.name for cell in block_layout.top_cells()] != [name]:
            sys.exit(f"stream.py: {path} does not have {name} as its one top cell")
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, merge)

    # The reader places a flipped instance (P0 is mirrored about the x axis) by the
    # block's size where it found the block's LEF, and as a cell of no size where it did
    # not (a relative LEF path counts from the DEF's folder). Each instance is checked
    # against its DEF place, the lower-left corner of its turned outline, and moved where
    # the reader took the block to have no size.
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", open(args.def_path).read(), re.M)
    if units is None:
        sys.exit(f"stream.py: {args.def_path} gives no UNITS DISTANCE MICRONS")
    places = {name: [] for name in blocks}
    text = open(args.def_path).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        sys.exit(f"stream.py: {args.def_path} has no COMPONENTS section")
    for match in re.finditer(r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1)):
        if match.group(1) in blocks:
            places[match.group(1)].append(db.DPoint(int(match.group(2)) / int(units.group(1)),
                                                    int(match.group(3)) / int(units.group(1))))
    sizes = {}
    for path in args.lef:
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size and match.group(1) in blocks:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

    def at_place(point, name):
        return any(abs(point.x - place.x) < 0.0005 and abs(point.y - place.y) < 0.0005 for place in places[name])

    for name in blocks:
        if name not in sizes:
            sys.exit(f"stream.py: no SIZE for block {name} in the LEF files")
        width, height = sizes[name]
        outline = db.DBox(0, 0, width, height)
        index = layout.cell(name).cell_index()
        count = 0
        for instance in list(top.each_inst()):
            if instance.cell_index != index:
                continue
            count += 1
            trans = instance.dcplx_trans
            turned = db.DCplxTrans(1.0, trans.angle, trans.is_mirror(), db.DVector())
            corner = (turned * outline).p1
            if at_place((trans * outline).p1, name):
                continue
            if not at_place(db.DPoint(trans.disp.x, trans.disp.y), name):
                sys.exit(f"stream.py: an instance of {name} at {trans} matches no DEF place")
            instance.dcplx_trans = db.DCplxTrans(1.0, trans.angle, trans.is_mirror(),
                                                 trans.disp - db.DVector(corner.x, corner.y))
        if count != len(places[name]):
            sys.exit(f"stream.py: {count} instances of {name} in the layout, {len(places[name])} in the DEF")

    # Cells merged twice get a suffix, and the checks would no longer know them.
    renamed = sorted(layout.cell(index).name for index in top.called_cells() if "$" in layout.cell(index).name)
    if renamed:
        sys.exit(f"stream.py: {len(renamed)} cells renamed on merge: {' '.join(renamed[:10])}")

    black_boxes = [re.compile(pattern) for pattern in args.black_box]
    empty = []
    boxes = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_empty() or cell.child_instances():
            continue
        if any(pattern.fullmatch(cell.name) for pattern in black_boxes):
            boxes.append(cell.name)
        else:
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream.py: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    for name in blocks:
        block = layout.cell(name)
        if block is None or block.child_instances() < 100:
            sys.exit(f"stream.py: block {name} has no layout of its own in the merge")

    # No timestamps, so that a rebuild from the same DEF gives the same file
    save = technology.save_layout_options
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"stream.py: wrote {args.out}, top cell {top.name}, {len(list(top.called_cells()))} cells, "
          f"blocks: {' '.join(blocks) or 'none'}, black boxes: {' '.join(sorted(boxes)) or 'none'}")


if __name__ == "__main__":
    main()
