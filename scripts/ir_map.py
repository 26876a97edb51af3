#!/usr/bin/env python3
"""Maps of the static IR drop of the sign-off runs: the slice alone, or the top with every slice's own map laid in."""
import argparse
import csv
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

SLICE_LEVEL = "agg_slice"
TOP_LEVEL = "risnjak_agg"
SLICE_INSTANCE = "g_slice[%d].u_slice"
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
GENERATOR = "scripts/ir_map.py"

# Dark blue for no drop, through green and yellow, to red at the top of the scale
COLORS = numpy.array([
    [20, 20, 120],
    [30, 120, 200],
    [40, 190, 90],
    [240, 220, 40],
    [220, 40, 30],
], dtype=float)
NO_CELLS = numpy.array([205, 205, 205], dtype=float)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# Bitmaps of the printable ASCII characters from space to tilde, 5 x 8 pixels each, one hex byte a row
# with bit 4 at the left
FONT = (
    "000000000000000004040404040004000a0a0000000000000a0a1f0a1f0a0a00040f140e051e04001819020408130300"
    "0c12140815120d000404080000000000020408080804020008040202020408000004150e150400000004041f04040000"
    "00000000000c04080000001f0000000000000000000c0c0000010204081000000e11131519110e00040c040404040e00"
    "0e11010204081f001f02040201110e0002060a121f0202001f101e0101110e000608101e11110e001f01020408080800"
    "0e11110e11110e000e11110f01020c00000c0c000c0c0000000c0c000c040800020408100804020000001f001f000000"
    "08040201020408000e110102040004000e11010d15150e000e11111f111111001e11111e11111e000e11101010110e00"
    "1c12111111121c001f10101e10101f001f10101e101010000e11101711110f001111111f111111000e04040404040e00"
    "0702020202120c0011121418141211001010101010101f00111b15151111110011111915131111000e11111111110e00"
    "1e11111e101010000e11111115120d001e11111e141211000f10100e01011e001f040404040404001111111111110e00"
    "11111111110a04001111111515150a0011110a040a11110011110a04040404001f01020408101f000e08080808080e00"
    "00100804020100000e02020202020e00040a1100000000000000000000001f00080402000000000000000e010f110f00"
    "1010161911111e0000000e1010110e0001010d1311110f0000000e111f100e000609081c0808080000000f11110f010e"
    "101016191111110004000c0404040e00020006020202120c10101214181412000c04040404040e0000001a1515111100"
    "000016191111110000000e1111110e0000001e11111e101000000f11110f0101000016191010100000000e100e011e00"
    "08081c08080906000000111111130d0000001111110a04000000111115150a000000110a040a110000001111110f010e"
    "00001f0204081f000304040804040300040404040404040018040402040418000000081502000000"
)
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 8


class MapError(Exception):
    pass


# Inputs

def need_file(path):
    if not os.path.isfile(path):
        raise MapError("missing file %s" % path)
    return path


def run_log(folder, net):
    """Supply voltage, worst drop and the worst drop's rounding that the run's log gives for the net."""
    path = need_file(os.path.join(folder, "%s.log" % net))
    text = open(path).read()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\d+)\.?(\d*)e([-+]\d+) V", text, re.M)
    if not supply or not worst:
        raise MapError("%s gives no supply voltage or worst drop" % path)
    whole, decimals, exponent = worst.groups()
    value = float("%s.%se%s" % (whole, decimals or "0", exponent))
    return float(supply.group(1)), value, 0.5 * 10.0 ** (int(exponent) - len(decimals))


