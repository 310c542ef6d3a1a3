#!/usr/bin/env python3
"""Spare-cell islands of a Ganderet-ROU level: their figures and ties, and whether the flow left them alone."""

import argparse
import fnmatch
import math
import re
import shlex
import sys
from pathlib import Path

# Clock gate whose tree the spare flops hang on
CLOCK_GATES = {"rou_slice": "u_clock_gate.u_icg", "rou_top": "*u_branch_gate.u_icg"}
HARDENED = {"rou_slice"}

SPARE_NAME = re.compile(r"^spare_(\d{3})_([a-z0-9]+)_(\d+)$")
TIE_NET = "spare_{island}_low_{row}"
TIE_MASTER = re.compile(r"^TIELO")
FLOP_MASTER = re.compile(r"^SDFH")
GATE_MASTER = re.compile(r"^ICG")
CLOCK_BUFFER_MASTER = re.compile(r"^(BUF|CKINV|INV|HB)")
FILL_MASTER = re.compile(r"^(FILL|DECAP)")
TAP_MASTER = re.compile(r"^TAPCELL")
ROTATED = ("W", "E", "FW", "FE")
CLOCK_DEPTH = 32

# Inputs of a used spare that a fix may leave on the tie net on purpose, by cell function: an input of an OR,
# or of an AND term of an AO cell, where a 0 still leaves a useful gate (OR2 as a buffer, AO21 as an AND2)
CELL_FUNCTION = re.compile(r"^([A-Z0-9]+?)x\d")
LOW_ON_PURPOSE = {
    "OR2": {"A", "B"},
    "NOR2": {"A", "B"},
    "XOR2": {"A", "B"},
    "AO21": {"A1", "A2", "B"},
    "AO32": {"A1", "A2", "A3", "B1", "B2"},
    "AO221": {"A1", "A2", "B1", "B2", "C"},
    "OA21": {"A1", "A2"},
    "OAI21": {"A1", "A2"},
    "OA211": {"A1", "A2"},
    "OA22": {"A1", "A2", "B1", "B2"},
    "OA222": {"A1", "A2", "B1", "B2", "C1", "C2"},
}


class Misses:
    def __init__(self):
        self.items = []

    def fail(self, text):
        self.items.append(text)
        print(f"miss {text}")

    def note(self, text):
        print(f"ok   {text}")


def info(text):
    print(f"     {text}")


