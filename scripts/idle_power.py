#!/usr/bin/env python3
"""Standard-cell power of rou_top with traffic stopped, against its power under the sustained workload."""

import argparse
import json
import re
import sys
from pathlib import Path

# Limit of the specification
IDLE_LIMIT_PCT = 15.0

# Activity that a figure needs
ANNOTATED_MIN_PCT = 95.0
KNOWN_MIN_PCT = 50.0
PERIOD_PS = 1111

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

    if args.summary:
        Path(args.summary).write_text(json.dumps({
            "idle": idle, "full_load": load, "idle_pct_of_full_load": ratio, "limit_pct": args.limit_pct,
            "failures": verdict.failures}, indent=2) + "\n")
    print(f"idle_power_pct {ratio:.2f}")
    if verdict.failures:
        print(f"idle power: FAIL ({len(verdict.failures)} failed)")
        return 1
    print("idle power: PASS")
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
    compare_parser.add_argument("--limit-pct", type=float, default=IDLE_LIMIT_PCT)
    compare_parser.add_argument("--summary", help="figures as JSON")
    compare_parser.set_defaults(run=compare)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
