#!/usr/bin/env python3
"""Target netlist of a functional ECO: the routed netlist, with the fan-in cones of the patched synthesis at the
inputs of its registers, clock gates and SRAMs. The router's netlist update then keeps every cell that still
serves and adds only the gates that the patched logic needs."""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fake", "rou_slice")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
# Clock, scan and test pins keep their routed nets
KEPT_PINS = {"CLK", "SE", "SI", "clk", "core_clk", "scan_in", "scan_en", "test_mode"}


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) or name.startswith("\\") or name.startswith("1'b"):
        return name + " " if name.startswith("\\") else name
    return "\\" + name + " "


def statements(path):
    text = open(path).read()
    module = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"eco_netlist: no module in {path}")
    return text, module


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
TOKEN = re.compile(r"\\\S+|[^\s,{}]+")


def connections_of(pins):
    """Pin to net, with each bit of a concatenation as PIN[i], the first element the most significant"""
    table = {}
    for pin, expression in PIN.findall(pins + " "):
        expression = expression.strip()
        if expression.startswith("{"):
            nets = TOKEN.findall(expression[1:-1])
            for index, net in enumerate(nets):
                table[f"{pin}[{len(nets) - 1 - index}]"] = net
        else:
            table[pin] = expression
    return table


def parse(path):
    """Instances as name -> (cell, {pin: net}, start, end) with the text span of each statement."""
    text, module = statements(path)
    instances = {}
    ports = set()
    position = module.start()
    for match in re.finditer(r"[^;]*;", text[module.start():module.end()]):
        start = module.start() + match.start()
        end = module.start() + match.end()
        body = match.group(0)
        stripped = re.sub(r"//[^\n]*", "", body).strip()
        if stripped.startswith(("input", "output")):
            for name in re.findall(r"([A-Za-z_]\w*)\s*;?$", stripped.replace(",", " ").split("]")[-1]):
                ports.add(name)
            continue
        if stripped.startswith(("wire", "module", "assign", "inout", "endmodule")):
            continue
        found = INSTANCE.match(stripped)
        if not found:
            continue
        cell, name, pins = found.groups()
        name = name.lstrip("\\").strip()
        connections = connections_of(pins)
        instances[name] = (cell, connections, start, end)
        position = end
    return text, module, instances


def is_sequential(cell):
    return cell.startswith(SEQUENTIAL)


