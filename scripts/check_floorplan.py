#!/usr/bin/env python3
"""Holds a placed agg_slice DEF to the floorplan and scan targets of its flow settings."""
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

FLOW = "flow/agg_slice"
LIMITS = "signoff/agg_slice.limits.toml"
UTILIZATION_TOLERANCE = 2.0
CHAINS = 2

# Orientation of each role, as macros.tcl places them (pins on the master's west edge)
PLANNED_ORIENT = {"feature0": "FN", "feature1": "N", "embed0": "N", "embed1": "FN", "weight0": "FN", "weight1": "N"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not body:
        return []
    return [part.strip() for part in body.group(1).split(";\n") if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in box.groups()]
        rows = [tuple(int(v) for v in match) for match in
                re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
        self.rows = rows
        self.components = {}
        for part in statements(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", part, re.S)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[unescape(match.group(1))] = (match.group(2), location)
        self.pins = {}
        for part in statements(text, "PINS"):
            name = unescape(part.split()[1])
            layer = re.search(r"\+ LAYER (\S+)", part)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
            use = re.search(r"\+ USE (\S+)", part)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        for part in statements(text, "NETS"):
            name = unescape(part.split()[1])
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part)]
        self.special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD) (M\d|Pad)", text))
        self.special_layers |= set(re.findall(r"\n\s+NEW (M\d|Pad)", text))


def check_utilization(layout, sizes, target, failures):
    cells = macros = 0.0
    for name, (master, _) in layout.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += width * height
        else:
            cells += width * height
    xs = [row[0] for row in layout.rows] + [row[0] + row[2] * row[4] for row in layout.rows]
    ys = [row[1] for row in layout.rows]
    row_height = min(sizes[master][1] for master, _ in layout.components.values() if not master.startswith("fakeram"))
    core = (max(xs) - min(xs)) / layout.dbu * ((max(ys) - min(ys)) / layout.dbu + row_height)
    utilization = 100 * (cells + macros) / core
    print("utilization: cells %.0f um2, macros %.0f um2, core %.0f um2: %.1f%% (target %.1f%%)"
          % (cells, macros, core, utilization, target))
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append("utilization %.1f%% is more than %.0f points from %.1f%%"
                        % (utilization, UTILIZATION_TOLERANCE, target))


def macro_box(layout, sizes, name):
    master, (x, y, orient) = layout.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return master, orient, (x, y, x + width, y + height)


def check_macros(layout, sizes, flow, failures):
    roles = {}
    for role, key, master in (("feature", "SLICE_FEATURE_MACROS", "fakeram_256x128"),
                              ("embed", "SLICE_EMBED_MACROS", "fakeram_256x128"),
                              ("weight", "SLICE_WEIGHT_MACROS", "fakeram7_64x256")):
        found = sorted((name for name, (m, _) in layout.components.items()
                        if m == master and fnmatch.fnmatchcase(name, flow[key])), key=natural)
        if len(found) != 2:
            failures.append("%d %s macros match %s, not 2" % (len(found), role, flow[key]))
        for index, name in enumerate(found):
            roles["%s%d" % (role, index)] = name
    x0, y0, x1, y1 = layout.die
    pin_halo, back_halo = float(flow["SLICE_PIN_HALO"]), float(flow["SLICE_BACK_HALO"])
    keep_outs = []
    for role, name in sorted(roles.items()):
        master, orient, (left, bottom, right, top) = macro_box(layout, sizes, name)
        if layout.components[name][1] is None:
            failures.append("macro %s is not placed" % name)
            continue
        if left < x0 or bottom < y0 or right > x1 or top > y1:
            failures.append("macro %s lies outside the outline" % name)
        if orient != PLANNED_ORIENT[role]:
            failures.append("macro %s (%s) is %s, planned %s" % (name, role, orient, PLANNED_ORIENT[role]))
        west = pin_halo if orient == "N" else back_halo
        east = pin_halo if orient == "FN" else back_halo
        keep_outs.append((name, (left - west, bottom - back_halo, right + east, top + back_halo)))
        print("macro %-8s %-32s %s at %.2f %.2f" % (role, name, orient, left, bottom))
    for index, (name, _) in enumerate(keep_outs):
        for other, _ in keep_outs[index + 1:]:
            if overlap(macro_box(layout, sizes, name)[2], macro_box(layout, sizes, other)[2]):
                failures.append("macros %s and %s overlap" % (name, other))
    intruders = 0
    for name, (master, location) in layout.components.items():
        if master.startswith("fakeram") or location is None or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        cell = (location[0], location[1], location[0] + width, location[1] + height)
        for macro, box in keep_outs:
            if overlap(cell, box):
                intruders += 1
                if intruders <= 5:
                    failures.append("cell %s lies in the keep-out of %s" % (name, macro))
    if intruders > 5:
        failures.append("%d cells in all lie in macro keep-outs" % intruders)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_order(path):
    order = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "step" or words[1] == "gap":
            continue
        layer, port = words[0], words[1]
        if len(words) == 2:
            order.append((layer, port))
        else:
            first, last = int(words[2]), int(words[3])
            step = 1 if last >= first else -1
            order.extend((layer, "%s[%d]" % (port, bit)) for bit in range(first, last + step, step))
    return order


