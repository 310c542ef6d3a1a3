#!/usr/bin/env python3
"""Placed standard cells of one level by source, from the instance lists of its saved stages."""
import argparse
import re
import sys

# Saved stages in flow order, each listed by scripts/list_cells.tcl
STAGES = {
    "rou_top": ["2_1_floorplan", "2_3_floorplan_tapcell", "3_1_place_gp_skip_io", "3_3_place_gp",
                "3_4_place_resized", "4_1_cts", "5_1_grt", "5_4_eco", "6_final"],
    "rou_slice": ["2_1_floorplan", "2_3_floorplan_tapcell", "3_1_place_gp_skip_io", "3_3_place_gp",
                  "3_4_place_resized", "4_1_cts", "5_1_grt", "6_final"],
}
SYNTHESIS_STAGE = "2_1_floorplan"
STAGE_NAMES = {
    "3_3_place_gp": "timing-driven placement",
    "3_4_place_resized": "placement repair",
    "4_1_cts": "repair after the tree",
    "5_1_grt": "repair on global routes",
    "5_4_eco": "routed hold and slew ECO",
}

# Rows of the table: group, source
ROWS = [
    ("synthesis", "logic and registers"),
    ("synthesis", "tie cells"),
    ("timing repair", "port buffers"),
    ("timing repair", "repair buffers and inverters"),
    ("timing repair", "restructured logic"),
    ("timing repair", "tie cells split by repair"),
    ("hold", "hold cells"),
    ("clock tree", "H-tree"),
    ("clock tree", "tree builder's buffers"),
    ("clock tree", "spine delay chain"),
    ("clock tree", "SRAM clock buffers and delay chains"),
    ("clock tree", "clock gates"),
    ("scan", "lockup latches and scan-out buffers"),
    ("spares", "spare cells with their tie cells"),
    ("spares", "spare cells used by the ECO"),
    ("physical", "taps and end caps"),
]
PHYSICAL_ROWS = ["fill", "decap"]

FILL_MASTER = re.compile(r"^FILLER")
DECAP_MASTER = re.compile(r"^DECAP")
TAP_MASTER = re.compile(r"^TAPCELL")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
SPARE_NAME = re.compile(r"^spare_\d{3}_[a-z0-9]+_\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")
HTREE_NAME = re.compile(r"^htree_")
SPINE_CHAIN_NAME = re.compile(r"^spine_delay_")
SRAM_CLOCK_NAME = re.compile(r"^(sram_clock_delay_|sram_clock_buffer_)")
TREE_BUILDER_NAME = re.compile(r"^(clkbuf_|clkload|delaybuf_|cts_)")
SCAN_NAME = re.compile(r"^(scan_lockup_|scan_out_buffer_)")
PORT_BUFFER_NAME = re.compile(r"^(input\d+|output\d+|port_buffer\d*)$")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|load_slew|max_cap|max_length|fanout|gain|buffer|clone)\d+$")
RESTRUCTURE_NAME = re.compile(r"^(remap|restructure)\d+$")


def fail(message):
    print(f"cell_sources: FAIL, {message}")
    sys.exit(1)


def read_list(path):
    cells = {}
    try:
        handle = open(path)
    except OSError:
        fail(f"no instance list {path}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}:{number}: unreadable line")
            name, master, area, block = fields
            cells[name] = (master, float(area), block == "1")
    if not cells:
        fail(f"{path} lists no cells")
    return cells


def read_used_spares(path):
    used = set()
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*used spare (\S+):", line)
            if found:
                used.add(found.group(1))
    if not used:
        fail(f"{path} names no used spare")
    return used


