#!/usr/bin/env python3
"""Geometry of the risnjak_agg floorplan, written as Tcl data and make settings for the layout scripts."""

import argparse
import math
import re
import sys

SITE_W = 0.054
ROW_H = 0.270
# Slice origins stay on a common multiple of the site and the M3 and M5 track pitches, so the
# slice pins land on the top's tracks.
SLICE_X_GRID = 0.432
TRACK = {"M4": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}

COLUMNS = 4
CHANNEL_MAX = 12.0
# A strip of six rows between the slices and the die's north and south edges. Over a slice the top has only
# M7, so a stream wire that reached its pin on a neighbouring track had nowhere to step across (some 225
# router violations where the slices met the edge); the strip gives it M6 under the pins.
EDGE_MARGIN = 1.62

# Spine capacity: east-west signals run on M4 and M6 only, and we count on 60% of their tracks
# being free for long buses once the spine's own cells, straps and pin escapes have taken theirs.
SPINE_LAYERS = ("M4", "M6")
SPINE_USABLE = 0.60

PIN_STEP_TRACKS = {"M7": 4, "M4": 4}

# Supply. A bump feeds about 15 mA, and M8 and M9 have about 0.4 ohm a square, so the current must leave
# a bump over its whole pad. M9 runs in fingers of both nets in turn, and each bump's pad connects to
# every finger of its own net under it, so every place on the die has both nets on M9 within 3 um. The
# kit's deck keeps two long M8 or M9 edges 1 um apart whatever their width and allows 2 um at most, so
# neither layer can cover more than two thirds of the die.
BUMP_PITCH = 50.0
# The grid generator drops a finger that stands exactly the least spacing from its neighbour, so the
# fingers keep a little more.
M9_WIDTH = 1.98
M9_SPACE = 1.02
PAD_SIZE = 25.0
# The bump grid stands 8 um east of the die's centre. The drop analysis takes each slice's whole current in
# on the slice's centre line, and the lines of the end slices then lie 15.6 and 17.7 um from a bump
# column instead of 23.6 and 25.7. The pads of the east column, like those of the top and bottom rows,
# reach past the die's edge, and feed only the fingers inside it.
BUMP_SHIFT = 8.0
# Feed points along each finger under a pad, spread over the pad's height. Eight points read 0.5 mV less
# than four at the worst VSS point and twelve no less than eight (record risnjak_agg_grid4).
PAD_POINTS = 8
# M8 in straps of both nets, one pair to each 5.4 um pitch of the slice's M6 pins, which lie 0.38 um apart
# in pairs, so a strap over a pair covers both pins. The nets take that place in turn from one pair to the
# next (VDD VSS VSS VDD), so each net climbs from half its pins to M8 within the M7 strap's crossing and
# from the other half through 2.7 um of M7. M8 is the only horizontal supply layer above the slices, and
# it carries the current of each slice sideways from the bump columns to its centre line.
M8_WIDTH = 1.68
M8_PAIR_PITCH = 5.4
SOUTH_PIN_CLEAR = 2.0
# A south pin is 0.16 um wide, and its centre keeps this far from an M7 strap.
PIN_CLEAR = 0.2
M7_WIDTH = 0.544
M7_SPACE = 0.072
# Two M7 pairs to each 11.5 um, for the top's own cells in the spine.
STRAPS_PER_COLUMN = 32
# The sign-off drop analysis takes a slice's whole current in where the line through its centre crosses
# its M6 supply pins. A pair of M7 straps stands on either side of that line, so the current climbs
# to M7 within 0.3 um of where it enters.
CENTRE_PAIR = True


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def read_slice_lef(path):
    text = open(path).read()
    macro = re.search(r"MACRO\s+agg_slice\b(.*?)\nEND\s+agg_slice", text, re.S)
    if not macro:
        sys.exit(f"{path}: no MACRO agg_slice")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    supply = {}
    for name, pin_body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin_body):
            supply[name] = [tuple(map(float, (y0, y1))) for y0, y1 in
                            re.findall(r"RECT\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)", pin_body)]
            continue
        rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
        if rect:
            x0, y0, x1, y1 = map(float, rect.groups()[1:])
            pins[name] = (rect.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    if not supply.get("VDD") or not supply.get("VSS"):
        sys.exit(f"{path}: agg_slice has no VDD or VSS pin shapes")
    return width, height, pins, supply


def read_ports(path):
    """Port bits of module risnjak_agg, from a netlist or RTL header."""
    text = open(path).read()
    module = re.search(r"module\s+risnjak_agg\b(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module risnjak_agg")
    bits = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,\\]+?)\s*[;,)]", module.group(1)):
        for name in re.split(r"[\s,]+", names.strip()):
            if not name or name in ("wire", "logic"):
                continue
            if msb:
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    bits[f"{name}[{index}]"] = direction
            else:
                bits[name] = direction
    return bits


