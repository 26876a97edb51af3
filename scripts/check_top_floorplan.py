#!/usr/bin/env python3
"""Holds a placed or routed risnjak_agg DEF to the floorplan and scan targets of its flow settings."""
import argparse
import ast
import glob
import os
import re
import sys
import tomllib

from check_floorplan import LAYERS, natural, settings, unescape

FLOW = "flow/risnjak_agg"
LIMITS = "signoff/risnjak_agg.limits.toml"
LOWEST_SIGNAL_LAYER = "M2"
ASPECT_TOLERANCE = 0.005
DATA_BITS_PER_COLUMN = 128
SCAN_CHAINS = 16
SLICE_CHAINS = 2
CONTROL_COLUMNS = (1, 2)

# Spare flip-flops of the metal-only releases: counted apart from the functional ones, which must all be in
# chains; a spare taken into a chain by a release must take scan_en like any other chain flip-flop
SPARE_FLOP = re.compile(r"^spare_g\d{3}_sdff_[ab]$")

STREAM_PREFIXES = ("s_axis_load_", "s_axis_desc_", "m_axis_emb_")
WEST_PORTS = ("clk", "rst_n", "irq", "scan_en")
WEST_PREFIXES = ("s_axil_", "scan_in[", "scan_out[")

# The layout scripts name orientations as OpenROAD does, and DEF as the standard does.
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIPPED_SECTIONS = {"NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "STYLES"}


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError("missing file %s" % path)
    return open(path).read()


# Floorplan data

def floorplan_constants(path):
    """Module-level constants of floorplan.py, read without running it."""
    values = {}
    for node in ast.parse(read_text(path)).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            try:
                values[node.targets[0].id] = ast.literal_eval(node.value)
            except ValueError:
                continue
    for name in ("COLUMNS", "CHANNEL_MAX", "SLICE_X_GRID", "ROW_H"):
        if name not in values:
            raise InputError("%s has no constant %s" % (path, name))
    return values


def floorplan_data(path):
    """The Tcl data that floorplan.py writes for the layout scripts."""
    data = {"pins": {}}
    in_pins = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if in_pins:
            if text == "}":
                in_pins = False
                continue
            match = re.fullmatch(r"\{(\S+) (M\d) (-?[\d.]+) (-?[\d.]+)\}", text)
            if not match:
                raise InputError("%s:%d: unparsed pin line '%s'" % (path, number, text[:60]))
            data["pins"][match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
            continue
        if text == "set ::fp_pins {":
            in_pins = True
            continue
        match = re.fullmatch(r"set ::fp_(\w+) (.*)", text)
        if not match:
            raise InputError("%s:%d: unparsed line '%s'" % (path, number, text[:60]))
        data[match.group(1)] = match.group(2)
    for key in ("die", "spine", "channel", "slices"):
        if key not in data:
            raise InputError("%s has no ::fp_%s" % (path, key))
    numbers = lambda text: [float(value) for value in re.findall(r"-?[\d.]+", text)]
    data["die"] = numbers(data["die"])
    data["spine"] = numbers(data["spine"])
    data["channel"] = float(data["channel"])
    data["slices"] = [(int(index), orient, float(x), float(y)) for index, orient, x, y in
                      re.findall(r"\{(\d+) (\w+) (-?[\d.]+) (-?[\d.]+)\}", data["slices"])]
    if len(data["die"]) != 4 or len(data["spine"]) != 4 or not data["slices"]:
        raise InputError("%s: unparsed die, spine or slices" % path)
    if not data["pins"]:
        raise InputError("%s has no pins" % path)
    return data


# LEF

def read_lefs(paths):
    """Sizes and output pins of every macro, the via layers and the manufacturing grid."""
    sizes, outputs, vias = {}, {}, {}
    grid = None
    for path in paths:
        macro = pin = via = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "MACRO" or (words[0] == "SITE" and macro is None):
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "VIA" and macro is None:
                via = words[1]
                vias[via] = set()
            elif via and words[0] == "LAYER":
                if words[1] in LAYERS:
                    vias[via].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] in (via, pin, macro):
                if words[1] == via:
                    via = None
                elif words[1] == pin:
                    pin = None
                else:
                    macro = None
            elif macro and words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs, vias, grid


# DEF

class Def:
    """The parts of a DEF that the check needs. Every line of a section that it reads must parse."""

    def __init__(self, path, via_layers):
        if not os.path.isfile(path):
            raise InputError("missing file %s" % path)
        self.path = path
        self.via_layers = dict(via_layers)
        self.unparsed = []
        self.counts = {}
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.signal_layer = {}
        self.signal_low = {}
        self.signal_routed = 0
        self.supply_layers = set()
        self.ended = False
        self.net = None
        self.net_supply = False
        self.state = None
        section = None
        statement = []
        number = 0
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                if section is None:
                    section = self.header(text, number)
                    continue
                if text == "END " + section:
                    if statement:
                        self.fail(number, "statement without its ';' before END %s" % section)
                    section = None
                    continue
                if section in SKIPPED_SECTIONS:
                    continue
                if section in ("NETS", "SPECIALNETS"):
                    self.net_line(section, text, number)
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    self.component(whole, number)
                elif section == "PINS":
                    self.pin(whole, number)
                elif section == "VIAS":
                    self.via(whole, number)
        if section is not None:
            self.fail(number, "section %s has no END" % section)
        if not self.ended:
            self.fail(number, "no END DESIGN")
        for section, (declared, found) in self.counts.items():
            if section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS") and found() != declared:
                self.fail(0, "%s declares %d and holds %d" % (section, declared, found()))
        if self.dbu is None or self.die is None:
            self.fail(0, "no UNITS or DIEAREA")

    def fail(self, number, message):
        self.unparsed.append("%s:%d: %s" % (self.path, number, message))

    def header(self, text, number):
        words = text.split()
        keyword = words[0]
        if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "TECHNOLOGY"):
            return None
        if keyword == "UNITS" and len(words) == 5 and words[1:3] == ["DISTANCE", "MICRONS"]:
            self.dbu = int(words[3])
            return None
        if keyword == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if len(points) != 2:
                self.fail(number, "DIEAREA is not a rectangle")
                return None
            self.die = [int(points[0][0]), int(points[0][1]), int(points[1][0]), int(points[1][1])]
            return None
        if keyword == "ROW":
            match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text)
            if not match:
                self.fail(number, "unparsed row '%s'" % text[:60])
                return None
            self.rows.append((match.group(2),) + tuple(int(match.group(index)) for index in (3, 4, 6, 7, 8, 9)))
            return None
        if words == ["END", "DESIGN"]:
            self.ended = True
            return None
        match = re.fullmatch(r"(\w+) (\d+) ;", text)
        if match and (match.group(1) in SKIPPED_SECTIONS
                      or match.group(1) in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS")):
            section = match.group(1)
            store = {"COMPONENTS": self.components, "PINS": self.pins, "NETS": self.nets}.get(section)
            if section == "SPECIALNETS":
                self.special_count = 0
                self.counts[section] = (int(match.group(2)), lambda: self.special_count)
            elif section == "VIAS":
                self.def_vias = 0
                self.counts[section] = (int(match.group(2)), lambda: self.def_vias)
            elif store is not None:
                self.counts[section] = (int(match.group(2)), lambda store=store: len(store))
            return section
        self.fail(number, "unparsed line '%s'" % text[:60])
        return None

    def via(self, text, number):
        match = re.match(r"- (\S+) (.*);$", text)
        if not match:
            self.fail(number, "unparsed via '%s'" % text[:60])
            return
        layers = set(re.findall(r"\bLAYERS (\S+) \S+ (\S+)", match.group(2)))
        layers = {layer for pair in layers for layer in pair}
        layers |= set(re.findall(r"\bRECT (M\d|Pad)\b", match.group(2)))
        if not layers:
            self.fail(number, "via %s has no layers" % match.group(1))
        self.via_layers[match.group(1)] = layers
        self.def_vias += 1

    def component(self, text, number):
        match = re.fullmatch(r"- (\S+) (\S+)(.*);", text)
        if not match:
            self.fail(number, "unparsed component '%s'" % text[:60])
            return
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        options = re.sub(r"\+ (PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \w+", "", rest)
        options = re.sub(r"\+ (SOURCE \w+|UNPLACED|WEIGHT \d+|REGION \S+)", "", options)
        if options.strip():
            self.fail(number, "unparsed component options '%s'" % options.strip()[:60])
        location = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        self.components[name] = (master, location)

    def pin(self, text, number):
        match = re.match(r"- (\S+) (.*);$", text)
        if not match:
            self.fail(number, "unparsed pin '%s'" % text[:60])
            return
        name = unescape(match.group(1))
        pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": [], "layers": set(), "placed": False}
        ports = [[]]
        words = match.group(2).replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        try:
            while index < len(words):
                if words[index] != "+":
                    raise ValueError(words[index])
                keyword = words[index + 1]
                index += 2
                if keyword in ("NET", "DIRECTION", "USE"):
                    pin[keyword.lower()] = unescape(words[index])
                    index += 1
                elif keyword == "SPECIAL":
                    pass
                elif keyword == "PORT":
                    if ports[-1]:
                        ports.append([])
                elif keyword == "LAYER":
                    layer = words[index]
                    index += 1
                    while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" \
                            or words[index + 7] != ")":
                        raise ValueError("LAYER")
                    box = [int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])]
                    index += 8
                    ports[-1].append(("shape", layer, box))
                    pin["layers"].add(layer)
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    if words[index] != "(" or words[index + 3] != ")":
                        raise ValueError(keyword)
                    ports[-1].append(("at", int(words[index + 1]), int(words[index + 2]), words[index + 4]))
                    index += 5
                else:
                    raise ValueError(keyword)
        except (ValueError, IndexError) as error:
            self.fail(number, "unparsed pin %s near '%s'" % (name, error))
            return
        for port in ports:
            places = [item for item in port if item[0] == "at"]
            if len(places) != 1:
                continue
            _, x, y, orient = places[0]
            for item in port:
                if item[0] != "shape":
                    continue
                x0, y0, x1, y1 = item[2]
                if orient == "N":
                    box = (x + x0, y + y0, x + x1, y + y1)
                elif orient == "S":
                    box = (x - x1, y - y1, x - x0, y - y0)
                elif orient == "FN":
                    box = (x - x1, y + y0, x - x0, y + y1)
                elif orient == "FS":
                    box = (x + x0, y - y1, x + x1, y - y0)
                else:
                    self.fail(number, "pin %s has orientation %s, which the check does not take" % (name, orient))
                    return
                pin["shapes"].append((item[1], box))
            pin["placed"] = True
        self.pins[name] = pin

    def net_line(self, section, text, number):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] == "-":
            if section == "NETS":
                self.net = unescape(words[1])
                self.nets[self.net] = []
                self.net_supply = False
            else:
                self.net = unescape(words[1])
                self.special_count += 1
                self.net_supply = True
            self.state = "connections"
            self.layer = None
            words = words[2:]
        elif self.state is None:
            self.fail(number, "line outside a net '%s'" % text[:60])
            return
        index = 0
        try:
            while index < len(words):
                word = words[index]
                if word == ";":
                    self.state = None
                    index += 1
                    if index != len(words):
                        raise ValueError(";")
                    break
                if self.state == "connections" and word == "(":
                    if words[index + 3] != ")":
                        raise ValueError("connection")
                    if not self.net_supply:
                        self.nets[self.net].append((unescape(words[index + 1]), unescape(words[index + 2])))
                    index += 4
                    continue
                if word == "+":
                    keyword = words[index + 1]
                    index += 2
                    if keyword in WIRE_KEYWORDS:
                        self.state = "wire"
                        index = self.wire_layer(words, index)
                    elif keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "SHAPE", "STYLE"):
                        index += 1
                    else:
                        raise ValueError(keyword)
                    continue
                if word == "NEW" and self.state == "wire":
                    index = self.wire_layer(words, index + 1)
                    continue
                if self.state != "wire":
                    raise ValueError(word)
                if word == "(":
                    close = words.index(")", index)
                    if not 3 <= close - index <= 4:
                        raise ValueError("point")
                    index = close + 1
                    self.points += 1
                    if self.points == 2:
                        self.note_wire()
                elif word == "RECT":
                    if words[index + 1] != "(" or words[index + 6] != ")":
                        raise ValueError("RECT")
                    index += 7
                    self.note_wire()
                elif word in ("TAPER", "VIRTUAL"):
                    index += 1
                elif word in ("TAPERRULE", "MASK"):
                    index += 2
                elif word in self.via_layers:
                    self.note_layers(self.via_layers[word])
                    index += 1
                else:
                    raise ValueError(word)
        except (ValueError, IndexError) as error:
            self.fail(number, "unparsed wiring near '%s'" % error)
            self.state = None if text.endswith(";") else self.state

    def wire_layer(self, words, index):
        layer = words[index]
        if layer not in LAYERS:
            raise ValueError(layer)
        self.note_layers({layer})
        self.layer = layer
        self.points = 0
        index += 1
        if self.net_supply and index < len(words) and words[index].isdigit():
            index += 1
        return index

    def note_wire(self):
        """A segment or patch on the statement's own layer, as against a via dropped from it."""
        if self.net_supply:
            return
        low = LAYERS.index(self.layer)
        if low < self.signal_low.get(self.net, len(LAYERS)):
            self.signal_low[self.net] = low

    def note_layers(self, layers):
        top = max(LAYERS.index(layer) for layer in layers)
        if self.net_supply:
            self.supply_layers.add(LAYERS[top])
            return
        if self.net not in self.signal_layer:
            self.signal_routed += 1
        if top > self.signal_layer.get(self.net, -1):
            self.signal_layer[self.net] = top