def lef_outputs(paths):
    """Output pins of each macro, from its LEF"""
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1].startswith("OUTPUT") and macro and pin:
                outputs[macro].add(pin)
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--macro-lefs", nargs="*", default=[], help="LEFs of the macros, for their output pins")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_R", help="scan flop for new registers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True, help="clock candidates of the new registers, for the ECO stage")
    arguments = parser.parse_args()

    macro_out = lef_outputs(arguments.macro_lefs)

    routed_text, routed_module, routed = parse(arguments.routed)
    _, _, patched = parse(arguments.patched)

    def outputs(cell):
        return OUTPUT_PINS | macro_out.get(cell, set())

    patched_driver = {}
    for name, (cell, pins, _, _) in patched.items():
        for pin, net in pins.items():
            if pin in outputs(cell):
                patched_driver[net] = (name, pin)

    new_registers = [name for name, (cell, _, _, _) in patched.items()
                     if is_sequential(cell) and name not in routed]
    for name in new_registers:
        if not patched[name][0].startswith("DFF"):
            sys.exit(f"eco_netlist: new sequential cell {name} ({patched[name][0]}) is not a flop")
    gone = [name for name, (cell, _, _, _) in routed.items()
            if is_sequential(cell) and name not in patched and not name.startswith("scan_lockup")
            and (cell.startswith(("DFF", "SDF", "fake", "rou_slice")))]
    if gone:
        sys.exit(f"eco_netlist: registers of the routed netlist missing from the patched one: {gone[:5]}")

    # Cone transplant: a patched net maps to the routed net of the same register, macro or port, or to a copy
    new_wires = set()
    new_cells = []
    copied = {}

    # A port reaches the routed logic through its port buffer, when it has one
    routed_loads = defaultdict(list)
    for name, (cell, pins, _, _) in routed.items():
        for pin, net in pins.items():
            if pin not in outputs(cell):
                routed_loads[net].append((name, cell))
    port_buffer = {}
    for net, loads in routed_loads.items():
        if len(loads) == 1 and loads[0][1].startswith("BUF"):
            port_buffer[net] = routed[loads[0][0]][1]["Y"]

    def target(net):
        if net in ("1'b0", "1'b1"):
            return net
        source = patched_driver.get(net)
        if source is None:
            return port_buffer.get(net, net)
        instance, pin = source
        cell = patched[instance][0]
        if is_sequential(cell):
            if instance in routed:
                routed_net = routed[instance][1].get(pin)
                if routed_net is None:
                    sys.exit(f"eco_netlist: {instance}/{pin} is unconnected in the routed netlist")
                return routed_net
            return "eco_q_" + sanitize(instance)
        copy(instance)
        return "eco_" + sanitize(net)

    def copy(instance):
        if instance in copied:
            return
        copied[instance] = True
        cell, pins, _, _ = patched[instance]
        connections = {}
        for pin, net in pins.items():
            if pin in outputs(cell):
                wire = "eco_" + sanitize(net)
                new_wires.add(wire)
                connections[pin] = wire
        for pin, net in pins.items():
            if pin not in outputs(cell):
                connections[pin] = target(net)
        new_cells.append((cell, "eco_" + sanitize(instance), connections))

    rewired = {}
    for name, (cell, pins, _, _) in patched.items():
        if not is_sequential(cell) or name not in routed:
            continue
        routed_pins = routed[name][1]
        for pin, net in pins.items():
            if pin in outputs(cell) or pin in KEPT_PINS:
                continue
            if pin not in routed_pins:
                sys.exit(f"eco_netlist: {name}/{pin} missing from the routed netlist")

            # A pin fed straight from a port, register or macro keeps its routed net, buffers and all
            mapped = target(net)
            if not mapped.startswith("eco_"):
                continue
            rewired[(name, pin)] = mapped

    # New registers take the clock group, scan enable and chain place of a routed register on the same clock
    clock_groups = defaultdict(list)
    for name, (cell, pins, _, _) in patched.items():
        if cell.startswith("DFF") and name in routed and routed[name][0].startswith("SDF"):
            clock_groups[pins.get("CLK")].append(name)
    tcl = []
    chain_inserts = defaultdict(list)
    for name in sorted(new_registers):
        cell, pins, _, _ = patched[name]
        siblings = clock_groups.get(pins.get("CLK"), [])
        if not siblings:
            sys.exit(f"eco_netlist: no routed register shares the clock of {name}")
        siblings = sorted(siblings, key=lambda other: (-likeness(other, name), other))
        anchor = siblings[0]
        anchor_pins = routed[anchor][1]
        chain_inserts[anchor].append(name)
        tcl.append(f"dict set ::eco_clock_sibling {{{name}}} {{{anchor}}}")
        new_cells.append((arguments.flop, name, {
            "CLK": anchor_pins["CLK"], "D": target(pins["D"]), "SE": anchor_pins["SE"], "SI": None,
            "QN": "eco_q_" + sanitize(name)}))
        new_wires.add("eco_q_" + sanitize(name))

    # Each anchor's chain input passes through its new registers first
    new_by_name = {cell[1]: cell for cell in new_cells}
    for anchor, names in chain_inserts.items():
        previous = routed[anchor][1]["SI"]
        for name in names:
            new_by_name[name][2]["SI"] = previous
            previous = "eco_q_" + sanitize(name)
        rewired[(anchor, "SI")] = previous
        tcl.append(f"dict set ::eco_chain_anchor {{{anchor}}} {{{' '.join(names)}}}")

    # Routed text with the rewired pins, then the copies
    edits = defaultdict(dict)
    for (name, pin), net in rewired.items():
        edits[name][pin] = net
    pieces = []
    cursor = 0
    changed_pins = 0
    for name, (cell, pins, start, end) in sorted(routed.items(), key=lambda item: item[1][2]):
        if name not in edits:
            continue
        body = routed_text[start:end]
        buses = defaultdict(dict)
        for pin, net in edits[name].items():
            if pins.get(pin) == net:
                continue
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bit and not re.search(r"\.%s\s*\(" % re.escape(pin), body):
                buses[bit.group(1)][int(bit.group(2))] = net
                continue
            body, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^(){}\s]*)\s*\)" % re.escape(pin),
                                  lambda _: f".{pin}({escape(net)})", body, count=1)
            if count != 1:
                sys.exit(f"eco_netlist: could not rewire {name}/{pin}")
            changed_pins += 1
        for bus, bits in buses.items():
            width = max(int(key.split("[")[1][:-1]) for key in pins if key.startswith(bus + "[")) + 1
            nets = [bits.get(index, pins[f"{bus}[{index}]"]) for index in range(width - 1, -1, -1)]
            replacement = f".{bus}({{" + ", ".join(escape(net) for net in nets) + "})"
            body, count = re.subn(r"\.%s\s*\(\s*\{[^{}]*\}\s*\)" % bus, lambda _: replacement, body, count=1)
            if count != 1:
                sys.exit(f"eco_netlist: could not rewire {name}/{bus}")
            changed_pins += len(bits)
        pieces.append(routed_text[cursor:start])
        pieces.append(body)
        cursor = end
    end_module = routed_text.rfind("endmodule", 0, routed_module.end())
    pieces.append(routed_text[cursor:end_module])
    pieces.append("  // ECO: patched cones\n")
    for wire in sorted(new_wires):
        pieces.append(f"  wire {escape(wire)};\n")
    for cell, name, connections in new_cells:
        pins = ", ".join(f".{pin}({escape(net)})" for pin, net in connections.items() if net is not None)
        pieces.append(f"  {cell} {escape(name)} ({pins});\n")
    pieces.append(routed_text[end_module:])
    open(arguments.out, "w").write("".join(pieces))
    open(arguments.tcl, "w").write("\n".join(tcl) + "\n")
    print(f"eco_netlist: {len(rewired)} inputs of registers, clock gates and macros take the patched cones, "
          f"{changed_pins} of them rewired by name; {len(new_cells) - len(new_registers)} gates copied, "
          f"{len(new_registers)} new registers")


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def likeness(first, second):
    """Characters that two names share at their start and at their end, so that error_count[6][31] finds
    error_count[5][31]"""
    start = 0
    for a, b in zip(first, second):
        if a != b:
            break
        start += 1
    end = 0
    for a, b in zip(reversed(first), reversed(second)):
        if a != b:
            break
        end += 1
    return min(start + end, len(first), len(second))


if __name__ == "__main__":
    main()
