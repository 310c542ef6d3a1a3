#!/usr/bin/env python3
"""Cells of the synthesized rou_top by unit: registers and clock gates by their names, logic by the registers
that it feeds (each cell goes with the unit that most of its loads belong to)."""

import argparse
import collections
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from idle_units import parse_netlist, top_unit, SEQUENTIAL, OUTPUT_PINS  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    instances = parse_netlist(args.netlist).get("rou_top")
    if not instances:
        print("FAIL no rou_top module")
        return 1

    loads = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = net.lstrip("\\")
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append(name)

    unit = {}
    for name, (cell, pins) in instances.items():
        if SEQUENTIAL.match(cell) or cell.startswith("ICG") or "u_branch_gate" in name:
            found = top_unit(name.replace("u_branch_gate.u_icg", "")) or top_unit(name)
            if found:
                unit[name] = found
    # Clock gates named by synthesis go with the registers they clock
    for name, (cell, pins) in instances.items():
        if cell.startswith("ICG") and name not in unit:
            below = collections.Counter(unit.get(load) for load in loads.get(pins.get("GCLK", "").lstrip("\\"), []))
            below.pop(None, None)
            if below:
                unit[name] = below.most_common(1)[0][0]
    for _ in range(60):
        changed = 0
        for name, (cell, pins) in instances.items():
            if name in unit or cell in ("rou_slice",) or cell.startswith("fake"):
                continue
            outputs = [net.lstrip("\\") for pin, net in pins.items() if pin in OUTPUT_PINS]
            votes = collections.Counter(unit.get(load) for net in outputs for load in loads.get(net, []))
            votes.pop(None, None)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break

    table = collections.defaultdict(collections.Counter)
    for name, (cell, pins) in instances.items():
        if cell == "rou_slice" or cell.startswith("fake"):
            continue
        kind = "registers" if SEQUENTIAL.match(cell) else ("clock gates" if cell.startswith("ICG") else "logic")
        table[unit.get(name, "feeds only ports or slices")][kind] += 1
    total = collections.Counter()
    print(f"{'unit':42s} {'registers':>9s} {'gates':>6s} {'logic':>7s} {'all':>7s}")
    for name in sorted(table, key=lambda u: -sum(table[u].values())):
        row = table[name]
        total.update(row)
        print(f"{name:42s} {row['registers']:9d} {row['clock gates']:6d} {row['logic']:7d} {sum(row.values()):7d}")
    print(f"{'top, all standard cells':42s} {total['registers']:9d} {total['clock gates']:6d} {total['logic']:7d} "
          f"{sum(total.values()):7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
