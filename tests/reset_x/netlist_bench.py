#!/usr/bin/env python3
# Copy of the reset testbench for the flat top netlist, its references into the RTL hierarchy moved onto cells

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--bench", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Instance names of the top netlist, without the escape
instance_line = re.compile(r"\s*\w+\s+(\\\S+|\w+)\s+\(")
instances = set()
with open(args.netlist) as netlist:
    for line in netlist:
        match = instance_line.match(line)
        if match:
            instances.add(match.group(1).lstrip("\\"))


# An RTL path names either something inside an instance the netlist kept (an SRAM model's memory) or a register,
# which synthesis named after the RTL register with a suffix of its own ("$_SDFF_PP0_"). A register is only
# tested for being unknown, so its QN pin serves.
def netlist_path(rtl_path):
    parts = rtl_path.split(".")
    for count in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:count])
        if prefix in instances:
            return "dut.\\" + prefix + " ." + ".".join(parts[count:])
    registers = sorted(name for name in instances if name.startswith(rtl_path + "$"))
    if len(registers) != 1:
        sys.exit(f"netlist_bench: dut.{rtl_path} matches {len(registers)} cells of {args.netlist}, not one")
    return "dut.\\" + registers[0] + " .QN"


with open(args.bench) as bench:
    text = bench.read()

moved = []


def move(match):
    path = netlist_path(match.group(1))
    moved.append((match.group(0), path))
    return path


text = re.sub(r"\bdut\.([\w\[\].]+)", move, text)
if not moved:
    sys.exit(f"netlist_bench: {args.bench} has no reference into dut")

with open(args.output, "w") as output:
    output.write(text)
for rtl_path, path in moved:
    print(f"{rtl_path} -> {path}")
