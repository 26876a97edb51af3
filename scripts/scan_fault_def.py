#!/usr/bin/env python3
"""Writes a copy of a top DEF in which one functional flip-flop is left off its scan chain.

The bad input of the top floorplan check's scan trace. The script finds a functional scan flip-flop X
(not a spare) whose output net feeds the SI pin of another flip-flop Y, and moves Y/SI onto the net of X/SI,
so that the chain skips X while X keeps its functional loads. Only the two nets' connection lists change;
their wiring is left as it was (the check reads connections and layers, not geometry). Prints the flip-flop
left off, and exits 1 when the DEF has no such pair or a net it cannot read.
"""
import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
COMPONENT = re.compile(r"^\s*- (\S+) (SDF\S+)")
SPARE = re.compile(r"^spare_g\d{3}_")
OUTPUTS = ("QN", "Q")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    args = parser.parse_args()
    lines = open(args.def_in).read().split("\n")

    flops = set()
    net_lines = {}
    pin_line = {}
    pin_net = {}
    net_pins = {}
    section = None
    net = None
    collecting = False
    for index, line in enumerate(lines):
        text = line.strip()
        if re.match(r"(COMPONENTS|NETS) \d+ ;$", text):
            section = text.split()[0]
            continue
        if text.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match and not SPARE.match(match.group(1)):
                flops.add(match.group(1))
        elif section == "NETS":
            match = NET_START.match(line)
            if match:
                net = match.group(1)
                net_lines[net] = index
                collecting = True
            if not collecting:
                continue
            head = text.split(" + ", 1)[0] if not text.startswith("+") else ""
            for inst, pin in CONNECTION.findall(head):
                pin_line[(inst, pin)] = index
                pin_net[(inst, pin)] = net
                net_pins.setdefault(net, []).append((inst, pin))
            if text.startswith("+") or " + " in text or text.endswith(";"):
                collecting = False
    if not flops or not net_lines:
        print("scan_fault_def: %s has no scan flip-flop or no nets" % args.def_in)
        return 1

    for flop in sorted(flops):
        into = pin_net.get((flop, "SI"))
        if into is None:
            continue
        for output in OUTPUTS:
            out_net = pin_net.get((flop, output))
            if out_net is None:
                continue
            for inst, pin in net_pins[out_net]:
                if pin == "SI" and inst in flops and inst != flop:
                    line = pin_line[(inst, pin)]
                    lines[line] = lines[line].replace("( %s SI ) " % inst, "", 1).replace("( %s SI )" % inst, "", 1)
                    start = net_lines[into]
                    name = "- %s " % into
                    lines[start] = lines[start].replace(name, name + "( %s SI ) " % inst, 1)
                    with open(args.def_out, "w") as handle:
                        handle.write("\n".join(lines))
                    print("scan_fault_def: %s/SI moved from %s to %s; %s is off its chain"
                          % (inst, out_net, into, flop))
                    return 0
    print("scan_fault_def: no functional flip-flop of %s feeds another's SI" % args.def_in)
    return 1


if __name__ == "__main__":
    sys.exit(main())