def read_table(folder, net):
    """Instance names, places (um) and drops (V) of one net's voltage table, checked against its log."""
    path = need_file(os.path.join(folder, "%s.voltage.csv" % net))
    supply, log_worst, rounding = run_log(folder, net)
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        if handle.tell() == 0:
            raise MapError("%s is empty" % path)
        handle.seek(-1, os.SEEK_END)
        if handle.read(1) != b"\n":
            raise MapError("%s ends inside a row, so it was cut short" % path)
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise MapError("%s: header %s, expected %s" % (path, header, ",".join(COLUMNS)))
        for row in reader:
            where = "%s:%d" % (path, reader.line_num)
            if len(row) != len(COLUMNS):
                raise MapError("%s: unparsed row, %d fields" % (where, len(row)))
            if row[1] != net:
                raise MapError("%s: terminal %s in the table of %s" % (where, row[1], net))
            try:
                values = [float(field) for field in row[3:]]
            except ValueError:
                raise MapError("%s: unparsed row %s" % (where, ",".join(row)))
            names.append(row[0].replace("\\", ""))
            xs.append(values[0])
            ys.append(values[1])
            volts.append(values[2])
    if not names:
        raise MapError("%s holds no rows" % path)
    volts = numpy.array(volts)
    drops = supply - volts if supply > 0 else volts

    # A table that lost rows, or belongs to another run, rarely keeps the log's worst drop.
    if abs(drops.max() - log_worst) > rounding + 1e-9:
        raise MapError("%s: worst drop %.3f mV, but its log gives %.3f mV"
                       % (path, drops.max() * 1000, log_worst * 1000))
    return names, numpy.array(xs), numpy.array(ys), drops


def nominal_supply(folder, given):
    if given is not None:
        return given
    supply = run_log(folder, "VDD")[0]
    if supply <= 0:
        raise MapError("the VDD log in %s gives a supply of %g V" % (folder, supply))
    return supply