def check_pins(layout, order_path, failures):
    order = pin_order(order_path)
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    listed = {name for _, name in order}
    for name in sorted(set(signal) - listed):
        failures.append("pin %s is not in pin_order.txt" % name)
    top = layout.die[3]
    by_layer = {}
    for layer, name in order:
        pin = signal.get(name)
        if pin is None:
            failures.append("pin %s of pin_order.txt is not in the layout" % name)
            continue
        if pin["at"] is None or abs(pin["at"][1] - top) > 0.5:
            failures.append("pin %s is not on the north edge" % name)
        if pin["layer"] != layer:
            failures.append("pin %s is on %s, not %s" % (name, pin["layer"], layer))
        by_layer.setdefault(layer, []).append((pin["at"][0] if pin["at"] else 0.0, name))
    for layer, pins in by_layer.items():
        xs = [x for x, _ in pins]
        if xs != sorted(xs) or len(set(xs)) != len(xs):
            failures.append("%s pins are not in the order of pin_order.txt from west to east" % layer)
    print("pins: %d signal pins on the north edge, %s" % (
        len(signal), ", ".join("%d on %s" % (len(p), layer) for layer, p in sorted(by_layer.items()))))


def check_layers(layout, flow_config, limits, failures):
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    flow_top = flow_config.get("MAX_ROUTING_LAYER")
    if flow_top is None or LAYERS.index(flow_top) > LAYERS.index(top_layer):
        failures.append("MAX_ROUTING_LAYER %s is above the locked %s" % (flow_top, top_layer))
    for name, pin in layout.pins.items():
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(top_layer):
            failures.append("pin %s is on %s, above %s" % (name, pin["layer"], top_layer))
    for layer in layout.special_layers:
        if LAYERS.index(layer) > LAYERS.index(top_supply):
            failures.append("supply wires on %s, above %s" % (layer, top_supply))
    print("layers: flow routes up to %s, supply on %s (locked %s and %s)"
          % (flow_top, ", ".join(sorted(layout.special_layers)), top_layer, top_supply))


def check_scan(layout, failures):
    plain = [name for name, (master, _) in layout.components.items() if master.startswith("DFF")]
    if plain:
        failures.append("%d flip-flops are not scan flip-flops, such as %s" % (len(plain), plain[0]))
    scan = {name for name, (master, _) in layout.components.items() if master.startswith("SDF")}
    driver = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            master = layout.components.get(inst, ("",))[0]
            if (inst == "PIN" and pin.startswith("scan_in")) or (pin in ("QN", "Q", "Y") and inst != "PIN"):
                driver[net] = (inst, pin, master)
    net_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    seen = set()
    for chain in range(CHAINS):
        out_net = net_of.get(("PIN", "scan_out[%d]" % chain))
        length = 0
        net = out_net
        while net is not None:
            inst, pin, master = driver.get(net, (None, None, ""))
            if inst == "PIN":
                if pin != "scan_in[%d]" % chain:
                    failures.append("chain %d starts at %s" % (chain, pin))
                break
            if inst is None:
                failures.append("chain %d is broken at net %s" % (chain, net))
                break
            if inst in scan:
                if inst in seen:
                    failures.append("flip-flop %s is in a chain twice" % inst)
                    break
                seen.add(inst)
                length += 1
                net = net_of.get((inst, "SI"))
            elif master.startswith(("BUF", "HB", "INV")):
                net = net_of.get((inst, "A"))
            else:
                failures.append("chain %d passes through %s (%s)" % (chain, inst, master))
                break
        print("scan chain %d: %d flip-flops" % (chain, length))
    if seen != scan:
        failures.append("%d scan flip-flops are in no chain" % len(scan - seen))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--flow", default=FLOW)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    args = parser.parse_args()

    floorplan = settings(os.path.join(args.flow, "floorplan.mk"))
    flow_config = settings(os.path.join(args.flow, "config.mk"))
    limits = tomllib.load(open(LIMITS, "rb"))
    sizes = lef_sizes(args.lef)
    layout = Def(args.def_file)

    failures = []
    check_utilization(layout, sizes, 100 * float(floorplan["SLICE_UTILIZATION"]), failures)
    check_macros(layout, sizes, floorplan, failures)
    check_pins(layout, floorplan["SLICE_PIN_ORDER"].replace("$(SLICE_FLOW)", args.flow), failures)
    check_layers(layout, flow_config, limits, failures)
    check_scan(layout, failures)

    for failure in failures:
        print("FAIL " + failure)
    print("floorplan check %s: %s" % ("FAILED" if failures else "passed", args.def_file))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
