#!/usr/bin/env python3
"""Setup endpoints of a timing run grouped by path class, with each class's worst slack, endpoint count and total
negative slack, and the delay split of its worst path where the run gives one."""

import argparse
import re
import sys
from pathlib import Path

# Classes, first match wins: (name, startpoint pattern, endpoint pattern), on names without the slice instance
SRAM = r"u_macro/"
CLASSES = (
    ("scan lockup latches, half-cycle", None, r"^scan_lockup_"),
    ("merge counter: read, decrement, write-back, bypass", r"u_merge_words\..*" + SRAM, None),
    ("merge counter: read, decrement, write-back, bypass", None, r"u_merge_words\..*" + SRAM),
    ("SRAM read: unit results (128x64)", r"u_unit_results\..*" + SRAM, None),
    ("SRAM read: link (256x32)", r"u_link\." + SRAM, None),
    ("SRAM read: descriptors (256x128)", r"u_desc_banks\..*" + SRAM, None),
    ("unit-result masked write", None, r"u_unit_results\."),
    ("SRAM inputs: link (256x32)", None, r"u_link\." + SRAM),
    ("SRAM inputs: descriptors (256x128)", None, r"u_desc_banks\..*" + SRAM),
    ("merge counter: read, decrement, write-back, bypass", None, r"^u_merge\."),
    ("head timeout", None, r"^u_head_timeout\."),
    ("slice clock gate enable", None, r"^u_clock_gate\."),
    ("order list and release scanner", None,
     r"^u_(order_lists|release|flow_pick|create_queue|parent_state|error_output|intake)\."),
    ("crossbar and its ready", None, r"^u_(crossbar|voq|cmp_port|slice_feed)"),
    ("release merge", None, r"^u_(release_merge|release_queue|desc_banks)"),
    ("tag allocation and dispatch", None, r"^(u_dispatch|u_tag_alloc|allocation\[)"),
    ("register block", None, r"^u_control\."),
)
PORT_CLASSES = (
    ("port: completion", r"^cmp"),
    ("port: dispatch", r"^disp"),
    ("port: release", r"^rel_"),
    ("port: register", r"^cfg_"),
    ("port: resets", r"_rst_n$"),
    ("port: test", r"^(scan_|test_mode)"),
)
SLICE_PREFIX = re.compile(r"^u_slice\d/")


def is_port(name):
    return "/" not in name


def port_class(name, slice_level):
    if slice_level:
        return "port: slice"
    for label, pattern in PORT_CLASSES:
        if re.search(pattern, name):
            return label
    return "port: other"


def classify(start, end, slice_level):
    if re.search(CLASSES[0][2], end):
        return CLASSES[0][0]
    if is_port(start) or is_port(end):
        return port_class(start if is_port(start) else end, slice_level)
    inside_start = bool(SLICE_PREFIX.match(start))
    inside_end = bool(SLICE_PREFIX.match(end))
    if inside_start != inside_end:
        return "slice boundary"
    start = SLICE_PREFIX.sub("", start)
    end = SLICE_PREFIX.sub("", end)
    for label, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return label
    # An endpoint that names no unit (a clock gate that synthesis added) goes with its startpoint's unit
    for label, start_pattern, end_pattern in CLASSES:
        if start_pattern is None and end_pattern and re.search(end_pattern, start):
            return label
    return "other"


def read_paths(path):
    """Rows of a flat path list (slack in ps, with its delay split) or of sign-off's sta.tsv (slack in ns)."""
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines:
        sys.exit(f"path-classes: {path} is empty")
    if lines[0].startswith("slack_ps\t"):
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 8:
                sys.exit(f"path-classes: {path} line {number} has {len(fields)} fields, not 8")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            cell, wire, sram = (float(value) for value in fields[5:8])
            rows.append((slack, start, end, (cell, wire, sram)))
        return rows
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[:2] != ["slack", "max"] or fields[2] not in ("setup", "latch setup"):
            continue
        if len(fields) != 7:
            sys.exit(f"path-classes: {path} line {number} has {len(fields)} fields, not 7")
        rows.append((float(fields[4]) * 1000.0, fields[6], fields[5], None))
    if not rows:
        sys.exit(f"path-classes: {path} holds no setup slack row")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="flat path list or sign-off sta.tsv")
    parser.add_argument("--under", type=float, default=0.0, help="count endpoints under this slack (ps)")
    parser.add_argument("--slice-level", action="store_true", help="ports are the slice's own")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    classes = {}
    for slack, start, end, split in read_paths(args.paths):
        if slack >= args.under:
            continue
        label = classify(start, end, args.slice_level)
        entry = classes.setdefault(label, {"count": 0, "tns": 0.0, "worst": None})
        entry["count"] += 1
        entry["tns"] += min(slack, 0.0)
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, start, end, split)

    if args.title:
        print(args.title)
        print()
    print(f"{'class':52s} {'worst':>8s} {'ends':>6s} {'TNS':>9s} {'cell':>5s} {'wire':>5s} {'SRAM':>5s}  worst path")
    for label, entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
        slack, start, end, split = entry["worst"]
        if split:
            total = sum(split) or 1.0
            shares = " ".join(f"{100.0 * part / total:4.0f}%" for part in split)
        else:
            shares = "    -     -     -"
        print(f"{label:52s} {slack:+8.1f} {entry['count']:6d} {entry['tns']:9.1f} {shares}  {start} -> {end}")
    print()
    print(f"{sum(entry['count'] for entry in classes.values())} endpoints under {args.under:+.1f} ps")


if __name__ == "__main__":
    main()