def slice_outline(lef):
    text = open(need_file(lef)).read()
    found = re.search(r"MACRO\s+%s\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % SLICE_LEVEL, text, re.S)
    if not found:
        raise MapError("%s gives no SIZE of %s" % (lef, SLICE_LEVEL))
    return float(found.group(1)), float(found.group(2))


def floorplan(path):
    """Die corners and the slices' placements (index, orientation, lower left corner) of the top."""
    text = open(need_file(path)).read()
    die = re.search(r"^set ::fp_die \{([^}]*)\}", text, re.M)
    slices = re.search(r"^set ::fp_slices \{(.*)\}\s*$", text, re.M)
    if not die or not slices:
        raise MapError("%s lacks ::fp_die or ::fp_slices" % path)
    corners = [float(value) for value in die.group(1).split()]
    placed = []
    for entry in re.findall(r"\{([^{}]*)\}", slices.group(1)):
        fields = entry.split()
        if len(fields) != 4 or fields[1] not in ("R0", "MX"):
            raise MapError("%s: slice placement {%s} is not {index R0|MX x y}" % (path, entry))
        placed.append((int(fields[0]), fields[1], float(fields[2]), float(fields[3])))
    if len(corners) != 4 or not placed:
        raise MapError("%s: no die or no slices" % path)
    return corners, placed


def drop_limits(paths):
    shares = []
    for path in paths:
        with open(need_file(path), "rb") as handle:
            share = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
        if share is None:
            raise MapError("%s has no limits.ir_drop_pct" % path)
        shares.append(float(share))
    return shares


# The map

def drop_grid(xs, ys, drops, box, pixel):
    """Worst drop in each pixel of the box (x0, y0, x1, y1), north up; NaN where no terminal lies."""
    x0, y0, x1, y1 = box
    columns = int(numpy.ceil((x1 - x0) / pixel))
    rows = int(numpy.ceil((y1 - y0) / pixel))
    column = numpy.clip(((xs - x0) / pixel).astype(int), 0, columns - 1)
    row = numpy.clip(rows - 1 - ((ys - y0) / pixel).astype(int), 0, rows - 1)
    grid = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(grid, (row, column), drops)
    grid[numpy.isinf(grid)] = numpy.nan
    return grid


def fill_gaps(grid, steps):
    """Empty pixels next to terminals take the mean of their neighbours, a pixel a step; wider holes stay empty."""
    for _ in range(steps):
        empty = numpy.isnan(grid)
        if not empty.any():
            break
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        total = numpy.zeros(grid.shape)
        count = numpy.zeros(grid.shape)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if dy or dx:
                    near = padded[1 + dy:1 + dy + grid.shape[0], 1 + dx:1 + dx + grid.shape[1]]
                    known = ~numpy.isnan(near)
                    total[known] += near[known]
                    count[known] += 1
        grid = grid.copy()
        fill = empty & (count >= 3)
        grid[fill] = total[fill] / count[fill]
    return grid


def color(values):
    scaled = numpy.clip(numpy.nan_to_num(values), 0.0, 1.0) * (len(COLORS) - 1)
    low = numpy.floor(scaled).astype(int)
    high = numpy.minimum(low + 1, len(COLORS) - 1)
    fraction = (scaled - low)[..., None]
    return COLORS[low] * (1 - fraction) + COLORS[high] * fraction


def scale_step(top):
    step = 10.0 ** numpy.floor(numpy.log10(top / 4))
    for factor in (1, 2, 2.5, 5, 10):
        if top / (step * factor) <= 8:
            return step * factor
    return step * 10


# Drawing on an RGB canvas

class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(self, x0, y0, x1, y1, rgb):
        self.pixels[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = rgb

    def frame(self, x0, y0, x1, y1, rgb):
        self.box(x0, y0, x1, y0 + 1, rgb)
        self.box(x0, y1 - 1, x1, y1, rgb)
        self.box(x0, y0, x0 + 1, y1, rgb)
        self.box(x1 - 1, y0, x1, y1, rgb)

    def ring(self, x, y, radius, width, rgb):
        rows, columns = numpy.ogrid[:self.pixels.shape[0], :self.pixels.shape[1]]
        distance = numpy.hypot(columns - x, rows - y)
        self.pixels[(distance >= radius - width / 2) & (distance <= radius + width / 2)] = rgb

    def square(self, x, y, size, width, rgb):
        self.box(x - size, y - size, x + size + 1, y - size + width, rgb)
        self.box(x - size, y + size + 1 - width, x + size + 1, y + size + 1, rgb)
        self.box(x - size, y - size, x - size + width, y + size + 1, rgb)
        self.box(x + size + 1 - width, y - size, x + size + 1, y + size + 1, rgb)

    def cross(self, x, y, size, rgb):
        self.box(x - size, y, x + size + 1, y + 1, rgb)
        self.box(x, y - size, x + 1, y + size + 1, rgb)

    def text(self, x, y, words, size=2, rgb=BLACK):
        for index, char in enumerate(words):
            code = ord(char) - 32 if 32 <= ord(char) < 127 else ord("?") - 32
            rows = FONT[code * 2 * GLYPH_HEIGHT:(code + 1) * 2 * GLYPH_HEIGHT]
            left = x + index * (GLYPH_WIDTH + 1) * size
            for row in range(GLYPH_HEIGHT):
                bits = int(rows[2 * row:2 * row + 2], 16)
                for column in range(GLYPH_WIDTH):
                    if bits & (1 << (GLYPH_WIDTH - 1 - column)):
                        top = y + row * size
                        self.box(left + column * size, top, left + (column + 1) * size, top + size, rgb)

    def write(self, path, notes):
        height, width, _ = self.pixels.shape
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            for key, value in notes.items():
                handle.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1", "replace")))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def text_width(words, size=2):
    return len(words) * (GLYPH_WIDTH + 1) * size


def draw(path, grid, box, pixel, zoom, title, lines, outlines, entries, worst, limits):
    margin = 16
    line = 22
    top_mv = max(numpy.nanmax(grid), max([mv for mv, _ in limits], default=0.0)) * 1.0001
    step = scale_step(top_mv)
    full = step * numpy.ceil(top_mv / step)
    rows, columns = grid.shape
    map_width, map_height = columns * zoom, rows * zoom
    width = max(map_width, max(text_width(words) for words in title + lines)) + 2 * margin
    map_top = margin + line * len(title) + 8

    # Limit labels over the bar, a row higher where two would meet
    bar_width = min(map_width, 900)
    labels = []
    for value, label in sorted(limits):
        x = margin + int(round(value / full * (bar_width - 1)))
        left = x - text_width(label) // 2
        level = 0
        while any(other_level == level and left < other_right + 12 for other_level, other_right in
                  [(entry[3], entry[1] + text_width(entry[2])) for entry in labels]):
            level += 1
        labels.append((x, left, label, level))
    bar_top = map_top + map_height + 2 + 12 + line * (1 + max([entry[3] for entry in labels], default=-1))
    notes_top = bar_top + 18 + 34
    canvas = Canvas(width, notes_top + line * len(lines) + margin)

    for index, words in enumerate(title):
        canvas.text(margin, margin + index * line, words)

    pixels = numpy.where(numpy.isnan(grid)[..., None], NO_CELLS, color(grid / full))
    pixels = numpy.repeat(numpy.repeat(pixels, zoom, axis=0), zoom, axis=1)
    canvas.pixels[map_top:map_top + map_height, margin:margin + map_width] = pixels.astype(numpy.uint8)
    canvas.frame(margin - 1, map_top - 1, margin + map_width + 1, map_top + map_height + 1, BLACK)

    def place(x, y):
        return (margin + int(round((x - box[0]) / pixel * zoom)),
                map_top + map_height - int(round((y - box[1]) / pixel * zoom)))

    for label, (x0, y0, x1, y1) in outlines:
        left, bottom = place(x0, y0)
        right, upper = place(x1, y1)
        canvas.frame(left, upper, right + 1, bottom + 1, (60, 60, 60))
        canvas.box(left + 2, upper + 2, left + 4 + text_width(label), upper + 22, WHITE)
        canvas.text(left + 3, upper + 4, label)
    for x, y in entries:
        canvas.cross(*place(x, y), 6, WHITE)
        canvas.cross(*place(x, y), 3, BLACK)
    for x, y, shape in worst:
        if shape == "ring":
            canvas.ring(*place(x, y), 11, 4, WHITE)
            canvas.ring(*place(x, y), 11, 2, BLACK)
        else:
            canvas.square(*place(x, y), 9, 4, WHITE)
            canvas.square(*place(x, y), 8, 2, BLACK)

    # Colour bar with a tick and figure every step, and the drop limits above it
    bar = color(numpy.tile(numpy.linspace(0, 1, bar_width), (18, 1)))
    canvas.pixels[bar_top:bar_top + 18, margin:margin + bar_width] = bar.astype(numpy.uint8)
    canvas.frame(margin - 1, bar_top - 1, margin + bar_width + 1, bar_top + 19, BLACK)
    for index in range(int(round(full / step)) + 1):
        value = index * step
        x = margin + int(round(value / full * (bar_width - 1)))
        canvas.box(x, bar_top + 18, x + 1, bar_top + 24, BLACK)
        figure = ("%g" % round(value, 6))
        canvas.text(x - text_width(figure) // 2, bar_top + 27, figure)
    canvas.text(margin + bar_width + 12, bar_top + 2, "mV")
    for x, left, label, level in labels:
        canvas.box(x - 1, bar_top - 6 - level * line, x + 2, bar_top + 18, BLACK)
        canvas.text(left, bar_top - 24 - level * line, label)

    for index, words in enumerate(lines):
        canvas.text(margin, notes_top + index * line, words)

    canvas.write(path, {"Software": GENERATOR, "Title": title[0], "Description": "; ".join(title[1:] + lines[:2])})


# The two maps

def slice_map(args, net):
    folder = os.path.join(args.runs, SLICE_LEVEL, "ir")
    names, xs, ys, drops = read_table(folder, net)
    supply = nominal_supply(folder, args.supply)
    width, height = slice_outline(args.slice_lef)
    if xs.min() < -0.01 or ys.min() < -0.01 or xs.max() > width + 0.01 or ys.max() > height + 0.01:
        raise MapError("%s %s: terminals outside the slice's %.3f x %.3f um" % (folder, net, width, height))
    worst = int(drops.argmax())
    grid = fill_gaps(drop_grid(xs, ys, drops, (0, 0, width, height), args.pixel), args.fill) * 1000
    limits = [(pct / 100 * supply * 1000, "limit %g%%" % pct) for pct in drop_limits(args.limits)]

    title = ["%s %s drop, slice alone" % (SLICE_LEVEL, net), "run %s, supply %.2f V" % (folder, supply)]
    found = ("worst %.2f mV (%.2f%%) at (%.2f, %.2f) um, %s"
             % (drops[worst] * 1000, drops[worst] / supply * 100, xs[worst], ys[worst], names[worst]))
    lines = [found, "mean %.2f mV over %d terminals" % (drops.mean() * 1000, len(drops)),
             "ring: worst point, grey: no cell terminal (macros, halos)", "drawn by %s" % GENERATOR]
    return grid, (0, 0, width, height), title, lines, [], [], [(xs[worst], ys[worst], "ring")], limits


def top_map(args, net):
    top_folder = os.path.join(args.runs, TOP_LEVEL, "ir")
    slice_folder = os.path.join(args.runs, SLICE_LEVEL, "ir")
    names, xs, ys, drops = read_table(top_folder, net)
    slice_names, slice_xs, slice_ys, slice_drops = read_table(slice_folder, net)
    supply = nominal_supply(top_folder, args.supply)
    width, height = slice_outline(args.slice_lef)
    die, placed = floorplan(args.floorplan)

    # Each slice's entry row in the top's run, which the top's drop at that slice stands for
    index = {name: position for position, name in enumerate(names)}
    own = numpy.ones(len(names), dtype=bool)
    entry = {}
    for number, orient, x0, y0 in placed:
        name = SLICE_INSTANCE % number
        if name not in index:
            raise MapError("%s %s: no row for %s" % (top_folder, net, name))
        if names.count(name) > 1:
            raise MapError("%s %s: %d rows for %s" % (top_folder, net, names.count(name), name))
        row = index[name]
        if not (x0 <= xs[row] <= x0 + width and y0 <= ys[row] <= y0 + height):
            raise MapError("%s %s: %s at (%.3f, %.3f) lies outside its placement"
                           % (top_folder, net, name, xs[row], ys[row]))
        entry[number] = row
        own[row] = False
    extra = [name for name in names if re.fullmatch(re.escape(SLICE_INSTANCE).replace("%d", r"\d+"), name)]
    if len(extra) != len(placed):
        raise MapError("%s %s: %d slice rows, the floorplan places %d slices"
                       % (top_folder, net, len(extra), len(placed)))

    # The slice's own map, turned as placed and raised by the top's drop at its entry
    all_xs, all_ys, all_drops = [xs[own]], [ys[own]], [drops[own]]
    outlines, entries, sums = [], [], []
    for number, orient, x0, y0 in placed:
        all_xs.append(x0 + slice_xs)
        all_ys.append(y0 + (slice_ys if orient == "R0" else height - slice_ys))
        all_drops.append(slice_drops + drops[entry[number]])
        outlines.append(("%d" % number, (x0, y0, x0 + width, y0 + height)))
        entries.append((xs[entry[number]], ys[entry[number]]))
        sums.append(drops[entry[number]] + slice_drops.max())
    grid = drop_grid(numpy.concatenate(all_xs), numpy.concatenate(all_ys), numpy.concatenate(all_drops),
                     die, args.pixel)
    grid = fill_gaps(grid, args.fill) * 1000

    shares = drop_limits(args.limits)
    limits = [(shares[-1] / 100 * supply * 1000, "top %g%%" % shares[-1])]
    if len(shares) > 1:
        limits.append((sum(shares) / 100 * supply * 1000, "both levels %g%%" % sum(shares)))

    hottest = int(numpy.argmax(sums))
    number, orient, x0, y0 = placed[hottest]
    inner = int(slice_drops.argmax())
    at = (x0 + slice_xs[inner], y0 + (slice_ys[inner] if orient == "R0" else height - slice_ys[inner]))
    own_worst = numpy.flatnonzero(own)[int(drops[own].argmax())]
    total = sums[hottest]
    title = ["%s %s drop, top with each slice's own drop added at its entry" % (TOP_LEVEL, net),
             "runs %s and %s, supply %.2f V" % (top_folder, slice_folder, supply)]
    lines = [
        "worst %.2f mV (%.2f%%) at (%.2f, %.2f) um, slice %d: %.2f mV at its entry + %.2f mV own (%s)"
        % (total * 1000, total / supply * 100, at[0], at[1], number,
           drops[entry[number]] * 1000, slice_drops[inner] * 1000, slice_names[inner]),
        "top's own cells: worst %.2f mV (%.2f%%) at (%.2f, %.2f) um (%s)"
        % (drops[own_worst] * 1000, drops[own_worst] / supply * 100, xs[own_worst], ys[own_worst], names[own_worst]),
        "top's drop at each slice's entry (mV): "
        + ", ".join("%d: %.2f" % (number, drops[entry[number]] * 1000) for number, *_ in placed),
        "ring: worst point, square: worst of the top's own cells, cross: a slice's entry in the top's run,",
        "numbers: slices, grey: no cell terminal; drawn by %s" % GENERATOR,
    ]
    markers = [(at[0], at[1], "ring"), (xs[own_worst], ys[own_worst], "square")]
    return grid, die, title, lines, outlines, entries, markers, limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[SLICE_LEVEL, TOP_LEVEL])
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("--runs", default="build/signoff", help="folder of the sign-off runs, LEVEL/ir below it")
    parser.add_argument("--slice-lef", required=True, help="abstract of the slice, for its outline")
    parser.add_argument("--floorplan", help="the top's floorplan data, for the slices' placements")
    parser.add_argument("--limits", nargs="+", default=[],
                        help="limits files whose ir_drop_pct shares are marked on the bar, the slice's first")
    parser.add_argument("--supply", type=float, help="nominal VDD; by default the supply in the run's VDD log")
    parser.add_argument("--pixel", type=float, default=1.08, help="um per map pixel")
    parser.add_argument("--zoom", type=int, default=0, help="screen pixels per map pixel; by default about 1300 wide")
    parser.add_argument("--fill", type=int, default=2, help="pixels that a terminal's drop may spread into a hole")
    parser.add_argument("--out", required=True, help="folder of the pictures")
    stage = parser.add_mutually_exclusive_group()
    stage.add_argument("--before", dest="stage", action="store_const", const="before",
                       help="name the picture LEVEL_ir_NET_before.png")
    stage.add_argument("--after", dest="stage", action="store_const", const="after",
                       help="name the picture LEVEL_ir_NET_after.png")
    args = parser.parse_args()

    name = "%s_ir_%s%s.png" % (args.level, args.net.lower(), "_" + args.stage if args.stage else "")
    path = os.path.join(args.out, name)
    try:
        if args.level == TOP_LEVEL and not args.floorplan:
            raise MapError("the top's map needs --floorplan")
        made = (top_map if args.level == TOP_LEVEL else slice_map)(args, args.net)
        grid, box, title, lines = made[:4]
        zoom = args.zoom or max(1, int(round(1300 / grid.shape[1])))
        os.makedirs(args.out, exist_ok=True)
        draw(path, grid, box, args.pixel, zoom, title, lines, *made[4:])
    except (OSError, MapError) as error:
        print("ir map FAILED: %s" % error, file=sys.stderr)
        return 1

    print("ir map %s" % path)
    for words in title + lines:
        print("  " + words)
    return 0


if __name__ == "__main__":
    sys.exit(main())
