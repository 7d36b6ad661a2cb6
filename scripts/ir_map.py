#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static drop map of one supply net as a PNG
# ============================================================================
"""Draws the worst static drop in each tile of the die from the voltage table
that sign-off's drop analysis writes (NET.voltage.csv), from white (no drop)
through yellow and red to black (the scale's top). A bar along the bottom
shows the scale. No plotting package is needed."""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(fraction):
    # White, yellow, red, black
    stops = numpy.array([[255, 255, 255], [255, 220, 0], [220, 0, 0], [0, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    lower = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - lower)[..., None]
    return stops[lower] * (1 - weight) + stops[lower + 1] * weight


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv from the drop analysis")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage: 1.2 for VDD, 0 for VSS")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the scale")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    arguments = parser.parse_args()

    columns = int(arguments.die[0] / arguments.tile) + 1
    rows = int(arguments.die[1] / arguments.tile) + 1
    worst = numpy.full((rows, columns), -1.0)
    count = 0
    with open(arguments.voltages) as handle:
        for record in csv.DictReader(handle):
            try:
                x = float(record["X location"])
                y = float(record["Y location"])
                drop = abs(float(record["Voltage"]) - arguments.supply) * 1000.0
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_map: unreadable line {count + 2} in {arguments.voltages}")
            column = min(columns - 1, max(0, int(x / arguments.tile)))
            row = min(rows - 1, max(0, int(y / arguments.tile)))
            worst[row, column] = max(worst[row, column], drop)
            count += 1
    if count == 0:
        sys.exit(f"ir_map: no nodes in {arguments.voltages}")

    pixels = colour(worst / arguments.scale_mv)
    pixels[worst < 0] = [200, 200, 230]
    pixels = pixels[::-1]

    bar = numpy.linspace(0.0, 1.0, columns)[None, :].repeat(12, axis=0)
    image = numpy.concatenate([pixels, numpy.full((4, columns, 3), 255.0), colour(bar)], axis=0)
    write_png(arguments.output, image)
    print(f"ir_map: {count} nodes, worst {worst.max():.2f} mV, scale 0 to {arguments.scale_mv} mV, "
          f"{columns} x {rows} tiles of {arguments.tile} um")


if __name__ == "__main__":
    main()
