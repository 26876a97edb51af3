#!/usr/bin/env python3
"""Draws a supply net's voltage drop from the sign-off IR run as a PNG heat map."""
import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy


# Dark blue for no drop, through green and yellow, to red at the largest drop
COLORS = numpy.array([
    [20, 20, 120],
    [30, 120, 200],
    [40, 190, 90],
    [240, 220, 40],
    [220, 40, 30],
], dtype=float)


def read_drops(path, supply):
    xs, ys, drops = [], [], []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise ValueError("%s lacks the columns %s" % (path, ", ".join(sorted(needed))))
        for row in reader:
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(supply - voltage if supply > 0 else voltage)
    if not drops:
        raise ValueError("%s holds no points" % path)
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def log_supply(path):
    """A ground net's run gives 0, so its drop is the voltage itself."""
    log = re.sub(r"\.voltage\.csv$", ".log", path)
    if log == path or not os.path.exists(log):
        raise ValueError("no run log beside %s" % path)
    with open(log) as handle:
        found = re.search(r"^Supply voltage\s*:\s*(\S+) V", handle.read(), re.M)
    if not found:
        raise ValueError("%s gives no supply voltage" % log)
    return float(found.group(1))


def color(values):
    scaled = numpy.clip(values, 0.0, 1.0) * (len(COLORS) - 1)
    low = numpy.floor(scaled).astype(int)
    high = numpy.minimum(low + 1, len(COLORS) - 1)
    fraction = (scaled - low)[..., None]
    return COLORS[low] * (1 - fraction) + COLORS[high] * fraction


def write_png(path, pixels, text):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, value in text.items():
            handle.write(chunk(b"tEXt", key.encode() + b"\x00" + value.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float,
                        help="nominal voltage; by default the supply voltage in the run's log beside the file")
    parser.add_argument("--pixel", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        supply = args.supply if args.supply is not None else log_supply(args.voltage_csv)
        xs, ys, drops = read_drops(args.voltage_csv, supply)
    except (OSError, ValueError) as error:
        print("ir map FAILED: %s" % error)
        return 1

    # Worst drop in each pixel
    columns = int(numpy.ceil((xs.max() - xs.min()) / args.pixel)) + 1
    rows = int(numpy.ceil((ys.max() - ys.min()) / args.pixel)) + 1
    column = ((xs - xs.min()) / args.pixel).astype(int)
    row = rows - 1 - ((ys - ys.min()) / args.pixel).astype(int)
    grid = numpy.full((rows, columns), numpy.nan)
    order = numpy.argsort(drops)
    grid[row[order], column[order]] = drops[order]

    # Empty pixels take their row's neighbor, so the rails read as a surface
    for index in range(rows):
        line = grid[index]
        known = ~numpy.isnan(line)
        if known.any():
            grid[index] = numpy.interp(numpy.arange(columns), numpy.flatnonzero(known), line[known])
    for index in range(columns):
        line = grid[:, index]
        known = ~numpy.isnan(line)
        if known.any():
            grid[:, index] = numpy.interp(numpy.arange(rows), numpy.flatnonzero(known), line[known])

    worst = float(drops.max())
    scale = worst if worst > 0 else 1.0
    pixels = color(grid / scale)

    # Color bar along the bottom, from no drop at the left to the worst drop at the right
    bar = color(numpy.tile(numpy.linspace(0, 1, columns), (max(4, rows // 30), 1)))
    gap = numpy.zeros((2, columns, 3))
    image = numpy.concatenate([pixels, gap, bar])

    write_png(args.png, image, {
        "Software": "scripts/ir_map.py",
        "Title": args.title,
        "Description": "worst drop %.2f mV, mean %.2f mV, %d points, %.2f um a pixel; the bar runs from 0 to the worst drop"
                       % (worst * 1000, float(drops.mean()) * 1000, len(drops), args.pixel),
    })
    print("ir map %s: worst %.2f mV, mean %.2f mV over %d points" % (args.png, worst * 1000, drops.mean() * 1000, len(drops)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
