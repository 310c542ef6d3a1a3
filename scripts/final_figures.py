#!/usr/bin/env python3
"""Hold a routed level of Ganderet-ROU to the targets that sign-off does not measure."""

import argparse
import json
import math
import re
import shlex
import sys
from pathlib import Path

# Targets of the specification
HOLD_AREA_LIMIT = 10.0
SLVT_SHARE_LIMIT = 28.0
IR_TOTAL_LIMIT = 3.0
PLANNED_UTILIZATION = {"slice": 54.0, "top": 52.0}

SLVT_SUFFIX = "_ASAP7_75t_SL"
HOLD_NAME = re.compile(r"hold\d+$")
HOLD_MASTER = re.compile(r"(BUF|HB)")
FILL_MASTER = re.compile(r"(FILL|DECAP)")
SPARE_NAME = re.compile(r"spare_\d{3}_[a-z0-9]+_\d+$")
SPARE_OUTPUTS = ("Y", "QN", "GCLK")
ROTATED = ("W", "E", "FW", "FE")


class Misses:
    def __init__(self):
        self.items = []

    def fail(self, text):
        self.items.append(text)
        print(f"FAIL {text}")

    def note(self, text):
        print(f"ok   {text}")


def read_lef(paths, origin):
    """Macro sizes and classes, and the sites, of each LEF; origin tags where each macro came from."""
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        in_pin = False
        for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {"size": None, "class": "", "origin": origin}
                in_pin = False
            elif words[0] == "SITE" and macro is None and len(words) > 1:
                site = words[1]
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise ValueError(f"{path}:{number}: SIZE is not 'SIZE w BY h'")
                size = (float(words[1]), float(words[3]))
                if macro:
                    macros[macro]["size"] = size
                elif site:
                    sites[site] = size
            elif words[0] == "CLASS" and macro and not in_pin and not macros[macro]["class"]:
                macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and macro:
                in_pin = True
            elif words[0] == "END" and len(words) > 1:
                if macro and words[1] == macro:
                    if macros[macro]["size"] is None:
                        raise ValueError(f"{path}: macro {macro} has no SIZE")
                    macro = None
                elif site and words[1] == site:
                    site = None
                elif macro and in_pin:
                    in_pin = False
    return macros, sites


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def read_def(path):
    """Units, die, rows and components of a DEF, read up to the end of its COMPONENTS section."""
    design = {"units": None, "die": None, "rows": [], "components": {}}
    declared = None
    entry = ""
    state = "header"
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if state == "header":
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = re.findall(r"-?\d+", line)
                    if len(values) != 4:
                        raise ValueError(f"{path}:{number}: DIEAREA is not a rectangle")
                    design["die"] = [float(value) for value in values]
                elif line.startswith("ROW "):
                    found = ROW.match(line)
                    if not found:
                        raise ValueError(f"{path}:{number}: can't read the row '{line[:60]}'")
                    design["rows"].append(found.groups())
                elif line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                    state = "components"
            elif state == "components":
                if line.startswith("END COMPONENTS"):
                    state = "done"
                    break
                entry += " " + line
                if entry.rstrip().endswith(";"):
                    found = COMPONENT.match(entry.strip())
                    if not found:
                        raise ValueError(f"{path}:{number}: can't read the component '{entry.strip()[:60]}'")
                    name, master, rest = found.groups()
                    placed = PLACEMENT.search(rest)
                    design["components"][name.replace("\\", "")] = (
                        master, placed.group(1) if placed else "UNPLACED",
                        int(placed.group(2)) if placed else 0, int(placed.group(3)) if placed else 0,
                        placed.group(4) if placed else "N")
                    entry = ""
    if design["units"] is None or design["die"] is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    if state != "done":
        raise ValueError(f"{path}: the COMPONENTS section is missing or has no END")
    if len(design["components"]) != declared:
        raise ValueError(f"{path}: {len(design['components'])} components read, {declared} declared")
    design["die"] = [value / design["units"] for value in design["die"]]
    design["used_spares"] = used_spares(path)
    return design


