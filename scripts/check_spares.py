#!/usr/bin/env python3
"""Distance from every register of a level's final DEF to the nearest free spare cell of each kind.

A spare is free when every pin of it that is on a net is on its own group's tie net (spare_gNNN_tie_low);
any other net puts it in use. Spares in use are listed apart and do not count as free cells in the
distances. --in-use names the spares a release uses: the check fails when the spares in use differ from it.
"""
import argparse
import math
import re
import sys

from netlist import NetlistError

KINDS = {
    "inv_a": "INVx1_ASAP7_75t_R",
    "inv_b": "INVx3_ASAP7_75t_R",
    "buf_a": "BUFx2_ASAP7_75t_R",
    "buf_b": "BUFx4_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "sdff_a": "SDFHx1_ASAP7_75t_R",
    "sdff_b": "SDFHx1_ASAP7_75t_R",
    "tie": "TIELOx1_ASAP7_75t_R",
}
SPARE = re.compile(r"^spare_g(\d{3})_(%s)$" % "|".join(KINDS))
REGISTER = re.compile(r"^(DFF|SDF)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MAX_ERRORS = 20
NET_START = re.compile(r"^- (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
COMPONENT = re.compile(r"^- (\S+) (\S+)(.*);$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def lef_sizes(paths):
    """Width and height in um of every macro of some LEF files."""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master is not None:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    if not sizes:
        raise NetlistError("no macro size in %s" % " ".join(paths))
    return sizes


def def_placements(path):
    """Units per micron, and name, master, origin (None if unplaced) and orientation of every component."""
    units = None
    declared = None
    components = []
    inside = False
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;$", text)
                if match:
                    units = int(match.group(1))
                match = re.match(r"COMPONENTS (\d+) ;$", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text == "END COMPONENTS":
                inside = False
                break
            statement = (statement + " " + text).strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise NetlistError("%s:%d: unparsed component '%s'" % (path, number, statement[:80]))
            place = PLACEMENT.search(match.group(3))
            origin = (int(place.group(2)), int(place.group(3))) if place else None
            components.append((unescape(match.group(1)), match.group(2), origin, place.group(4) if place else None))
            statement = ""
    if units is None:
        raise NetlistError("%s has no UNITS DISTANCE MICRONS" % path)
    if declared is None:
        raise NetlistError("%s has no COMPONENTS section" % path)
    if inside:
        raise NetlistError("%s: COMPONENTS section has no end" % path)
    if len(components) != declared:
        raise NetlistError("%s declares %d components and lists %d" % (path, declared, len(components)))
    return units, components


def spare_nets(path):
    """Nets on the pins of every spare cell, from a DEF's NETS section: {spare: {pin: net}}."""
    connections = {}
    inside = False
    net = None
    collecting = False
    seen_section = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if re.match(r"NETS \d+ ;$", text):
                    inside = True
                    seen_section = True
                continue
            if text == "END NETS":
                inside = False
                break
            match = NET_START.match(text)
            if match:
                net = unescape(match.group(1))
                collecting = True
                text = text[match.end():]
            if not collecting:
                continue
            head = text.split(" + ", 1)[0] if not text.startswith("+") else ""
            for inst, pin in CONNECTION.findall(head):
                inst = unescape(inst)
                if inst.startswith("spare_"):
                    connections.setdefault(inst, {})[pin] = net
            if text.startswith("+") or " + " in text or text.endswith(";"):
                collecting = False
    if not seen_section:
        raise NetlistError("%s has no NETS section" % path)
    if inside:
        raise NetlistError("%s: NETS section has no end" % path)
    return connections


class Nearest:
    """Nearest of a set of points, by search over square buckets in growing rings."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = {}
        for point in points:
            self.buckets.setdefault((point[0] // size, point[1] // size), []).append(point)
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.bounds = (min(columns), max(columns), min(rows), max(rows))

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for step in range(-radius, radius + 1):
            yield column + step, row - radius
            yield column + step, row + radius
        for step in range(-radius + 1, radius):
            yield column - radius, row + step
            yield column + radius, row + step

    def query(self, x, y):
        column, row = x // self.size, y // self.size
        first_column, last_column, first_row, last_row = self.bounds
        last_radius = max(abs(column - first_column), abs(column - last_column),
                          abs(row - first_row), abs(row - last_row))
        best = None
        radius = 0
        while radius <= last_radius:
            for key in self.ring(column, row, radius):
                for point in self.buckets.get(key, []):
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if best is None or distance < best[0]:
                        best = (distance, point)

            # Every point in the next ring is at least radius buckets away
            if best is not None and best[0] <= radius * self.size:
                break
            radius += 1
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="def", help="final DEF of the level")
    parser.add_argument("--limit", type=float, default=30.0, help="largest register to spare distance, um")
    parser.add_argument("--registers", default="", help="regular expression the counted registers' names match")
    parser.add_argument("--lefs", nargs="*", default=[], help="cell LEFs, to measure between cell centres")
    parser.add_argument("--in-use", nargs="*", default=[], metavar="SPARE",
                        help="spare cells the release uses; any other spare in use, or one of these free, fails")
    args = parser.parse_args()

    errors = []
    try:
        units, components = def_placements(args.def_file)
        nets = spare_nets(args.def_file)
        selection = re.compile(args.registers)
        sizes = lef_sizes(args.lefs) if args.lefs else None
    except (OSError, NetlistError, re.error) as error:
        print("check_spares: FAIL: %s" % error)
        return 1

    unsized = set()

    def point(name, master, origin, orientation):
        if sizes is None:
            return origin
        if master not in sizes:
            if master not in unsized:
                errors.append("no LEF size of %s (%s)" % (master, name))
            unsized.add(master)
            return origin
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return origin[0] + round(width * units / 2), origin[1] + round(height * units / 2)

    # Spares, registers and logic cells
    groups = {}
    in_use = {}
    registers = []
    all_registers = 0
    logic = 0
    for name, master, origin, orientation in components:
        if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master):
            logic += 1
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                errors.append("spare cell %s does not follow spare_gNNN_KIND" % name)
                continue
            group, kind = match.groups()
            if master != KINDS[kind]:
                errors.append("spare cell %s is a %s, expected %s" % (name, master, KINDS[kind]))
            if origin is None:
                errors.append("spare cell %s is not placed" % name)
                continue
            if kind in groups.setdefault(group, {}) or kind in in_use.get(group, {}):
                errors.append("group %s has two %s cells" % (group, kind))
            own_tie = "spare_g%s_tie_low" % group
            foreign = sorted("%s on %s" % (pin, net) for pin, net in nets.get(name, {}).items() if net != own_tie)
            if foreign:
                in_use.setdefault(group, {})[kind] = (name, foreign)
                continue
            groups[group][kind] = point(name, master, origin, orientation) + (name,)
        elif REGISTER.match(master):
            all_registers += 1
            if not selection.search(name):
                continue
            if origin is None:
                errors.append("register %s is not placed" % name)
                continue
            registers.append(point(name, master, origin, orientation) + (name,))

    measure = "origins" if sizes is None else "centres"
    print("check_spares: %s, distances between cell %s in um, limit %.1f um" % (args.def_file, measure, args.limit))
    free = sum(len(kinds) for kinds in groups.values())
    used = sum(len(kinds) for kinds in in_use.values())
    spares = free + used
    share = 100.0 * spares / logic if logic else 0.0
    print("registers %d of %d, spare groups %d, spare cells %d (%d free, %d in use), %.2f%% of %d logic cells"
          % (len(registers), all_registers, len(set(groups) | set(in_use)), spares, free, used, share, logic))
    print("free spare cells %d, %.2f%% of the logic cells" % (free, 100.0 * free / logic if logic else 0.0))
    used_names = set()
    for group in sorted(in_use):
        for kind, (name, foreign) in sorted(in_use[group].items()):
            used_names.add(name)
            print("in use: %s (%s): %s" % (name, KINDS[kind], ", ".join(foreign)))
    for name in sorted(used_names - set(args.in_use)):
        errors.append("spare %s is in use, and --in-use does not name it" % name)
    for name in sorted(set(args.in_use) - used_names):
        errors.append("spare %s is named by --in-use, and is not in use" % name)
    if not registers:
        errors.append("no register matches '%s'" % args.registers)
    if not groups:
        errors.append("no free spare cells")
    for group in sorted(set(groups) | set(in_use)):
        missing = [kind for kind in KINDS if kind not in groups.get(group, {}) and kind not in in_use.get(group, {})]
        if missing:
            errors.append("group %s lacks %s" % (group, ", ".join(missing)))

    # Worst register for each kind
    if registers and groups:
        print("distances to the nearest free spare of each kind")
        print("%-7s %-20s %6s  %-52s %8s" % ("kind", "master", "free", "worst register", "distance"))
        size = max(int(args.limit * units), 1)
        for kind, master in KINDS.items():
            cells = [kinds[kind] for kinds in groups.values() if kind in kinds]
            if not cells:
                continue
            nearest = Nearest(cells, size)
            worst = None
            far = 0
            for x, y, name in registers:
                distance = nearest.query(x, y)[0] / units
                if distance > args.limit:
                    far += 1
                if worst is None or distance > worst[0]:
                    worst = (distance, name)
            print("%-7s %-20s %6d  %-52s %8.2f" % (kind, master, len(cells), worst[1], worst[0]))
            if far:
                errors.append("%d registers are farther than %.1f um from a spare %s (worst %s at %.2f um)"
                              % (far, args.limit, kind, worst[1], worst[0]))

    for error in errors[:MAX_ERRORS]:
        print("check_spares: FAIL: %s" % error)
    if len(errors) > MAX_ERRORS:
        print("check_spares: FAIL: %d more" % (len(errors) - MAX_ERRORS))
    if errors:
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