# Checks

def um(value, dbu):
    return value / dbu


def check_outline(layout, data, floorplan_mk, failures):
    dbu = layout.dbu
    x0, y0, x1, y1 = layout.die
    width, height = um(x1 - x0, dbu), um(y1 - y0, dbu)
    aspect = width / height
    print("outline: %.3f x %.3f um, aspect %.4f to 1 (2 to 1 within %.1f%%)"
          % (width, height, aspect, 100 * ASPECT_TOLERANCE))
    if abs(aspect / 2 - 1) > ASPECT_TOLERANCE:
        failures.append("outline aspect %.4f is not 2 to 1 within %.1f%%" % (aspect, 100 * ASPECT_TOLERANCE))
    planned = [round(value * dbu) for value in data["die"]]
    if planned != layout.die:
        failures.append("outline %s differs from the floorplan data %s" % (layout.die, planned))
    die_area = floorplan_mk.get("DIE_AREA")
    if die_area is None or [round(float(value) * dbu) for value in die_area.split()] != layout.die:
        failures.append("outline differs from DIE_AREA %s of the generated settings" % die_area)


def slice_boxes(layout, sizes, failures):
    """Placed box and orientation of every agg_slice, by its index."""
    width, height = sizes["agg_slice"]
    boxes = {}
    for name, (master, location) in layout.components.items():
        if master != "agg_slice":
            continue
        match = re.search(r"g_slice\[(\d+)\]", name)
        if not match:
            failures.append("slice %s has no index in its name" % name)
            continue
        if location is None:
            failures.append("slice %s is not placed" % name)
            continue
        status, x, y, orient = location
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        w, h = round(w * layout.dbu), round(h * layout.dbu)
        boxes[int(match.group(1))] = (name, status, orient, (x, y, x + w, y + h))
    return boxes


