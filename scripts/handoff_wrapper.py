#!/usr/bin/env python3
"""Chip-side wrapper of a routed level: one instance of the level as a library cell, every port passed through."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("output", help="wrapper netlist to write")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+(\w+)\s*\(([^)]*)\);", text, re.M)
    if not header:
        sys.exit(f"handoff_wrapper: no module header in {args.netlist}")
    design = header.group(1)
    port_names = [name.strip() for name in header.group(2).split(",")]

    # Port declarations follow the header, before the first wire
    body = text[header.end():]
    declarations = {}
    for line in body.splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
        if not match:
            break
        declarations[match.group(3)] = (match.group(1), match.group(2) or "")
    missing = [name for name in port_names if name not in declarations]
    if missing:
        sys.exit(f"handoff_wrapper: no declaration of {', '.join(missing)} in {args.netlist}")

    lines = [f"// Written by scripts/handoff_wrapper.py from {args.netlist}",
             f"module {design}_chip ({', '.join(port_names)});"]
    for name in port_names:
        direction, width = declarations[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in port_names)
    lines.append(f"  {design} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"handoff_wrapper: {design}_chip with {len(port_names)} ports in {args.output}")


if __name__ == "__main__":
    main()
