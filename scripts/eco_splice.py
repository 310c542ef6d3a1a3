#!/usr/bin/env python3
"""Splice the new routes of a metal-only ECO into its patched DEF, and hold the result to the start layout:
every cell, pin, special net and untouched net's wiring must be as the start has it."""

import argparse
import re
import sys
from pathlib import Path
from collections import Counter

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "NONDEFAULTRULES", "VIAS")


def sections(path):
    """Each section's lines, and the file's lines with the section bodies' spans"""
    lines = open(path).read().split("\n")
    found = {}
    current = None
    start = 0
    for number, line in enumerate(lines):
        word = line.split(" ", 1)[0]
        if current is None and word in SECTIONS and line.rstrip().endswith(";"):
            current, start = word, number
        elif current is not None and line.strip() == f"END {current}":
            found[current] = (start, number)
            current = None
    return lines, found


def entries(lines, span):
    """Net entries of a NETS section by name, each as its list of lines"""
    table = {}
    name = None
    for line in lines[span[0] + 1:span[1]]:
        stripped = line.lstrip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            table[name] = []
        if name is None:
            sys.exit(f"eco_splice: text before the first net: {line}")
        table[name].append(line)
    return table


def unescape(name):
    return name.replace("\\", "")


def head_of(text):
    """The connections of a net entry, without its routes"""
    head = re.split(r"\+ ROUTED", "\n".join(text))[0]
    return " ".join(head.split()).rstrip(" ;")


def pins_of(text):
    """The ( INSTANCE PIN ) pairs of a net entry's connections"""
    return [" ".join(pair.split()) for pair in re.findall(r"\(\s*([^()]*?)\s*\)", head_of(text).split(None, 2)[2])]


def with_branch(text, branch):
    """A net entry with more routing statements after its own"""
    body = "\n".join(text).rstrip()
    if not body.endswith(";"):
        sys.exit(f"eco_splice: a net entry does not end with ';': {text[0]}")
    body = body[:-1].rstrip()
    indent = "      "
    joiner = "NEW" if "+ ROUTED" in body else "+ ROUTED"
    lines = body.split("\n")
    for item in branch:
        lines.append(f"{indent}{joiner} {item}")
        joiner = "NEW"
    lines[-1] += " ;"
    return lines


SEGMENT = re.compile(r"^(M\d+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)$")


def segment_of(item):
    """A two-point wire statement as (layer, fixed axis, fixed value, low, high), else None"""
    found = SEGMENT.match(item)
    if not found:
        return None
    layer, x1, y1, x2, y2 = found.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    if x1 == x2:
        return (layer, "x", x1, min(y1, y2), max(y1, y2))
    if y1 == y2:
        return (layer, "y", y1, min(x1, x2), max(x1, x2))
    return None


def without_redrawn(old, branch):
    """The router draws again, from the joint, the part of the old segment that a branch joins. That part of the
    old statement goes, so that the net's wires overlap nowhere; the new statements cover what it covered."""
    pieces = [piece for piece in (segment_of(item) for item in branch) if piece]
    kept, changed = [], 0
    for item in old:
        segment = segment_of(item)
        if not segment:
            kept.append(item)
            continue
        layer, axis, value, low, high = segment
        inside = sorted((piece[3], piece[4]) for piece in pieces
                        if piece[:3] == (layer, axis, value) and piece[3] < high and piece[4] > low)
        if not inside:
            kept.append(item)
            continue
        changed += 1
        rest = []
        reach = low
        for start, end in inside:
            if start > reach:
                rest.append((reach, start))
            reach = max(reach, end)
        if reach < high:
            rest.append((reach, high))
        for start, end in rest:
            if axis == "x":
                kept.append(f"{layer} ( {value} {start} ) ( * {end} )")
            else:
                kept.append(f"{layer} ( {start} {value} ) ( {end} * )")
    return kept, changed


def entry_with(text, items):
    """A net entry with its routing statements replaced"""
    head = re.split(r"\+ ROUTED", "\n".join(text))[0].rstrip()
    if not items:
        return (head + " ;").split("\n")
    lines = head.split("\n")
    joiner = "+ ROUTED"
    for item in items:
        lines.append(f"      {joiner} {item}")
        joiner = "NEW"
    lines[-1] += " ;"
    return lines


def statements(text):
    """The routing statements of a net entry, one per ROUTED or NEW"""
    body = "\n".join(text)
    if "+ ROUTED" not in body:
        return []
    body = body.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
    return [" ".join(part.split()) for part in re.split(r"\bNEW\b", body)]


