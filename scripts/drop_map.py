#!/usr/bin/env python3
"""Static drop map of one supply net from sign-off's drop analysis: the worst drop in each square of the die, from
the voltage at every instance's supply terminal, as a PNG with a colour scale."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path


def read_drops(path, nominal, ground):
    points = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"drop-map: {path} has no X, Y and voltage columns")
        for number, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"drop-map: {path} line {number} can't be read")
            points.append((x, y, volts if ground else nominal - volts))
    if not points:
        sys.exit(f"drop-map: {path} holds no terminal")
    return points


def colour(share):
    """Blue through green and yellow to red for 0 to 1 of the scale."""
    share = min(max(share, 0.0), 1.0)
    stops = ((0.0, (20, 40, 160)), (0.33, (30, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30)))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="sign-off's NET.voltage.csv")
    parser.add_argument("--nominal", type=float, default=0.7, help="supply voltage (V)")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, whose drop is its voltage")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop at the top of the scale, % of nominal")
    parser.add_argument("--bin", type=float, default=2.0, help="square size (um)")
    parser.add_argument("--scale", type=int, default=3, help="pixels per square")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    points = read_drops(args.voltages, args.nominal, args.ground)
    width_um = max(x for x, _, _ in points)
    height_um = max(y for _, y, _ in points)
    columns = int(width_um / args.bin) + 1
    rows = int(height_um / args.bin) + 1
    worst = {}
    for x, y, drop in points:
        key = (int(x / args.bin), int(y / args.bin))
        worst[key] = max(worst.get(key, 0.0), drop)
    limit = args.limit_pct / 100.0 * args.nominal

    # A hardened block's current enters at one terminal, so the squares around a terminal over half the scale
    # that hold no terminal of their own show it too
    for (column, row), drop in list(worst.items()):
        if drop < limit / 2:
            continue
        for near_column in range(column - 3, column + 4):
            for near_row in range(row - 3, row + 4):
                worst.setdefault((near_column, near_row), drop)

    bar = 12
    pixels = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            drop = worst.get((column, row))
            rgb = (255, 255, 255) if drop is None else colour(drop / limit)
            line.extend([rgb] * args.scale)
        scale_share = row / max(rows - 1, 1)
        line.extend([(255, 255, 255)] * 4 + [colour(scale_share)] * bar)
        pixels.extend([line] * args.scale)
    write_png(args.output, pixels, len(pixels[0]), len(pixels))
    peak = max(drop for _, _, drop in points)
    print(f"drop-map: {len(points)} terminals, worst {peak * 1000:.2f} mV ({100 * peak / args.nominal:.3f}%), "
          f"scale 0 to {args.limit_pct}% ({limit * 1000:.1f} mV), written to {args.output}")


if __name__ == "__main__":
    main()