def source_of(name, master, first_stage, used_spares):
    """The row of one final cell, or None where its source is unknown."""
    if FILL_MASTER.match(master):
        return ("physical", "fill")
    if DECAP_MASTER.match(master):
        return ("physical", "decap")
    if TAP_MASTER.match(master):
        return ("physical", "taps and end caps")
    if SPARE_NAME.match(name):
        return ("spares", "spare cells used by the ECO" if name in used_spares else "spare cells with their tie cells")
    if HOLD_NAME.match(name):
        return ("hold", "hold cells")
    if HTREE_NAME.match(name):
        return ("clock tree", "H-tree")
    if SPINE_CHAIN_NAME.match(name):
        return ("clock tree", "spine delay chain")
    if SRAM_CLOCK_NAME.match(name):
        return ("clock tree", "SRAM clock buffers and delay chains")
    if CLOCK_GATE_MASTER.match(master):
        return ("clock tree", "clock gates")
    if first_stage == SYNTHESIS_STAGE:
        return ("synthesis", "tie cells" if TIE_MASTER.match(master) else "logic and registers")
    if TREE_BUILDER_NAME.match(name) and first_stage == "4_1_cts":
        return ("clock tree", "tree builder's buffers")
    if SCAN_NAME.match(name):
        return ("scan", "lockup latches and scan-out buffers")
    if PORT_BUFFER_NAME.match(name):
        return ("timing repair", "port buffers")
    if TIE_MASTER.match(master):
        return ("timing repair", "tie cells split by repair")
    if REPAIR_NAME.match(name):
        return ("timing repair", "repair buffers and inverters")
    if RESTRUCTURE_NAME.match(name):
        return ("timing repair", "restructured logic")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lists", nargs="?", help="folder with STAGE.txt for every saved stage")
    parser.add_argument("--level", required=True, choices=sorted(STAGES))
    parser.add_argument("--stages", action="store_true", help="print the level's stages and stop")
    parser.add_argument("--source", default="", help="results folder that the lists were made from")
    parser.add_argument("--used-spares", help="spare report of an ECO, whose used spares count apart")
    args = parser.parse_args()
    stages = STAGES[args.level]
    if args.stages:
        print(" ".join(stages))
        return
    if not args.lists:
        fail("no folder of instance lists given")

    # First stage that holds each cell, and its master there
    first = {}
    master_area = {}
    for stage in stages:
        for name, (master, area, _) in read_list(f"{args.lists}/{stage}.txt").items():
            first.setdefault(name, (stage, master))
            master_area[master] = area
    final = read_list(f"{args.lists}/{stages[-1]}.txt")
    used_spares = read_used_spares(args.used_spares) if args.used_spares else set()
    missing_spares = sorted(used_spares - set(final))
    if missing_spares:
        fail(f"{len(missing_spares)} used spares are not in the final stage, such as {missing_spares[0]}")

    counts = {}
    areas = {}
    by_stage = {}
    resized = {}
    macros = {}
    unknown = []
    for name, (master, area, block) in final.items():
        if block:
            macros[master] = macros.get(master, 0) + 1
            continue
        first_stage, first_master = first[name]
        row = source_of(name, master, first_stage, used_spares)
        if row is None:
            unknown.append(f"{name} ({master}, first in {first_stage})")
            continue
        counts[row] = counts.get(row, 0) + 1
        areas[row] = areas.get(row, 0.0) + area
        if row[0] in ("timing repair", "hold") and first_stage in STAGE_NAMES:
            key = (row, first_stage)
            by_stage[key] = by_stage.get(key, 0) + 1
        if first_stage == SYNTHESIS_STAGE and master != first_master:
            before = master_area[first_master]
            change = "upsized" if area > before + 1e-6 else "downsized" if area < before - 1e-6 else "same size"
            entry = resized.setdefault((row[1], change), [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += before
            entry[2] += area
    if unknown:
        for entry in unknown[:10]:
            print(f"cell_sources: no source for {entry}")
        fail(f"{len(unknown)} cells of {args.level} have no known source")

    # Shares against every standard cell but fill and decap, and against the same without unused spares, as the
    # final figures count the hold share
    cells = sum(counts.get(row, 0) for row in ROWS)
    cell_area = sum(areas.get(row, 0.0) for row in ROWS)
    unused = ("spares", "spare cells with their tie cells")
    figure_area = cell_area - areas.get(unused, 0.0)

    print(f"Standard cells of {args.level} by source, from {args.source or args.lists}")
    print(f"Stages read: {' '.join(stages)}")
    if args.used_spares:
        print(f"Used spares from {args.used_spares}: {len(used_spares)}")
    print("Share: of every standard cell but fill and decap; share*: the same without unused spares, as the final "
          "figures count the hold share")
    print()
    print(f"{'group':14s} {'source':38s} {'cells':>7s} {'area um2':>10s} {'share':>7s} {'share*':>7s}")
    groups = {}
    for row in ROWS:
        count = counts.get(row, 0)
        area = areas.get(row, 0.0)
        groups.setdefault(row[0], [0, 0.0, 0.0])
        groups[row[0]][0] += count
        groups[row[0]][1] += area
        if row != unused:
            groups[row[0]][2] += area
        figure_share = "-" if row == unused else f"{100.0 * area / figure_area:6.2f}%"
        print(f"{row[0]:14s} {row[1]:38s} {count:7d} {area:10.1f} {100.0 * area / cell_area:6.2f}% {figure_share:>7s}")
    print(f"{'standard cells':53s} {cells:7d} {cell_area:10.1f} {100.0:6.2f}%")
    print(f"{'without unused spares':53s} {cells - counts.get(unused, 0):7d} {figure_area:10.1f} {'':7s} {100.0:6.2f}%")
    for row in PHYSICAL_ROWS:
        key = ("physical", row)
        print(f"{'aside':14s} {row:38s} {counts.get(key, 0):7d} {areas.get(key, 0.0):10.1f}")
    for master in sorted(macros):
        print(f"{'macros':14s} {master:38s} {macros[master]:7d}")

    print()
    print(f"{'group':14s} {'cells':>7s} {'area um2':>10s} {'share':>7s} {'share*':>7s}")
    for group, (count, area, figure_part) in groups.items():
        print(f"{group:14s} {count:7d} {area:10.1f} {100.0 * area / cell_area:6.2f}% "
              f"{100.0 * figure_part / figure_area:6.2f}%")

    print()
    print("Repair and hold cells by the stage that added them")
    for (row, stage), count in sorted(by_stage.items(), key=lambda item: (ROWS.index(item[0][0]),
                                                                           stages.index(item[0][1]))):
        print(f"  {row[1]:38s} {STAGE_NAMES[stage]:26s} {count:7d}")
    print()
    print("Synthesized cells that repair or the tree builder resized (drive or threshold), counted in their rows")
    print(f"  {'row':38s} {'change':10s} {'cells':>7s} {'synthesized um2':>16s} {'now um2':>8s}")
    for (row, change), (count, before, after) in sorted(resized.items()):
        print(f"  {row:38s} {change:10s} {count:7d} {before:16.1f} {after:8.1f}")
    print(f"cell_sources: PASS, {cells} standard cells of {args.level}, {cell_area:.1f} um2, every one with a source")


if __name__ == "__main__":
    main()
