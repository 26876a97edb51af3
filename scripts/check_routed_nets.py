#!/usr/bin/env python3
"""Fails on a signal net of a routed DEF that has two or more connections and no wiring."""
import argparse
import re
import sys

SHOWN = 10


def read_nets(path):
    """Connection count and whether wiring was seen, for every net of the NETS section."""
    nets = {}
    declared = None
    ended = False
    name = None
    connections = 0
    routed = False
    wiring = False
    use = "SIGNAL"
    section = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not section:
                match = re.fullmatch(r"NETS (\d+) ;", text)
                if match:
                    declared = int(match.group(1))
                    section = True
                continue
            if text == "END NETS":
                ended = True
                break
            if text.startswith("- "):
                if name is not None:
                    raise ValueError("net %s has no closing ';'" % name)
                name = text.split()[1].replace("\\", "")
                connections, routed, wiring, use = 0, False, False, "SIGNAL"
                text = text[2 + len(text.split()[1]):]
            elif name is None:
                raise ValueError("line outside a net: %s" % text[:60])

            # Connections come before the first option, and wire points after it look alike
            if not wiring:
                connections += len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+", 1)[0]))
                wiring = "+" in text
            if re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s+M\d", text):
                routed = True
            found = re.search(r"\+\s*USE\s+(\w+)", text)
            if found:
                use = found.group(1)
            if text.endswith(";"):
                nets[name] = (connections, routed, use)
                name = None
    if declared is None:
        raise ValueError("no NETS section")
    if not ended:
        raise ValueError("NETS section has no END")
    if name is not None:
        raise ValueError("net %s has no closing ';'" % name)
    if len(nets) != declared:
        raise ValueError("NETS declares %d nets and holds %d" % (declared, len(nets)))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        nets = read_nets(args.def_file)
    except (OSError, ValueError) as error:
        print("FAIL %s: %s" % (args.def_file, error))
        return 1

    signal = {name: item for name, item in nets.items() if item[2] not in ("POWER", "GROUND")}
    needed = {name: item for name, item in signal.items() if item[0] >= 2}
    unrouted = sorted(name for name, (_, routed, _) in needed.items() if not routed)
    print("routed nets: %d nets, %d signal nets, %d with two or more connections, %d of them without wiring"
          % (len(nets), len(signal), len(needed), len(unrouted)))
    for name in unrouted[:SHOWN]:
        print("FAIL net %s (%d connections) has no wiring" % (name, needed[name][0]))
    if len(unrouted) > SHOWN:
        print("FAIL %d nets in all have no wiring" % len(unrouted))
    if not needed:
        print("FAIL no signal net with two or more connections")
    status = "FAILED" if unrouted or not needed else "passed"
    print("routed net check %s: %s" % (status, args.def_file))
    return 1 if status == "FAILED" else 0


if __name__ == "__main__":
    sys.exit(main())
