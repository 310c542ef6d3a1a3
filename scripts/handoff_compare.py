#!/usr/bin/env python3
"""Timing views against their own layouts, by port group and clock."""

import argparse
import os
import sys

# The view may hide no slack (optimism), and may cost at most this much (pessimism). The view's tables are
# interpolated over load and rounded to 0.01 ps, so an exact view lands within a few tenths of a picosecond.
OPTIMISM_PS = 1.0
PESSIMISM_PS = 11.1
LATENCY_PS = 1.0

# Figures that a Liberty view cannot carry, shown but not judged
NOT_COMPARABLE = {
    ("rou_top", "reset_in", "setup_slack_ps"):
        "the reset pins are bounded by set_max_delay -ignore_clock_latency, while the view's recovery arcs "
        "hold the inner clock latency",
}


class Unreadable(Exception):
    pass


def read_figures(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
            scope, figure, value = fields
            if value != "none":
                try:
                    float(value)
                except ValueError:
                    raise Unreadable(f"{path}:{number}: '{value}' is no number")
            if (scope, figure) in figures:
                raise Unreadable(f"{path}:{number}: {scope} {figure} given twice")
            figures[(scope, figure)] = value
    if not figures:
        raise Unreadable(f"{path} holds no figure")
    return figures


def compare(level, corner, layout, view):
    """Rows of (level, corner, scope, figure, own, layout, view, difference, verdict)."""
    rows = []
    expected = set()
    for (scope, figure), own in layout.items():
        if figure.endswith("_no_crpr_ps"):
            continue
        expected.add((scope, figure))
        if "slack" in figure:
            reference_key = (scope, figure.replace("_ps", "_no_crpr_ps"))
            if reference_key not in layout:
                rows.append((level, corner, scope, figure, own, "missing", "", "", "FAIL layout figure missing"))
                continue
            reference = layout[reference_key]
        else:
            reference = own
        value = view.get((scope, figure))
        if value is None:
            rows.append((level, corner, scope, figure, own, reference, "missing", "", "FAIL view figure missing"))
            continue
        if reference == "none" or value == "none":
            verdict = "PASS" if reference == value else "FAIL path on one side only"
            rows.append((level, corner, scope, figure, own, reference, value, "", verdict))
            continue
        difference = float(value) - float(reference)
        if (level, scope, figure) in NOT_COMPARABLE:
            verdict = "NOT COMPARED"
        elif "slack" in figure:
            verdict = "PASS" if -PESSIMISM_PS <= difference <= OPTIMISM_PS else "FAIL over tolerance"
        else:
            verdict = "PASS" if abs(difference) <= LATENCY_PS else "FAIL over tolerance"
        rows.append((level, corner, scope, figure, own, reference, value, f"{difference:+.2f}", verdict))
    for scope, figure in sorted(set(view) - expected):
        rows.append((level, corner, scope, figure, "", "missing", view[(scope, figure)], "", "FAIL layout figure missing"))
    return rows


HEADER = ("level", "corner", "group", "figure", "layout", "layout, no CRPR", "view", "difference", "verdict")


def write_rst(rows, path):
    widths = [max(len(str(row[column])) for row in rows + [HEADER]) for column in range(len(HEADER))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(name.ljust(width) for name, width in zip(HEADER, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell or "-").ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def judge(pairs):
    """Rows and the failures among them; an unreadable file is a failure of its own."""
    rows = []
    failures = []
    for level, corner, layout_path, view_path in pairs:
        try:
            layout = read_figures(layout_path)
            view = read_figures(view_path)
        except Unreadable as error:
            failures.append(f"{level} {corner}: {error}")
            continue
        for row in compare(level, corner, layout, view):
            rows.append(row)
            if row[-1].startswith("FAIL"):
                failures.append(f"{level} {corner} {row[2]} {row[3]}: {row[-1][5:]} "
                                f"(layout {row[5]}, view {row[6]})")
    return rows, failures


def run_table(args):
    rows, failures = judge(args.pair)
    if rows:
        write_rst(rows, args.rst)
    compared = [row for row in rows if row[7]]
    judged = [row for row in compared if row[-1] != "NOT COMPARED"]
    worst_pessimism = min((float(row[7]) for row in judged if "slack" in row[3]), default=0.0)
    worst_optimism = max((float(row[7]) for row in judged if "slack" in row[3]), default=0.0)
    print(f"handoff-compare: {len(rows)} figures, {len(judged)} compared, "
          f"{len(compared) - len(judged)} not comparable; view slack {worst_pessimism:+.2f} to {worst_optimism:+.2f} ps "
          f"against the layout without reconvergence credit")
    for row in rows:
        if row[-1] == "NOT COMPARED":
            print(f"handoff-compare: not compared {row[0]} {row[1]} {row[2]} {row[3]} "
                  f"(layout {row[5]}, view {row[6]}): {NOT_COMPARABLE[(row[0], row[2], row[3])]}")
    for failure in failures:
        print(f"handoff-compare: FAIL {failure}")
    print(f"handoff-compare: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def run_cases(args):
    missed = []
    names = sorted(name for name in os.listdir(args.folder) if os.path.isdir(os.path.join(args.folder, name)))
    if not names:
        print(f"handoff-compare: no case in {args.folder}")
        return 1
    for name in names:
        folder = os.path.join(args.folder, name)
        with open(os.path.join(folder, "expect.txt")) as handle:
            expect = handle.read().strip()
        level, corner = "rou_top", "SS"
        rows, failures = judge([(level, corner, os.path.join(folder, "layout.txt"), os.path.join(folder, "view.txt"))])
        if expect == "pass":
            caught = not failures
            seen = "passes" if caught else f"fails: {failures[0]}"
        else:
            caught = any(expect in failure for failure in failures)
            seen = f"fails: {failures[0]}" if failures else "passes"
        print(f"handoff-compare: case {name} {seen}{'' if caught else f', not as expected ({expect})'}")
        if not caught:
            missed.append(name)
    if missed:
        print(f"handoff-compare: cases FAIL, missed {' '.join(missed)}")
        return 1
    print(f"handoff-compare: all {len(names)} cases as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("--pair", nargs=4, action="append", required=True, metavar=("LEVEL", "CORNER", "LAYOUT", "VIEW"))
    table.add_argument("--rst", required=True)
    cases = commands.add_parser("cases", help="every case folder must give the verdict that its expect.txt names")
    cases.add_argument("folder")
    args = parser.parse_args()
    sys.exit(run_table(args) if args.command == "table" else run_cases(args))


if __name__ == "__main__":
    main()
