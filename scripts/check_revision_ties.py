#!/usr/bin/env python3
"""Tie cell of every REVISION bit in a final netlist, and a spare tie of the other value beside it."""
import argparse
import math
import re
import sys

from check_spares import def_placements
from netlist import NetlistError, read_verilog, top_module
from scan_shift import ChainError, default_cell_folder, kit_models

CELL_NAME = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
TIE = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    """Drivers and loads of every net of a flat top module, with pin directions from the kit's models."""

    def __init__(self, module, headers):
        self.module = module
        self.direction = {}
        self.driver = {}
        self.alias = {}
        self.loaded = set()
        for port, bit in module.port_bits():
            if module.direction[port] == "input":
                self.drive(bit, (None, port))
            else:
                self.loaded.add(bit)
        for left, right in module.assigns:
            if left in self.alias:
                raise NetlistError("net %s is assigned twice" % left)
            self.alias[left] = right
            self.loaded.add(right)
        for cell in module.instances:
            pins = self.pins(cell.master, headers)
            for pin, nets in cell.pins.items():
                if pins is None:
                    kind = "block"
                elif pin in pins:
                    kind = pins[pin]
                else:
                    raise NetlistError("%s %s has no pin %s in the cell models" % (cell.master, cell.name, pin))
                for net in nets:
                    if net is None:
                        continue
                    if kind == "output":
                        self.drive(net, (cell, pin))
                    else:
                        self.loaded.add(net)

    def pins(self, master, headers):
        if master in self.direction:
            return self.direction[master]
        match = CELL_NAME.match(master)
        if match is None:
            pins = None
        elif match.group(1) + "R" in headers:
            pins = dict(headers[match.group(1) + "R"])
        else:
            raise NetlistError("no cell model for %s" % master)
        self.direction[master] = pins
        return pins

    def drive(self, net, source):
        if net in self.driver or net in self.alias:
            raise NetlistError("net %s has two drivers" % net)
        self.driver[net] = source

    def ties_before(self, net):
        """Tie cells whose output reaches a net through combinational cells and assigns."""
        ties = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.alias:
                stack.append(self.alias[net])
                continue
            cell, pin = self.driver.get(net, (None, None))
            if cell is None:
                continue
            if TIE.match(cell.master):
                ties.add(cell)
            elif not SEQUENTIAL.match(cell.master) and self.direction[cell.master] is not None:
                pins = self.direction[cell.master]
                for input_pin, nets in cell.pins.items():
                    if pins[input_pin] == "input":
                        stack.extend(nets)
        return ties

    def open_ties(self):
        """Tie cells whose output drives nothing."""
        result = []
        for cell in self.module.instances:
            if TIE.match(cell.master):
                nets = [net for nets in cell.pins.values() for net in nets if net is not None]
                if not any(net in self.loaded for net in nets):
                    result.append(cell)
        return result


def tie_value(cell):
    return 1 if TIE.match(cell.master).group(1) == "HI" else 0