def check_slices(layout, sizes, data, constants, grid, failures):
    dbu = layout.dbu
    columns = constants["COLUMNS"]
    boxes = slice_boxes(layout, sizes, failures)
    planned = {index: (orient, x, y) for index, orient, x, y in data["slices"]}
    if sorted(boxes) != list(range(2 * columns)) or sorted(planned) != list(range(2 * columns)):
        failures.append("slices %s placed and %s planned, not 0 to %d"
                        % (sorted(boxes), sorted(planned), 2 * columns - 1))
        return None
    for index, (name, status, orient, box) in sorted(boxes.items()):
        plan_orient, plan_x, plan_y = planned[index]
        row_orient = "R0" if index < columns else "MX"
        if plan_orient != row_orient:
            failures.append("floorplan data places slice %d as %s, the plan as %s" % (index, plan_orient, row_orient))
        if orient != DEF_ORIENT[row_orient]:
            failures.append("slice %d is %s, planned %s (%s)" % (index, orient, DEF_ORIENT[row_orient], row_orient))
        if (box[0], box[1]) != (round(plan_x * dbu), round(plan_y * dbu)):
            failures.append("slice %d at %.3f %.3f, planned %.3f %.3f"
                            % (index, um(box[0], dbu), um(box[1], dbu), plan_x, plan_y))
        if status not in ("FIXED", "COVER"):
            failures.append("slice %d is %s, not fixed" % (index, status))
        if index >= columns and box[0] != boxes[index - columns][3][0]:
            failures.append("slice %d does not stand over slice %d" % (index, index - columns))
        die = layout.die
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.append("slice %d lies outside the outline" % index)

    # Grids
    off_grid = []
    step = round(grid * dbu)
    column_step = round(constants["SLICE_X_GRID"] * dbu)
    row_step = round(constants["ROW_H"] * dbu)
    for index, (_, _, _, box) in boxes.items():
        if box[0] % step or box[1] % step:
            off_grid.append("slice %d is off the manufacturing grid" % index)
        if box[0] % column_step or box[1] % row_step:
            off_grid.append("slice %d is off the slice grid of %.3f x %.3f um"
                            % (index, constants["SLICE_X_GRID"], constants["ROW_H"]))
    failures.extend(off_grid)

    # Overlaps
    overlaps = 0
    for index in boxes:
        for other in boxes:
            a, b = boxes[index][3], boxes[other][3]
            if index < other and a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps += 1
                failures.append("slices %d and %d overlap" % (index, other))

    lower = [boxes[index] for index in range(columns)]
    upper = [boxes[index] for index in range(columns, 2 * columns)]
    print("slices: %d agg_slice, lower row %s at y %.3f, upper row %s at y %.3f, columns at x %s, "
          "%d off grid, %d overlaps"
          % (len(boxes), "/".join(sorted({item[2] for item in lower})), um(lower[0][3][1], dbu),
             "/".join(sorted({item[2] for item in upper})), um(upper[0][3][1], dbu),
             " ".join("%.3f" % um(item[3][0], dbu) for item in lower), len(off_grid), overlaps))
    return boxes