def count_prefix(pins, *prefixes):
    return sum(1 for name in pins if name.split("[")[0].startswith(prefixes))


def spine_wires(pins):
    """East-west signals across the busiest cut of the spine, next to the west end."""
    gathered = count_prefix(pins, "gather_in_data")
    config = count_prefix(pins, "cfg_")
    per_column = (count_prefix(pins, "bcast_")
                  + count_prefix(pins, "load_valid", "load_target", "load_addr")
                  + 2 * count_prefix(pins, "mbist_", "scan_in", "scan_out", "gather_out_valid", "result_valid"))
    return gathered + config + (COLUMNS - 1) * per_column


def tracks_per_um():
    return sum(1.0 / TRACK[layer][1] for layer in SPINE_LAYERS)


class Edge:
    """Pin slots along one edge, every few tracks, with the supply straps kept clear."""

    def __init__(self, layer, start, end, blocked=()):
        offset, pitch = TRACK[layer]
        step = pitch * PIN_STEP_TRACKS[layer]
        first = offset + math.ceil((start - offset) / pitch) * pitch
        self.slots = []
        position = first
        while position <= end:
            if not any(low <= position <= high for low, high in blocked):
                self.slots.append(round(position, 4))
            position += step
        self.used = [False] * len(self.slots)

    def take(self, count, centre):
        best = None
        for first in range(len(self.slots) - count + 1):
            if any(self.used[first:first + count]):
                continue
            middle = (self.slots[first] + self.slots[first + count - 1]) / 2
            if best is None or abs(middle - centre) < best[0]:
                best = (abs(middle - centre), first)
        if best is None:
            sys.exit(f"no room for {count} pins near {centre:.1f}")
        first = best[1]
        for index in range(first, first + count):
            self.used[index] = True
        return self.slots[first:first + count]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True, help="data for the layout scripts")
    parser.add_argument("--make", required=True, help="die and core settings")
    parser.add_argument("--sources", help="feed points of the bumps, as the sign-off configuration takes them")
    args = parser.parse_args()

    slice_w, slice_h, slice_pins, slice_supply = read_slice_lef(args.slice_lef)
    ports = read_ports(args.netlist)

    # Outline
    wires = spine_wires(slice_pins)
    spine_min = wires / (tracks_per_um() * SPINE_USABLE)
    slice_rows = snap_up(slice_h, ROW_H)
    column_pitch = snap_down(slice_w + CHANNEL_MAX, SLICE_X_GRID)
    channel = column_pitch - slice_w
    if channel < 0:
        sys.exit("slice wider than its column pitch")
    row_width = COLUMNS * column_pitch - channel
    height = snap_up(max(2 * slice_rows + spine_min + 2 * EDGE_MARGIN, (row_width + 2 * EDGE_MARGIN) / 2), ROW_H)
    width = 2 * height
    spine_low = EDGE_MARGIN + slice_rows
    spine_high = height - EDGE_MARGIN - slice_rows
    west = snap_down((width - row_width) / 2, SLICE_X_GRID)

    # Slices
    sites = []
    columns = []
    for column in range(COLUMNS):
        x = west + column * column_pitch
        columns.append((x, x + slice_w))
        sites.append((column, "R0", x, EDGE_MARGIN))
    for column in range(COLUMNS):
        sites.append((column + COLUMNS, "MX", columns[column][0], spine_high))

    # Supply straps on M7 repeat with the columns, so every slice sees the same pattern.
    m7_pitch = column_pitch / STRAPS_PER_COLUMN
    m7_offset = west + m7_pitch / 4
    # A hair under half the pitch, which the grid generator takes as the least pitch
    m7_spacing = m7_pitch / 2 - M7_WIDTH - 0.002
    # Strap offsets are to the centre line of the first strap, as the grid generator takes them.
    m7_centres = []
    position = m7_offset
    while position < width:
        m7_centres += [position, position + M7_WIDTH + m7_spacing]
        position += m7_pitch
    centre_pairs = []
    if CENTRE_PAIR:
        shift = (M7_WIDTH + M7_SPACE) / 2
        for left, right in columns:
            middle = (left + right) / 2
            centre_pairs += [("VDD", middle - shift), ("VSS", middle + shift)]
            for net, centre in centre_pairs[-2:]:
                if any(abs(centre - other) < M7_WIDTH + M7_SPACE for other in m7_centres):
                    sys.exit(f"centre strap at {centre:.3f} meets a regular strap")
        m7_centres += [centre for net, centre in centre_pairs]
    m7_blocked = [(centre - M7_WIDTH / 2 - PIN_CLEAR, centre + M7_WIDTH / 2 + PIN_CLEAR) for centre in m7_centres]

    # Bumps: a checkerboard over the whole block, VDD where row and column indices add up even.
    bump_columns = int(width // BUMP_PITCH) + 1
    bump_rows = int(height // BUMP_PITCH) + 1
    if (bump_columns - 1) * BUMP_PITCH > width - BUMP_PITCH / 4:
        bump_columns -= 1
    if (bump_rows - 1) * BUMP_PITCH > height - BUMP_PITCH / 4:
        bump_rows -= 1
    bump_x0 = (width - (bump_columns - 1) * BUMP_PITCH) / 2 + BUMP_SHIFT
    bump_y0 = (height - (bump_rows - 1) * BUMP_PITCH) / 2
    if bump_x0 + (bump_columns - 1) * BUMP_PITCH + M9_WIDTH > width:
        sys.exit("the last bump column lies off the die")

    # M9: VDD and VSS fingers in turn over the whole die, VDD first
    finger_pitch = M9_WIDTH + M9_SPACE
    m9_count = int((width - M9_WIDTH) / finger_pitch) + 1
    m9_count -= m9_count % 2
    m9_offset = (width - (m9_count - 1) * finger_pitch) / 2
    fingers = [("VDD" if k % 2 == 0 else "VSS", m9_offset + k * finger_pitch) for k in range(m9_count)]

    # M8: VDD straps over the lower slices' VDD pins, VSS half a pair pitch north
    vdd_pin = min(y0 + y1 for y0, y1 in slice_supply["VDD"]) / 2 + EDGE_MARGIN
    if abs(5.4 / M8_PAIR_PITCH - round(5.4 / M8_PAIR_PITCH)) > 1e-9:
        sys.exit("the M8 pair pitch must divide the slice's supply pin pitch")
    m8_offset = vdd_pin
    while m8_offset - M8_PAIR_PITCH - M8_WIDTH / 2 >= SOUTH_PIN_CLEAR:
        m8_offset -= M8_PAIR_PITCH
    if m8_offset - M8_WIDTH / 2 < SOUTH_PIN_CLEAR:
        m8_offset += M8_PAIR_PITCH

    # Feed points: every finger of the bump's net under its pad, at PAD_POINTS heights over the pad
    bumps = []
    feeds = []
    for i in range(bump_columns):
        for j in range(bump_rows):
            x = bump_x0 + i * BUMP_PITCH
            y = bump_y0 + j * BUMP_PITCH
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            under = [fx for fnet, fx in fingers if fnet == net and abs(fx - x) <= (PAD_SIZE - M9_WIDTH) / 2]
            if not under:
                sys.exit(f"no {net} finger under the pad at {x:.3f}")
            bumps.append((net, x, y, len(under)))
            step = (PAD_SIZE - M9_WIDTH) / PAD_POINTS
            for fx in under:
                for m in range(PAD_POINTS):
                    fy = y - (PAD_SIZE - M9_WIDTH) / 2 + step * (m + 0.5)
                    if M9_WIDTH / 2 <= fy <= height - M9_WIDTH / 2:
                        feeds.append((net, fx, fy))

    # Stream pins on the south edge, each column's data under the slice pins that it feeds or leaves.
    south = Edge("M7", 1.0, width - 1.0, m7_blocked)
    placed = {}

    def centre_of(name_prefix):
        xs = [x for name, (layer, x, y) in slice_pins.items() if name.split("[")[0] == name_prefix]
        return (min(xs) + max(xs)) / 2

    for column in range(COLUMNS):
        left = columns[column][0]
        for port, slice_port in (("s_axis_load_tdata", "load_data"), ("m_axis_emb_tdata", "result_data")):
            names = [f"{port}[{128 * column + bit}]" for bit in range(128)]
            for name, x in zip(names, south.take(len(names), left + centre_of(slice_port))):
                placed[name] = ("M7", x, 0.0)
    middle = width / 2
    desc = sorted((n for n in ports if n.startswith("s_axis_desc_tdata[")), key=lambda n: int(n[18:-1]))
    handshake = [n for n in ports if n.startswith(("s_axis_", "m_axis_")) and n not in placed and n not in desc]
    for group in (desc, sorted(handshake)):
        for name, x in zip(group, south.take(len(group), middle)):
            placed[name] = ("M7", x, 0.0)

    # Clock, control and test pins at the west end of the spine, clocks spaced from their neighbours.
    west_edge = Edge("M4", spine_low + 1.0, spine_high - 1.0)
    order = []
    order += sorted((n for n in ports if n.startswith("scan_in[")), key=lambda n: int(n[8:-1]))
    order += ["scan_en", "rst_n", None, "clk", None, "s_axil_aclk", None, "s_axil_aresetn"]
    lite = [n for n in ports if n.startswith("s_axil_") and n not in order]
    order += sorted(lite, key=lambda n: (n.split("[")[0], int(n.split("[")[1][:-1]) if "[" in n else 0))
    order += ["irq"]
    order += sorted((n for n in ports if n.startswith("scan_out[")), key=lambda n: int(n[9:-1]))
    spine_middle = (spine_low + spine_high) / 2
    for name, y in zip(order, west_edge.take(len(order), spine_middle)):
        if name is not None:
            placed[name] = ("M4", 0.0, y)

    missing = sorted(set(ports) - set(placed))
    if missing:
        sys.exit(f"ports without a pin site: {' '.join(missing[:10])}")
    extra = sorted(set(placed) - set(ports))
    if extra:
        sys.exit(f"pin sites for ports that do not exist: {' '.join(extra[:10])}")

    # Tcl data
    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/risnjak_agg/floorplan.py\n")
        out.write(f"set ::fp_die {{0 0 {width:.3f} {height:.3f}}}\n")
        out.write(f"set ::fp_spine {{0 {spine_low:.3f} {width:.3f} {spine_high:.3f}}}\n")
        out.write(f"set ::fp_channel {channel:.3f}\n")
        out.write("set ::fp_columns {" + " ".join(f"{{{a:.3f} {b:.3f}}}" for a, b in columns) + "}\n")
        out.write("set ::fp_slices {" + " ".join(f"{{{k} {o} {x:.3f} {y:.3f}}}" for k, o, x, y in sites) + "}\n")
        out.write(f"set ::fp_m7 {{{M7_WIDTH} {m7_spacing:.3f} {m7_pitch:.3f} {m7_offset:.3f}}}\n")
        out.write(f"set ::fp_m8 {{{M8_WIDTH} {M8_PAIR_PITCH / 2 - M8_WIDTH:.3f} {M8_PAIR_PITCH:.3f} {m8_offset:.3f}}}\n")
        out.write(f"set ::fp_m9 {{{M9_WIDTH} {M9_SPACE} {2 * finger_pitch:.3f} {m9_offset:.3f} {m9_count // 2}}}\n")
        out.write("set ::fp_m7_centre {" + " ".join(f"{{{n} {c:.3f}}}" for n, c in centre_pairs) + "}\n")
        out.write(f"set ::fp_pad {PAD_SIZE:.3f}\n")
        out.write("set ::fp_bumps {" + " ".join(f"{{{n} {x:.3f} {y:.3f} {k}}}" for n, x, y, k in bumps) + "}\n")
        out.write("set ::fp_pins {\n")
        for name in sorted(placed):
            layer, x, y = placed[name]
            out.write(f"  {{{name} {layer} {x:.3f} {y:.3f}}}\n")
        out.write("}\n")

    with open(args.make, "w") as out:
        out.write("# Generated by flow/risnjak_agg/floorplan.py\n")
        out.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")

    if args.sources:
        with open(args.sources, "w") as out:
            for net in ("VDD", "VSS"):
                points = ", ".join(f'["M9", {fx:.3f}, {fy:.3f}]' for n, fx, fy in feeds if n == net)
                out.write(f"sources.{net} = [{points}]\n")

    print(f"spine: {wires} wires over {tracks_per_um():.1f} tracks/um at {SPINE_USABLE:.0%} "
          f"need {spine_min:.1f} um, given {spine_high - spine_low:.2f} um")
    print(f"slice {slice_w:.3f} x {slice_h:.3f} um, channels {channel:.3f} um, die {width:.3f} x {height:.3f} um")
    print(f"{len(placed)} pins, {len(bumps)} bumps in {bump_columns} x {bump_rows}, pads {PAD_SIZE:.2f} um, "
          f"{len(feeds)} feed points, {m9_count} M9 fingers")


if __name__ == "__main__":
    main()
