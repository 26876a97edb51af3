#!/usr/bin/env python3
"""Where the top's global route overflows, by region, layer and kind of net, and how full the routed layers are."""

import argparse
import collections
import math
import re
import sys

GCELL = 570
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
LAYERS = HORIZONTAL + VERTICAL
# Track pitch (um) across a wire's direction, from the top's DEF tracks; M2 has seven tracks to a 0.27 um row.
PITCH = {"M2": 0.270 / 7, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
WEST_END = 10.0
KINDS = ("clock", "port", "slice", "spine")


class Floorplan:
    def __init__(self, path, halo):
        text = open(path).read()

        def numbers(name):
            found = re.search(r"set ::%s \{(.*?)\}\n" % name, text, re.S)
            if not found:
                sys.exit(f"{path}: no {name}")
            return [float(value) for value in re.findall(r"-?[\d.]+", found.group(1))]

        _, _, self.width, self.height = numbers("fp_die")
        _, self.spine_low, _, self.spine_high = numbers("fp_spine")
        flat = numbers("fp_columns")
        self.columns = list(zip(flat[0::2], flat[1::2]))
        self.edge_margin = float(re.search(r"\{0 R0 [\d.]+ ([\d.]+)\}", text).group(1))
        self.slice_rows = [(self.edge_margin, self.spine_low), (self.spine_high, self.height - self.edge_margin)]
        # The top's cells stand between the slices' soft placement blockages.
        self.band = (self.spine_low + halo, self.spine_high - halo)

    def span(self, x):
        for index, (left, right) in enumerate(self.columns):
            if left <= x <= right:
                return f"column {index}"
        if x < self.columns[0][0] or x > self.columns[-1][1]:
            return "die end"
        return "channel"

    def region(self, x, y):
        if self.spine_low <= y <= self.spine_high:
            if x < WEST_END:
                return "spine, west pins"
            if self.band[0] <= y <= self.band[1]:
                return "spine, cell band"
            return "spine, halo strips"
        if y < self.edge_margin or y > self.height - self.edge_margin:
            return "edge strips"
        if self.span(x).startswith("column"):
            return "over the slices"
        return "channels"

    def extent(self, region):
        """Height and width (um) of a region of the spine."""
        if region == "spine, cell band":
            return self.band[1] - self.band[0], self.width
        if region == "spine, halo strips":
            return (self.spine_high - self.spine_low) - (self.band[1] - self.band[0]), self.width
        return None


def read_report(path):
    pattern = re.compile(r"violation type: (\w+) congestion\n\s*srcs: (.*)\n\s*comment: capacity:(\d+) usage:(\d+) "
                         r"congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    edges = []
    for kind, nets, capacity, usage, overflow, x0, y0, x1, y1 in pattern.findall(open(path).read()):
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        edges.append({
            "direction": "H" if kind == "Horizontal" else "V",
            "nets": set(name[4:] for name in nets.split()),
            "capacity": int(capacity), "usage": int(usage), "overflow": int(overflow),
            "x": x, "y": y, "cell": (int(x * 1000) // GCELL, int(y * 1000) // GCELL),
        })
    if not edges:
        sys.exit(f"{path}: no congestion entries")
    return edges


def read_kinds(path):
    kinds = {}
    for line in open(path):
        fields = line.split()
        kinds[fields[0]] = (fields[1], fields[2] if len(fields) > 2 else "")
    return kinds


def gather_bus(kind, detail):
    return (kind == "spine" and detail == "u_all_gather") or (kind == "slice" and "gather" in detail)


def read_segments(path, wanted, spine_rows):
    """Layers of each net on the wanted gcell edges, and the wires across each column of the spine's edges.

    An edge is keyed by its direction and the gcell west or south of it."""
    found = collections.defaultdict(set)
    cuts = collections.defaultdict(list)
    net = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
            continue
        if len(fields) != 6 or fields[2] != fields[5]:
            continue
        x0, y0, x1, y1 = (int(fields[index]) // GCELL for index in (0, 1, 3, 4))
        layer = fields[2]
        if y0 == y1:
            for gx in range(min(x0, x1), max(x0, x1)):
                if ("H", gx, y0) in wanted:
                    found[("H", gx, y0)].add((net, layer))
                if spine_rows[0] <= y0 <= spine_rows[1]:
                    cuts[gx].append((net, layer))
        else:
            for gy in range(min(y0, y1), max(y0, y1)):
                if ("V", x0, gy) in wanted:
                    found[("V", x0, gy)].add((net, layer))
    return found, cuts


def edge_key(edge, shift):
    gx, gy = edge["cell"]
    return ("H", gx + shift, gy) if edge["direction"] == "H" else ("V", gx, gy + shift)


def def_paths(path, section):
    """Layer, width and points of each wire in a DEF section (NETS or SPECIALNETS), in um."""
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    wire = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\b(?:\s+(\d+))?(?:\s+\+\s+SHAPE\s+\S+)?\s+(\(.*)")
    inside = False
    scale = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith(section + " "):
            inside = True
        elif line.startswith("END " + section):
            return
        if not inside:
            continue
        found = wire.search(line)
        if not found:
            continue
        points = []
        for x, y in point.findall(found.group(3)):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else float(x) / scale, previous[1] if y == "*" else float(y) / scale))
        yield found.group(1), float(found.group(2) or 0) / scale, points


def routed_lengths(path, floorplan):
    """Wire length (um) of the routed DEF's signal nets by layer and region."""
    lengths = collections.defaultdict(float)
    for layer, width, points in def_paths(path, "NETS"):
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            length = abs(xb - xa) + abs(yb - ya)
            if length:
                x, y = (xa + xb) / 2, (ya + yb) / 2
                region = floorplan.region(x, y)
                lengths[(layer, region)] += length
                if region == "spine, cell band" and layer in HORIZONTAL:
                    lengths[(layer, floorplan.span(x))] += length
    return lengths


def supply_tracks(path, floorplan):
    """Track length (um) that the supply straps take in each region of the spine, by layer.

    A strap takes the tracks within its width and one pitch."""
    taken = collections.defaultdict(float)
    for layer, width, points in def_paths(path, "SPECIALNETS"):
        if layer not in PITCH or not width or len(points) != 2:
            continue
        (xa, ya), (xb, yb) = points
        tracks = math.floor((width + PITCH[layer]) / PITCH[layer])
        if ya == yb and layer in HORIZONTAL:
            region = floorplan.region((xa + xb) / 2, ya)
            taken[(layer, region)] += tracks * abs(xb - xa)
        elif xa == xb and layer in VERTICAL:
            # A vertical strap crosses each band of the spine
            for region in ("spine, cell band", "spine, halo strips"):
                low, high = (floorplan.band if region == "spine, cell band" else (floorplan.spine_low, floorplan.spine_high))
                overlap = max(0.0, min(max(ya, yb), high) - max(min(ya, yb), low))
                if region == "spine, halo strips":
                    overlap -= max(0.0, min(max(ya, yb), floorplan.band[1]) - max(min(ya, yb), floorplan.band[0]))
                taken[(layer, region)] += tracks * overlap
    return taken


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def draw(edges, floorplan, path, tile=4):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("risnjak_agg")
    outline = layout.layer(1, 0)
    slices = layout.layer(2, 0)
    band = layout.layer(3, 0)
    halo = layout.layer(4, 0)
    labels = layout.layer(5, 0)
    levels = [(1, 1), (2, 3), (4, 7), (8, 10 ** 6)]
    heat = [layout.layer(10 + index, 0) for index in range(len(levels))]

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    def label(text, x, y):
        shape = db.DText(text, db.DTrans(x, y))
        shape.size = 7
        top.shapes(labels).insert(shape)

    top.shapes(outline).insert(box(0, 0, floorplan.width, floorplan.height))
    top.shapes(outline).insert(box(0, floorplan.spine_low, floorplan.width, floorplan.spine_high))
    top.shapes(band).insert(box(0, floorplan.band[0], floorplan.width, floorplan.band[1]))
    top.shapes(halo).insert(box(0, floorplan.spine_low, floorplan.width, floorplan.band[0]))
    top.shapes(halo).insert(box(0, floorplan.band[1], floorplan.width, floorplan.spine_high))
    for row, (low, high) in enumerate(floorplan.slice_rows):
        for index, (left, right) in enumerate(floorplan.columns):
            top.shapes(slices).insert(box(left, low, right, high))
            label(f"slice {index + 4 * row}", (left + right) / 2 - 15, (low + high) / 2)

    # Overflow summed over tiles of 4 x 4 gcells (2.28 um), so that it shows at this scale
    tiles = collections.Counter()
    for edge in edges:
        gx, gy = edge["cell"]
        tiles[(gx // tile, gy // tile)] += edge["overflow"]
    side = tile * GCELL / 1000
    for (tx, ty), overflow in tiles.items():
        level = next(index for index, (low, high) in enumerate(levels) if low <= overflow <= high)
        top.shapes(heat[level]).insert(box(tx * side, ty * side, (tx + 1) * side, (ty + 1) * side))

    legend_y = floorplan.height + 6
    label("Tracks over the adjusted capacity in each 2.28 um square:", 10, legend_y + 1)
    for index, (low, high) in enumerate(levels):
        x = 290 + 62 * index
        top.shapes(heat[index]).insert(box(x, legend_y, x + 8, legend_y + 8))
        label(f"{low}" if low == high else (f"{low} to {high}" if high < 1000 else f"{low} or more"), x + 12, legend_y + 1)
    top.shapes(halo).insert(box(560, legend_y, 568, legend_y + 8))
    label(f"slice halo ({floorplan.band[0] - floorplan.spine_low:g} um)", 572, legend_y + 1)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.clear_layers()
    styles = [(slices, 0x5a7896, 0xdce4ee, 0), (band, 0xb0b0b0, 0xececec, 0), (halo, 0xb0b0b0, 0xc8c8c8, 9),
              (outline, 0x000000, 0x000000, 1), (labels, 0x202020, 0x202020, 0)]
    styles += [(layer, color, color, 0) for layer, color in zip(heat, (0xf2c94c, 0xf2852e, 0xd0311c, 0x6e0000))]
    for layer, frame, fill, dither in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.max_hier()
    view.zoom_box(box(-6, -6, floorplan.width + 6, floorplan.height + 22))
    view.save_image(path, 1500, 800)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--segments", required=True, help="the same route's segments (write_global_route_segments)")
    parser.add_argument("--nets", required=True, help="kind of each net, from flow/risnjak_agg/grt_report.tcl")
    parser.add_argument("--floorplan", required=True, help="the top's floorplan data (floorplan.tcl)")
    parser.add_argument("--halo", type=float, default=10.0,
                        help="depth (um) of the soft placement blockage around each slice (MACRO_PLACE_HALO)")
    parser.add_argument("--def", dest="routed_def", help="routed DEF, for wire length by layer and region")
    parser.add_argument("--png", help="picture of the overflow over the outline")
    args = parser.parse_args()

    floorplan = Floorplan(args.floorplan, args.halo)
    edges = read_report(args.report)
    kinds = read_kinds(args.nets)
    total = sum(edge["overflow"] for edge in edges)
    print(f"{len(edges)} edges in the report, {total} tracks over the adjusted capacity")
    directions = collections.Counter()
    for edge in edges:
        directions[edge["direction"]] += edge["overflow"]
    print(f"On horizontal edges {directions['H']} tracks, on vertical {directions['V']}")
    levels = collections.Counter(edge["overflow"] for edge in edges)
    print("Edges by tracks over: " + ", ".join(f"{over}: {count}" for over, count in sorted(levels.items())))
    capacities = sorted(edge["capacity"] for edge in edges if edge["direction"] == "H")
    print(f"Adjusted capacity of the horizontal edges: {capacities[0]} to {capacities[-1]}, "
          f"median {capacities[len(capacities) // 2]}")

    # Regions
    by_region = collections.defaultdict(lambda: [0, 0])
    by_span = collections.defaultdict(lambda: [0, 0])
    for edge in edges:
        edge["region"] = floorplan.region(edge["x"], edge["y"])
        by_region[edge["region"]][0] += 1
        by_region[edge["region"]][1] += edge["overflow"]
        if edge["region"].startswith("spine"):
            by_span[floorplan.span(edge["x"])][0] += 1
            by_span[floorplan.span(edge["x"])][1] += edge["overflow"]
    regions = ["spine, cell band", "spine, halo strips", "spine, west pins", "channels", "over the slices", "edge strips"]
    table("By region", ["region", "edges", "tracks over", "share"],
          [[name, by_region[name][0], by_region[name][1], share(by_region[name][1], total)] for name in regions])
    table("Spine by the column below it", ["span", "edges", "tracks over", "share"],
          [[name, count, over, share(over, total)] for name, (count, over) in sorted(by_span.items())])

    # The report names a gcell; the edge meant is the one that the listed nets cross.
    wanted = set()
    for edge in edges:
        wanted.add(edge_key(edge, 0))
        wanted.add(edge_key(edge, -1))
    spine_rows = (int(floorplan.spine_low * 1000) // GCELL, int(floorplan.spine_high * 1000) // GCELL)
    found, cuts = read_segments(args.segments, wanted, spine_rows)
    matches = [sum(len({net for net, layer in found.get(edge_key(edge, shift), ())} & edge["nets"]) for edge in edges)
               for shift in (0, -1)]
    shift = 0 if matches[0] >= matches[1] else -1
    listed = sum(len(edge["nets"]) for edge in edges)
    print(f"\nListed nets that cross the gcell's east or north edge: {matches[0]} of {listed}; "
          f"its west or south edge: {matches[1]}")

    # Layers and kinds of net on the overflowing edges
    layer_use = collections.Counter()
    kind_use = collections.Counter()
    pin_use = collections.Counter()
    module_use = collections.Counter()
    for edge in edges:
        for net, layer in found.get(edge_key(edge, shift), ()):
            if net not in edge["nets"]:
                continue
            layer_use[layer] += 1
            kind, detail = kinds.get(net, ("unknown", ""))
            kind_use["all-gather" if gather_bus(kind, detail) else kind] += 1
            if kind == "slice":
                for pin in detail.split(","):
                    pin_use[pin] += 1
            elif kind == "spine":
                module_use[detail] += 1
    wires = sum(layer_use.values())
    table("Wires of the listed nets across the overflowing edges", ["layer", "wires", "share"],
          [[layer, layer_use[layer], share(layer_use[layer], wires)] for layer in LAYERS])
    table("The same wires by kind of net (the all-gather counted apart)", ["kind", "wires", "share"],
          [[kind, kind_use[kind], share(kind_use[kind], wires)] for kind in ("all-gather",) + KINDS])
    table("Slice nets among them, by the slice pin they meet", ["slice pin", "wires"],
          [[pin, count] for pin, count in pin_use.most_common(6)])
    table("Spine nets among them, by the module that drives them", ["module", "wires"],
          [[module, count] for module, count in module_use.most_common(6)])

    # Cuts across the spine: wires over each gcell column, by layer
    profile = {}
    for gx, crossing in cuts.items():
        counter = collections.Counter(layer for net, layer in crossing)
        counter["all"] = len(crossing)
        counter["all-gather"] = sum(gather_bus(*kinds.get(net, ("", ""))) for net, layer in crossing)
        profile[gx] = counter
    overflow_at = collections.Counter()
    for edge in edges:
        overflow_at[edge["cell"][0] + (shift if edge["direction"] == "H" else 0)] += edge["overflow"]
    places = [("busiest cut", max(profile, key=lambda gx: profile[gx]["all"]))]
    for index, (left, right) in enumerate(floorplan.columns):
        places.append((f"column {index} centre", int((left + right) / 2 * 1000) // GCELL))
    rows = []
    for name, gx in places:
        counter = profile.get(gx, collections.Counter())
        rows.append([name, f"{gx * GCELL / 1000:.1f}", counter["all"], counter["all-gather"]]
                    + [counter[layer] for layer in HORIZONTAL])
    band_height = floorplan.band[1] - floorplan.band[0]
    rows.append(["tracks across the cell band", "", "", ""] + [f"{band_height / PITCH[layer]:.0f}" for layer in HORIZONTAL])
    rows.append(["tracks across the spine", "", "", ""]
                + [f"{(floorplan.spine_high - floorplan.spine_low) / PITCH[layer]:.0f}" for layer in HORIZONTAL])
    table("Global-route wires across the spine", ["cut", "x (um)", "wires", "all-gather"] + list(HORIZONTAL), rows)
    bins = collections.defaultdict(lambda: [0, 0])
    for gx, counter in profile.items():
        level = min(counter["all"] // 250 * 250, 1750)
        bins[level][0] += 1
        bins[level][1] += overflow_at[gx]
    table("Overflow by the wires across the spine at that place", ["wires across", "gcell columns", "tracks over"],
          [[f"{level} to {level + 249}" if level < 1750 else "1750 or more", count, over]
           for level, (count, over) in sorted(bins.items())])

    all_kinds = collections.Counter(kind for kind, detail in kinds.values())
    print("\nNets of each kind in the design: " + ", ".join(f"{kind} {all_kinds[kind]}" for kind in KINDS))

    if args.routed_def:
        lengths = routed_lengths(args.routed_def, floorplan)
        taken = supply_tracks(args.routed_def, floorplan)
        rows = []
        for region in ("spine, cell band", "spine, halo strips"):
            height, width = floorplan.extent(region)
            for layer in LAYERS:
                across, along = (height, width) if layer in HORIZONTAL else (width, height)
                tracks = across / PITCH[layer] * along
                free = tracks - taken[(layer, region)]
                wire = lengths[(layer, region)]
                rows.append([region, layer, f"{wire:.0f}", f"{tracks:.0f}", f"{free:.0f}", share(wire, free)])
        table("Routed wire against the track length of the spine (um); supply straps taken off",
              ["region", "layer", "wire", "tracks", "free of supply", "use"], rows)
        height, width = floorplan.extent("spine, cell band")
        rows = []
        spans = [(f"column {index}", left, right) for index, (left, right) in enumerate(floorplan.columns)]
        spans += [("channel", floorplan.columns[index][1], floorplan.columns[index + 1][0])
                  for index in range(len(floorplan.columns) - 1)]
        for name in sorted({name for name, left, right in spans}):
            along = sum(right - left for span, left, right in spans if span == name)
            row = [name, f"{along:.0f}"]
            for layer in HORIZONTAL:
                tracks = height / PITCH[layer] * width
                free = (tracks - taken[(layer, "spine, cell band")]) / tracks * height / PITCH[layer] * along
                row.append(share(lengths[(layer, name)], free))
            rows.append(row)
        table("Routed horizontal wire in the cell band, by the column below it (use of the tracks free of supply)",
              ["span", "length (um)"] + list(HORIZONTAL), rows)
        rows = []
        for region in regions:
            if region.startswith("spine, cell") or region.startswith("spine, halo"):
                continue
            for layer in LAYERS:
                if lengths[(layer, region)] >= 1:
                    rows.append([region, layer, f"{lengths[(layer, region)]:.0f}"])
        table("Routed wire elsewhere (um)", ["region", "layer", "wire"], rows)

    if args.png:
        draw(edges, floorplan, args.png)
        print(f"\nwrote {args.png}")


if __name__ == "__main__":
    main()
