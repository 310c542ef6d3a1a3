#!/usr/bin/env python3
"""Standard-cell power of rou_top with traffic stopped against its power under the sustained workload, and the
block's power by kind at the TT and SS corners."""

import argparse
import hashlib
import json
import os
import math
import re
import subprocess
import sys
from pathlib import Path

# Limit of the specification, held at TT and SS, and the release's own aim at TT, which is printed
IDLE_LIMIT_PCT = 15.0
IDLE_AIM_TT_PCT = 10.0

# Activity that a figure needs
ANNOTATED_MIN_PCT = 95.0
KNOWN_MIN_PCT = 50.0
# Clock period of the bench runs, the speed grade's
PERIOD_PS = int(os.environ.get("POWER_PERIOD_PS", "1111"))

# Parts of the block's power split, as each power session reports them
CLOCK_CELL_PARTS = (("htree", "H-tree buffers"), ("clock_buffers", "other clock buffers and inverters"),
                    ("clock_gates", "clock gates"))
INSTANCE_REPORTS = ("srams", "htree", "clock_buffers", "clock_gates", "registers", "register_clock_pins", "spares")
SPLIT_SESSIONS = (("idle", "TT"), ("full load", "TT"), ("idle", "SS"), ("full load", "SS"))
SUM_TOLERANCE = 0.005
SRAM_COUNT = 32

FAILURE_LINE = re.compile(r"^(MISMATCH|ASSERTION|BENCH FAIL)|\berror\b", re.IGNORECASE)


def figures(log):
    found = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        parts = line.split()
        if len(parts) == 3 and parts[0] == "FIGURE":
            found[parts[1]] = parts[2]
    return found


def window(args):
    """Print the start and end of a bench window in ps, from the bench's own figures."""
    found = figures(args.log)
    names = [f"{args.name}_from_ns", f"{args.name}_to_ns"]
    if not all(name in found for name in names):
        print(f"window: {args.log} prints no {names[0]} and {names[1]}", file=sys.stderr)
        return 1
    start, end = (int(found[name]) * 1000 for name in names)
    if end - start < 100 * PERIOD_PS:
        print(f"window: {args.name} is {end - start} ps long, under 100 cycles", file=sys.stderr)
        return 1
    print(start, end)
    return 0


class Verdict:
    def __init__(self):
        self.failures = []

    def check(self, passed, text):
        print(f"{'ok  ' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures.append(text)


def read_json(path, verdict):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        verdict.check(False, f"{path} can't be read ({error})")
        return None


def annotation(path, verdict):
    """Pins with activity of their own, and all pins, from report_activity_annotation."""
    counts = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        verdict.check(False, f"{path} can't be read ({error})")
        return 0, 0
    for line in text.splitlines():
        parts = line.split()
        if len(parts) == 2 and parts[1].isdigit():
            counts[parts[0]] = int(parts[1])
    total = sum(counts.values())
    return total - counts.get("unannotated", 0), total


def saif_summary(path):
    """Length of a SAIF record in ps, and how many of its nets were known for part of it, or toggled."""
    scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    timescale = None
    duration = None
    nets = known = toggled = 0
    entry = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\)(?: \(TX \d+\))? \(TC (\d+)\)")
    with open(path, errors="replace") as handle:
        for line in handle:
            found = entry.search(line)
            if found:
                nets += 1
                zero, one, changes = (int(value) for value in found.groups())
                known += zero + one > 0
                toggled += changes > 0
                continue
            found = re.match(r"\s*\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", line)
            if found:
                timescale = int(found.group(1)) * scale[found.group(2)]
            found = re.match(r"\s*\(DURATION\s+(\d+)\)", line)
            if found:
                duration = int(found.group(1))
    if timescale is None or duration is None:
        return None, nets, known, toggled
    return duration * timescale, nets, known, toggled


