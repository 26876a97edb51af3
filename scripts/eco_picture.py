#!/usr/bin/env python3
"""Picture of a release 1.1 layout that shows where the ECO's cells stand.

Reads a level's final DEF and the LEF sizes of its cells, and draws the die, the blocks and macros, the
logic cells, the registers, the spare groups' cells and the REVISION ties, each in a colour of its own, to a
PNG through KLayout's layout view (run it with a Python that has the klayout module). Fill, tap and decap
cells are left out. A REVISION tie is drawn as a square of --tie-um around its cell, since the cell itself is
smaller than a pixel. --window draws a part of the die. Prints how many cells of each kind it drew and the
box of the ties, and exits 1 on a DEF or LEF it cannot read or when the DEF has no spare cell.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import PHYSICAL_ONLY, REGISTER, SPARE, def_placements, lef_sizes  # noqa: E402
from netlist import NetlistError  # noqa: E402

DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
TIE = re.compile(r"^(revision_alt_\d+|u_ctrl_regs[./]u_revision[./].*)$")
SWAPPED = {"E", "W", "FE", "FW"}

# Drawing order: later kinds are drawn over earlier ones
KINDS = [
    ("block", "blocks and macros", 0x606060, 0x202020),
    ("logic", "logic cells", 0xc8c8c8, 0xc8c8c8),
    ("register", "registers", 0x6f9fd8, 0x6f9fd8),
    ("spare", "spare cells", 0xe02020, 0xe02020),
    ("tie", "REVISION ties", 0x10a010, 0x10a010),
]


def die_area(path):
    with open(path) as handle:
        for line in handle:
            match = DIEAREA.match(line.strip())
            if match:
                return [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise NetlistError("%s has no rectangular DIEAREA before its components" % path)


def kind_of(name, master):
    if TIE.match(name):
        return "tie"
    if SPARE.match(name):
        return "spare"
    if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
        return "block"
    if REGISTER.match(master):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files with the size of every master")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--tie-um", type=float, default=3.0, help="side of the square drawn at each tie")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="part of the die to draw, in um")
    args = parser.parse_args()
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        print("eco_picture: %s (run with a Python that has the klayout module)" % error)
        return 1
    try:
        units, components = def_placements(args.def_file)
        sizes = lef_sizes(args.lefs)
        x1, y1, x2, y2 = die_area(args.def_file)
    except (NetlistError, OSError) as error:
        print("eco_picture: %s" % error)
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number + 1, 0) for number, (kind, _, _, _) in enumerate(KINDS)}
    die_layer = layout.layer(100, 0)
    top.shapes(die_layer).insert(db.Box(x1, y1, x2, y2))
    counts = {kind: 0 for kind, _, _, _ in KINDS}
    ties = None
    for name, master, origin, orient in components:
        if PHYSICAL_ONLY.match(master):
            continue
        if origin is None:
            print("eco_picture: %s is not placed" % name)
            return 1
        if master not in sizes:
            print("eco_picture: no LEF size for %s (%s)" % (master, name))
            return 1
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        kind = kind_of(name, master)
        x, y = origin
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if kind == "tie":
            ties = box if ties is None else ties + box
            box = box.enlarged(max(0, round((args.tie_um * units - box.width()) / 2)),
                               max(0, round((args.tie_um * units - box.height()) / 2)))
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    if counts["spare"] == 0:
        print("eco_picture: %s has no spare cell" % args.def_file)
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    node = lay.LayerPropertiesNode()
    node.source = "100/0@%d" % (index + 1)
    node.frame_color = 0x000000
    node.fill_color = 0xffffff
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
    for number, (kind, _, fill, frame) in enumerate(KINDS):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number + 1, index + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    if args.window:
        wx1, wy1, wx2, wy2 = args.window
        if wx2 <= wx1 or wy2 <= wy1:
            print("eco_picture: empty window")
            return 1
    else:
        wx1, wy1, wx2, wy2 = x1 / units, y1 / units, x2 / units, y2 / units
    height = round(args.width * (wy2 - wy1) / (wx2 - wx1))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, db.DBox(wx1, wy1, wx2, wy2), False)
    for kind, label, _, _ in KINDS:
        print("eco_picture: %-18s %7d" % (label, counts[kind]))
    if ties is not None:
        print("eco_picture: ties within %.2f %.2f %.2f %.2f um" % (ties.left / units, ties.bottom / units,
                                                                  ties.right / units, ties.top / units))
    print("eco_picture: wrote %s (%d x %d)" % (args.out, args.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
