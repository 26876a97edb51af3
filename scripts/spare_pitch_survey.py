#!/usr/bin/env python3
"""Spare groups that the placement rule of flow/common/eco_spares.tcl would make at other square pitches.

Reads a level's DEF without spares (its 1.0 final DEF), takes the centre of every register, and for each
pitch given puts a group at the centre of the registers in each square, then more groups where a register
is still farther than the reach, by the same rule as the layout script. Prints the groups, the spare
cells (13 a group) and the farthest register from a group point, before legalization.
"""
import argparse
import math
import sys

from check_spares import Nearest, REGISTER, def_placements, lef_sizes
from netlist import NetlistError

CELLS_PER_GROUP = 13


def register_centres(def_path, lefs):
    units, components = def_placements(def_path)
    sizes = lef_sizes(lefs)
    centres = []
    for name, master, origin, _ in components:
        if not REGISTER.match(master) or name.startswith("spare_"):
            continue
        if origin is None:
            raise NetlistError("register %s is not placed" % name)
        if master not in sizes:
            raise NetlistError("no LEF size for %s" % master)
        width, height = sizes[master]
        centres.append((origin[0] / units + width / 2, origin[1] / units + height / 2))
    if not centres:
        raise NetlistError("%s has no register" % def_path)
    return centres


def group_points(registers, pitch, reach):
    squares = {}
    for x, y in registers:
        entry = squares.setdefault((int(x // pitch), int(y // pitch)), [0.0, 0.0, 0])
        entry[0] += x
        entry[1] += y
        entry[2] += 1
    points = [(sum_x / count, sum_y / count)
              for _, (sum_x, sum_y, count) in sorted(squares.items())]
    nearest = Nearest(points, pitch)
    uncovered = [point for point in registers if nearest.query(*point)[0] > reach]
    while uncovered:
        x0, y0 = uncovered[0]
        close = [(x, y) for x, y in uncovered if math.hypot(x - x0, y - y0) <= reach]
        point = (sum(x for x, _ in close) / len(close), sum(y for _, y in close) / len(close))
        points.append(point)
        uncovered = [(x, y) for x, y in uncovered if math.hypot(x - point[0], y - point[1]) > reach]
    nearest = Nearest(points, pitch)
    farthest = max(nearest.query(x, y)[0] for x, y in registers)
    return points, farthest


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="def", help="DEF of the level without spares")
    parser.add_argument("--cells", type=int, required=True, help="logic cells of the level, for the share")
    parser.add_argument("--pitches", type=float, nargs="+", required=True, help="square pitches, um")
    parser.add_argument("--reach", type=float, required=True, help="reach, um")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell LEFs")
    args = parser.parse_args()
    try:
        registers = register_centres(args.def_file, args.lefs)
        print("registers %d" % len(registers))
        for pitch in args.pitches:
            points, farthest = group_points(registers, pitch, args.reach)
            spares = CELLS_PER_GROUP * len(points)
            print("pitch %.0f um reach %.0f um: %d groups, %d spare cells, %.2f%% of %d cells, farthest register "
                  "%.1f um from a group point"
                  % (pitch, args.reach, len(points), spares, 100.0 * spares / args.cells, args.cells, farthest))
    except (NetlistError, OSError) as error:
        print("spare_pitch_survey: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