def used_spares(path):
    """Spares whose output drives a load, from the connections of the DEF's NETS section (none without one). Used
    spares count as logic, since only their loads tell them from the unused ones."""
    used = set()
    inside = False
    head = ""
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("- "):
                head = line
            elif head:
                head += " " + line
            if head and ("+" in line or line.endswith(";")):
                members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                if len(members) > 1:
                    for inst, pin in members:
                        if pin in SPARE_OUTPUTS and SPARE_NAME.match(inst):
                            used.add(inst)
                head = ""
    return used


def core_box(design, sites):
    """Bounding box of the rows, in microns."""
    if not design["rows"]:
        raise ValueError("the DEF has no rows, so its core is unknown")
    units = design["units"]
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise ValueError(f"no LEF defines the row site {site}")
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        count_x, count_y = int(count_x), int(count_y)
        step_x, step_y = int(step_x) / units, int(step_y) / units
        right = x + (count_x - 1) * step_x + width
        top = y + (count_y - 1) * step_y + height
        boxes.append((x, y, right, top))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def placed_box(component, macros, units):
    master, status, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def tally(design, macros, misses, label):
    """Sort the components by kind and add up what the figures need."""
    counts = {"cells": 0, "cell_area": 0.0, "slvt": 0, "hold": 0, "hold_area": 0.0, "taps": 0, "fill": 0,
              "spares": 0, "spare_area": 0.0, "sram_area": 0.0, "srams": 0, "blocks": {}}
    unknown = set()
    unplaced = []
    odd_hold = []
    odd_class = set()
    for name, component in design["components"].items():
        master = component[0]
        if master not in macros:
            unknown.add(master)
            continue
        if component[1] == "UNPLACED":
            unplaced.append(name)
        macro = macros[master]
        width, height = macro["size"]
        kind = macro["class"].split()
        if kind[:1] == ["BLOCK"] and macro["origin"] == "slice":
            counts["blocks"][name] = component
        elif kind[:1] == ["BLOCK"]:
            counts["srams"] += 1
            counts["sram_area"] += width * height
        elif kind[:1] not in (["CORE"], ["ENDCAP"]):
            odd_class.add(f"{master} ({macro['class'] or 'no class'})")
        elif kind[1:2] == ["SPACER"] or FILL_MASTER.match(master):
            counts["fill"] += 1
        elif SPARE_NAME.match(name) and name not in design["used_spares"]:
            counts["spares"] += 1
            counts["spare_area"] += width * height
        else:
            counts["cells"] += 1
            counts["cell_area"] += width * height
            if kind[1:2] == ["WELLTAP"] or kind[:1] == ["ENDCAP"]:
                counts["taps"] += 1
            if master.endswith(SLVT_SUFFIX):
                counts["slvt"] += 1
            if HOLD_NAME.match(name):
                counts["hold"] += 1
                counts["hold_area"] += width * height
                if not HOLD_MASTER.match(master):
                    odd_hold.append(f"{name} ({master})")
    if unknown:
        misses.fail(f"{label}: no LEF for {len(unknown)} masters, such as {sorted(unknown)[0]}")
    if unplaced:
        misses.fail(f"{label}: {len(unplaced)} components are not placed, such as {unplaced[0]}")
    if odd_hold:
        misses.fail(f"{label}: {len(odd_hold)} hold cells are neither buffers nor delay cells, such as {odd_hold[0]}")
    if odd_class:
        misses.fail(f"{label}: components of an unexpected LEF class, such as {sorted(odd_class)[0]}")
    if counts["cells"] == 0:
        misses.fail(f"{label}: no standard cells found")
    return counts


def limit_line(misses, label, value, limit, strict, text):
    over = value >= limit if strict else value > limit
    bound = "under" if strict else "at most"
    line = f"{label} {value:.2f}% ({text}), limit {bound} {limit:.0f}%"
    if over:
        misses.fail(line)
    else:
        misses.note(line)
    return not over


