#!/usr/bin/env python3
"""Compare the chain lengths measured by the scan shift run with those traced in the placed DEFs."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_plan  # noqa: E402

CHAIN_LINE = re.compile(r"^CHAIN (\d+) length (\d+) slice (\d+) inverted ([01]) compared (\d+) mismatches (\d+)$")


def traced_figures(top_def, slice_def, slice_lef):
    """Slice part, top part and total of every chain, as the plan check counts them."""
    misses = check_plan.Misses()
    macros = check_plan.read_lef([slice_lef])
    top = check_plan.read_def(top_def)
    inner = check_plan.read_def(slice_def)
    slice_chains = check_plan.SLICE_CHAINS
    fed = slice_chains * 4
    starts = [f"scan_in[{index}]" for index in range(fed + check_plan.TOP_CHAINS)]
    heads = check_plan.trace_chains(top, macros, starts, misses, "top")
    segment_starts = [(f"u_slice{index // slice_chains}", f"scan_out[{index % slice_chains}]") for index in range(fed)]
    segments = check_plan.trace_chains(top, macros, segment_starts, misses, "top segment")
    slices = check_plan.trace_chains(inner, macros, [f"scan_in[{j}]" for j in range(slice_chains)], misses, "slice")
    figures = {}
    for index, start in enumerate(starts):
        head = heads.get(start, (0, None))[0]
        if index < fed:
            slice_part = slices.get(f"scan_in[{index % slice_chains}]", (0, None))[0]
            top_part = head + segments.get(segment_starts[index], (0, None))[0]
        else:
            slice_part = 0
            top_part = head
        figures[index] = (slice_part, top_part, slice_part + top_part)
    return figures, misses.items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    args = parser.parse_args()

    measured = {}
    passed = False
    for line in Path(args.log).read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            values = [int(group) for group in match.groups()]
            measured[values[0]] = values[1:]
        elif line.startswith("SCAN SHIFT PASS"):
            passed = True

    figures, trace_faults = traced_figures(args.top_def, args.slice_def, args.slice_lef)
    faults = list(trace_faults)

    print(f"{'chain':>5} {'measured':>9} {'slice':>6} {'top':>5}   {'traced':>7} {'slice':>6} {'top':>5}")
    for index in sorted(figures):
        slice_part, top_part, total = figures[index]
        if index not in measured:
            print(f"{index:>5} {'none':>9} {'':>6} {'':>5}   {total:>7} {slice_part:>6} {top_part:>5}")
            faults.append(f"chain {index}: no measurement in the log")
            continue
        length, slice_length, inverted, compared, wrong = measured[index]
        top_length = length - slice_length
        print(f"{index:>5} {length:>9} {slice_length:>6} {top_length:>5}   {total:>7} {slice_part:>6} {top_part:>5}")
        if (length, slice_length) != (total, slice_part):
            faults.append(f"chain {index}: measured {length} ({slice_length} in the slice), "
                          f"traced {total} ({slice_part} in the slice)")

    def spread(values):
        return f"{min(values)} to {max(values)}" if values else "none"

    fed = check_plan.SLICE_CHAINS * 4
    lengths = {index: values[0] for index, values in measured.items()}
    print(f"slice chains {spread([measured[i][1] for i in measured if i < fed])}, "
          f"top segments {spread([measured[i][0] - measured[i][1] for i in measured if i < fed])}, "
          f"top chains {spread([lengths[i] for i in lengths if i >= fed])}, "
          f"all chains {spread(list(lengths.values()))}")

    if not passed:
        faults.append("the simulation log holds no SCAN SHIFT PASS")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"scan shift: {len(measured)} chains measured equal to the layout's chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
