#!/usr/bin/env python3
# Copy of the flat top netlist with one fault in the core reset path, for the netlist reset check's bad case

import argparse
import re
import sys

CORE_RELEASED = r"u_control.u_reset_ctrl.u_core.released$"
CORE_SYNCHRONIZER = "u_control.u_reset_ctrl.u_core.u_second"
REL_VALID = r"u_release_merge.rel_valid$"

# Output pins of the kit's cells; every other pin is an input
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "DLL", "ICG")

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["rel_valid_without_reset", "core_sync_unknown"])
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as netlist:
    text = netlist.read()

# Instances, each with its cell, its pins and where its text lies
instance_pattern = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = {}
drivers = {}
loads = {}
for match in instance_pattern.finditer(text):
    cell, name = match.group(1), match.group(2).lstrip("\\")
    if cell in ("module", "input", "output", "wire"):
        continue
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
    instances[name] = (cell, pins, match.span(3))
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = name
        else:
            loads.setdefault(net, []).append((name, pin))


def one_instance(prefix):
    """The one register named PREFIX, or with a synthesis suffix after it ($_ ...); cells that repair split off
    and named after it (PREFIX_NNNN, such as a tie cell) are not it."""
    stem = prefix if prefix.endswith("$") else prefix + "$"
    found = [name for name in instances if name == prefix or name.startswith(stem)]
    if len(found) != 1:
        sys.exit(f"break_netlist_reset: {len(found)} cells of {args.netlist} are named {prefix}, not one")
    return found[0]


# Pin edits as (instance, pin, new connection), applied from the end of the file so that spans stay valid
def apply(edits, extra=""):
    result = text
    for name in sorted({edit[0] for edit in edits}, key=lambda name: -instances[name][2][0]):
        start, end = instances[name][2]
        pins_text = result[start:end]
        for _, pin, connection in (edit for edit in edits if edit[0] == name):
            pins_text, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({connection})", pins_text)
            if count != 1:
                sys.exit(f"break_netlist_reset: pin {pin} of {name} found {count} times")
        result = result[:start] + pins_text + result[end:]
    if extra:
        last = result.rstrip().rfind("endmodule")
        result = result[:last] + extra + result[last:]
    return result


# The register behind rel_valid without its reset term, as in the RTL case. The released register's QN is the
# core reset, active high. Its buffer and inverter tree gives each net a polarity, and a gate input on that tree
# is tied to the level it has once the reset is over.
if args.case == "rel_valid_without_reset":
    released = one_instance(CORE_RELEASED)
    in_reset_level = {instances[released][1]["QN"]: 1}
    pending = [instances[released][1]["QN"]]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins, _ = instances[name]
            if cell.startswith(("BUF", "HB", "INV")) and "Y" in pins and pins["Y"] not in in_reset_level:
                in_reset_level[pins["Y"]] = in_reset_level[net] ^ cell.startswith("INV")
                pending.append(pins["Y"])

    # The data cone of the register, back to other registers, macros and ports
    register = one_instance(REL_VALID)
    edits = []
    visited = set()
    pending = [instances[register][1]["D"]]
    while pending:
        net = pending.pop()
        if net in visited or net not in drivers:
            continue
        visited.add(net)
        cell, pins, _ = instances[drivers[net]]
        if cell.startswith(SEQUENTIAL):
            continue
        for pin, source in pins.items():
            if pin in OUTPUT_PINS:
                continue
            if source in in_reset_level:
                edits.append((drivers[net], pin, "1'b0" if in_reset_level[source] else "1'b1"))
            else:
                pending.append(source)
    if not edits:
        sys.exit(f"break_netlist_reset: no core reset input in front of {register}")
    result = apply(edits)

# The core reset synchronizer's output driven unknown
else:
    synchronizer = one_instance(CORE_SYNCHRONIZER)
    net = instances[synchronizer][1]["QN"]
    edits = [(synchronizer, "QN", "")]
    result = apply(edits, f" assign {net} = 1'bx;\n")

with open(args.output, "w") as output:
    output.write(result)
for name, pin, connection in edits:
    print(f"{args.case}: {name} pin {pin} -> {connection or 'open'}")
