#!/usr/bin/env python3
"""Masks that an ECO changed: the drawn shapes of a level's own top cell and of its vias in two GDS files, layer by
layer. Other cells placed in it (standard cells, SRAMs, slices) are not entered, since the frozen check holds them;
this is a report, and the sign-off's frozen table judges the held layers."""

import argparse
import sys

import klayout.db as db

# Drawn layers of the kit's layer map, bottom up
LAYERS = [("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40), ("V4", 45),
          ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85),
          ("M9", 90)]


def own_region(layout, cell, number):
    """The cell's own shapes on a layer, and those of the vias placed in it (cells named VIA_*)"""
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    region = db.Region(cell.shapes(index))
    for instance in cell.each_inst():
        child = instance.cell
        if not child.name.startswith("VIA_"):
            continue
        shapes = db.Region(child.shapes(index))
        if shapes.is_empty():
            continue
        region.insert(shapes.transformed(instance.cplx_trans))
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        cell = layout.cell(args.cell)
        if cell is None:
            sys.exit(f"eco_masks: no cell {args.cell} in {path}")
        layouts.append((layout, cell))
    if layouts[0][0].dbu != layouts[1][0].dbu:
        sys.exit("eco_masks: the two files have different database units")
    dbu = layouts[0][0].dbu

    changed = []
    print(f"{'layer':6} {'before um2':>12} {'after um2':>12} {'differs um2':>12}")
    for name, number in LAYERS:
        before = own_region(*layouts[0], number)
        after = own_region(*layouts[1], number)
        difference = (before ^ after).area() * dbu * dbu
        print(f"{name:6} {before.area() * dbu * dbu:12.3f} {after.area() * dbu * dbu:12.3f} {difference:12.4f}")
        if difference > 0:
            changed.append(name)
    print(f"eco_masks: {args.cell}, masks changed: {', '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