def measure(name, report_dir, verdict):
    """Power in mW of the whole netlist, of its SRAMs and of its standard cells, for one window."""
    report_dir = Path(report_dir)
    annotated, pins = annotation(report_dir / "annotation.txt", verdict)
    share = 100.0 * annotated / pins if pins else 0.0
    verdict.check(share >= ANNOTATED_MIN_PCT,
                  f"{name}: {annotated} of {pins} pins have activity from the simulation ({share:.1f}%, "
                  f"at least {ANNOTATED_MIN_PCT:.0f}% needed)")
    inputs = report_dir / "inputs.txt"
    for line in inputs.read_text().splitlines() if inputs.exists() else []:
        parts = line.split()
        if parts[:1] == ["parasitics"] and parts[2:] == ["none"]:
            print(f"note {name}: no SPEF for the {parts[1]} level, whose wires count with pin loads only, "
                  f"so the figures are estimates")
    groups = read_json(report_dir / "groups.json", verdict)
    srams = read_json(report_dir / "srams.json", verdict)
    if groups is None or srams is None:
        return None
    total_mw = groups["Total"]["total"] * 1e3
    pad_mw = groups["Pad"]["total"] * 1e3
    sram_mw = sum(instance["total"] for instance in srams) * 1e3
    cells_mw = total_mw - sram_mw - pad_mw
    verdict.check(len(srams) == 32, f"{name}: {len(srams)} SRAM instances set apart (32 expected)")
    return {"total_mw": total_mw, "sram_mw": sram_mw, "cells_mw": cells_mw,
            "sequential_mw": groups["Sequential"]["total"] * 1e3,
            "combinational_mw": groups["Combinational"]["total"] * 1e3,
            "clock_mw": groups["Clock"]["total"] * 1e3,
            "annotated_pct": share}


def simulation(name, log, reference_log, verdict):
    """The netlist run agrees with the RTL run on its window and failed no check up to the window's end."""
    if not Path(log).is_file():
        verdict.check(False, f"{name}: no netlist run {log}")
        return
    bench = figures(reference_log) if reference_log else {}
    gate = figures(log)
    key = f"{name}_from_ns"
    verdict.check(key in gate and gate.get(key) == bench.get(key),
                  f"{name}: the netlist run starts its window at {gate.get(key, 'no time')} ns, "
                  f"the RTL run at {bench.get(key, 'no time')} ns")
    failures = [line for line in Path(log).read_text(errors="replace").splitlines() if FAILURE_LINE.search(line)]
    verdict.check(not failures, f"{name}: the netlist run printed {len(failures)} failure lines" +
                  (f", first: {failures[0].strip()}" if failures else ""))


def activity(name, path, reference_log, verdict):
    """The activity file spans the bench's window, and most of its nets hold a known value."""
    if not Path(path).is_file():
        verdict.check(False, f"{name}: no activity file {path}")
        return
    duration, nets, known, toggled = saif_summary(path)
    bench = figures(reference_log) if reference_log else {}
    if f"{name}_from_ns" in bench and f"{name}_to_ns" in bench:
        expected = (int(bench[f"{name}_to_ns"]) - int(bench[f"{name}_from_ns"])) * 1000
        verdict.check(duration is not None and abs(duration - expected) <= PERIOD_PS,
                      f"{name}: activity covers {duration if duration is not None else 'no'} ps "
                      f"of a {expected} ps window")
    share = 100.0 * known / nets if nets else 0.0
    verdict.check(share >= KNOWN_MIN_PCT,
                  f"{name}: {known} of {nets} nets known for part of the window ({share:.1f}%, "
                  f"at least {KNOWN_MIN_PCT:.0f}% needed), {toggled} toggled")


