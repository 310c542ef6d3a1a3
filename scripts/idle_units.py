#!/usr/bin/env python3
"""Split the block's standard-cell power by unit and kind, and list the clock branches that run in a window.

Reads the per-instance reports of idle_units.tcl and walks the clock network of the two final netlists, so that
every clock buffer and gate is charged to the register group below it, and every register knows the gate above it.
"""

import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "GCLK", "Q", "QN"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
SRAM = re.compile(r"^fake")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB|AO22)")

# Register groups of the top, by the start of the instance name
TOP_UNITS = [
    (r"u_crossbar\.g_port\[\d+\]\.u_port\.u_voq\.", "completion port stores (VOQ)"),
    (r"u_crossbar\.g_port\[\d+\]\.u_port\.", "completion port registers"),
    (r"u_crossbar\.g_slice\[\d+\]\.u_feed\.", "slice feeds (arbiters, cin registers)"),
    (r"release_path\[\d+\]\.u_queue\.", "release queues"),
    (r"allocation\[\d+\]\.u_alloc\.", "tag allocation (free maps)"),
    (r"u_release_merge\.", "release merge"),
    (r"u_desc_banks\.", "descriptor write buffers"),
    (r"u_dispatch\.", "dispatch"),
    (r"u_control\.u_regs\.", "registers and counters"),
    (r"u_control\.u_timeout_tick\.", "timeout tick"),
    (r"u_control\.u_cfg_(port|target)\.", "register port handshake"),
    (r"u_control\.u_reset_ctrl\.", "reset synchronizers"),
    (r"u_control\.u_cfg_clock_mux", "test clock mux"),
    (r"slice_reset_n", "slice reset pipeline"),
    (r"scan_lockup", "scan lockup latches"),
    (r"htree_", "H-tree"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def parse_netlist(path):
    """Modules of a structural netlist: {module: {instance: (cell, {pin: net})}} and each module's ports."""
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        instances = {}
        for inst in re.finditer(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);", body, re.S | re.M):
            cell, instance, pins = inst.group(1), inst.group(2), inst.group(3)
            if cell in ("input", "output", "wire", "inout", "assign"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{}]+|\{[^}]*\})?\s*\)", pins):
                connections[pin.group(1)] = (pin.group(2) or "").strip()
            instances[instance.lstrip("\\")] = (cell, connections)
        modules[name] = instances
    return modules


