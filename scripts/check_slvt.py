#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or DEF, against the specification's limit."""
import argparse
import collections
import re
import sys

from netlist import NetlistError, def_components, read_verilog, top_module

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps carry no logic and are left out of both counts,
# so a DEF and its netlist give the same share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_verilog(paths, top_name):
    modules = read_verilog(paths)
    top = top_module(modules, top_name)
    totals = {}

    def leaf_counts(module):
        if module.name in totals:
            return totals[module.name]
        counts = collections.Counter()
        for cell in module.instances:
            if cell.master in modules:
                counts.update(leaf_counts(modules[cell.master]))
            else:
                counts[cell.master] += 1
        totals[module.name] = counts
        return counts

    return top.name, leaf_counts(top)


def count_def(path):
    counts = collections.Counter(master for _, master in def_components(path))
    return path, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="one DEF, or Verilog netlists of one hierarchy")
    parser.add_argument("--top", help="top module of the Verilog netlists")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    try:
        if args.files[0].endswith(".def"):
            if len(args.files) != 1:
                raise NetlistError("give one DEF alone")
            design, counts = count_def(args.files[0])
        else:
            design, counts = count_verilog(args.files, args.top)
    except (OSError, NetlistError) as error:
        print("check_slvt: FAIL: %s" % error)
        return 1

    by_flavour = collections.Counter()
    skipped = collections.Counter()
    for master, number in counts.items():
        match = STANDARD_CELL.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            by_flavour[match.group(1)] += number
        else:
            skipped[master] += number

    cells = sum(by_flavour.values())
    if cells == 0:
        print("check_slvt: FAIL: no standard cell in %s" % " ".join(args.files))
        return 1
    share = 100.0 * by_flavour["SL"] / cells

    print("design %s" % design)
    print("standard cells %d: RVT %d, LVT %d, SLVT %d" % (cells, by_flavour["R"], by_flavour["L"], by_flavour["SL"]))
    if skipped:
        print("not counted: %s" % ", ".join("%s %d" % item for item in sorted(skipped.items())))
    print("slvt_share_pct %.2f (limit %.1f)" % (share, args.limit))
    if share > args.limit:
        print("check_slvt: FAIL: SLVT share %.2f%% is above %.1f%%" % (share, args.limit))
        return 1
    print("check_slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
