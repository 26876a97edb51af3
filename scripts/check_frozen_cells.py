"""Own check of a metal-only change: every cell of the start DEF is in the final DEF, of the same master, in
the same place and orientation, and no cell is added. Fill, taps and open ties count like any other cell.

Usage: check_frozen_cells.py START.def FINAL.def
"""
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: .*)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if inside and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit("frozen cells: cannot read %r in %s" % (line.strip()[:100], path))
                name, master, status, x, y, orient = match.groups()
                cells[name] = (master, (int(x), int(y), orient, status))
    sys.exit("frozen cells: %s has no COMPONENTS section" % path)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start = components(sys.argv[1])
    final = components(sys.argv[2])
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    common = set(start) & set(final)
    resized = sorted(name for name in common if start[name][0] != final[name][0])
    moved = sorted(name for name in common if start[name][1] != final[name][1])
    print("frozen cells: %d in the start, %d in the final layout" % (len(start), len(final)))
    failed = False
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print("cells %s: %d%s" % (label, len(names), (", first " + ", ".join(names[:5])) if names else ""))
        failed |= bool(names)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
