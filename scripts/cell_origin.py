#!/usr/bin/env python3
"""Count the top's cells by the stage that added them, from the instance lists of its saved stages."""
import argparse
import re
import sys

# Stage databases in flow order, and the origin of what each one adds
STAGES = [
    ("2_1_floorplan", "synthesis"),
    ("2_3_floorplan_tapcell", "taps and end caps"),
    ("3_3_place_gp", "placement repair"),
    ("3_4_place_resized", "placement repair"),
    ("4_1_cts", "clock tree"),
    ("5_1_grt", "routing repair"),
    ("5_4_eco", "ECO"),
    ("6_final", "fill"),
]
ORIGINS = ["synthesis", "placement repair", "clock tree", "repair after the tree", "hold buffers", "routing repair",
           "ECO", "spare cells", "taps and end caps", "fill"]
PHYSICAL = {"taps and end caps", "fill"}
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|htree|spine_delay|tap_clock|sram_clock|cts)", re.IGNORECASE)
# Delay chain stages that the balance on global routes may add
CLOCK_CHAIN_NAME = re.compile(r"^(spine_delay|sram_clock_delay)")
HOLD_NAME = re.compile(r"^hold\d")
# Spare islands and their tie cells, made after global placement
SPARE_NAME = re.compile(r"^spare_\d{3}_[a-z0-9]+_\d+$")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
TAP_MASTER = re.compile(r"^TAPCELL")


def read_list(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"cell_origin: {path}:{number}: unreadable line")
            name, master, area, block = fields
            cells[name] = (master, float(area), block == "1")
    if not cells:
        sys.exit(f"cell_origin: {path} lists no cells")
    return cells


def origin_of(name, master, stage_origin):
    if FILL_MASTER.match(master):
        return "fill"
    if TAP_MASTER.match(master):
        return "taps and end caps"
    if SPARE_NAME.match(name):
        return "spare cells"
    if HOLD_NAME.match(name):
        return "hold buffers"
    if stage_origin == "clock tree" and not CLOCK_TREE_NAME.match(name):
        return "repair after the tree"
    if stage_origin == "routing repair" and CLOCK_CHAIN_NAME.match(name):
        return "clock tree"
    return stage_origin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lists", help="folder with STAGE.txt for every stage")
    args = parser.parse_args()

    seen = set()
    first = {}
    for stage, stage_origin in STAGES:
        cells = read_list(f"{args.lists}/{stage}.txt")
        for name in cells:
            if name not in seen:
                seen.add(name)
                first[name] = stage_origin
    final = read_list(f"{args.lists}/6_final.txt")

    counts = {origin: 0 for origin in ORIGINS}
    areas = {origin: 0.0 for origin in ORIGINS}
    macros = 0
    for name, (master, area, block) in final.items():
        if block:
            macros += 1
            continue
        origin = origin_of(name, master, first[name])
        counts[origin] += 1
        areas[origin] += area

    placed = sum(counts[o] for o in ORIGINS if o not in PHYSICAL)
    placed_area = sum(areas[o] for o in ORIGINS if o not in PHYSICAL)
    print(f"{'origin':24s} {'cells':>8s} {'area_um2':>10s}")
    for origin in ORIGINS:
        print(f"{origin:24s} {counts[origin]:8d} {areas[origin]:10.1f}")
    print(f"{'standard cells':24s} {placed:8d} {placed_area:10.1f}")
    print(f"{'macros':24s} {macros:8d}")


if __name__ == "__main__":
    main()
