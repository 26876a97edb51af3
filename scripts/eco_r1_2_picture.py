#!/usr/bin/env python3
"""Picture of the part of the 1.2 top that release 1.2 changed, over its 1.1 layout.

Reads the 1.1 and 1.2 final DEFs of the top, the list of nets that the 1.2 stage routed again and the LEF
sizes of the cells, and draws a window of the 1.2 top (run it with a Python that has the klayout module):
logic cells and registers in grey and blue, free spare cells in light red, and in colours of their own the
REVISION ties that drove a rewired bit in 1.1 (old ties), the ties that drive it in 1.2 (new ties), the spare
cell in use, the cells that it drives (the loads it took) and the gate that drives it. The 1.2 wiring of the
rerouted nets is drawn on top of their 1.1 wiring, which is drawn in a dark outline. The window is the box of
the changed cells with a margin, unless --window gives one. Prints each cell it marks and exits 1 on a DEF
or LEF it cannot read, or when the nets' drivers show no rewired bit or no spare in use.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import PHYSICAL_ONLY, REGISTER, SPARE, def_placements, lef_sizes, unescape  # noqa: E402
from netlist import NetlistError  # noqa: E402

SWAPPED = {"E", "W", "FE", "FW"}
OUTPUT_PINS = {"Y", "H", "L", "Q", "QN", "CON", "SN"}
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")

# Drawing order: later kinds are drawn over earlier ones
KINDS = [
    ("logic", "logic cells", 0xd0d0d0, 0xb0b0b0),
    ("register", "registers", 0x9dbbe0, 0x7fa0c8),
    ("spare", "free spare cells", 0xf0a0a0, 0xd08080),
    ("old_wire", "1.1 wiring of the same nets", 0xffffff, 0x303030),
    ("wire", "1.2 wiring of the rerouted nets", 0x20a0a0, 0x108080),
    ("driver", "gate driving the spare", 0x3040c0, 0x101880),
    ("load", "loads the spare took", 0x40c8f0, 0x1080b0),
    ("old_tie", "ties of the rewired bits in 1.1", 0xf09020, 0xa05000),
    ("new_tie", "ties of the rewired bits in 1.2", 0x20b020, 0x006000),
    ("in_use", "spare cell in use", 0xd020d0, 0x800080),
]


class InputError(Exception):
    pass


def read_nets(path, wanted, required=True):
    """Connections and wiring of some nets of a DEF: {net: ([(inst, pin)], [(layer, [(x, y)]) ...])}."""
    nets = {}
    inside = False
    current = None
    text = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = bool(re.match(r"NETS \d+ ;$", stripped))
                continue
            if stripped == "END NETS":
                break
            if current is None:
                match = re.match(r"^- (\S+)", stripped)
                if match and unescape(match.group(1)) in wanted:
                    current = unescape(match.group(1))
                    text = stripped
                    if stripped.endswith(";"):
                        nets[current] = parse_net(text)
                        current = None
                continue
            text += " " + stripped
            if stripped.endswith(";"):
                nets[current] = parse_net(text)
                current = None
    missing = sorted(set(wanted) - set(nets))
    if missing and required:
        raise InputError("%s has no net %s" % (path, ", ".join(missing)))
    return nets


def parse_net(text):
    head, _, rest = text.partition(" + ")
    connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    wires = []
    routed = re.search(r"\+ ROUTED (.*)", text)
    if routed:
        for part in re.split(r"\bNEW\b", routed.group(1)):
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = []
            x = y = None
            for px, py in POINT.findall(part.split("RECT")[0]):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            if points:
                wires.append((layer, points))
    return connections, wires


def driver_of(connections, masters):
    for inst, pin in connections:
        if inst != "PIN" and pin in OUTPUT_PINS and masters.get(inst, "").endswith(("_R", "_L", "_SL")):
            return inst, pin
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old_def", help="final DEF of the top in 1.1")
    parser.add_argument("new_def", help="final DEF of the top in 1.2")
    parser.add_argument("--nets", required=True, help="nets the 1.2 stage routed again, one a line")
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files with the size of every master")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
    parser.add_argument("--wire-um", type=float, default=0.15, help="width the wires are drawn with")
    parser.add_argument("--margin-um", type=float, default=4.0)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"), help="um")
    args = parser.parse_args()
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        print("eco_r1_2_picture: %s (run with a Python that has the klayout module)" % error)
        return 1
    try:
        wanted = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")]
        if not wanted:
            raise InputError("%s names no net" % args.nets)
        units, components = def_placements(args.new_def)
        _, old_components = def_placements(args.old_def)
        sizes = lef_sizes(args.lefs)
        new_nets = read_nets(args.new_def, set(wanted))
        old_nets = read_nets(args.old_def, set(wanted), required=False)
    except (NetlistError, InputError, OSError) as error:
        print("eco_r1_2_picture: %s" % error)
        return 1

    masters = {name: master for name, master, _, _ in components}
    old_masters = {name: master for name, master, _, _ in old_components}
    marks = {}
    for net in wanted:
        new_connections = new_nets[net][0]
        new_driver = driver_of(new_connections, masters)
        old_driver = driver_of(old_nets[net][0], old_masters) if net in old_nets else None
        if new_driver and masters[new_driver[0]].startswith("TIE") and old_driver and old_driver != new_driver:
            marks[old_driver[0]] = ("old_tie", "%s (%s): drove %s in 1.1" % (old_driver[0], old_masters[old_driver[0]], net), [])
            marks[new_driver[0]] = ("new_tie", "%s (%s): drives %s in 1.2" % (new_driver[0], masters[new_driver[0]], net), [])
        if new_driver and SPARE.match(new_driver[0]) and not masters[new_driver[0]].startswith("TIE"):
            marks[new_driver[0]] = ("in_use", "%s (%s): drives %s" % (new_driver[0], masters[new_driver[0]], net), [])
            for inst, pin in new_connections:
                if (inst, pin) != new_driver:
                    pins = [pin] + (marks[inst][2] if inst in marks and marks[inst][0] == "load" else [])
                    marks[inst] = ("load", "%s/%s: load on %s" % (inst, "/".join(sorted(pins)), net), pins)
    for net in wanted:
        connections = new_nets[net][0]
        driver = driver_of(connections, masters)
        if driver and any(marks.get(inst, ("",))[0] == "in_use" for inst, _ in connections if (inst, _) != driver):
            marks[driver[0]] = ("driver", "%s (%s): drives the spare through %s" % (driver[0], masters[driver[0]], net), [])
    kinds_marked = {mark[0] for mark in marks.values()}
    if not {"old_tie", "new_tie"} <= kinds_marked or "in_use" not in kinds_marked:
        print("eco_r1_2_picture: the nets show %s, not rewired ties and a spare in use" % sorted(kinds_marked))
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number + 1, 0) for number, (kind, _, _, _) in enumerate(KINDS)}
    counts = {kind: 0 for kind, _, _, _ in KINDS}
    marked_box = None
    for name, master, origin, orient in components:
        if PHYSICAL_ONLY.match(master) or origin is None or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        x, y = origin
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if name in marks:
            kind = marks[name][0]
            marked_box = box if marked_box is None else marked_box + box
        elif not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            continue
        elif SPARE.match(name):
            kind = "spare"
        elif REGISTER.match(master):
            kind = "register"
        else:
            kind = "logic"
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    missing = sorted(name for name in marks if name not in masters)
    if missing:
        print("eco_r1_2_picture: marked cells not in %s: %s" % (args.new_def, ", ".join(missing)))
        return 1
    half = round(args.wire_um * units / 2)
    for nets, kind in ((old_nets, "old_wire"), (new_nets, "wire")):
        for net, (_, wires) in sorted(nets.items()):
            for layer, points in wires:
                if len(points) == 1:
                    x, y = points[0]
                    top.shapes(layers[kind]).insert(db.Box(x - half, y - half, x + half, y + half))
                else:
                    top.shapes(layers[kind]).insert(db.Path([db.Point(x, y) for x, y in points], 2 * half, half, half))
                counts[kind] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (kind, _, fill, frame) in enumerate(KINDS):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number + 1, index + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if kind == "old_wire" else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    if args.window:
        wx1, wy1, wx2, wy2 = args.window
    else:
        margin = args.margin_um
        wx1, wy1 = marked_box.left / units - margin, marked_box.bottom / units - margin
        wx2, wy2 = marked_box.right / units + margin, marked_box.top / units + margin
    if wx2 <= wx1 or wy2 <= wy1:
        print("eco_r1_2_picture: empty window")
        return 1
    height = round(args.width * (wy2 - wy1) / (wx2 - wx1))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, db.DBox(wx1, wy1, wx2, wy2), False)
    for name in sorted(marks, key=lambda item: [kind for kind, _, _, _ in KINDS].index(marks[item][0])):
        print("eco_r1_2_picture: %-8s %s" % (marks[name][0], marks[name][1]))
    for kind, label, _, _ in KINDS:
        print("eco_r1_2_picture: %-34s %7d" % (label, counts[kind]))
    print("eco_r1_2_picture: the loads take %d pins of the spare's net"
          % sum(len(mark[2]) for mark in marks.values() if mark[0] == "load"))
    print("eco_r1_2_picture: window %.2f %.2f %.2f %.2f um; wrote %s (%d x %d)"
          % (wx1, wy1, wx2, wy2, args.out, args.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
