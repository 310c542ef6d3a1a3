#!/usr/bin/env python3
"""Copy a placed netlist with the SI pin of one scan flop reconnected.

bypass: SI moves to the SI net of the flop ahead of it, so the chain loses a stage
ground: SI is tied low, so the chain behind that flop never sees the pattern
"""

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(SDFH\w+)\s+(\S+)\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("bypass", "ground"):
        print("usage: move_scan_input.py bypass|ground NETLIST COPY")
        return 1
    mode, source, copy = sys.argv[1:]
    text = Path(source).read_text()
    flops = {}
    for match in INSTANCE.finditer(text):
        flops[match.group(2)] = (match, dict(PIN.findall(match.group(3))))
    driver = {pins.get("QN"): name for name, (match, pins) in flops.items()}

    # The first flop by name whose SI comes straight from another scan flop
    for name in sorted(flops):
        match, pins = flops[name]
        previous = driver.get(pins.get("SI"))
        if previous and previous != name:
            break
    else:
        print("no scan flop fed by another one")
        return 1
    new_si = flops[previous][1]["SI"] if mode == "bypass" else "1'b0"
    body = match.group(0).replace(f".SI({pins['SI']})", f".SI({new_si})")
    Path(copy).write_text(text[:match.start()] + body + text[match.end():])
    print(f"{mode}: {name} SI moved from {pins['SI']} (QN of {previous}) to {new_si}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