def report_counts(counts, misses, label):
    if not counts["cells"]:
        return
    hold = 100.0 * counts["hold_area"] / counts["cell_area"]
    limit_line(misses, f"{label} hold-buffer area", hold, HOLD_AREA_LIMIT, True,
               f"{counts['hold']} hold cells, {counts['hold_area']:.1f} of {counts['cell_area']:.1f} um2")
    slvt = 100.0 * counts["slvt"] / counts["cells"]
    limit_line(misses, f"{label} SLVT share", slvt, SLVT_SHARE_LIMIT, False,
               f"{counts['slvt']} of {counts['cells']} cells")


def report_utilization(label, counts, region, planned):
    area = counts["cell_area"] + counts["sram_area"]
    spares = area + counts["spare_area"]
    print(f"info {label} utilization {100.0 * spares / region:.1f}% with spares, {100.0 * area / region:.1f}% without "
          f"({spares:.0f} and {area:.0f} of {region:.0f} um2), planned {planned:.0f}%, no limit")


def check_slice(args, misses):
    macros, sites = read_lef(args.cell_lefs, "cell")
    macros.update(read_lef(args.macro_lefs, "macro")[0])
    design = read_def(args.def_file)
    counts = tally(design, macros, misses, "slice")
    print(f"     slice: {counts['cells']} standard cells with {counts['taps']} taps, "
          f"{counts['fill']} fill and decap cells and {counts['spares']} unused spare cells aside, {counts['srams']} SRAMs; "
          f"{len(design['used_spares'])} used spares count as logic")
    report_counts(counts, misses, "slice")
    if counts["blocks"]:
        misses.fail(f"slice: {len(counts['blocks'])} hardened blocks inside the slice")
    x1, y1, x2, y2 = core_box(design, sites)
    report_utilization("slice", counts, (x2 - x1) * (y2 - y1), PLANNED_UTILIZATION["slice"])


def cross_area(design, slices, macros, misses):
    """The cross between the slices: the vertical arm over the die's height and the horizontal arm across it."""
    units = design["units"]
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    centre_x = (die_x1 + die_x2) / 2
    centre_y = (die_y1 + die_y2) / 2
    quadrants = {}
    for name, component in slices.items():
        box = placed_box(component, macros, units)
        west = (box[0] + box[2]) / 2 < centre_x
        south = (box[1] + box[3]) / 2 < centre_y
        quadrants[(west, south)] = box
    if len(slices) != 4 or len(quadrants) != 4:
        misses.fail(f"top: {len(slices)} slices in {len(quadrants)} quadrants, planned one in each of four")
        return None
    spine_left = max(quadrants[(True, True)][2], quadrants[(True, False)][2])
    spine_right = min(quadrants[(False, True)][0], quadrants[(False, False)][0])
    arm_bottom = max(quadrants[(True, True)][3], quadrants[(False, True)][3])
    arm_top = min(quadrants[(True, False)][1], quadrants[(False, False)][1])
    spine = spine_right - spine_left
    arm = arm_top - arm_bottom
    if spine <= 0 or arm <= 0:
        misses.fail(f"top: the slices overlap, spine {spine:.2f} um, arm {arm:.2f} um")
        return None
    return spine * (die_y2 - die_y1) + arm * (die_x2 - die_x1 - spine)


def check_top(args, misses):
    macros = read_lef(args.cell_lefs, "cell")[0]
    macros.update(read_lef(args.macro_lefs, "macro")[0])
    macros.update(read_lef([args.slice_lef], "slice")[0])
    design = read_def(args.def_file)
    counts = tally(design, macros, misses, "top")
    print(f"     top: {counts['cells']} standard cells with {counts['taps']} taps, "
          f"{counts['fill']} fill and decap cells and {counts['spares']} unused spare cells aside, {counts['srams']} SRAMs, "
          f"{len(counts['blocks'])} slices")
    report_counts(counts, misses, "top")

    # The block as a whole, each slice counted once per instance
    if args.slice_def:
        slice_macros = read_lef(args.cell_lefs + args.slice_macro_lefs, "cell")[0]
        inner = tally(read_def(args.slice_def), slice_macros, misses, "slice")
        copies = len(counts["blocks"])
        whole = {key: counts[key] + copies * inner[key] for key in ("cells", "cell_area", "slvt", "hold", "hold_area")}
        print(f"     block: the top and {copies} slices, {whole['cells']} standard cells")
        report_counts(whole, misses, "block")
    else:
        misses.fail("no slice layout given, so the figures of the block as a whole can't be counted")

    area = cross_area(design, counts["blocks"], macros, misses)
    if area:
        report_utilization("top", counts, area, PLANNED_UTILIZATION["top"])


