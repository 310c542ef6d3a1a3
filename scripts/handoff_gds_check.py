#!/usr/bin/env python3
"""Merged GDS of the block against its layout: top cell, outline, slice instances and empty cells."""

import argparse
import fnmatch
import re
import sys

import klayout.db as kdb


def die_area(def_path):
    """Die corners of a DEF, in microns."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"handoff-gds: no die area in {def_path}")


def block_boxes(def_path, block, width, height):
    """Boxes of the block's placed instances in a DEF, in microns."""
    units = None
    boxes = []
    in_components = False
    pattern = re.compile(r"\s*-\s+\S+\s+" + re.escape(block) + r"\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    x, y = int(match.group(1)) / units, int(match.group(2)) / units
                    turned = match.group(3) in ("E", "W", "FE", "FW")
                    dx, dy = (height, width) if turned else (width, height)
                    boxes.append((round(x, 3), round(y, 3), round(x + dx, 3), round(y + dy, 3)))
    return sorted(boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--def", dest="def_path", required=True, help="layout of the top, for its die")
    parser.add_argument("--block", required=True, help="cell of the hardened block inside")
    parser.add_argument("--block-def", required=True, help="layout of the block, for its outline")
    parser.add_argument("--block-count", type=int, required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="cells that may be empty (patterns)")
    args = parser.parse_args()

    failures = []
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        sys.exit(f"handoff-gds: {args.gds} can't be read: {error}\nhandoff-gds: verdict FAIL")

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, not [{args.top}]")
    top = layout.cell(args.top)
    die = die_area(args.def_path)
    if top is not None:
        box = top.dbbox()
        outline = [box.left, box.bottom, box.right, box.top]
        if any(abs(a - b) > layout.dbu / 2 for a, b in zip(outline, die)):
            failures.append(f"outline {outline} against the die {die}")
        print(f"handoff-gds: {args.top} outline {outline} um, die {die}")

    # The hardened block: its instances in the top, and its own outline
    block = layout.cell(args.block)
    if block is None:
        failures.append(f"no cell {args.block}")
    else:
        block_die = die_area(args.block_def)
        box = block.dbbox()
        outline = [box.left, box.bottom, box.right, box.top]
        if any(abs(a - b) > layout.dbu / 2 for a, b in zip(outline, block_die)):
            failures.append(f"{args.block} outline {outline} against its die {block_die}")
        placements = []
        boxes = []
        if top is not None:
            for instance in top.each_inst():
                if instance.cell_index == block.cell_index():
                    placements.append(f"{instance.dcplx_trans}")
                    box = instance.dbbox()
                    boxes.append((round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
        if len(placements) != args.block_count:
            failures.append(f"{len(placements)} instances of {args.block} in {args.top}, not {args.block_count}")
        print(f"handoff-gds: {len(placements)} instances of {args.block}: {', '.join(placements)}")

        # Each instance covers the box that the top's layout gives it
        placed = block_boxes(args.def_path, args.block, block_die[2] - block_die[0], block_die[3] - block_die[1])
        if sorted(boxes) != placed:
            failures.append(f"{args.block} boxes {sorted(boxes)} against {placed} in the layout")

    # Empty cells
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty)]
    print(f"handoff-gds: {layout.cells()} cells, empty: {' '.join(empty) or 'none'}")
    if unexpected:
        failures.append(f"unexpected empty cells: {' '.join(unexpected)}")

    for failure in failures:
        print(f"handoff-gds: FAIL {failure}")
    print(f"handoff-gds: verdict {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