def run_cases(folder):
    """Each case folder holds the four inputs and expect.txt, a text that the run's output must contain"""
    import subprocess
    cases = sorted(path for path in Path(folder).iterdir() if path.is_dir())
    if not cases:
        sys.exit(f"eco_splice: no cases under {folder}")
    failed = 0
    for case in cases:
        expected = (case / "expect.txt").read_text().strip()
        result = subprocess.run([sys.executable, __file__, "--start", case / "start.def", "--patched",
                                 case / "patched.def", "--routed", case / "routed.def", "--touched", case / "touched.txt",
                                 "--extended", case / "extended.txt", "--top-layer", "M5", "--out", case / "out.def"],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        (case / "out.def").unlink(missing_ok=True)
        good = expected in output and (result.returncode == 0) == (case.name == "good")
        print(f"{'pass' if good else 'FAIL'} {case.name}: expects '{expected}', exit {result.returncode}")
        if not good:
            print(output)
            failed += 1
    print(f"eco_splice cases: {len(cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    if sys.argv[1:2] == ["cases"]:
        run_cases(sys.argv[2])
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="final DEF of the start layout")
    parser.add_argument("--patched", required=True, help="DEF with the ECO's connections, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session with the touched nets routed")
    parser.add_argument("--touched", required=True, help="names of the touched nets")
    parser.add_argument("--extended", required=True, help="touched nets that only gained pins and kept their wires")
    parser.add_argument("--top-layer", required=True, help="highest layer that the patch may use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = {line.strip() for line in open(args.touched) if line.strip()}
    extended = {line.split()[0] for line in open(args.extended) if line.strip()}
    added_wires = {}
    redrawn = {}
    start_lines, start_sections = sections(args.start)
    patched_lines, patched_sections = sections(args.patched)
    routed_lines, routed_sections = sections(args.routed)
    faults = []

    # Cells, pins and supplies as the start has them
    # Routing blockages of the database that the start's DEF leaves out are left out here too
    drop = None
    if "BLOCKAGES" in patched_sections and "BLOCKAGES" not in start_sections:
        drop = patched_sections.pop("BLOCKAGES")
        print(f"eco_splice: the start has no BLOCKAGES, so the patched layout's {drop[1] - drop[0] - 1} are left out")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES"):
        if (name in start_sections) != (name in patched_sections):
            faults.append(f"section {name} is in one layout only")
            continue
        if name in start_sections:
            a = start_lines[slice(*start_sections[name])]
            b = patched_lines[slice(*patched_sections[name])]
            if a != b:
                faults.append(f"section {name} differs from the start")

    start_nets = entries(start_lines, start_sections["NETS"])
    patched_nets = entries(patched_lines, patched_sections["NETS"])
    routed_nets = entries(routed_lines, routed_sections["NETS"])
    names = {unescape(name): name for name in patched_nets}
    for name in touched:
        if name not in names:
            faults.append(f"touched net {name} is not in the patched layout")

    # Untouched nets keep their wiring line for line
    kept = 0
    for name, text in patched_nets.items():
        if unescape(name) in touched:
            continue
        if start_nets.get(name) != text:
            faults.append(f"untouched net {name} differs from the start")
        kept += 1
    gone = [name for name in start_nets if name not in patched_nets]
    if gone:
        faults.append(f"{len(gone)} start nets are missing, first {gone[0]}")

    # Touched nets take the scratch session's routes, with the patched connections
    layers = Counter()
    top = int(args.top_layer.lstrip("M"))
    for name, text in patched_nets.items():
        if unescape(name) not in touched:
            continue
        routed = routed_nets.get(name)
        if routed is None:
            faults.append(f"touched net {name} is not in the routed layout")
            continue
        # A net that only gained pins keeps every wire it had and takes the branches that join its new pins
        if unescape(name) in extended:
            old_pins = set(pins_of(text))
            branch_pins = set(pins_of(routed))
            taps = {pin for pin in branch_pins if pin.startswith("PIN eco_tap_")}
            if len(taps) != 1 or not (branch_pins - taps) <= old_pins:
                faults.append(f"branch of net {name} joins pins that the patched net lacks")
            branch = statements(routed)
            for item in branch:
                for layer in re.findall(r"^(M\d+)", item):
                    layers[layer] += 1
                    if int(layer[1:]) > top:
                        faults.append(f"branch of net {name} uses {layer}, above {args.top_layer}")
            added_wires[name] = len(branch)
            old_items, dropped = without_redrawn(statements(text), branch)
            redrawn[name] = dropped
            patched_nets[name] = with_branch(entry_with(text, old_items), branch)
            continue
        if head_of(routed) != head_of(text):
            faults.append(f"touched net {name} connects other pins in the routed layout")
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", "\n".join(routed)):
            layers[layer] += 1
            if int(layer[1:]) > top:
                faults.append(f"touched net {name} uses {layer}, above {args.top_layer}")
        patched_nets[name] = routed

    if faults:
        for fault in faults[:20]:
            print(f"eco_splice: {fault}")
        sys.exit(f"eco_splice: {len(faults)} faults")

    first, last = patched_sections["NETS"]
    body = [line for text in patched_nets.values() for line in text]
    out_lines = patched_lines[:first + 1] + body + patched_lines[last:]
    if drop is not None:
        if drop[0] < first:
            out_lines = out_lines[:drop[0]] + out_lines[drop[1] + 1:]
        else:
            sys.exit("eco_splice: BLOCKAGES after NETS")
    with open(args.out, "w") as out:
        out.write("\n".join(out_lines))
    summary = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    print(f"eco_splice: {len(touched)} nets routed again ({summary} routing statements), {kept} nets kept as the start has them")
    print(f"eco_splice: {len(added_wires)} of them kept their wires and gained {sum(added_wires.values())} wires; "
          f"{sum(redrawn.values())} old segments that the router drew again from a branch's joint were cut back to the rest")


if __name__ == "__main__":
    main()