def check_channels(layout, boxes, data, constants, failures):
    dbu = layout.dbu
    columns = constants["COLUMNS"]
    gaps = []
    for row in (range(columns), range(columns, 2 * columns)):
        ordered = sorted((boxes[index][3] for index in row), key=lambda box: box[0])
        gaps += [um(right[0] - left[2], dbu) for left, right in zip(ordered, ordered[1:])]
    print("channels: %d between neighbouring slices, %.3f to %.3f um (at most %.1f um, data %.3f um)"
          % (len(gaps), min(gaps), max(gaps), constants["CHANNEL_MAX"], data["channel"]))
    if max(gaps) > constants["CHANNEL_MAX"] + 1e-9:
        failures.append("a channel of %.3f um is wider than %.1f um" % (max(gaps), constants["CHANNEL_MAX"]))
    if min(gaps) < 0:
        failures.append("neighbouring slices overlap by %.3f um" % -min(gaps))
    if any(abs(gap - data["channel"]) > 1.0 / dbu for gap in gaps):
        failures.append("channels differ from the floorplan data's %.3f um" % data["channel"])


def check_cells(layout, sizes, data, failures):
    dbu = layout.dbu
    x0, _, x1, _ = layout.die
    spine = (x0, round(data["spine"][1] * dbu), x1, round(data["spine"][3] * dbu))
    inside = lambda box: box[0] >= spine[0] and box[1] >= spine[1] and box[2] <= spine[2] and box[3] <= spine[3]
    outside = []
    unknown = set()
    cells = physical = 0
    for name, (master, location) in layout.components.items():
        if master == "agg_slice":
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if location is None:
            outside.append("%s is not placed" % name)
            continue
        width, height = sizes[master]
        if location[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (location[1], location[2], location[1] + round(width * dbu), location[2] + round(height * dbu))
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            physical += 1
        else:
            cells += 1
        if not inside(box):
            outside.append("%s (%s) at %.3f %.3f" % (name, master, um(box[0], dbu), um(box[1], dbu)))
    rows_outside = 0
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        width, height = sizes.get(site, (0, 0))
        if site not in sizes:
            unknown.add(site)
        box = (x, y, x + max(count_x - 1, 0) * step_x + round(width * dbu),
               y + max(count_y - 1, 0) * step_y + round(height * dbu))
        if not inside(box):
            rows_outside += 1
            if rows_outside <= 3:
                failures.append("row at %.3f %.3f lies outside the spine" % (um(x, dbu), um(y, dbu)))
    print("top cells: %d logic and %d tap, fill and decap cells, %d outside the spine; %d rows, %d outside it"
          % (cells, physical, len(outside), len(layout.rows), rows_outside))
    for item in outside[:5]:
        failures.append("cell %s lies outside the spine" % item)
    if len(outside) > 5:
        failures.append("%d cells in all lie outside the spine" % len(outside))
    for master in sorted(unknown):
        failures.append("no LEF size for %s" % master)
    if not layout.rows:
        failures.append("the DEF has no rows")


def pin_box(pin):
    boxes = [box for _, box in pin["shapes"]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_pins(layout, boxes, data, constants, failures):
    dbu = layout.dbu
    x0, y0, x1, y1 = layout.die
    spine_low, spine_high = round(data["spine"][1] * dbu), round(data["spine"][3] * dbu)
    columns = constants["COLUMNS"]
    column_span = [(boxes[index][3][0], boxes[index][3][2]) for index in range(columns)]
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    stream = west = control = 0
    data_bits = {"s_axis_load_tdata": 0, "m_axis_emb_tdata": 0}
    margin = None
    misses = []
    for name, pin in sorted(signal.items(), key=lambda item: natural(item[0])):
        if not pin["placed"] or not pin["shapes"]:
            misses.append("pin %s is not placed" % name)
            continue
        box = pin_box(pin)
        layers = sorted(pin["layers"])
        planned = data["pins"].get(name)
        if planned is None:
            misses.append("pin %s is not in the floorplan data" % name)
        elif layers != [planned[0]]:
            misses.append("pin %s is on %s, the floorplan data has %s" % (name, "/".join(layers), planned[0]))
        if name.startswith(STREAM_PREFIXES):
            stream += 1
            if layers != ["M7"]:
                misses.append("stream pin %s is on %s, not M7" % (name, "/".join(layers)))
            if box[1] != y0 or box[0] < x0 or box[2] > x1:
                misses.append("stream pin %s is not on the south edge" % name)
            if planned is not None and abs((box[0] + box[2]) / 2 - round(planned[1] * dbu)) > 1:
                misses.append("stream pin %s is at x %.3f, planned %.3f" % (name, um((box[0] + box[2]) / 2, dbu),
                                                                          planned[1]))
            match = re.fullmatch(r"(s_axis_load_tdata|m_axis_emb_tdata)\[(\d+)\]", name)
            if match:
                data_bits[match.group(1)] += 1
                column = int(match.group(2)) // DATA_BITS_PER_COLUMN
                if column >= columns:
                    misses.append("pin %s has no column" % name)
                    continue
                left, right = column_span[column]
                room = min(box[0] - left, right - box[2])
                margin = room if margin is None else min(margin, room)
                if room < 0:
                    misses.append("pin %s is not under column %d" % (name, column))
            else:
                control += 1
                left, right = column_span[CONTROL_COLUMNS[0]][0], column_span[CONTROL_COLUMNS[-1]][1]
                if box[0] < left or box[2] > right:
                    misses.append("stream control pin %s is not under columns %d to %d"
                                  % (name, CONTROL_COLUMNS[0], CONTROL_COLUMNS[-1]))
        elif name in WEST_PORTS or name.startswith(WEST_PREFIXES):
            west += 1
            if layers != ["M4"]:
                misses.append("west pin %s is on %s, not M4" % (name, "/".join(layers)))
            if box[0] != x0 or box[1] < spine_low or box[3] > spine_high:
                misses.append("pin %s is not on the west edge of the spine" % name)
            if planned is not None and abs((box[1] + box[3]) / 2 - round(planned[2] * dbu)) > 1:
                misses.append("pin %s is at y %.3f, planned %.3f" % (name, um((box[1] + box[3]) / 2, dbu), planned[2]))
        else:
            misses.append("pin %s belongs to no planned group" % name)
    for name in sorted(set(data["pins"]) - set(signal)):
        misses.append("pin %s of the floorplan data is not in the layout" % name)
    expected_bits = columns * DATA_BITS_PER_COLUMN
    for port, count in data_bits.items():
        if count != expected_bits:
            misses.append("%d bits of %s, not %d" % (count, port, expected_bits))
    print("stream pins: %d on the south edge on M7; load and result data under their column, %d bits a column, "
          "closest %.3f um to a column edge; %d descriptor and handshake pins under columns %d to %d"
          % (stream, DATA_BITS_PER_COLUMN, um(margin or 0, dbu), control, CONTROL_COLUMNS[0], CONTROL_COLUMNS[-1]))
    print("west pins: %d clock, reset, AXI4-Lite, irq and scan pins on the west edge of the spine on M4" % west)
    for miss in misses[:10]:
        failures.append(miss)
    if len(misses) > 10:
        failures.append("%d pin misses in all" % len(misses))


def check_layers(layout, flow_config, limits, failures):
    low_layer, top_layer = LOWEST_SIGNAL_LAYER, limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    flow_low, flow_top = flow_config.get("MIN_ROUTING_LAYER"), flow_config.get("MAX_ROUTING_LAYER")
    if flow_low not in LAYERS or LAYERS.index(flow_low) < LAYERS.index(low_layer):
        failures.append("MIN_ROUTING_LAYER %s is below %s" % (flow_low, low_layer))
    if flow_top not in LAYERS or LAYERS.index(flow_top) > LAYERS.index(top_layer):
        failures.append("MAX_ROUTING_LAYER %s is above the locked %s" % (flow_top, top_layer))
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            if LAYERS.index(layer) > LAYERS.index(top_layer):
                failures.append("pin %s is on %s, above %s" % (name, layer, top_layer))
    supply_top = max(layout.supply_layers, key=LAYERS.index) if layout.supply_layers else None
    if supply_top is None:
        failures.append("the DEF has no supply wiring")
    elif LAYERS.index(supply_top) > LAYERS.index(top_supply):
        failures.append("supply wires on %s, above %s" % (supply_top, top_supply))
    if not layout.signal_routed:
        failures.append("the DEF has no signal wiring")
        return
    above = sorted(net for net, layer in layout.signal_layer.items() if layer > LAYERS.index(top_layer))
    below = sorted(net for net, layer in layout.signal_low.items() if layer < LAYERS.index(low_layer))
    print("layers: signal wires of %d nets on %s to %s, %d nets outside %s to %s; supply up to %s (limit %s); "
          "the flow routes on %s to %s"
          % (layout.signal_routed, LAYERS[min(layout.signal_low.values())], LAYERS[max(layout.signal_layer.values())],
             len(set(above) | set(below)), low_layer, top_layer, supply_top, top_supply, flow_low, flow_top))
    for net in above[:5]:
        failures.append("net %s has wiring on %s, above %s" % (net, LAYERS[layout.signal_layer[net]], top_layer))
    for net in below[:5]:
        failures.append("net %s has wiring on %s, below %s" % (net, LAYERS[layout.signal_low[net]], low_layer))


def synchronizers(rtl_path):
    """Instances of rst_sync and sync_2ff in the top RTL, whose flip-flops stay out of the chains."""
    names = re.findall(r"^\s*(?:rst_sync|sync_2ff)\b[^;]*?\b(u_\w+)\s*\(", read_text(rtl_path), re.M)
    if not names:
        raise InputError("no rst_sync or sync_2ff instance in %s" % rtl_path)
    return names


def check_scan(layout, outputs, sync_names, failures):
    """Follows each scan_out port back through the top's flip-flops and one slice chain to its scan_in port."""
    net_of = {}
    driver = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = (inst, pin)
            elif pin in outputs.get(layout.components.get(inst, ("",))[0], ()):
                driver[net] = (inst, pin)
    masters = {name: master for name, (master, _) in layout.components.items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    spare_flops = {name for name in scan_flops if SPARE_FLOP.match(name)}
    scan_flops -= spare_flops
    spares_chained = set()
    ports_in = sorted((name for name in layout.pins if name.startswith("scan_in[")), key=natural)
    ports_out = sorted((name for name in layout.pins if name.startswith("scan_out[")), key=natural)
    if len(ports_in) != SCAN_CHAINS or len(ports_out) != SCAN_CHAINS:
        failures.append("%d scan_in and %d scan_out ports, not %d each" % (len(ports_in), len(ports_out), SCAN_CHAINS))
    seen = set()
    slice_chains = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = net_of.get(("PIN", "scan_out[%d]" % chain))
        length = 0
        slices = []
        while True:
            if net is None:
                failures.append("chain %d is broken: scan_out[%d] or a pin before it has no net" % (chain, chain))
                break
            inst, pin = driver.get(net, (None, None))
            master = masters.get(inst, "")
            if inst == "PIN":
                if pin != "scan_in[%d]" % chain:
                    failures.append("chain %d starts at %s" % (chain, pin))
                elif not slices:
                    failures.append("chain %d passes no slice" % chain)
                break
            if inst is None:
                failures.append("chain %d is broken at net %s, which nothing drives" % (chain, net))
                break
            if master == "agg_slice" and re.fullmatch(r"scan_out\[\d+\]", pin):
                slice_pin = "%s %s" % (inst, pin)
                if slice_pin in slice_chains:
                    failures.append("slice chain %s is in two chains" % slice_pin)
                    break
                slice_chains.add(slice_pin)
                slices.append((inst, pin))
                net = net_of.get((inst, pin.replace("scan_out", "scan_in")))
            elif inst in scan_flops or inst in spare_flops:
                if inst in seen or inst in spares_chained:
                    failures.append("flip-flop %s is in a chain twice" % inst)
                    break
                (seen if inst in scan_flops else spares_chained).add(inst)
                length += 1
                net = net_of.get((inst, "SI"))
            elif master.startswith(("BUF", "HB", "INV")):
                net = net_of.get((inst, "A"))
            else:
                failures.append("chain %d passes through %s (%s)" % (chain, inst, master))
                break
        if len(slices) > 1:
            failures.append("chain %d passes %d slice chains" % (chain, len(slices)))

        # Chain 2s + c runs through chain c of slice s
        for inst, pin in slices[:1]:
            index = re.search(r"g_slice\[(\d+)\]", inst)
            planned = (chain // SLICE_CHAINS, "scan_out[%d]" % (chain % SLICE_CHAINS))
            if index is None or (int(index.group(1)), pin) != planned:
                failures.append("chain %d passes %s %s, planned slice %d %s" % ((chain, inst, pin) + planned))
        lengths.append(length)
    missing_slices = 8 * SLICE_CHAINS - len(slice_chains)
    if missing_slices:
        failures.append("%d slice chains are in no top chain" % missing_slices)
    if seen != scan_flops:
        off_chains = sorted(scan_flops - seen, key=natural)
        for name in off_chains[:5]:
            failures.append("functional flip-flop %s is in no chain" % name)
        failures.append("%d functional scan flip-flops of the top are in no chain" % len(off_chains))

    # Only the reset synchronizers and crossings keep plain flip-flops
    plain = sorted(name for name, master in masters.items() if master.startswith("DFF"))
    stray = [name for name in plain if name.split(".")[0] not in sync_names]
    for name in stray[:5]:
        failures.append("flip-flop %s (%s) is not a scan flip-flop" % (name, masters[name]))
    if len(stray) > 5:
        failures.append("%d flip-flops in all are not scan flip-flops" % len(stray))

    # scan_en reaches every scan flip-flop, clock gate and slice through buffers alone, and the port drives
    # buffers only, so that no leaf hangs on the port's own wire
    gates = sorted(name for name, master in masters.items() if master.startswith("ICG"))
    slices = sorted(name for name, master in masters.items() if master == "agg_slice")
    chained = sorted(scan_flops) + sorted(spares_chained)
    loads = [(name, "SE") for name in chained + gates] + [(name, "scan_en") for name in slices]
    off_enable = []
    tree = set()
    depth = 0
    for name, enable in loads:
        net = net_of.get((name, enable))
        levels = 0
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst is None or inst == "PIN" or not masters.get(inst, "").startswith(("BUF", "HB")):
                break
            tree.add(inst)
            levels += 1
            net = net_of.get((inst, "A"))
        depth = max(depth, levels)
        if (inst, pin) != ("PIN", "scan_en"):
            off_enable.append("%s/%s" % (name, enable))
        elif levels == 0:
            off_enable.append("%s/%s on the scan_en port's own net" % (name, enable))
    for name in off_enable[:5]:
        failures.append("%s does not take scan_en through buffers" % name)
    if len(off_enable) > 5:
        failures.append("%d scan_en loads in all do not take scan_en through buffers" % len(off_enable))
    port_loads = [inst for inst, _ in layout.nets.get(net_of.get(("PIN", "scan_en")), []) if inst != "PIN"]
    unbuffered = [inst for inst in port_loads if not masters.get(inst, "").startswith(("BUF", "HB"))]
    if not port_loads or unbuffered:
        failures.append("the scan_en port drives %d loads, %d of them not buffers" % (len(port_loads), len(unbuffered)))

    print("scan: %d scan_in and %d scan_out ports, %d chains traced through %d slice chains, %d to %d top flip-flops "
          "a chain, %d of %d functional scan flip-flops in chains, %d plain flip-flops (%d outside %s)"
          % (len(ports_in), len(ports_out), SCAN_CHAINS, len(slice_chains), min(lengths), max(lengths), len(seen),
             len(scan_flops), len(plain), len(stray), "/".join(sync_names)))
    print("spare flip-flops: %d counted apart from the functional ones, %d of them in chains, %d off the chains"
          % (len(spare_flops), len(spares_chained), len(spare_flops) - len(spares_chained)))
    print("scan_en: %d of %d loads (%d functional and %d chained spare flip-flops, %d clock gates, %d slices) "
          "through a tree of %d buffers, at most %d deep, the port driving %d buffers"
          % (len(loads) - len(off_enable), len(loads), len(scan_flops), len(spares_chained), len(gates), len(slices),
             len(tree), depth,
             len(port_loads)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--floorplan", default="build/risnjak_agg/floorplan.tcl", help="data written by floorplan.py")
    parser.add_argument("--floorplan-mk", default="build/risnjak_agg/floorplan.mk")
    parser.add_argument("--slice-lef", default="build/agg_slice/views/agg_slice.lef")
    parser.add_argument("--flow", default=FLOW)
    parser.add_argument("--limits", default=LIMITS)
    parser.add_argument("--rtl", default="rtl/top/risnjak_agg.sv")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    args = parser.parse_args()

    failures = []
    try:
        constants = floorplan_constants(os.path.join(args.flow, "floorplan.py"))
        data = floorplan_data(args.floorplan)
        read_text(args.floorplan_mk)
        floorplan_mk = settings(args.floorplan_mk)
        read_text(os.path.join(args.flow, "config.mk"))
        flow_config = settings(os.path.join(args.flow, "config.mk"))
        sync_names = synchronizers(args.rtl)
        limits = tomllib.loads(read_text(args.limits))
        lefs = sorted(glob.glob(os.path.join(args.lef, "*.lef")))
        if not lefs:
            raise InputError("no LEF in %s" % args.lef)
        sizes, outputs, vias, grid = read_lefs(lefs + [args.slice_lef])
        if "agg_slice" not in sizes or grid is None:
            raise InputError("no agg_slice size in %s or no manufacturing grid in %s" % (args.slice_lef, args.lef))
        layout = Def(args.def_file, vias)
    except InputError as error:
        print("FAIL %s" % error)
        print("top floorplan check FAILED: %s" % args.def_file)
        return 1
    for line in layout.unparsed[:10]:
        failures.append("unparsed: " + line)
    if len(layout.unparsed) > 10:
        failures.append("%d unparsed lines in all" % len(layout.unparsed))
    if layout.dbu is None or layout.die is None:
        failures.append("the DEF has no units or outline")
    else:
        check_outline(layout, data, floorplan_mk, failures)
        boxes = check_slices(layout, sizes, data, constants, grid, failures)
        if boxes:
            check_channels(layout, boxes, data, constants, failures)
            check_pins(layout, boxes, data, constants, failures)
        check_cells(layout, sizes, data, failures)
        check_layers(layout, flow_config, limits, failures)
        check_scan(layout, outputs, sync_names, failures)

    for failure in failures:
        print("FAIL " + failure)
    print("top floorplan check %s: %s" % ("FAILED" if failures else "passed", args.def_file))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
