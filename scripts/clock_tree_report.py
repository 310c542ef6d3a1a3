#!/usr/bin/env python3
"""Clock network of the slice and the top by depth and kind, from the records of clock_tree_report.tcl."""

import argparse
import collections
import re
import sys

COLUMNS = ["type", "root", "depth", "kind", "master", "instance", "net_or_pin", "wire_um", "area_um2",
           "wire_ff", "pin_ff", "internal_w", "switching_w", "leakage_w"]

KIND_ORDER = ["htree", "tree", "chain", "clock_gate", "other", "sink_register", "sink_macro"]
KIND_NAMES = {
    "htree": "H-tree buffers",
    "tree": "tree buffers",
    "chain": "delay chains and SRAM clock buffers",
    "clock_gate": "clock gates",
    "other": "other clock cells",
    "sink_register": "register clock pins",
    "sink_macro": "SRAM clock pins",
}


def fail(message):
    print(f"FAIL: clock tree report: {message}")
    sys.exit(1)


def read_records(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if len(lines) < 3 or not lines[0].startswith("# level") or lines[1].split("\t") != COLUMNS:
        fail(f"{path} is not a clock tree record")
    records = []
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}: short line: {line}")
        record = dict(zip(COLUMNS, fields))
        for key in ["wire_um", "area_um2", "wire_ff", "pin_ff", "internal_w", "switching_w", "leakage_w"]:
            record[key] = float(record[key])
        record["depth"] = int(record["depth"])
        records.append(record)
    cells = [r for r in records if r["type"] == "cell"]
    registers = [r for r in records if r["kind"] == "sink_register"]
    if not cells or not registers:
        fail(f"{path} holds no clock cell or no register")
    return lines[0], records


def master_label(record):
    if record["kind"] == "tree":
        return re.sub(r"_ASAP7_75t_\w+$", "", record["master"])
    return ""


def empty_row():
    return {"cells": 0, "area": 0.0, "wire_um": 0.0, "wire_ff": 0.0, "pin_ff": 0.0, "internal": 0.0,
            "switching": 0.0, "leakage": 0.0, "count": 0}


def add(row, record, copies):
    # Structure counts once a level, power is summed over the copies given
    if record["type"] == "cell":
        row["cells"] += 1.0 / copies
        row["area"] += record["area_um2"] / copies
        row["wire_um"] += record["wire_um"] / copies
        row["wire_ff"] += record["wire_ff"] / copies
        row["pin_ff"] += record["pin_ff"] / copies
    elif record["type"] == "sink":
        row["count"] += 1.0 / copies
        row["pin_ff"] += record["pin_ff"] / copies
    row["internal"] += record["internal_w"] * 1e3
    row["switching"] += record["switching_w"] * 1e3
    row["leakage"] += record["leakage_w"] * 1e3


def table(title, groups, note):
    print(title)
    print(note)
    header = (f"{'depth':>5}  {'kind':<38} {'cells':>6} {'area um2':>9} {'wire um':>9} {'wire fF':>8} "
              f"{'pin fF':>8} {'int mW':>7} {'sw mW':>7} {'wire mW':>7} {'total mW':>8}")
    print(header)
    print("-" * len(header))
    for (depth, kind, label), row in groups:
        cells = row["cells"] if kind in ("htree", "tree", "chain", "clock_gate", "other") else row["count"]
        total = row["internal"] + row["switching"] + row["leakage"]
        load = row["wire_ff"] + row["pin_ff"]
        wire_share = row["switching"] * row["wire_ff"] / load if load else 0.0
        name = KIND_NAMES[kind] + (f" {label}" if label else "")
        print(f"{depth:>5}  {name:<38} {cells:>6.0f} {row['area']:>9.2f} {row['wire_um']:>9.1f} "
              f"{row['wire_ff']:>8.1f} {row['pin_ff']:>8.1f} {row['internal']:>7.3f} {row['switching']:>7.3f} "
              f"{wire_share:>7.3f} {total:>8.3f}")
    print()


