#!/usr/bin/env python3
"""Bad copies of the merged GDS for the GDS read-back: one slice gone, a standard cell emptied, a shape off the die."""

import sys

import klayout.db as kdb

source, mode, output = sys.argv[1:4]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]

if mode == "missing_slice":
    slice_cell = layout.cell("rou_slice")
    instance = next(instance for instance in top.each_inst() if instance.cell_index == slice_cell.cell_index())
    instance.delete()
elif mode == "empty_cell":
    cell = layout.cell("DECAPx10_ASAP7_75t_R")
    cell.clear_shapes()
    cell.clear_insts()
elif mode == "outline":
    layer = layout.layer(kdb.LayerInfo(20, 0))
    box = top.bbox()
    top.shapes(layer).insert(kdb.Box(box.right, box.top, box.right + 1000, box.top + 1000))
else:
    sys.exit(f"spoil_gds: no mode {mode}")
layout.write(output)
print(f"spoil_gds: {mode} written to {output}")