def read_lef(paths):
    """Sizes, classes and pin directions of the macros, and the sites, of each LEF."""
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {"size": None, "class": "", "pins": {}}
                pin = None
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
            elif words[0] == "CLASS" and macro and pin is None and not macros[macro]["class"]:
                macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macros[macro]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macros[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    if macros[macro]["size"] is None:
                        raise ValueError(f"{path}: macro {macro} has no SIZE")
                    macro = None
                elif site and words[1] == site:
                    site = None
    return macros, sites


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Units, die, rows, components and net connections of a DEF. Routing and special nets are skipped."""
    design = {"units": None, "die": None, "rows": [], "components": {}, "nets": {}}
    declared = {}
    state = "header"
    entry = ""
    net = None
    connections = ""
    routed = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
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
                    declared["components"] = int(line.split()[1])
                    state = "components"
                elif line.startswith("NETS "):
                    declared["nets"] = int(line.split()[1])
                    state = "nets"
                elif re.match(r"(PINS|SPECIALNETS|BLOCKAGES|VIAS|NONDEFAULTRULES|GROUPS|REGIONS|FILLS) ", line):
                    state = "skip " + line.split()[0]
            elif state.startswith("skip "):
                if line.startswith("END " + state[5:]):
                    state = "header"
            elif state == "components":
                if line.startswith("END COMPONENTS"):
                    state = "header"
                    continue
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
            elif state == "nets":
                if net is None:
                    if line.startswith("END NETS"):
                        state = "header"
                        continue
                    if not line.startswith("- "):
                        raise ValueError(f"{path}:{number}: can't read the net line '{line[:60]}'")
                    words = line.split(None, 2)
                    if len(words) < 2:
                        raise ValueError(f"{path}:{number}: net without a name")
                    net = words[1].replace("\\", "")
                    line = words[2] if len(words) > 2 else ""
                    connections = ""
                    routed = False
                if not routed:
                    head, plus, tail = line.partition("+")
                    connections += " " + (head if plus else line.rstrip(";"))
                    routed = bool(plus)
                if line.endswith(";"):
                    design["nets"][net] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                           for inst, pin in CONNECTION.findall(connections)]
                    net = None
    if design["units"] is None or design["die"] is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    if "components" not in declared or state != "header" or net is not None:
        raise ValueError(f"{path}: the COMPONENTS or NETS section is missing or has no END")
    if len(design["components"]) != declared["components"]:
        raise ValueError(f"{path}: {len(design['components'])} components read, {declared['components']} declared")
    if "nets" not in declared:
        raise ValueError(f"{path}: no NETS section")
    if len(design["nets"]) != declared["nets"]:
        raise ValueError(f"{path}: {len(design['nets'])} nets read, {declared['nets']} declared")
    design["die"] = [value / design["units"] for value in design["die"]]
    design["pin_net"] = {}
    for name, members in design["nets"].items():
        for member in members:
            design["pin_net"][member] = name
    return design


def read_mix(path):
    mix = {}
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3 or not words[2].isdigit() or words[0] == "tie":
            raise ValueError(f"{path}:{number}: not 'kind cell count': '{line}'")
        mix[words[0]] = (words[1], int(words[2]))
    if not mix:
        raise ValueError(f"{path}: no spare kinds")
    return mix


def spares_of(design):
    """Spare components by island, each as kind and index."""
    islands = {}
    for name, component in design["components"].items():
        found = SPARE_NAME.match(name)
        if found:
            island, kind, index = found.groups()
            islands.setdefault(island, {})[name] = (kind, int(index), component)
    return islands


def used_spares(design, macros, islands):
    """Spares whose output drives a load, found by their connections alone, each with its kind and island."""
    used = {}
    for island, cells in islands.items():
        for name, (kind, index, component) in cells.items():
            if kind == "tie":
                continue
            for pin, pin_info in macros[component[0]]["pins"].items():
                net = design["pin_net"].get((name, pin))
                if pin_info["direction"] == "OUTPUT" and \
                        any(member != (name, pin) for member in design["nets"].get(net, ())):
                    used[name] = (kind, island, component[0])
    return used


def print_used(used, spares):
    if not used:
        info(f"used spares: none of {spares}")
        return
    info(f"used spares: {len(used)} of {spares}")
    for position, label in ((0, "kind"), (1, "island")):
        counts = {}
        for entry in used.values():
            counts[entry[position]] = counts.get(entry[position], 0) + 1
        prefix = "spare_" if label == "island" else ""
        info(f"used spares by {label}: " + ", ".join(f"{prefix}{key} {count}" for key, count in sorted(counts.items())))
    for name, (kind, island, master) in sorted(used.items()):
        info(f"used spare {name}: {kind} ({master})")


def core_box(design, sites):
    """Bounding box of the rows, in microns, as the final figures take it."""
    if not design["rows"]:
        raise ValueError("the DEF has no rows, so its core is unknown")
    units = design["units"]
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise ValueError(f"no LEF defines the row site {site}")
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        right = x + (int(count_x) - 1) * int(step_x) / units + width
        top = y + (int(count_y) - 1) * int(step_y) / units + height
        boxes.append((x, y, right, top))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def placed_box(component, macros, units):
    master, status, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def cross_area(design, slices, macros):
    """The top's region: the cross between the four slices, as the final figures and the plan check take it."""
    units = design["units"]
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    centre_x = (die_x1 + die_x2) / 2
    centre_y = (die_y1 + die_y2) / 2
    quadrants = {}
    for component in slices.values():
        box = placed_box(component, macros, units)
        quadrants[((box[0] + box[2]) / 2 < centre_x, (box[1] + box[3]) / 2 < centre_y)] = box
    if len(quadrants) != 4:
        raise ValueError(f"{len(slices)} slices in {len(quadrants)} quadrants, so the cross is unknown")
    spine = min(quadrants[(False, True)][0], quadrants[(False, False)][0]) - \
        max(quadrants[(True, True)][2], quadrants[(True, False)][2])
    arm = min(quadrants[(True, False)][1], quadrants[(False, False)][1]) - \
        max(quadrants[(True, True)][3], quadrants[(False, True)][3])
    if spine <= 0 or arm <= 0:
        raise ValueError(f"the slices overlap (spine {spine:.2f} um, arm {arm:.2f} um)")
    return spine * (die_y2 - die_y1) + arm * (die_x2 - die_x1 - spine)


def classify(design, macros):
    """Sort the components: spares, logic cells, taps, fill and decap, SRAMs and hardened blocks."""
    groups = {"spare": {}, "logic": {}, "tap": {}, "fill": {}, "sram": {}, "block": {}}
    unknown = set()
    for name, component in design["components"].items():
        master = component[0]
        if master not in macros:
            unknown.add(master)
            continue
        kind = macros[master]["class"].split()
        if kind[:1] == ["BLOCK"]:
            groups["block" if master in HARDENED else "sram"][name] = component
        elif kind[1:2] == ["SPACER"] or FILL_MASTER.match(master):
            groups["fill"][name] = component
        elif kind[1:2] == ["WELLTAP"] or kind[:1] == ["ENDCAP"] or TAP_MASTER.match(master):
            groups["tap"][name] = component
        elif SPARE_NAME.match(name):
            groups["spare"][name] = component
        else:
            groups["logic"][name] = component
    if unknown:
        raise ValueError(f"no LEF for {len(unknown)} masters, such as {sorted(unknown)[0]}")
    return groups


def area_of(components, macros):
    return sum(macros[component[0]]["size"][0] * macros[component[0]]["size"][1] for component in components.values())


def centre(component, macros, units):
    x1, y1, x2, y2 = placed_box(component, macros, units)
    return ((x1 + x2) / 2, (y1 + y2) / 2)


class Nearest:
    """Nearest point in a straight line, searched in square rings of bins around the query."""

    def __init__(self, points, size=10.0):
        self.size = size
        self.bins = {}
        for point in points:
            key = (int(point[0] // size), int(point[1] // size))
            self.bins.setdefault(key, []).append(point)
        columns = [key[0] for key in self.bins]
        rows = [key[1] for key in self.bins]
        self.extent = (min(columns), max(columns), min(rows), max(rows))

    def find(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        first_column, last_column, first_row, last_row = self.extent
        reach = max(abs(column - first_column), abs(column - last_column), abs(row - first_row), abs(row - last_row))
        best = None
        for ring in range(reach + 1):
            if best and best[0] <= (ring - 1) * self.size:
                break
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for point in self.bins.get((i, j), ()):
                        distance = math.hypot(point[0] - x, point[1] - y)
                        if best is None or distance < best[0]:
                            best = (distance, point)
        return best


def driver_of(design, macros, net):
    """The output pin (or top-level port) that drives a net."""
    for inst, pin in design["nets"].get(net, ()):
        if inst == "PIN":
            return inst, pin
        component = design["components"].get(inst)
        if component and macros[component[0]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
            return inst, pin
    return None


def gate_above(design, macros, net, pattern):
    """Follow a clock net up through buffers; the name of the clock gate matching pattern at its root, or why not."""
    for depth in range(CLOCK_DEPTH):
        driver = driver_of(design, macros, net)
        if driver is None:
            return None, f"net {net} has no driver"
        inst, pin = driver
        if inst == "PIN":
            return None, f"net {net} comes from port {pin}"
        master = design["components"][inst][0]
        if GATE_MASTER.match(master) and fnmatch.fnmatchcase(inst, pattern):
            return inst, None
        if not CLOCK_BUFFER_MASTER.match(master):
            return None, f"net {net} is driven by {inst} ({master}), neither a clock buffer nor the gate"
        inputs = [name for name, pin_info in macros[master]["pins"].items() if pin_info["direction"] == "INPUT"]
        net = design["pin_net"].get((inst, inputs[0])) if len(inputs) == 1 else None
        if net is None:
            return None, f"clock buffer {inst} has no single connected input"
    return None, f"no gate within {CLOCK_DEPTH} buffers"


def check_used(design, macros, name, flop, tie_nets, gate_pattern, misses):
    """A used spare: inputs off the tie nets but where its cell allows a 0, output alone on its net, and a flop
    clocked under a gate and on a scan chain. The gate of a flop's clock, or None."""
    master = design["components"][name][0]
    pins = macros[master]["pins"]
    function = CELL_FUNCTION.match(master)
    allowed = LOW_ON_PURPOSE.get(function.group(1) if function else "", set())
    chained = []
    for pin, pin_info in sorted(pins.items()):
        net = design["pin_net"].get((name, pin))
        if pin_info["direction"] != "OUTPUT" or net is None:
            continue
        for inst, member_pin in design["nets"][net]:
            other = design["components"].get(inst)
            if (inst, member_pin) != (name, pin) and other and \
                    macros[other[0]]["pins"].get(member_pin, {}).get("direction") == "OUTPUT":
                misses.fail(f"spare {name} output {pin} drives net {net}, which {inst} {member_pin} also drives")
        if flop:
            chained += [inst for inst, member_pin in design["nets"][net] if member_pin == "SI"]
    if flop and not chained:
        misses.fail(f"used spare flop {name} is off the scan chains: its QN drives no SI pin")
    gate = None
    for pin, pin_info in sorted(pins.items()):
        if pin_info["use"] in ("POWER", "GROUND") or pin_info["direction"] == "OUTPUT":
            continue
        net = design["pin_net"].get((name, pin))
        if net is None:
            misses.fail(f"used spare {name} input {pin} is on no net")
        elif flop and pin == "CLK":
            gate, why = gate_above(design, macros, net, gate_pattern)
            if gate is None:
                misses.fail(f"spare flop {name} CLK is not in the tree of a {gate_pattern} gate: {why}")
        elif net not in tie_nets:
            continue
        elif pin in allowed:
            info(f"used spare {name} input {pin} is tied low on {net}, which its cell allows")
        elif flop and pin in ("SI", "SE") and chained:
            misses.fail(f"spare flop {name} is on a scan chain with {pin} still on the tie net {net}, "
                        "so it never shifts")
        elif flop and pin in ("SI", "SE"):
            misses.fail(f"used spare flop {name} has {pin} still on the tie net {net}")
        else:
            misses.fail(f"used spare {name} input {pin} is still on the tie net {net}")
    return gate


def check_islands(args, design, macros, islands, mix, misses, used):
    """Mix, placement status and connections of every island."""
    gate_pattern = CLOCK_GATES[args.level]
    flop_gates = {}
    used_flop_gates = {}
    since = len(misses.items)
    for island, cells in sorted(islands.items()):
        label = f"island spare_{island}"
        present = {(kind, index) for kind, index, component in cells.values()}
        for kind, (cell, count) in mix.items():
            for index in range(count):
                if (kind, index) not in present:
                    misses.fail(f"{label} lacks {kind}_{index} ({cell})")
        for index in range(2):
            if ("tie", index) not in present:
                misses.fail(f"{label} lacks its tie cell tie_{index}")
        tie_nets = {TIE_NET.format(island=island, row=row) for row in range(2)}

        # Tie cells: one per row, each driving one of the island's two nets and nothing but its spares
        tie_rows = set()
        driven = {}
        for name, (kind, index, component) in sorted(cells.items()):
            if kind != "tie":
                continue
            tie_rows.add(component[3])
            if not TIE_MASTER.match(component[0]):
                misses.fail(f"tie cell {name} is {component[0]}, not a TIELO cell")
            pins = macros[component[0]]["pins"]
            for pin in [pin for pin in pins if pins[pin]["direction"] == "OUTPUT"]:
                net = design["pin_net"].get((name, pin))
                if net not in tie_nets:
                    misses.fail(f"tie cell {name} drives {net or 'no net'}, not one of {', '.join(sorted(tie_nets))}")
                    continue
                driven.setdefault(net, []).append(name)
                strangers = [inst for inst, member_pin in design["nets"][net]
                             if inst == "PIN" or not (inst in cells and SPARE_NAME.match(inst))]
                if strangers:
                    misses.fail(f"tie net {net} of {label} reaches {len(strangers)} cells outside the island, "
                                f"such as {strangers[0]}")
        if len(tie_rows) == 1 and sum(1 for kind, index, component in cells.values() if kind == "tie") > 1:
            misses.fail(f"{label}: both tie cells are in one row")
        for net in sorted(tie_nets):
            drivers = len(driven.get(net, []))
            if drivers != 1:
                misses.fail(f"tie net {net} of {label} is driven by {drivers} of its tie cells, not one")

        # Spare cells: mix, status, inputs on the ties, outputs open
        for name, (kind, index, component) in sorted(cells.items()):
            master, status = component[0], component[1]
            if status != "FIXED":
                misses.fail(f"spare {name} is {status}, not FIXED")
            if kind == "tie":
                continue
            if kind not in mix:
                misses.fail(f"spare {name} is of kind {kind}, which the mix lacks")
                continue
            if master != mix[kind][0]:
                misses.fail(f"spare {name} is {master}, the mix has {mix[kind][0]}")
            if index >= mix[kind][1]:
                misses.fail(f"spare {name} is beyond the mix's {mix[kind][1]} of kind {kind}")
            flop = kind == "flop" or FLOP_MASTER.match(master)
            if name in used:
                gate = check_used(design, macros, name, flop, tie_nets, gate_pattern, misses)
                if gate:
                    flop_gates[gate] = flop_gates.get(gate, 0) + 1
                    used_flop_gates[gate] = used_flop_gates.get(gate, 0) + 1
                continue
            for pin, pin_info in sorted(macros[master]["pins"].items()):
                if pin_info["use"] in ("POWER", "GROUND"):
                    continue
                net = design["pin_net"].get((name, pin))
                if pin_info["direction"] == "OUTPUT":
                    loads = [member for member in design["nets"].get(net, ()) if member != (name, pin)]
                    if loads:
                        misses.fail(f"spare {name} output {pin} drives net {net}, which has {len(loads)} other pins, "
                                    f"such as {' '.join(loads[0])}")
                    if flop:
                        chained = [inst for inst, member_pin in loads if member_pin == "SI"]
                        if chained:
                            misses.fail(f"spare flop {name} is on a scan chain: {pin} drives {chained[0]} SI")
                    continue
                if flop and pin == "CLK":
                    if net is None:
                        misses.fail(f"spare flop {name} has no clock")
                        continue
                    gate, why = gate_above(design, macros, net, gate_pattern)
                    if gate is None:
                        misses.fail(f"spare flop {name} CLK is not in the tree of a {gate_pattern} gate: {why}")
                    else:
                        flop_gates[gate] = flop_gates.get(gate, 0) + 1
                    continue
                if net in tie_nets:
                    continue
                if flop and pin in ("SI", "SE"):
                    misses.fail(f"spare flop {name} is on a scan chain: {pin} is on {net or 'no net'}")
                else:
                    misses.fail(f"spare {name} input {pin} is on {net or 'no net'}, off its island's tie nets")
    if len(misses.items) == since and not used:
        misses.note(f"{len(islands)} islands with the whole mix and two tie cells each, every spare FIXED, "
                    "inputs on the tie nets, outputs open, flops off the scan chains")
    elif len(misses.items) == since:
        misses.note(f"{len(islands)} islands with the whole mix and two tie cells each, every spare FIXED, "
                    f"{len(used)} used spares off the tie nets but for inputs that their cells may tie low, used "
                    "flops on the scan chains, the unused spares with inputs on the tie nets, outputs open, flops off "
                    "the scan chains")
    for gate, count in sorted(flop_gates.items()):
        extra = f", {used_flop_gates[gate]} of them used" if gate in used_flop_gates else ""
        info(f"spare flops clocked from the tree of {gate}: {count}{extra}")


def check_record(path, design, islands, misses, floors=()):
    """The placed-stage record of the islands against the DEF, and its spare flops by clock gate."""
    lines = Path(path).read_text().splitlines()
    header = re.match(r"#\s*(\d+) islands", lines[0]) if lines else None
    if not header:
        raise ValueError(f"{path}: no '# N islands' header")
    since = len(misses.items)
    if int(header.group(1)) != len(islands):
        misses.fail(f"the record lists {header.group(1)} islands, the DEF has {len(islands)}")
    units = design["units"]
    listed = 0
    gates = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 6:
            raise ValueError(f"{path}:{number}: can't read '{line[:60]}'")
        island, name, master, x, y, gate = words
        listed += 1
        if gate != "-":
            gates[gate] = gates.get(gate, 0) + 1
        component = design["components"].get(name)
        if component is None:
            misses.fail(f"recorded spare {name} is not in the DEF")
        elif component[0] != master or abs(component[2] / units - float(x)) > 0.0015 \
                or abs(component[3] / units - float(y)) > 0.0015:
            misses.fail(f"recorded spare {name} ({master} at {x}, {y}) is {component[0]} at "
                        f"{component[2] / units:.3f}, {component[3] / units:.3f} in the DEF")
    spares = sum(1 for cells in islands.values() for kind, index, component in cells.values() if kind != "tie")
    if listed != spares:
        misses.fail(f"the record lists {listed} spares, the DEF has {spares} besides the tie cells")
    if len(misses.items) == since:
        misses.note(f"the record {path} matches the DEF ({listed} spares in {len(islands)} islands)")
    for gate, count in sorted(gates.items()):
        info(f"spare flops under {gate}: {count}")
    for floor in floors:
        gate, _, least = floor.rpartition("=")
        if not gate or not least.isdigit():
            raise ValueError(f"can't read the flop floor '{floor}'")
        count = gates.get(gate, 0)
        text = f"{count} spare flops under {gate}, at least {least} planned"
        if count < int(least):
            misses.fail(text)
        else:
            misses.note(text)


def report(args, misses):
    macros, sites = read_lef(args.cell_lefs + args.macro_lefs)
    mix = read_mix(args.mix)
    design = read_def(args.def_file)
    units = design["units"]
    groups = classify(design, macros)
    islands = spares_of(design)
    if not islands:
        raise ValueError(f"{args.def_file}: no spare found")
    unplaced = [name for name, component in design["components"].items() if component[1] == "UNPLACED"]
    if unplaced:
        misses.fail(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    info(f"{args.level}: {args.def_file}")
    used = used_spares(design, macros, islands)
    check_islands(args, design, macros, islands, mix, misses, used)
    if args.record:
        check_record(args.record, design, islands, misses, args.flop_floor)
    print_used(used, sum(1 for cells in islands.values() for kind, index, component in cells.values()
                         if kind != "tie"))

    # The figures take the unused spares alone, so that they compare with those before an ECO. Used spares
    # count as logic cells, in area and in reach, and the tie cells stay with the spares.
    for name in used:
        groups["logic"][name] = groups["spare"].pop(name)
    scope = "unused spares: "

    # Spare area by cell
    by_master = {}
    for cells in islands.values():
        for name, (kind, index, component) in cells.items():
            if name in used:
                continue
            entry = by_master.setdefault(component[0], [kind, 0, 0.0])
            width, height = macros[component[0]]["size"]
            entry[1] += 1
            entry[2] += width * height
    emptied = [island for island, cells in islands.items()
               if all(kind == "tie" or name in used for name, (kind, index, component) in cells.items())]
    info(f"{scope}{len(islands) - len(emptied)} islands"
         + (f", besides {len(emptied)} with every spare used" if emptied else ""))
    info(f"{scope}{'kind':8s} {'cell':24s} {'count':>6s} {'area_um2':>10s}")
    for master, (kind, count, area) in sorted(by_master.items(), key=lambda item: (item[1][0] == "tie", item[1][0])):
        info(f"{scope}{kind:8s} {master:24s} {count:6d} {area:10.3f}")
    spare_area = area_of(groups["spare"], macros)
    tie_count = sum(count for kind, count, area in by_master.values() if kind == "tie")
    tie_area = sum(area for kind, count, area in by_master.values() if kind == "tie")
    spare_count = len(groups["spare"])
    info(f"{scope}spare cells {spare_count - tie_count} ({spare_area - tie_area:.3f} um2), tie cells {tie_count} "
         f"({tie_area:.3f} um2), total {spare_count} cells, {spare_area:.3f} um2")

    # Share and utilization
    logic_area = area_of(groups["logic"], macros)
    tap_area = area_of(groups["tap"], macros)
    sram_area = area_of(groups["sram"], macros)
    standard_area = logic_area + spare_area
    info(f"{scope}spare share {100 * spare_area / standard_area:.2f}% of {standard_area:.1f} um2 of standard cells "
         f"(logic, clock tree, repair and spare cells with their tie cells; taps, fill and decap not counted)")
    if groups["block"]:
        region = cross_area(design, groups["block"], macros)
        where = "the cross between the slices"
    else:
        x1, y1, x2, y2 = core_box(design, sites)
        region = (x2 - x1) * (y2 - y1)
        where = "the row area"
    occupied = logic_area + tap_area + sram_area
    info(f"{scope}utilization {100 * (occupied + spare_area) / region:.2f}% with spares, "
         f"{100 * occupied / region:.2f}% without ({occupied + spare_area:.0f} and {occupied:.0f} of {region:.0f} "
         f"um2 of {where}; standard cells with taps, fill and decap not counted, and {len(groups['sram'])} SRAMs)")

    # Reach of the islands and of each kind of spare, in a straight line from cell centre to island or spare centre
    if not groups["logic"]:
        raise ValueError("no logic cells, so the islands' reach is unknown")
    if len(emptied) == len(islands):
        raise ValueError("every spare is used, so the islands' reach is unknown")
    island_points = []
    kind_points = {}
    for island, cells in islands.items():
        if island in emptied:
            continue
        boxes = [placed_box(component, macros, units) for kind, index, component in cells.values()]
        island_points.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                              (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2, f"spare_{island}"))
        for name, (kind, index, component) in cells.items():
            if kind != "tie" and name not in used:
                kind_points.setdefault(kind, []).append(centre(component, macros, units) + (name,))
    logic_centres = [centre(component, macros, units) + (name,) for name, component in groups["logic"].items()]
    left_out = (f"unused spares, tie cells, taps, fill and decap, so the {len(used)} used spares count as logic"
                if used else "spares, taps, fill and decap")
    info(f"{scope}reach over {len(logic_centres)} logic cells (every placed standard cell but {left_out}), "
         "in a straight line from cell centre")
    reaches = [("island", island_points)] + [(kind, kind_points.get(kind, [])) for kind in mix]
    for kind, points in reaches:
        if not points:
            misses.fail(f"no {'unused ' if used else ''}spare of kind {kind} in the level")
            continue
        search = Nearest(points)
        worst = None
        for x, y, name in logic_centres:
            distance, point = search.find(x, y)
            if worst is None or distance > worst[0]:
                worst = (distance, name, point[2], x, y)
        distance, name, nearest, x, y = worst
        text = (f"{scope}farthest from its nearest {'island centre' if kind == 'island' else kind + ' spare'}: "
                f"{distance:.2f} um, {name} at ({x:.2f}, {y:.2f}) to {nearest}")
        if kind != "island":
            info(text)
        elif distance > args.bound_um:
            misses.fail(f"{text}, beyond the {args.bound_um:g} um bound")
        else:
            misses.note(f"{text}, bound {args.bound_um:g} um")
    along = max(min(abs(cell[0] - point[0]) + abs(cell[1] - point[1]) for point in island_points)
                for cell in logic_centres)
    info(f"{scope}farthest from its nearest island centre along x plus y: {along:.2f} um (not held to the bound)")


def compare(args, misses):
    placed = read_def(args.placed)
    final = read_def(args.final)
    before = {name: cell for cells in spares_of(placed).values() for name, cell in cells.items()}
    after = {name: cell for cells in spares_of(final).values() for name, cell in cells.items()}
    if not before:
        raise ValueError(f"{args.placed}: no spare found")
    spare_pins = {}
    for design, spares, side in ((placed, before, "placed"), (final, after, "final")):
        spare_pins[side] = {name: {} for name in spares}
        for (inst, pin), net in design["pin_net"].items():
            if inst in spares:
                spare_pins[side][inst][pin] = net
    info(f"{args.level}: {len(before)} spares in {args.placed}, {len(after)} in {args.final}")

    # The placed islands leave every output open, so a pin that was on no net and now shares one is a used
    # spare's output. This needs no LEF, and the report on the placed layout holds the outputs open.
    used = {}
    for name, pins in spare_pins["final"].items():
        if name in before and before[name][0] != "tie" and any(
                pin not in spare_pins["placed"][name] and len(final["nets"][net]) > 1 for pin, net in pins.items()):
            used[name] = before[name][0]
    kinds = {}
    for kind in used.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    info(f"used spares in the final DEF: {len(used)}"
         + (" (" + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + ")" if used else ""))
    since = len(misses.items)
    for name in sorted(set(after) - set(before)):
        misses.fail(f"spare {name} is in the final DEF only")
    tie_nets = set()
    for name, (kind, index, component) in sorted(before.items()):
        if name not in after:
            misses.fail(f"spare {name} is gone from the final DEF")
            continue
        master, status, x, y, orient = component
        final_master, final_status, final_x, final_y, final_orient = after[name][2]
        if final_master != master:
            misses.fail(f"spare {name} was resized from {master} to {final_master}")
        if (final_x, final_y) != (x, y) or final_orient != orient:
            misses.fail(f"spare {name} moved from ({x}, {y}) {orient} to ({final_x}, {final_y}) {final_orient}")
        if final_status != status:
            misses.fail(f"spare {name} is {final_status} in the final DEF, {status} in the placed one")
        old_pins = spare_pins["placed"][name]
        new_pins = spare_pins["final"][name]
        tie_nets.update(net for net in old_pins.values() if net.startswith("spare_"))
        if name in used:
            continue
        for pin in sorted(set(old_pins) | set(new_pins)):
            old, new = old_pins.get(pin), new_pins.get(pin)
            if kind == "flop" and pin == "CLK" and old and new:
                continue
            if old != new:
                misses.fail(f"spare {name} pin {pin} was on {old or 'no net'}, is on {new or 'no net'}")

    # A tie net may only lose pins of used spares
    for net in sorted(tie_nets):
        old = sorted(placed["nets"].get(net, []))
        new = sorted(final["nets"].get(net, []))
        extra = sorted(set(new) - set(old))
        lost = sorted(member for member in set(old) - set(new) if member[0] not in used)
        if extra or lost:
            misses.fail(f"tie net {net} has {len(old)} pins placed and {len(new)} final"
                        + (f", such as {' '.join(extra[0])} added" if extra else
                           f", such as {' '.join(lost[0])} gone, which is no used spare's pin"))
    if len(misses.items) == since and not used:
        misses.note(f"{len(before)} spares and {len(tie_nets)} tie nets unchanged from placement to the final DEF "
                    "(flop clocks aside)")
    elif len(misses.items) == since:
        misses.note(f"{len(before)} spares unchanged in master and place from placement to the final DEF, the "
                    f"other {len(before) - len(used)} (tie cells among them) unchanged in connection (flop clocks "
                    f"aside), and {len(tie_nets)} tie nets changed only where they left the {len(used)} used spares")


def run_cases(folder):
    """Each bad input must fail with the message that its case names; the good ones must pass."""
    cases = sorted(Path(folder).glob("*/case.txt"))
    if not cases:
        print(f"miss no cases under {folder}")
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
        if expected == "SPARES PASS":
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
    modes = parser.add_subparsers(dest="mode", required=True)
    level = modes.add_parser("report")
    level.add_argument("level", choices=sorted(CLOCK_GATES))
    level.add_argument("--def", dest="def_file", required=True)
    level.add_argument("--cell-lefs", nargs="+", required=True)
    level.add_argument("--macro-lefs", nargs="*", default=[])
    level.add_argument("--mix", required=True)
    level.add_argument("--bound-um", type=float, default=20.0)
    level.add_argument("--record")
    level.add_argument("--flop-floor", action="append", default=[], metavar="GATE=COUNT",
                       help="least number of spare flops under a clock gate, from the record")
    both = modes.add_parser("compare")
    both.add_argument("level", choices=sorted(CLOCK_GATES))
    both.add_argument("--placed", required=True)
    both.add_argument("--final", required=True)
    cases = modes.add_parser("cases")
    cases.add_argument("folder")
    return parser.parse_args(words)


def run(args, misses):
    if args.mode == "report":
        report(args, misses)
    else:
        compare(args, misses)


def main():
    args = parse(sys.argv[1:])
    if args.mode == "cases":
        return run_cases(args.folder)
    misses = Misses()
    try:
        run(args, misses)
    except (OSError, KeyError, ValueError, IndexError) as error:
        misses.fail(f"could not run: {error}")
    print(f"{'SPARES FAIL' if misses.items else 'SPARES PASS'}: {len(misses.items)} misses")
    return 1 if misses.items else 0


if __name__ == "__main__":
    sys.exit(main())
