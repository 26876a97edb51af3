#!/usr/bin/env python3
"""Which of the die's DRC windows each sign-off drc run checked, and their union over several runs.

The sign-off command's drc check cuts the die into equal windows, runs the deck on a draw of them and writes
each drawn window as drc/windowN.gds in its output folder, with a note in report.json of how many of the
die's windows ran. This script reads those GDS files (run it with a Python that has the klayout module),
places each one on the grid of windows from the box of its clipped shapes, and prints for every run its
window count, drc time and markers, then the union of all runs as a count of the die's windows, a map of the
die (one character per window: '#' checked by some run, '.' by none) and the unreached windows by area of
the floorplan (slices, spine, channels). The runs name no window's place, so the union is given only when
every window of every run is placed, and on no window that another of the same run took; otherwise the
script says that it claims no union. It fails on a run whose folder, report or notes are missing, and when
the GDS files found differ from the count that the run's note gives.
"""
import argparse
import glob
import json
import math
import os
import re
import sys

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
# Overlap of neighbouring windows, as the clipped shapes of the GDS files show it
HALO_UM = 0.6
EDGE_TOLERANCE_UM = 0.06
MIN_VOTES = 3


class InputError(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError("%s has no report.json" % folder)
    report = json.load(open(path))
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise InputError("%s has no drc check" % path)
    counts = [NOTE.search(note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise InputError("%s: no note of how many windows ran" % path)
    figures = drc.get("figures", {})
    markers = figures.get("drc_violations", {}).get("value")
    stock = figures.get("drc_stock_markers", {}).get("value")
    if markers is None:
        raise InputError("%s: no drc_violations figure" % path)
    return {"status": drc.get("status"), "seconds": drc.get("seconds"), "ran": int(counts[0].group(1)),
            "total": int(counts[0].group(2)), "markers": markers, "stock": stock}


def floorplan_areas(path):
    """Slices and spine boxes from the floorplan data that the top's flow writes, and the slice size."""
    areas = {"slices": [], "spine": None}
    text = open(path).read()
    match = re.search(r"set ::fp_spine \{(\S+) (\S+) (\S+) (\S+)\}", text)
    if match:
        areas["spine"] = tuple(float(value) for value in match.groups())
    match = re.search(r"set ::fp_slices \{(.*)\}\s*$", text, re.M)
    if match:
        for index, _, x, y in re.findall(r"\{(\d+) (\S+) (\S+) (\S+)\}", match.group(1)):
            areas["slices"].append((int(index), float(x), float(y)))
    if areas["spine"] is None or not areas["slices"]:
        raise InputError("%s has no spine or slices" % path)
    return areas


def area_of(box, areas, slice_size):
    x1, y1, x2, y2 = box
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    width, height = slice_size
    for index, sx, sy in areas["slices"]:
        if sx <= cx <= sx + width and sy <= cy <= sy + height:
            return "slice %d" % index
    spine = areas["spine"]
    if spine[1] <= cy <= spine[3]:
        return "spine"
    if any(sy <= cy <= sy + height for _, _, sy in areas["slices"]):
        return "channels and die edges beside the slices"
    return "die edge rows"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="output folders of signoff drc runs, each as LABEL=FOLDER")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--floorplan", help="floorplan data of the top, to name the unreached areas")
    parser.add_argument("--slice-size", type=float, nargs=2, default=(172.044, 150.120), metavar=("W", "H"))
    parser.add_argument("--list", help="file to write each run's windows to, as LABEL COLUMN ROW lines")
    args = parser.parse_args()
    try:
        import klayout.db as db
    except ImportError as error:
        print("drc_windows: FAIL: %s (run with a Python that has the klayout module)" % error)
        return 1

    width = args.die[0] / args.columns
    height = args.die[1] / args.rows
    total = args.columns * args.rows
    failures = []
    union = set()
    listing = []
    placeable = True
    try:
        areas = floorplan_areas(args.floorplan) if args.floorplan else None
        for entry in args.runs:
            label, _, folder = entry.partition("=")
            if not folder:
                raise InputError("run %s is not LABEL=FOLDER" % entry)
            report = read_report(folder)
            if report["total"] != total:
                failures.append("%s: the note counts %d windows on the die, the grid %d" % (label, report["total"], total))
            files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
            if len(files) != report["ran"]:
                failures.append("%s: %d window GDS files, the note says %d ran" % (label, len(files), report["ran"]))
            windows = set()
            unplaced = []
            twice = []
            for path in files:
                layout = db.Layout()
                layout.read(path)
                top = layout.top_cell()
                # The deck's windows overlap their neighbours by a halo. Shapes that the window's edge crosses
                # are cut there, so on most layers an edge of the layer's box lies on the window's edge plus or
                # minus the halo; each such edge votes for a column or row, and the most votes place the window
                columns, rows = {}, {}
                for layer in layout.layer_indexes():
                    part = top.dbbox_per_layer(layer)
                    if part.empty():
                        continue
                    for low, high, size, votes in ((part.left, part.right, width, columns),
                                                   (part.bottom, part.top, height, rows)):
                        for edge, shift in ((low + HALO_UM, 0), (high - HALO_UM, -1)):
                            index = round(edge / size)
                            if abs(edge - index * size) <= EDGE_TOLERANCE_UM:
                                votes[index + shift] = votes.get(index + shift, 0) + 1
                if not columns or not rows:
                    unplaced.append("%s: no layer edge on a window's edge" % os.path.basename(path))
                    continue
                column = max(sorted(columns), key=lambda index: columns[index])
                row = max(sorted(rows), key=lambda index: rows[index])
                if not (0 <= column < args.columns and 0 <= row < args.rows) \
                        or columns[column] < MIN_VOTES or rows[row] < MIN_VOTES:
                    unplaced.append("%s: column votes %s, row votes %s" % (os.path.basename(path), columns, rows))
                    continue
                if (column, row) in windows:
                    twice.append((column, row))
                windows.add((column, row))
                listing.append("%s %d %d" % (label, column, row))
            placeable = placeable and not unplaced and not twice
            new = len(windows - union)
            union |= windows
            print("run %-10s drc %s, %d of %d windows, %.0f s, markers %s (stock %s); %d placed by their shapes, "
                  "%d not, %d placed on a window already taken"
                  % (label, report["status"], report["ran"], report["total"], report["seconds"] or -1,
                     report["markers"], report["stock"], len(windows), len(unplaced), len(twice)))
            for line in unplaced[:3]:
                print("    not placed: %s" % line)
    except (InputError, OSError, ValueError, RuntimeError) as error:
        print("drc_windows: FAIL: %s" % error)
        return 1

    if not placeable:
        print("union: not claimed; the runs do not name their windows, and some windows' shapes place them on no "
              "window or on one already taken")
    else:
        print("union: %d of %d windows (%.1f%%), window %.3f x %.3f um"
              % (len(union), total, 100.0 * len(union) / total, width, height))
        print("map, north at the top, one character per window ('#' checked, '.' not):")
        for row in reversed(range(args.rows)):
            print("  " + "".join("#" if (column, row) in union else "." for column in range(args.columns)))
        if areas:
            reached, unreached = {}, {}
            for column in range(args.columns):
                for row in range(args.rows):
                    box = (column * width, row * height, (column + 1) * width, (row + 1) * height)
                    name = area_of(box, areas, args.slice_size)
                    counts = reached if (column, row) in union else unreached
                    counts[name] = counts.get(name, 0) + 1
            for name in sorted(set(unreached) | set(reached)):
                print("area %-42s %4d windows checked, %4d not" % (name, reached.get(name, 0), unreached.get(name, 0)))
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(listing) + "\n")
    for failure in failures:
        print("drc_windows: FAIL: %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