def clock_walk(instances, root_net):
    """Forward walk of the clock from root_net: for each clock node, its kind and the nearest gate above it."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net.lstrip("\\")].append((name, pin))
    nodes = {}
    stack = [(root_net, "root", 0)]
    while stack:
        net, gate, depth = stack.pop()
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            pins = instances[name][1]
            if cell.startswith("ICG") and pin == "CLK":
                nodes[name] = ("clock gate", gate, depth)
                stack.append((pins["GCLK"].lstrip("\\"), name, depth + 1))
            elif PASS_THROUGH.match(cell) and "Y" in pins:
                kind = "H-tree" if name.startswith("htree_") else "clock buffer"
                nodes[name] = (kind, gate, depth)
                stack.append((pins["Y"].lstrip("\\"), gate, depth + 1))
            elif SEQUENTIAL.match(cell) and pin == "CLK":
                nodes[name] = ("register", gate, depth)
            elif SRAM.match(cell):
                nodes[name] = ("sram", gate, depth)
            elif cell == "rou_slice":
                nodes[name] = ("slice", gate, depth)
    return nodes


def top_unit(name):
    for pattern, unit in TOP_UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_power(folder):
    try:
        rows = json.load(open(f"{folder}/instances.json"))
    except (OSError, ValueError) as error:
        fail(f"{folder}/instances.json can't be read ({error})")
    power = {}
    for row in rows:
        power[row["name"]] = float(row["total"]) * 1e3
    if not power:
        fail(f"{folder}/instances.json holds no instance")
    return power


def read_gate_pins(folder):
    pins = collections.defaultdict(dict)
    with open(f"{folder}/gate_pins.tsv") as table:
        next(table)
        for line in table:
            instance, pin, density, duty = line.rstrip("\n").split("\t")
            pins[instance][pin] = (float(density), float(duty))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="LABEL=FOLDER of idle_units.tcl")
    parser.add_argument("--idle", required=True, help="LABEL of the idle window whose clock branches are listed")
    parser.add_argument("--output", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    top = parse_netlist(args.top_netlist).get("rou_top")
    slice_module = parse_netlist(args.slice_netlist).get("rou_slice")
    if not top or not slice_module:
        fail("a netlist has no rou_top or rou_slice module")
    top_nodes = clock_walk(top, "core_clk")
    slice_nodes = clock_walk(slice_module, "core_clk")
    if sum(1 for kind, _, _ in top_nodes.values() if kind == "slice") != 4:
        fail("the top's clock walk does not reach four slices")

    # Register group of each top gate and gated tree buffer: the group of most registers below it
    children = collections.defaultdict(list)
    for name, (kind, gate, _) in top_nodes.items():
        children[gate].append(name)
    gate_unit = {}
    gate_registers = {}
    for gate, below in children.items():
        units = collections.Counter(top_unit(n) or "other" for n in below if top_nodes[n][0] in ("register", "sram"))
        gate_unit[gate] = units.most_common(1)[0][0] if units else "none"
        gate_registers[gate] = sum(units.values())

    def classify(name, cell_kind_guess):
        """(unit, kind) of a flat instance name."""
        if name.startswith("u_slice"):
            local = name.split("/", 1)[1]
            node = slice_nodes.get(local)
            if node:
                kind, gate, _ = node
                place = "ungated" if gate == "root" else "gated"
                if kind == "clock gate":
                    place = "root gate" if gate == "root" else "gated"
                return "slices (4)", f"{kind}, {place}"
            return "slices (4)", cell_kind_guess
        node = top_nodes.get(name)
        if node:
            kind, gate, _ = node
            if kind == "H-tree":
                return "H-tree", "clock buffer"
            if kind in ("register", "sram"):
                unit = top_unit(name) or "other"
                return unit, f"{kind}, {'ungated' if gate == 'root' else 'gated'}"
            if kind == "clock gate":
                return gate_unit.get(name, "none"), "clock gate"
            if gate == "root":
                return "spine tree above the gates", "clock buffer"
            return gate_unit.get(gate, "none"), "clock buffer, gated"
        unit = top_unit(name)
        return unit or "unnamed logic", cell_kind_guess

    labels = []
    tables = {}
    for item in args.reports:
        label, folder = item.split("=", 1)
        labels.append(label)
        power = read_power(folder)
        table = collections.defaultdict(float)
        for name, milliwatts in power.items():
            name = name.replace("\\[", "[").replace("\\]", "]")
            base = re.sub(r"^u_slice\d/", "", name)
            instances = slice_module if name.startswith("u_slice") else top
            cell = instances.get(base, ("?", {}))[0]
            guess = "sram" if SRAM.match(cell) else ("register" if SEQUENTIAL.match(cell) else "logic")
            unit, kind = classify(name, guess)
            table[(unit, kind)] += milliwatts
        tables[label] = table

    keys = sorted(set().union(*[t.keys() for t in tables.values()]), key=lambda k: (k[0], k[1]))
    out = []
    out.append("Standard-cell power of rou_top with its four slices by unit and kind, in mW (SRAMs apart)")
    out.append(f"{'unit':40s} {'kind':28s} " + " ".join(f"{label:>10s}" for label in labels))
    unit_totals = collections.defaultdict(lambda: collections.defaultdict(float))
    for unit, kind in keys:
        if kind.startswith("sram"):
            continue
        values = [tables[label].get((unit, kind), 0.0) for label in labels]
        for label, value in zip(labels, values):
            unit_totals[unit][label] += value
        out.append(f"{unit:40s} {kind:28s} " + " ".join(f"{v:10.3f}" for v in values))
    out.append("")
    out.append(f"{'unit, all kinds':69s} " + " ".join(f"{label:>10s}" for label in labels))
    for unit in sorted(unit_totals, key=lambda u: -unit_totals[u][args.idle]):
        out.append(f"{unit:69s} " + " ".join(f"{unit_totals[unit][label]:10.3f}" for label in labels))
    totals = [sum(unit_totals[u][label] for u in unit_totals) for label in labels]
    out.append(f"{'standard cells':69s} " + " ".join(f"{v:10.3f}" for v in totals))

    # Clock branches of the idle window
    idle_folder = dict(item.split("=", 1) for item in args.reports)[args.idle]
    gate_pins = read_gate_pins(idle_folder)
    out.append("")
    out.append(f"Clock gates of the top in the {args.idle} window, by group: open share of the window (ENA duty)")
    by_unit = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for name, (kind, gate, _) in top_nodes.items():
        if kind != "clock gate":
            continue
        density, duty = gate_pins.get(name, {}).get("ENA", (None, None))
        if density is None:
            fail(f"no enable activity for {name}")
        entry = by_unit[gate_unit.get(name, "none")]
        entry[0] += 1
        entry[1] += gate_registers.get(name, 0)
        if duty > 0.5:
            entry[2] += 1
        entry[3] += duty
    out.append(f"{'group':40s} {'gates':>6s} {'registers':>10s} {'open >50%':>10s} {'mean duty':>10s}")
    for unit in sorted(by_unit):
        gates, registers, held, duty = by_unit[unit]
        out.append(f"{unit:40s} {gates:6d} {registers:10d} {held:10d} {duty / gates:10.3f}")

    out.append("")
    out.append("Registers of the top on the ungated clock (no gate between them and the root), by group")
    ungated = collections.Counter(top_unit(n) or "other" for n, (k, g, _) in top_nodes.items() if k == "register" and g == "root")
    for unit, count in ungated.most_common():
        out.append(f"{unit:40s} {count:6d}")
    srams = collections.Counter("gated" if g != "root" else "ungated" for n, (k, g, _) in top_nodes.items() if k == "sram")
    out.append(f"{'descriptor SRAM clock pins':40s} {dict(srams)}")

    out.append("")
    out.append("Buffers of the top's tree above its gates: how many, and which groups they reach")
    reach = {}

    def groups_below(name):
        if name in reach:
            return reach[name]
        kind, gate, _ = top_nodes[name]
        found = set()
        if kind in ("register", "sram"):
            found.add(top_unit(name) or "other")
        elif kind == "clock gate":
            found.add(gate_unit.get(name, "none"))
        elif kind == "slice":
            found.add("slices")
        else:
            net = top[name][1]["Y"].lstrip("\\")
            for child in net_loads.get(net, []):
                if child in top_nodes:
                    found |= groups_below(child)
        reach[name] = frozenset(found)
        return reach[name]

    net_loads = collections.defaultdict(list)
    for name, (cell, pins) in top.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                net_loads[net.lstrip("\\")].append(name)
    sys.setrecursionlimit(100000)
    branches = collections.Counter()
    for name, (kind, gate, _) in top_nodes.items():
        if kind == "clock buffer" and gate == "root":
            found = groups_below(name)
            branches["one group: " + next(iter(found)) if len(found) == 1 else f"{len(found)} groups"] += 1
    for branch, count in branches.most_common():
        out.append(f"{branch:60s} {count:6d}")

    out.append("")
    out.append("Slice clock, one slice")
    slice_kinds = collections.Counter((k, "root" if g == "root" else "gated") for k, g, _ in slice_nodes.values())
    for (kind, place), count in sorted(slice_kinds.items()):
        out.append(f"{kind + ', ' + place:40s} {count:6d}")

    text = "\n".join(out)
    open(args.output, "w").write(text + "\n")
    print(text)
    if args.json:
        json.dump({label: {f"{u}|{k}": v for (u, k), v in tables[label].items()} for label in labels},
                  open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
