#!/usr/bin/env python3
"""Static IR drop map"""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_drop(path, supply):
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            points.append((float(row["X location"]), float(row["Y location"]), abs(drop)))
    if not points:
        sys.exit(f"ir_map: FAIL no points in {path}")
    return points


def colour(fraction):
    # Map 0..1 from dark blue through green and yellow to red
    stops = [(0.0, (20, 20, 90)), (0.33, (30, 150, 60)), (0.66, (230, 210, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (left, low), (right, high) in zip(stops, stops[1:]):
        if fraction <= right:
            weight = (fraction - left) / (right - left)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low, high))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("out_png")
    parser.add_argument("--supply", type=float, default=0.0, help="supply voltage of a power net, 0 for ground")
    parser.add_argument("--nominal", type=float, default=1.2, help="voltage that the percentages refer to")
    parser.add_argument("--full-scale", type=float, default=4.0, help="drop in percent drawn in red")
    parser.add_argument("--pixel", type=float, default=7.56, help="bin size in um, two rows by default")
    parser.add_argument("--zoom", type=int, default=3, help="image pixels per bin")
    arguments = parser.parse_args()

    points = read_drop(arguments.voltage_csv, arguments.supply)
    print(f"ir_map: {len(points)} points from {arguments.voltage_csv}")
    width_um = max(x for x, _, _ in points) + arguments.pixel
    height_um = max(y for _, y, _ in points) + arguments.pixel
    columns = int(width_um / arguments.pixel) + 1
    rows = int(height_um / arguments.pixel) + 1
    worst = numpy.full((rows, columns), -1.0)
    for x, y, drop in points:
        row = rows - 1 - int(y / arguments.pixel)
        column = int(x / arguments.pixel)
        percent = 100.0 * drop / arguments.nominal
        worst[row, column] = max(worst[row, column], percent)

    # Draw each bin at its worst drop, empty bins white
    pixels = numpy.full((rows, columns, 3), 255, dtype=numpy.int32)
    for row in range(rows):
        for column in range(columns):
            if worst[row, column] >= 0.0:
                pixels[row, column] = colour(worst[row, column] / arguments.full_scale)
    pixels = pixels.repeat(arguments.zoom, axis=0).repeat(arguments.zoom, axis=1)
    write_png(arguments.out_png, pixels)
    peak = worst.max()
    print(f"ir_map: worst drop {peak:.2f}% drawn at {arguments.full_scale:.1f}% full scale, {columns} x {rows} "
          f"pixels of {arguments.pixel:g} um, wrote {arguments.out_png}")


if __name__ == "__main__":
    main()