def ir_figure(path, label, misses):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        misses.fail(f"{label} report {path} can't be read: {error}")
        return None
    value = report.get("figures", {}).get("ir_drop_pct") if isinstance(report, dict) else None
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
        misses.fail(f"{label} report {path} has no ir_drop_pct figure")
        return None
    print(f"     {label} static IR drop {value:.3f}% ({path}, verdict {report.get('verdict', 'none')})")
    return float(value)


def check_ir_total(args, misses):
    figures = [ir_figure(args.slice_report, "slice", misses), ir_figure(args.top_report, "top", misses)]
    if None in figures:
        return
    limit_line(misses, "static IR drop of both levels", sum(figures), IR_TOTAL_LIMIT, False,
               f"slice {figures[0]:.3f}% and top {figures[1]:.3f}%")


def run_cases(folder):
    """Each bad input must fail with the message that its case names; the good ones must pass."""
    cases = sorted(Path(folder).glob("*/case.txt"))
    if not cases:
        print(f"FAIL no cases under {folder}")
        return 1
    passed = failed = 0
    for case in cases:
        lines = case.read_text().splitlines()
        words = [word.replace("CASE", str(case.parent)) for word in shlex.split(lines[0])]
        expected = lines[1].strip()
        print(f"--- {case.parent.name}: expecting '{expected}'")
        misses = Misses()
        try:
            run(parse(words), misses)
        except (OSError, KeyError, ValueError, IndexError) as error:
            misses.fail(f"could not run: {error}")
        if expected == "FIGURES PASS":
            outcome = not misses.items
        else:
            outcome = any(expected in item for item in misses.items)
        if outcome:
            passed += 1
        else:
            failed += 1
            print(f"case {case.parent.name} did not give '{expected}'")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def parse(words):
    parser = argparse.ArgumentParser(description=__doc__)
    levels = parser.add_subparsers(dest="level", required=True)
    level = levels.add_parser("slice")
    level.add_argument("--def", dest="def_file", required=True)
    level.add_argument("--cell-lefs", nargs="+", required=True)
    level.add_argument("--macro-lefs", nargs="*", default=[])
    top = levels.add_parser("top")
    top.add_argument("--def", dest="def_file", required=True)
    top.add_argument("--cell-lefs", nargs="+", required=True)
    top.add_argument("--macro-lefs", nargs="*", default=[])
    top.add_argument("--slice-lef", required=True)
    top.add_argument("--slice-def")
    top.add_argument("--slice-macro-lefs", nargs="*", default=[])
    total = levels.add_parser("ir-total")
    total.add_argument("--slice-report", required=True)
    total.add_argument("--top-report", required=True)
    cases = levels.add_parser("cases")
    cases.add_argument("folder")
    return parser.parse_args(words)


def run(args, misses):
    if args.level == "top":
        check_top(args, misses)
    elif args.level == "slice":
        check_slice(args, misses)
    else:
        check_ir_total(args, misses)


def main():
    args = parse(sys.argv[1:])
    if args.level == "cases":
        return run_cases(args.folder)
    misses = Misses()
    try:
        run(args, misses)
    except (OSError, KeyError, ValueError, IndexError) as error:
        misses.fail(f"could not run: {error}")
    print(f"{'FIGURES FAIL' if misses.items else 'FIGURES PASS'}: {len(misses.items)} misses")
    return 1 if misses.items else 0


if __name__ == "__main__":
    sys.exit(main())