def matching(candidates):
    """Assignment of distinct opposite ties to bits, each from its own candidates."""
    owner = {}

    def place(bit, visited):
        for tie in candidates[bit]:
            if tie in visited:
                continue
            visited.add(tie)
            if tie not in owner or place(owner[tie], visited):
                owner[tie] = bit
                return True
        return False

    return all(place(bit, set()) for bit in candidates)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final Verilog netlist of the top")
    placement = parser.add_mutually_exclusive_group(required=True)
    placement.add_argument("--def", dest="def_file", help="final DEF of the top")
    placement.add_argument("--no-placement", action="store_true",
                           help="trace the ties only, as on a synthesized netlist")
    parser.add_argument("--expect", required=True, help="REVISION value the ties must encode, such as 0x0101")
    parser.add_argument("--limit", type=float, default=5.0, help="largest distance to a tie of the other value, um")
    parser.add_argument("--register", default="u_ctrl_regs.resp_rdata[{bit}]$_DFFE_PP_",
                        help="read data flip-flop of a bit, with {bit} for its number")
    parser.add_argument("--width", type=int, default=16, help="bits of REVISION")
    parser.add_argument("--read-width", type=int, default=32, help="bits of read data, all checked for shared ties")
    parser.add_argument("--cells", default=default_cell_folder(), help="folder of the kit's cell models")
    args = parser.parse_args()

    errors = []
    try:
        expect = int(args.expect, 0)
        _, headers = kit_models(args.cells)
        modules = read_verilog([args.netlist])
        top = top_module(modules)
        design = Design(top, headers)
        flops = {plain(cell.name): cell for cell in top.instances}

        # Ties before every read data bit
        ties = {}
        for bit in range(args.read_width):
            flop = flops.get(args.register.format(bit=bit))
            if flop is None:
                if bit < args.width:
                    raise NetlistError("no flip-flop %s" % args.register.format(bit=bit))
                continue
            if len(flop.pins.get("D", [])) != 1:
                raise NetlistError("%s has no D pin" % flop.name)
            ties[bit] = design.ties_before(flop.pins["D"][0])

        positions = None
        if args.def_file:
            units, components = def_placements(args.def_file)
            positions = {name: (origin[0] / units, origin[1] / units)
                         for name, master, origin, _ in components if TIE.match(master) and origin is not None}
    except (OSError, ValueError, NetlistError, ChainError) as error:
        print("check_revision_ties: FAIL: %s" % error)
        return 1

    spare = {0: [], 1: []}
    for cell in design.open_ties():
        spare[tie_value(cell)].append(cell)
    print("check_revision_ties: %s, open ties %d low and %d high" % (args.netlist, len(spare[0]), len(spare[1])))
    if positions is not None:
        print("distances between cell origins in um, limit %.1f um" % args.limit)

    # Own tie and nearest opposite tie of every bit
    value = 0
    candidates = {}
    if positions is None:
        print("%3s  %-36s %5s" % ("bit", "tie", "value"))
    else:
        print("%3s  %-36s %5s  %-36s %8s" % ("bit", "tie", "value", "nearest tie of the other value", "distance"))
    for bit in range(args.width):
        target = args.register.format(bit=bit)
        if not ties[bit]:
            errors.append("bit %d: no tie reaches the D pin of %s" % (bit, target))
        elif len(ties[bit]) > 1:
            found = ", ".join(sorted(plain(cell.name) for cell in ties[bit]))
            errors.append("bit %d: %d ties reach the D pin of %s (%s)" % (bit, len(ties[bit]), target, found))
        if len(ties[bit]) != 1:
            print("%3d  %-36s" % (bit, "none" if not ties[bit] else "%d ties" % len(ties[bit])))
            continue
        tie = next(iter(ties[bit]))
        sharing = [other for other in ties if other != bit and tie in ties[other]]
        if sharing:
            others = ("bits " if len(sharing) > 1 else "bit ") + ", ".join(map(str, sharing))
            errors.append("bit %d: tie %s also reaches %s" % (bit, plain(tie.name), others))
        own = tie_value(tie)
        value |= own << bit
        if positions is None:
            print("%3d  %-36s %5d" % (bit, plain(tie.name), own))
            continue
        if plain(tie.name) not in positions:
            errors.append("bit %d: tie %s is not placed in %s" % (bit, plain(tie.name), args.def_file))
            continue
        x, y = positions[plain(tie.name)]
        distances = sorted((math.hypot(positions[plain(cell.name)][0] - x, positions[plain(cell.name)][1] - y),
                            plain(cell.name)) for cell in spare[1 - own] if plain(cell.name) in positions)
        if not distances:
            errors.append("bit %d: no placed open tie of value %d" % (bit, 1 - own))
            print("%3d  %-36s %5d  %-36s" % (bit, plain(tie.name), own, "none"))
            continue
        print("%3d  %-36s %5d  %-36s %8.2f" % (bit, plain(tie.name), own, distances[0][1], distances[0][0]))
        if distances[0][0] > args.limit:
            errors.append("bit %d: nearest tie of value %d is %.2f um away" % (bit, 1 - own, distances[0][0]))
        else:
            candidates[bit] = [name for distance, name in distances if distance <= args.limit]

    # Each bit needs an opposite tie of its own for a change of several bits
    if positions is not None and candidates and not matching(candidates):
        errors.append("the bits within %.1f um of a tie of the other value cannot each have a tie of their own"
                      % args.limit)

    digits = (args.width + 3) // 4
    if all(len(ties[bit]) == 1 for bit in range(args.width)):
        print("REVISION 0x%0*x, expected 0x%0*x" % (digits, value, digits, expect))
        if value != expect:
            errors.append("ties encode 0x%0*x, expected 0x%0*x" % (digits, value, digits, expect))
    else:
        print("REVISION unknown, not every bit has a tie, expected 0x%0*x" % (digits, expect))
    for error in errors:
        print("check_revision_ties: FAIL: %s" % error)
    if errors:
        return 1
    if positions is None:
        print("check_revision_ties: PASS of the trace alone, no placement given")
    else:
        print("check_revision_ties: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
