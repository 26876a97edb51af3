#!/usr/bin/env python3
"""Holds the sign-off configuration's IR feed points to the ones that the floorplan wrote."""
import re
import sys
import tomllib


def points(text, net):
    match = re.search(r"sources\.%s = \[(.*?)\]\s*$" % net, text, re.S | re.M)
    if not match:
        raise ValueError("no sources for %s" % net)
    return re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', match.group(1))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_sources.py SIGNOFF_TOML FLOORPLAN_SOURCES")
    with open(sys.argv[1], "rb") as handle:
        config = tomllib.load(handle)
    written = open(sys.argv[2]).read()
    failures = 0
    for net in ("VDD", "VSS"):
        wanted = [(layer, float(x), float(y)) for layer, x, y in points(written, net)]
        given = [(layer, float(x), float(y)) for layer, x, y in config.get("power", {}).get("sources", {}).get(net, [])]
        if not wanted:
            print("FAIL %s: the floorplan wrote no feed points" % net)
            failures += 1
        elif sorted(wanted) != sorted(given):
            extra = sorted(set(given) - set(wanted))[:3]
            missing = sorted(set(wanted) - set(given))[:3]
            print("FAIL %s: %d feed points configured, %d from the floorplan; not in the floorplan %s, missing %s"
                  % (net, len(given), len(wanted), extra, missing))
            failures += 1
        else:
            print("sources %s: %d feed points match the floorplan" % (net, len(given)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