def compare(args):
    verdict = Verdict()
    windows = (("idle", args.idle, args.idle_log, args.idle_reference, args.idle_activity),
               ("power", args.load, args.load_log, args.load_reference, args.load_activity))
    for name, _, log, reference, saif in windows:
        if log:
            simulation(name, log, reference, verdict)
        if saif:
            activity(name, saif, reference, verdict)
    idle = measure("idle", args.idle, verdict)
    load = measure("full load", args.load, verdict)
    if idle is None or load is None:
        print(f"idle power: FAIL ({len(verdict.failures)} failed)")
        return 1

    verdict.check(load["cells_mw"] > 0.0 and load["clock_mw"] > 0.0,
                  f"full load: {load['cells_mw']:.3f} mW in standard cells, "
                  f"{load['clock_mw']:.3f} mW in the clock network")
    ratio = 100.0 * idle["cells_mw"] / load["cells_mw"] if load["cells_mw"] > 0.0 else float("inf")

    print()
    print(f"{'window':<10} {'cells mW':>9} {'clock':>8} {'seq':>8} {'comb':>8} {'SRAM mW':>9} {'total mW':>9}")
    for name, figure in (("idle", idle), ("full load", load)):
        print(f"{name:<10} {figure['cells_mw']:9.3f} {figure['clock_mw']:8.3f} {figure['sequential_mw']:8.3f} "
              f"{figure['combinational_mw']:8.3f} {figure['sram_mw']:9.3f} {figure['total_mw']:9.3f}")
    print()
    verdict.check(ratio <= args.limit_pct,
                  f"idle standard-cell power is {ratio:.2f}% of full load (limit {args.limit_pct:g}%)")
    print(f"idle standard-cell power at TT against the aim of {IDLE_AIM_TT_PCT:g}%: {ratio:.2f}%, "
          f"{'met' if ratio <= IDLE_AIM_TT_PCT else 'missed'}")

    # The same limit at SS
    ratio_ss = None
    if args.idle_ss or args.load_ss:
        idle_ss = measure("idle SS", args.idle_ss, verdict) if args.idle_ss else None
        load_ss = measure("full load SS", args.load_ss, verdict) if args.load_ss else None
        verdict.check(idle_ss is not None and load_ss is not None, "both SS windows were read")
        if idle_ss is not None and load_ss is not None:
            verdict.check(load_ss["cells_mw"] > 0.0, f"full load SS: {load_ss['cells_mw']:.3f} mW in standard cells")
            if load_ss["cells_mw"] > 0.0:
                ratio_ss = 100.0 * idle_ss["cells_mw"] / load_ss["cells_mw"]
                verdict.check(ratio_ss <= args.limit_pct,
                              f"idle standard-cell power at SS is {ratio_ss:.2f}% of full load "
                              f"(limit {args.limit_pct:g}%)")

    if args.summary:
        Path(args.summary).write_text(json.dumps({
            "idle": idle, "full_load": load, "idle_pct_of_full_load": ratio, "limit_pct": args.limit_pct,
            "idle_pct_of_full_load_ss": ratio_ss, "aim_tt_pct": IDLE_AIM_TT_PCT,
            "failures": verdict.failures}, indent=2) + "\n")
    print(f"idle_power_pct {ratio:.2f}")
    if ratio_ss is not None:
        print(f"idle_power_pct_ss {ratio_ss:.2f}")
    if verdict.failures:
        print(f"idle power: FAIL ({len(verdict.failures)} failed)")
        return 1
    print("idle power: PASS")
    return 0


def instance_sum(path, label, verdict, may_be_empty=False):
    """Number of instances in a report_power -instances JSON file, and their summed power in mW."""
    entries = read_json(path, verdict)
    if entries is None:
        return None
    if may_be_empty and entries == []:
        return 0, dict.fromkeys(("internal", "switching", "leakage", "total"), 0.0)
    if not isinstance(entries, list) or not entries:
        verdict.check(False, f"{label}: {path} holds no instance")
        return None
    sums = dict.fromkeys(("internal", "switching", "leakage", "total"), 0.0)
    for entry in entries:
        for key in sums:
            value = entry.get(key) if isinstance(entry, dict) else None
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
                verdict.check(False, f"{label}: {path} gives {key} {value!r} for "
                                     f"{entry.get('name', 'an instance') if isinstance(entry, dict) else entry!r}")
                return None
            sums[key] += value * 1e3
    return len(entries), sums


