#!/usr/bin/env python3
"""The synthesized cone of a metal-only ECO and its binding to the start layout, as a Tcl file for the ECO stage."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)


def fail(message):
    sys.exit(f"eco_cone: {message}")


def read_mix(path):
    cells = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            kind, cell, count = line.split()
            cells[cell] = kind
    return cells


def read_cone(path):
    text = open(path).read()
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} joins nets by assign, which no spare can carry")
    ports = {}
    for direction, _, high, low, name in PORT.findall(text):
        bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for bit in bits:
            ports[bit] = direction
    gates = []
    for cell, name, pins in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(pins)}
        if any(net.startswith(("1'b", "1'h")) or net == "" for net in connections.values()):
            fail(f"gate {name} has a constant or open pin")
        gates.append((name.lstrip("\\").strip(), cell, connections))
    return ports, gates


def read_binding(path):
    """Lines: input PORT net_at INST/PIN | input PORT flop NAME PIN | output PORT loads INST/PIN.. |
    output PORT flop NAME PIN | flop NAME gate GATE"""
    inputs, outputs, flops = {}, {}, {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        where = f"{path}:{number}"
        if words[0] == "input" and len(words) == 4 and words[2] == "net_at":
            inputs[words[1]] = ("net_at", words[3])
        elif words[0] == "input" and len(words) == 5 and words[2] == "flop":
            inputs[words[1]] = ("flop", words[3], words[4])
        elif words[0] == "output" and len(words) >= 4 and words[2] == "loads":
            outputs[words[1]] = ("loads", words[3:])
        elif words[0] == "output" and len(words) == 5 and words[2] == "flop":
            outputs[words[1]] = ("flop", words[3], words[4])
        elif words[0] == "flop" and len(words) == 4 and words[2] == "gate":
            flops[words[1]] = words[3]
        else:
            fail(f"{where}: cannot read '{line}'")
    return inputs, outputs, flops


def split_pin(text):
    if "/" not in text:
        fail(f"'{text}' is not INSTANCE/PIN")
    inst, pin = text.rsplit("/", 1)
    return inst, pin


def tcl_word(text):
    return "{" + text + "}"


def run_cases(folder):
    """Each case folder holds cone.v, binding.txt, mix.txt and expect.txt, a text that the output must contain"""
    import subprocess
    from pathlib import Path
    cases = sorted(path for path in Path(folder).iterdir() if path.is_dir())
    if not cases:
        sys.exit(f"eco_cone: no cases under {folder}")
    failed = 0
    for case in cases:
        expected = (case / "expect.txt").read_text().strip()
        result = subprocess.run([sys.executable, __file__, "--cone", case / "cone.v", "--binding", case / "binding.txt",
                                 "--mix", case / "mix.txt", "--out", case / "out.tcl"], capture_output=True, text=True)
        output = result.stdout + result.stderr
        (case / "out.tcl").unlink(missing_ok=True)
        good = expected in output and (result.returncode == 0) == (case.name == "good")
        print(f"{'pass' if good else 'FAIL'} {case.name}: expects '{expected}', exit {result.returncode}")
        if not good:
            print(output)
            failed += 1
    print(f"eco_cone cases: {len(cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    if sys.argv[1:2] == ["cases"]:
        run_cases(sys.argv[2])
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cone", required=True, help="synthesized cone netlist")
    parser.add_argument("--binding", required=True, help="ports of the cone against the start layout")
    parser.add_argument("--mix", required=True, help="spare mix of the level")
    parser.add_argument("--out", required=True, help="Tcl file for the ECO stage")
    args = parser.parse_args()

    kinds = read_mix(args.mix)
    ports, gates = read_cone(args.cone)
    inputs, outputs, flops = read_binding(args.binding)

    for name, cell, _ in gates:
        if cell not in kinds:
            fail(f"gate {name} is a {cell}, which the level's islands do not hold")
    for port, direction in ports.items():
        table = inputs if direction == "input" else outputs
        if port not in table:
            fail(f"{direction} {port} of the cone has no binding")
    for port in list(inputs) + list(outputs):
        if port not in ports:
            fail(f"binding names {port}, which the cone lacks")
    for binding in list(inputs.values()) + list(outputs.values()):
        if binding[0] == "flop" and binding[1] not in flops:
            fail(f"flop {binding[1]} is used but has no gate line")
    used = {net for _, _, connections in gates for net in connections.values()}
    for port, direction in ports.items():
        if direction == "input" and port not in used:
            print(f"eco_cone: input {port} is not read by the synthesized cone")
        if direction == "output" and port not in used:
            fail(f"output {port} is driven by no gate")

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cone.py from {args.cone} and {args.binding}\n")
        out.write("set eco_gates {\n")
        for name, cell, connections in gates:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            out.write(f"    {{{tcl_word(name)} {cell} {kinds[cell]} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_inputs {\n")
        for port, binding in sorted(inputs.items()):
            if binding[0] == "net_at":
                inst, pin = split_pin(binding[1])
                out.write(f"    {{{tcl_word(port)} net_at {tcl_word(inst)} {pin}}}\n")
            else:
                out.write(f"    {{{tcl_word(port)} flop {binding[1]} {binding[2]}}}\n")
        out.write("}\n")
        out.write("set eco_outputs {\n")
        for port, binding in sorted(outputs.items()):
            if binding[0] == "loads":
                loads = " ".join("{" + " ".join(tcl_word(part) for part in split_pin(text)) + "}" for text in binding[1])
                out.write(f"    {{{tcl_word(port)} loads {{{loads}}}}}\n")
            else:
                out.write(f"    {{{tcl_word(port)} flop {binding[1]} {binding[2]}}}\n")
        out.write("}\n")
        out.write("set eco_flops {\n")
        for name, gate in sorted(flops.items()):
            out.write(f"    {{{name} {tcl_word(gate)}}}\n")
        out.write("}\n")
    print(f"eco_cone: {len(gates)} gates, {len(inputs)} inputs, {len(outputs)} outputs, {len(flops)} flops")


if __name__ == "__main__":
    main()
