"""Splice the wiring of an ECO's touched nets into the start DEF, leaving every other line as it was.

The ECO's scratch session holds every other net as special wiring, so only the touched nets' entries are
taken from its DEF. The report names the layers that each touched net had and has, which are the masks
that the change remakes.

Usage: def_splice.py START.def SCRATCH.def NETS.txt --out OUT.def [--report REPORT.txt]
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)$")


def nets_section(lines, path):
    """Index of the NETS header and END NETS, and each entry's name and line range."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        sys.exit("def splice: %s has no NETS section" % path)
    entries = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            sys.exit("def splice: %s line %d is not a net entry: %r" % (path, index + 1, lines[index][:80]))
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit("def splice: %s net %s does not end" % (path, match.group(1)))
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return start, end, entries


def connections(lines, span):
    """The entry's text up to its wiring: name, pins and attributes."""
    text = " ".join(line.strip() for line in lines[span[0]:span[1]])
    return text.split(" + ROUTED ")[0].rstrip(" ;")


def shapes(lines, span):
    """Wire segments, vias and patches of an entry, in absolute coordinates."""
    text = " ".join(line.strip() for line in lines[span[0]:span[1]])
    if " + ROUTED " not in text:
        return set()
    found = set()
    wiring = "+ ROUTED " + text.split(" + ROUTED ", 1)[1]
    for path in re.split(r"\s*(?:\+ ROUTED|NEW)\s+", wiring)[1:]:
        tokens = path.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" and point else int(values[0])
                y = point[1] if values[1] == "*" and point else int(values[1])
                if point is not None:
                    found.add(("wire", layer) + tuple(sorted([point, (x, y)])))
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                found.add(("rect", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index = close + 1
            elif token == "MASK":
                index += 2
            elif VIA_LAYERS.match(token):
                found.add(("via", token, point))
                via = VIA_LAYERS.match(token)
                layer = "M%s" % via.group(2)
                index += 1
            else:
                sys.exit("def splice: cannot read %r in %r" % (token, path[:120]))
    return found


def shape_layers(found):
    """Layers that a set of shapes covers; a via counts on its cut and both metals."""
    result = set()
    for shape in found:
        if shape[0] == "via":
            via = VIA_LAYERS.match(shape[1])
            result.update({"V%s" % via.group(1), "M%s" % via.group(1), "M%s" % via.group(2)})
        else:
            result.add(shape[1])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("scratch")
    parser.add_argument("nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    with open(args.start) as handle:
        start_lines = handle.readlines()
    with open(args.scratch) as handle:
        scratch_lines = handle.readlines()
    with open(args.nets) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    if not touched:
        sys.exit("def splice: %s lists no net" % args.nets)

    head, tail, start_entries = nets_section(start_lines, args.start)
    _, _, scratch_entries = nets_section(scratch_lines, args.scratch)

    # Same nets in both but for new touched ones, and every untouched net with its connections unchanged
    missing = sorted(set(start_entries) - set(scratch_entries))
    if missing:
        sys.exit("def splice: %d nets of the start are gone, first %s" % (len(missing), missing[0]))
    added = [name for name in scratch_entries if name not in start_entries]
    for name in added:
        if name not in touched:
            sys.exit("def splice: new net %s is not among the touched nets" % name)
    changed = [name for name in start_entries if name not in touched
               and connections(start_lines, start_entries[name]) != connections(scratch_lines, scratch_entries[name])]
    if changed:
        sys.exit("def splice: %d untouched nets changed their connections, first %s" % (len(changed), changed[0]))

    def wiring(name):
        low, high = scratch_entries[name]
        if "+ ROUTED" not in "".join(scratch_lines[low:high]):
            sys.exit("def splice: touched net %s has no wiring in %s" % (name, args.scratch))
        return scratch_lines[low:high]

    # Touched entries replaced in place, new nets ahead of END NETS
    replaced = {start_entries[name][0]: name for name in touched if name in start_entries}
    count = int(start_lines[head].split()[1])
    out = start_lines[:head] + ["NETS %d ;\n" % (count + len(added))]
    index = head + 1
    while index < tail:
        if index in replaced:
            name = replaced[index]
            out.extend(wiring(name))
            index = start_entries[name][1]
        else:
            out.append(start_lines[index])
            index += 1
    for name in added:
        out.extend(wiring(name))
    out.extend(start_lines[tail:])
    with open(args.out, "w") as handle:
        handle.writelines(out)

    report = ["# Nets rewired by the ECO: layers of the shapes removed and added"]
    masks = set()
    for name in touched:
        before = shapes(start_lines, start_entries[name]) if name in start_entries else set()
        after = shapes(scratch_lines, scratch_entries[name])
        removed = shape_layers(before - after)
        added = shape_layers(after - before)
        masks |= removed | added
        report.append("%s removed %d shapes on %s, added %d on %s" % (
            name, len(before - after), " ".join(sorted(removed)) or "none",
            len(after - before), " ".join(sorted(added)) or "none"))
    report.append("changed layers %s" % " ".join(sorted(masks, key=lambda layer: (layer[1:], layer[0]))))
    text = "\n".join(report) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
