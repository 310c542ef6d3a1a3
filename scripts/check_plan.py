#!/usr/bin/env python3
"""Hold a placed level of Ganderet-ROU and its flow settings to the floorplan and scan targets."""

import argparse
import re
import shlex
import sys
from pathlib import Path

# Targets of the specification
TOP_UTILIZATION = 52.0
SLICE_UTILIZATION = 54.0
UTILIZATION_BAND = 5.0
EDGE_CHANNEL_MAX = 12.0
CHAIN_SPREAD = 0.10
TOP_CHAINS = 4
SLICE_CHAINS = 8
SLICE_ORIENTS = {"u_slice0": "N", "u_slice1": "FN", "u_slice2": "FS", "u_slice3": "S"}
DEF_ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Misses:
    def __init__(self):
        self.items = []

    def fail(self, text):
        self.items.append(text)
        print(f"FAIL {text}")

    def note(self, text, since=None):
        if since is None or len(self.items) == since:
            print(f"ok   {text}")


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        in_obs = False
        for raw in Path(path).read_text().splitlines():
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "obs": set()}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None and not in_obs:
                macros[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "", "shapes": []}
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    macros[name]["obs"].add(layer)
            elif words[0] == "RECT" and pin and layer:
                box = tuple(float(value) for value in words[1:5])
                macros[name]["pins"][pin]["shapes"].append((layer, box))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
                    in_obs = False
            elif words[0] == "END" and in_obs:
                in_obs = False
    return macros


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": []}
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design["units"] = units
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = die

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orient)
        elif re.match(r"\s*-\s+\S+\s+\S+", entry):
            name, master = entry.split()[1:3]
            design["components"][name.replace("\\", "")] = (master, "UNPLACED", 0.0, 0.0, "N")

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in section.group(1).split(";\n"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        name = found.group(1).replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not found:
                continue
            body = found.group(2).split("+")[0]
            design["nets"][found.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]

    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
                for box in re.findall(r"RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry):
                    design["blockages"].append(tuple(float(value) / units for value in box))
    return design


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def placed_box(component, macros):
    master, status, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_box(component, macros, pin):
    """Union of a macro pin's shapes, placed as the component is."""
    master, status, x, y, orient = component
    width, height = macros[master]["size"]
    boxes = []
    for layer, (x1, y1, x2, y2) in macros[master]["pins"][pin]["shapes"]:
        if orient in ("FN", "S"):
            x1, x2 = width - x2, width - x1
        if orient in ("FS", "S"):
            y1, y2 = height - y2, height - y1
        boxes.append((x + x1, y + y1, x + x2, y + y2))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def utilization(components, macros, region_area, inside, misses, label, target):
    area = 0.0
    unknown = set()
    for name, component in components.items():
        master = component[0]
        if master not in macros:
            unknown.add(master)
            continue
        if inside(name, component):
            width, height = macros[master]["size"]
            area += width * height
    if unknown:
        misses.fail(f"{label}: no LEF for {len(unknown)} masters, such as {sorted(unknown)[0]}")
        return
    percent = 100.0 * area / region_area
    text = f"{label} utilization {percent:.1f}% ({area:.0f} of {region_area:.0f} um2), planned {target:.0f}%"
    if abs(percent - target) > UTILIZATION_BAND:
        misses.fail(text + f", more than {UTILIZATION_BAND:.0f} points off")
    else:
        misses.note(text)


# Buffers followed between two chain elements. Hold repair strings up to ten of them on a scan path of the routed
# top, and seven on the placed one.
BUFFER_DEPTH = 16


def next_hop(design, macros, pin_net, net, depth):
    """The chain's next element on a net: a scan input, a lockup latch or an end, also behind buffers and inverters."""
    end = None
    buffers = []
    for inst, pin in design["nets"][net]:
        master = design["components"].get(inst, ("",))[0]
        if inst == "PIN" and pin.startswith("scan_out["):
            end = pin
        elif pin == "SI" and master.startswith("SDFH"):
            return (inst, "QN", 1), None
        elif pin == "D" and inst.startswith("scan_lockup"):
            return (inst, "Q", 0), None
        elif pin.startswith("scan_in[") and master in macros and macros[master]["class"] == "BLOCK":
            end = f"{inst}/{pin}"
        elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master):
            buffers.append(inst)
    if end is None and depth > 0:
        for inst in buffers:
            out = pin_net.get((inst, "Y"))
            if out:
                step, found = next_hop(design, macros, pin_net, out, depth - 1)
                if step or found:
                    return step, found
    return None, end


def trace_chains(design, macros, starts, misses, label):
    """Follow each chain from its scan_in net through SI (and lockup D to Q) to a scan_out or a block pin."""
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    lengths = {}
    for start in starts:
        net = pin_net.get(start if isinstance(start, tuple) else ("PIN", start))
        if net is None:
            misses.fail(f"{label}: {start} has no net")
            continue
        count = 0
        seen = set()
        end = None
        while net and net not in seen:
            seen.add(net)
            step, found_end = next_hop(design, macros, pin_net, net, BUFFER_DEPTH)
            end = found_end or end
            if step is None:
                break
            count += step[2]
            net = pin_net.get(step[:2])
        if end is None:
            misses.fail(f"{label}: chain from {start} is not stitched to a scan output ({count} flops found)")
        lengths[start] = (count, end)
    return lengths


def check_balance(lengths, misses, label):
    if not lengths:
        misses.fail(f"{label}: no chain lengths")
        return
    mean = sum(lengths.values()) / len(lengths)
    worst = max(lengths, key=lambda name: abs(lengths[name] - mean))
    spread = abs(lengths[worst] - mean) / mean if mean else 1.0
    text = (f"{label}: {len(lengths)} chains, {min(lengths.values())} to {max(lengths.values())} flops, "
            f"mean {mean:.1f}, worst {worst} {100 * spread:.1f}% off")
    if spread > CHAIN_SPREAD:
        misses.fail(text + f", beyond {100 * CHAIN_SPREAD:.0f}%")
    else:
        misses.note(text)


def check_top(args, misses):
    macros = read_lef([args.slice_lef, args.sram_lef] + args.cell_lefs)
    design = read_def(args.def_file)
    config = read_config(args.config)
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    components = design["components"]

    # Slices: quadrant, orientation, edge channels
    slices = {name: component for name, component in components.items() if component[0] == "rou_slice"}
    if sorted(slices) != sorted(SLICE_ORIENTS):
        misses.fail(f"slices are {sorted(slices)}, not {sorted(SLICE_ORIENTS)}")
        return
    since = len(misses.items)
    boxes = {name: placed_box(component, macros) for name, component in slices.items()}
    centre_x = (die_x1 + die_x2) / 2
    centre_y = (die_y1 + die_y2) / 2
    for name, component in slices.items():
        orient = component[4]
        want = SLICE_ORIENTS[name]
        x1, y1, x2, y2 = boxes[name]
        west = name in ("u_slice0", "u_slice2")
        south = name in ("u_slice0", "u_slice1")
        if orient != want:
            misses.fail(f"{name} is {DEF_ORIENT_NAMES.get(orient, orient)}, planned {DEF_ORIENT_NAMES[want]}")
        if component[1] != "FIXED":
            misses.fail(f"{name} is {component[1]}, not FIXED")
        if (x2 <= centre_x) != west or (y2 <= centre_y) != south:
            misses.fail(f"{name} at ({x1:.1f}, {y1:.1f}) is not in its quadrant")
        channel_x = x1 - die_x1 if west else die_x2 - x2
        channel_y = y1 - die_y1 if south else die_y2 - y2
        if max(channel_x, channel_y) > EDGE_CHANNEL_MAX:
            misses.fail(f"{name}: channels to the edge {channel_x:.1f} and {channel_y:.1f} um, limit {EDGE_CHANNEL_MAX:.0f}")
        clock = pin_box(component, macros, "core_clk")
        facing = clock[3] >= y2 - 0.5 if south else clock[1] <= y1 + 0.5
        middle = abs((clock[0] + clock[2]) / 2 - (x1 + x2) / 2) < 1.0
        if not (facing and middle):
            misses.fail(f"{name}: clock pin is not in the middle of the edge facing the horizontal arm")
    misses.note(f"slices placed R0, MY, MX, R180 in the quadrants, die {die_x2 - die_x1:.3f} x {die_y2 - die_y1:.3f} um", since)

    # The cross between the slices
    spine_left = max(boxes["u_slice0"][2], boxes["u_slice2"][2])
    spine_right = min(boxes["u_slice1"][0], boxes["u_slice3"][0])
    arm_bottom = max(boxes["u_slice0"][3], boxes["u_slice1"][3])
    arm_top = min(boxes["u_slice2"][1], boxes["u_slice3"][1])
    cross_area = (spine_right - spine_left) * (die_y2 - die_y1) + (arm_top - arm_bottom) * (die_x2 - die_x1 - (spine_right - spine_left))
    misses.note(f"spine {spine_right - spine_left:.2f} um wide, arm {arm_top - arm_bottom:.2f} um high, cross {cross_area:.0f} um2")
    tolerance = 0.05

    def in_cross(box):
        x1, y1, x2, y2 = box
        in_spine = x1 >= spine_left - tolerance and x2 <= spine_right + tolerance
        in_arm = y1 >= arm_bottom - tolerance and y2 <= arm_top + tolerance
        return (in_spine or in_arm) and x1 >= die_x1 and x2 <= die_x2 and y1 >= die_y1 and y2 <= die_y2

    # Descriptor SRAMs
    since = len(misses.items)
    srams = {name: component for name, component in components.items() if component[0] == "fakeram_256x128"}
    if len(srams) != 4:
        misses.fail(f"{len(srams)} descriptor SRAMs, planned 4")
    for name, component in srams.items():
        box = placed_box(component, macros)
        west = (box[0] + box[2]) / 2 < centre_x
        north = box[1] >= arm_top - tolerance
        want = {(True, False): "FN", (False, False): "N", (True, True): "S", (False, True): "FS"}[(west, north)]
        if not (box[0] >= spine_left - tolerance and box[2] <= spine_right + tolerance):
            misses.fail(f"{name} is outside the vertical arm")
        if not (box[3] <= arm_bottom + tolerance or box[1] >= arm_top - tolerance):
            misses.fail(f"{name} overlaps the horizontal arm")
        if component[4] != want:
            misses.fail(f"{name} is {DEF_ORIENT_NAMES.get(component[4])}: its pins must face the arm's centre line "
                        f"and its clock pin the horizontal arm ({DEF_ORIENT_NAMES[want]})")
    south_count = sum(1 for component in srams.values() if placed_box(component, macros)[3] <= centre_y)
    if south_count != 2:
        misses.fail(f"{south_count} descriptor SRAMs south of the centre, planned a pair on each side")
    misses.note(f"{len(srams)} descriptor SRAMs in pairs in the vertical arm, pins facing its centre line", since)

    # Keep-outs: every top cell on the cross, blockages over the quadrants
    since = len(misses.items)
    outside = [name for name, component in components.items()
               if component[0] in macros and macros[component[0]]["class"] != "BLOCK"
               and not in_cross(placed_box(component, macros))]
    unplaced = [name for name, component in components.items() if component[1] == "UNPLACED"]
    if outside:
        misses.fail(f"{len(outside)} top cells lie off the cross, such as {outside[0]}")
    if unplaced:
        misses.fail(f"{len(unplaced)} components are unplaced, such as {unplaced[0]}")
    for name, box in boxes.items():
        covered = any(b[0] <= box[0] + tolerance and b[1] <= box[1] + tolerance and b[2] >= box[2] - tolerance
                      and b[3] >= box[3] - tolerance for b in design["blockages"])
        if not covered:
            misses.fail(f"no placement blockage covers {name}")
    misses.note("every top cell on the cross, blockages over the four quadrants", since)

    # Utilization of the cross: cells, taps and SRAMs
    utilization(components, macros, cross_area,
                lambda name, component: component[0] != "rou_slice", misses, "top", TOP_UTILIZATION)

    # Pin sides
    since = len(misses.items)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            misses.fail(f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        if re.match(r"cmp[0-3]_", name):
            side, ok = "west", x <= die_x1 + 0.5 and arm_bottom <= y <= arm_top
        elif re.match(r"cmp[4-7]_", name):
            side, ok = "east", x >= die_x2 - 0.5 and arm_bottom <= y <= arm_top
        elif name.startswith("rel_"):
            side, ok = "north", y >= die_y2 - 0.5 and spine_left <= x <= spine_right
        else:
            side, ok = "south", y <= die_y1 + 0.5 and spine_left <= x <= spine_right
        if not ok:
            misses.fail(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the {side} edge of its arm")
    clock = design["pins"].get("core_clk", {}).get("at")
    if clock is None or abs(clock[0] - centre_x) > 0.001 or clock[1] > die_y1 + 0.5:
        misses.fail(f"core_clk at {clock} is not at the middle of the south edge (x = {centre_x:.3f})")
    misses.note(f"{len(design['pins'])} pins on their planned edges, core_clk at x = {centre_x:.3f}", since)

    # Scan chains: each slice chain fed straight from its scan_in port and followed by a top segment to its
    # scan_out port, and the top's own chains
    starts = [f"scan_in[{index}]" for index in range(SLICE_CHAINS * 4 + TOP_CHAINS)]
    traced = trace_chains(design, macros, starts, misses, "top")
    segment_starts = [(f"u_slice{index // SLICE_CHAINS}", f"scan_out[{index % SLICE_CHAINS}]")
                      for index in range(SLICE_CHAINS * 4)]
    segments = trace_chains(design, macros, segment_starts, misses, "top segment")
    if args.slice_def:
        slice_design = read_def(args.slice_def)
        slice_lengths = trace_chains(slice_design, macros, [f"scan_in[{j}]" for j in range(SLICE_CHAINS)], misses, "slice")
    else:
        slice_lengths = {}
        misses.fail("no slice layout given, so the slice chains can't be counted")
    totals = {}
    for index, start in enumerate(starts):
        count, end = traced.get(start, (0, None))
        if index < SLICE_CHAINS * 4:
            slice_name, chain = f"u_slice{index // SLICE_CHAINS}", index % SLICE_CHAINS
            inner = slice_lengths.get(f"scan_in[{chain}]")
            segment_count, segment_end = segments.get(segment_starts[index], (0, None))
            if end != f"{slice_name}/scan_in[{chain}]":
                misses.fail(f"{start} reaches {end}, not {slice_name}/scan_in[{chain}]")
            elif segment_end != f"scan_out[{index}]":
                misses.fail(f"top segment after {slice_name}/scan_out[{chain}] ends at {segment_end}, not scan_out[{index}]")
            elif inner is not None and inner[1] == f"scan_out[{chain}]":
                totals[start] = count + inner[0] + segment_count
        elif end != f"scan_out[{index}]":
            misses.fail(f"top chain {start} ends at {end}, not scan_out[{index}]")
        else:
            totals[start] = count
    if len(totals) == len(starts):
        check_balance(totals, misses, "all chains from the top's ports")

    # Routing layers
    since = len(misses.items)
    check_layers(config, misses, top_layer="M7", low_layer="M2")
    slice_layers = {layer for macro in ("rou_slice",) for pin in macros[macro]["pins"].values() for layer, box in pin["shapes"]}
    blocked = macros["rou_slice"]["obs"]
    if not {"M1", "M2", "M3", "M4", "M5"} <= blocked or blocked & {"M6", "M7", "M8", "M9"}:
        misses.fail(f"slice abstract blocks {sorted(blocked)}: it must block M1 to M5 and leave M6 and M7 to the top")
    if slice_layers - {"M4", "M5"}:
        misses.fail(f"slice pins on {sorted(slice_layers - {'M4', 'M5'})}, planned on M4 and M5 only")
    misses.note("routing on M2 to M7, slices blocked on M1 to M5 with pins on M4 and M5", since)


def check_layers(config, misses, top_layer, low_layer):
    high = config.get("MAX_ROUTING_LAYER")
    low = config.get("MIN_ROUTING_LAYER")
    if high != top_layer:
        misses.fail(f"MAX_ROUTING_LAYER is {high}, planned {top_layer}")
    if low != low_layer:
        misses.fail(f"MIN_ROUTING_LAYER is {low}, planned {low_layer}")


def check_slice(args, misses):
    macros = read_lef([args.abstract_lef] + args.cell_lefs + args.macro_lefs)
    design = read_def(args.def_file)
    config = read_config(args.config)
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    core = re.findall(r"[\d.]+", config.get("CORE_AREA", ""))
    if len(core) == 4:
        x1, y1, x2, y2 = (float(value) for value in core)
        core_area = (x2 - x1) * (y2 - y1)
    else:
        misses.fail("CORE_AREA is not four numbers in the slice settings")
        core_area = (die_x2 - die_x1) * (die_y2 - die_y1)
    utilization(design["components"], macros, core_area, lambda name, component: True, misses, "slice",
                SLICE_UTILIZATION)
    abstract = macros.get("rou_slice")
    if abstract is None:
        misses.fail("the abstract has no rou_slice")
    else:
        clock = [box for layer, box in abstract["pins"]["core_clk"]["shapes"]]
        width, height = abstract["size"]
        if not clock or abs((clock[0][0] + clock[0][2]) / 2 - width / 2) > 1.0 or clock[0][3] < height - 0.5:
            misses.fail("slice clock pin is not in the middle of the north edge of the abstract")
        else:
            misses.note("slice clock pin in the middle of the north edge")
    traced = trace_chains(design, macros, [f"scan_in[{j}]" for j in range(SLICE_CHAINS)], misses, "slice")
    check_balance({name: count for name, (count, end) in traced.items()}, misses, "slice chains")
    since = len(misses.items)
    check_layers(config, misses, top_layer="M5", low_layer="M2")
    misses.note("routing on M2 to M5", since)


def run_cases(folder):
    """Each bad input must fail with the message that its case names; the good one must pass."""
    cases = sorted(Path(folder).glob("*/case.txt"))
    if not cases:
        print(f"FAIL no cases under {folder}")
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
        except (OSError, KeyError, AttributeError, ValueError) as error:
            misses.fail(f"could not run: {error}")
        if expected == "PLAN PASS":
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
    levels = parser.add_subparsers(dest="level", required=True)
    top = levels.add_parser("top")
    top.add_argument("--def", dest="def_file", required=True)
    top.add_argument("--config", required=True)
    top.add_argument("--slice-lef", required=True)
    top.add_argument("--sram-lef", required=True)
    top.add_argument("--cell-lefs", nargs="+", required=True)
    top.add_argument("--slice-def")
    level = levels.add_parser("slice")
    level.add_argument("--def", dest="def_file", required=True)
    level.add_argument("--config", required=True)
    level.add_argument("--abstract-lef", required=True)
    level.add_argument("--cell-lefs", nargs="+", required=True)
    level.add_argument("--macro-lefs", nargs="*", default=[])
    cases = levels.add_parser("cases")
    cases.add_argument("folder")
    return parser.parse_args(words)


def run(args, misses):
    if args.level == "top":
        check_top(args, misses)
    else:
        check_slice(args, misses)


def main():
    args = parse(sys.argv[1:])
    if args.level == "cases":
        return run_cases(args.folder)
    misses = Misses()
    try:
        run(args, misses)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        misses.fail(f"could not run: {error}")
    print(f"{'PLAN FAIL' if misses.items else 'PLAN PASS'}: {len(misses.items)} misses")
    return 1 if misses.items else 0


if __name__ == "__main__":
    sys.exit(main())
