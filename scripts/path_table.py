"""Table of the named paths' slack and the named nets' routed length, from the path reports of each layout.

Usage: path_table.py FOLDER LAYOUT...  (FOLDER holds LAYOUT_slow.txt, setup at SS, and LAYOUT_fast.txt, hold at FF)
"""
import os
import re
import sys

SLACK = re.compile(r"^(\S+/D) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
NET = re.compile(r"^net (\S+) (?:([\d.]+) um|absent)$")


def read(path):
    slacks = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            match = SLACK.match(line)
            if match:
                slacks[match.group(1)] = float(match.group(4))
            match = NET.match(line.strip())
            if match:
                nets[match.group(1)] = match.group(2) or "-"
    if not slacks or not nets:
        sys.exit("path table: %s has no slack or net lines" % path)
    return slacks, nets


def main():
    folder, layouts = sys.argv[1], sys.argv[2:]
    if not layouts:
        sys.exit(__doc__)
    setup = {}
    hold = {}
    lengths = {}
    for layout in layouts:
        setup[layout], lengths[layout] = read(os.path.join(folder, "%s_slow.txt" % layout))
        hold[layout], _ = read(os.path.join(folder, "%s_fast.txt" % layout))
    endpoints = list(setup[layouts[0]])
    width = max(len(name) for name in endpoints + list(lengths[layouts[0]]))
    print("%-*s  %s" % (width, "slack in ps, setup at SS / hold at FF", "  ".join("%17s" % l for l in layouts)))
    for endpoint in endpoints:
        cells = []
        for layout in layouts:
            if endpoint not in setup[layout] or endpoint not in hold[layout]:
                sys.exit("path table: %s missing in %s" % (endpoint, layout))
            cells.append("%8.1f /%7.1f" % (setup[layout][endpoint], hold[layout][endpoint]))
        print("%-*s  %s" % (width, endpoint, "  ".join("%17s" % cell for cell in cells)))
    print("%-*s  %s" % (width, "routed length in um", "  ".join("%17s" % l for l in layouts)))
    for net in lengths[layouts[0]]:
        print("%-*s  %s" % (width, net, "  ".join("%17s" % lengths[layout][net] for layout in layouts)))


if __name__ == "__main__":
    main()