def level_tables(name, record_sets, copies):
    by_depth = collections.defaultdict(empty_row)
    by_kind = collections.defaultdict(empty_row)
    for records in record_sets:
        for record in records:
            if record["type"] == "net":
                continue
            key = (record["depth"], record["kind"], master_label(record))
            add(by_depth[key], record, len(record_sets))
            add(by_kind[("all", record["kind"], master_label(record))], record, len(record_sets))
    order = {kind: index for index, kind in enumerate(KIND_ORDER)}
    depth_rows = sorted(by_depth.items(), key=lambda item: (item[0][0], order[item[0][1]], item[0][2]))
    kind_rows = sorted(by_kind.items(), key=lambda item: (order[item[0][1]], item[0][2]))
    note = (f"Cells, area, wire and capacitance are those of one {name}; power is summed over the "
            f"{copies} cop{'ies' if copies > 1 else 'y'} with each copy's own activity.")
    table(f"{name} by depth", depth_rows, note)
    table(f"{name} by kind", kind_rows, note)
    return by_kind


def read_split(path):
    split = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"(H-tree buffers|other clock buffers and inverters|clock gates|register clock pins)"
                                 r" \((\d+)[^)]*\)\s+\S+\s+(\S+)", line)
                if match:
                    split[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if len(split) != 4:
        fail(f"{path} lacks a clock row of the power split")
    return split


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", action="append", required=True)
    parser.add_argument("--split")
    options = parser.parse_args()

    top_header, top = read_records(options.top)
    slices = [read_records(path) for path in options.slice]
    print(f"Clock network of rou_top and rou_slice at TT, full load ({options.title})")
    print(top_header)
    for header, _ in slices:
        print(header)
    print()
    print("Depth counts clock cells from the port (1 is driven by the port's net); sinks sit at the depth of the net that")
    print("feeds them. int is internal power, sw the switching power of the net that a cell drives (wire and pins),")
    print("and wire mW the part of sw that falls on wire capacitance. Register rows give the clock-pin power.")
    print()
    slice_kinds = level_tables("rou_slice", [records for _, records in slices], len(slices))
    top_kinds = level_tables("rou_top", [top], 1)

    totals = collections.defaultdict(lambda: [0.0, 0.0])
    for kinds in (slice_kinds, top_kinds):
        for (_, kind, _), row in kinds.items():
            group = {"htree": "H-tree buffers", "tree": "other clock buffers and inverters",
                     "chain": "other clock buffers and inverters", "other": "other clock buffers and inverters",
                     "clock_gate": "clock gates", "sink_register": "register clock pins"}.get(kind)
            if group is None:
                continue
            count = row["count"] if kind == "sink_register" else row["cells"]
            if kinds is slice_kinds:
                count *= len(slices)
            totals[group][0] += count
            totals[group][1] += row["internal"] + row["switching"] + row["leakage"]

    print("Whole block (top and four slices) against the power split")
    split = read_split(options.split) if options.split else {}
    print(f"{'kind':<36} {'cells':>7} {'mW':>8} {'split cells':>12} {'split mW':>9} {'diff mW':>8}")
    worst = 0.0
    for group in ["H-tree buffers", "other clock buffers and inverters", "clock gates", "register clock pins"]:
        count, power = totals[group]
        if group in split:
            split_count, split_power = split[group]
            worst = max(worst, abs(power - split_power))
            print(f"{group:<36} {count:>7.0f} {power:>8.3f} {split_count:>12d} {split_power:>9.3f} "
                  f"{power - split_power:>+8.3f}")
        else:
            print(f"{group:<36} {count:>7.0f} {power:>8.3f}")
    clock_total = sum(power for _, power in totals.values())
    print(f"{'clock network':<36} {'':>7} {clock_total:>8.3f}")
    if split:
        print(f"largest difference from the split: {worst:.3f} mW")


if __name__ == "__main__":
    main()