def session_inputs(path, label, verdict):
    """The inputs.txt of a power session as a dictionary of its lines."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        verdict.check(False, f"{label}: {path} can't be read ({error})")
        return None
    found = {}
    for line in lines:
        for key in ("window", "corner", "activity", "netlists", "srams", "standard cells", "clock gates",
                    "htree buffers", "clock buffers", "registers", "spares"):
            if line.startswith(key + " "):
                found[key] = line[len(key) + 1:].strip()
        if line.startswith("parasitics "):
            found.setdefault("parasitics", []).append(line.split()[1:])
    return found


def close_to(value, reference):
    return abs(value - reference) <= SUM_TOLERANCE * max(abs(reference), 1e-6)


def split_session(window, corner, folder, verdict):
    """Power of one session in mW by kind, with the cell counts behind each part."""
    label = f"{window} {corner}"
    folder = Path(folder)
    inputs = session_inputs(folder / "inputs.txt", label, verdict)
    groups = read_json(folder / "groups.json", verdict)
    # A level built without spares has none to report
    reports = {name: instance_sum(folder / f"{name}.json", label, verdict, may_be_empty=name == "spares")
               for name in INSTANCE_REPORTS}
    if inputs is None or groups is None or None in reports.values():
        return None

    group_mw = {}
    for group in ("Total", "Sequential", "Combinational", "Clock", "Macro", "Pad"):
        value = groups.get(group, {}).get("total") if isinstance(groups.get(group), dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            verdict.check(False, f"{label}: {folder / 'groups.json'} gives no total for the {group} group")
            return None
        group_mw[group] = value * 1e3

    verdict.check(inputs.get("corner") == corner, f"{label}: the session ran at {inputs.get('corner', 'no corner')}")
    levels = {parts[0]: parts[1] for parts in inputs.get("parasitics", []) if len(parts) == 2}
    verdict.check(set(levels) == {"slice", "top"} and "none" not in levels.values(),
                  f"{label}: parasitics of both levels read ("
                  + ", ".join(f"{level} {levels.get(level, 'not listed')}" for level in ("slice", "top")) + ")")
    counts = {name: count for name, (count, _) in reports.items()}
    for name, key in (("srams", "srams"), ("htree", "htree buffers"), ("clock_buffers", "clock buffers"),
                      ("clock_gates", "clock gates"), ("registers", "registers"), ("register_clock_pins", "registers"),
                      ("spares", "spares")):
        verdict.check(inputs.get(key) == str(counts[name]),
                      f"{label}: {name} report holds {counts[name]} instances, the session counted {inputs.get(key)}")
    verdict.check(counts["srams"] == SRAM_COUNT, f"{label}: {counts['srams']} SRAMs reported ({SRAM_COUNT} expected)")

    sums = {name: values for name, (_, values) in reports.items()}
    clock_cells_mw = sum(sums[name]["total"] for name, _ in CLOCK_CELL_PARTS)
    verdict.check(close_to(clock_cells_mw, group_mw["Clock"]),
                  f"{label}: clock cells add up to {clock_cells_mw:.4f} mW, the Clock group to {group_mw['Clock']:.4f}")
    verdict.check(close_to(sums["registers"]["total"], group_mw["Sequential"]),
                  f"{label}: registers add up to {sums['registers']['total']:.4f} mW, "
                  f"the Sequential group to {group_mw['Sequential']:.4f}")
    verdict.check(close_to(sums["srams"]["total"], group_mw["Macro"]),
                  f"{label}: SRAMs add up to {sums['srams']['total']:.4f} mW, the Macro group to {group_mw['Macro']:.4f}")
    clock_pins_mw = sums["register_clock_pins"]["internal"]
    verdict.check(0.0 < clock_pins_mw <= sums["registers"]["internal"] * (1 + SUM_TOLERANCE),
                  f"{label}: register clock pins take {clock_pins_mw:.4f} mW of the registers' "
                  f"{sums['registers']['internal']:.4f} mW internal power")

    figure = {name: sums[name]["total"] for name, _ in CLOCK_CELL_PARTS}
    figure["register_clock_pins"] = clock_pins_mw
    figure["clock_network"] = clock_cells_mw + clock_pins_mw
    figure["standard_cells"] = group_mw["Total"] - sums["srams"]["total"] - group_mw["Pad"]
    figure["other_cells"] = figure["standard_cells"] - figure["clock_network"]
    figure["srams"] = sums["srams"]["total"]
    figure["total"] = group_mw["Total"]
    figure["spares"] = sums["spares"]["total"]
    verdict.check(figure["other_cells"] >= 0.0,
                  f"{label}: {figure['other_cells']:.4f} mW left for the other standard cells")
    return {"figures": figure, "counts": counts, "activity": inputs.get("activity"),
            "netlists": inputs.get("netlists")}


def checksums(folder, verdict):
    """sha1 of the netlists and SPEFs that the sessions read."""
    found = {}
    for name in ("rou_top.v", "rou_slice.v", "rou_top.spef", "rou_slice.spef"):
        path = Path(folder) / name
        digest = hashlib.sha1()
        try:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
        except OSError as error:
            verdict.check(False, f"{path} can't be read for its checksum ({error})")
            continue
        found[name] = digest.hexdigest()
    return found


def commit(verdict):
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True,
                                text=True, timeout=60, check=True)
    except (OSError, subprocess.SubprocessError) as error:
        verdict.check(False, f"the commit can't be read ({error})")
        return None
    return result.stdout.strip()


def split(args):
    verdict = Verdict()
    folders = (args.idle_tt, args.load_tt, args.idle_ss, args.load_ss)
    sessions = {(window, corner): split_session(window, corner, folder, verdict)
                for (window, corner), folder in zip(SPLIT_SESSIONS, folders)}
    read = [session for session in sessions.values() if session is not None]
    if read:
        verdict.check(len({session["netlists"] for session in read}) == 1,
                      "every session read the same netlists")
        verdict.check(len({tuple(sorted(session["counts"].items())) for session in read}) == 1,
                      "every session found the same cells in each part")
    for window in ("idle", "full load"):
        pair = [sessions[(window, corner)] for corner in ("TT", "SS")]
        if None not in pair:
            verdict.check(pair[0]["activity"] == pair[1]["activity"],
                          f"{window}: both corners read the activity {pair[0]['activity']}")
    sums = checksums(args.inputs, verdict)
    revision = commit(verdict)

    counts = read[0]["counts"] if read else {}
    rows = (("htree", f"H-tree buffers ({counts.get('htree', '?')})"),
            ("clock_buffers", f"other clock buffers and inverters ({counts.get('clock_buffers', '?')})"),
            ("clock_gates", f"clock gates ({counts.get('clock_gates', '?')})"),
            ("register_clock_pins", f"register clock pins ({counts.get('registers', '?')} registers)"),
            ("clock_network", "clock network"),
            ("other_cells", "other standard cells"),
            ("standard_cells", "standard cells"),
            ("spares", f"of them spare cells ({counts.get('spares', '?')})"),
            ("srams", f"SRAMs ({counts.get('srams', '?')}), estimate *"),
            ("total", "whole block, estimate *"))
    lines = ["Power of rou_top with its four slices, flat, from the final netlists and both SPEFs, in mW",
             *(f"{name:<15} sha1 {digest}" for name, digest in sums.items()),
             f"{'commit':<15} {revision or 'unread'}", ""]
    header = f"{'kind':<46}" + "".join(f"{window.replace('full load', 'full') + ' ' + corner:>10}"
                                       for window, corner in SPLIT_SESSIONS)
    lines += [header, "-" * len(header)]
    for key, text in rows:
        cells = []
        for session in SPLIT_SESSIONS:
            figure = sessions[session]["figures"][key] if sessions[session] else None
            cells.append(f"{figure:10.3f}" if figure is not None else f"{'unread':>10}")
        lines.append(f"{text:<46}" + "".join(cells))
    lines.append("")
    for corner in ("TT", "SS"):
        idle, load = sessions[("idle", corner)], sessions[("full load", corner)]
        if idle and load and load["figures"]["standard_cells"] > 0.0:
            share = 100.0 * idle["figures"]["standard_cells"] / load["figures"]["standard_cells"]
            lines.append(f"standard-cell idle power at {corner}: {share:.2f}% of full load")
    lines += ["* The SRAMs have typical models only. The SS sessions read the same models, so every SRAM figure,",
              "  and the whole block's, is an estimate from typical-only models."]
    table = "\n".join(lines) + "\n"

    print()
    print(table, end="")
    Path(args.output).write_text(table)
    if args.json:
        Path(args.json).write_text(json.dumps({
            "commit": revision, "sha1": sums,
            "sessions": {f"{window} {corner}": sessions[(window, corner)] for window, corner in SPLIT_SESSIONS},
            "failures": verdict.failures}, indent=2) + "\n")
    if verdict.failures:
        print(f"power split: FAIL ({len(verdict.failures)} failed)")
        return 1
    print("power split: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    window_parser = commands.add_parser("window", help="a bench window in ps, from a run's log")
    window_parser.add_argument("--log", required=True)
    window_parser.add_argument("--name", required=True, choices=["idle", "power"])
    window_parser.set_defaults(run=window)

    compare_parser = commands.add_parser("compare", help="idle against full-load power")
    compare_parser.add_argument("--idle", required=True, help="report folder of the idle window")
    compare_parser.add_argument("--load", required=True, help="report folder of the full-load window")
    compare_parser.add_argument("--idle-log", help="netlist run of the idle test")
    compare_parser.add_argument("--load-log", help="netlist run of the workload test")
    compare_parser.add_argument("--idle-reference", help="RTL run of the idle test")
    compare_parser.add_argument("--load-reference", help="RTL run of the workload test")
    compare_parser.add_argument("--idle-activity", help="activity file of the idle window")
    compare_parser.add_argument("--load-activity", help="activity file of the full-load window")
    compare_parser.add_argument("--idle-ss", help="report folder of the idle window at SS")
    compare_parser.add_argument("--load-ss", help="report folder of the full-load window at SS")
    compare_parser.add_argument("--limit-pct", type=float, default=IDLE_LIMIT_PCT)
    compare_parser.add_argument("--summary", help="figures as JSON")
    compare_parser.set_defaults(run=compare)

    split_parser = commands.add_parser("split", help="the block's power by kind, at TT and SS")
    split_parser.add_argument("--idle-tt", required=True, help="report folder of the idle window at TT")
    split_parser.add_argument("--load-tt", required=True, help="report folder of the full-load window at TT")
    split_parser.add_argument("--idle-ss", required=True, help="report folder of the idle window at SS")
    split_parser.add_argument("--load-ss", required=True, help="report folder of the full-load window at SS")
    split_parser.add_argument("--inputs", required=True, help="folder of the netlists and SPEFs that were read")
    split_parser.add_argument("--output", required=True, help="the table as text")
    split_parser.add_argument("--json", help="figures, checksums and commit as JSON")
    split_parser.set_defaults(run=split)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
