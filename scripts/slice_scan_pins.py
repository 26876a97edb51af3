#!/usr/bin/env python3
"""Copy of the top's flat netlist with each slice's scan_in pins back on the top's scan_in ports, as in the RTL."""
import argparse
import re
import sys

SLICES = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--chains", type=int, default=2, help="scan chains of one slice")
    args = parser.parse_args()

    text = open(args.source).read()
    count = 0

    # Slice s takes scan_in[chains*s +: chains]; the bus is written from its high bit down
    def reconnect(match):
        nonlocal count
        index = int(match.group(2))
        bits = ", ".join("scan_in[%d]" % (args.chains * index + bit) for bit in reversed(range(args.chains)))
        count += 1
        return match.group(1) + "{" + bits + "})"

    pattern = re.compile(r"(agg_slice \\g_slice\[(\d+)\]\.u_slice\s+\([^;]*?\.scan_in\()\{[^}]*\}\)", re.S)
    text = pattern.sub(reconnect, text)
    if count != SLICES:
        sys.exit("slice_scan_pins: %d slice scan_in buses found in %s, not %d" % (count, args.source, SLICES))
    open(args.target, "w").write(text)
    print("slice_scan_pins: scan_in of %d slices on the top's scan_in ports in %s" % (count, args.target))


if __name__ == "__main__":
    main()
