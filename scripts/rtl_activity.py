"""RTL switching activity from a VCD, mapped onto the pins of a routed netlist as SAIF."""
import re

FLOP_SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")


class ActivityError(Exception):
    pass


class Signal:
    def __init__(self, name, width, low, vector):
        self.name = name
        self.width = width
        self.low = low
        self.vector = vector
        self.value = 0
        self.unknown = (1 << width) - 1
        self.last = {}
        self.high_time = {}
        self.unknown_time = {}
        self.toggles = {}


def parse_value(text, width):
    """A VCD vector value as (ones, unknown bits), extended to the width."""
    pad = text[0] if text[0] in "xXzZ" else "0"
    text = text.rjust(width, pad)[-width:]
    ones = int(text.translate(str.maketrans("xXzZ", "0000")), 2)
    unknown = int(re.sub(r"[01]", "0", text).translate(str.maketrans("xXzZ", "1111")), 2)
    return ones, unknown


def read_vcd(path, root):
    """Per-bit low, high and unknown time and toggles of every signal below scope root."""
    signals = {}
    scope = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                if words[1] == "parameter" or words[1] == "real":
                    continue
                width = int(words[2])
                name = words[4]
                low = 0
                vector = len(words) > 6 and words[5].startswith("[")
                if vector:
                    low = min(int(bound) for bound in words[5].strip("[]").split(":"))
                full = ".".join(scope + [name])
                if not full.startswith(root + "."):
                    continue
                path_name = full[len(root) + 1:]
                signals.setdefault(words[3], []).append(Signal(path_name, width, low, vector))
            elif words[0] == "$enddefinitions":
                break
        else:
            raise ActivityError("%s has no $enddefinitions" % path)

        start = None
        now = None
        for line in handle:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                if not line[1:].isdigit():
                    raise ActivityError("%s: unparsed time line '%s'" % (path, line[:60]))
                now = int(line[1:])
                if start is None:
                    start = now
                continue
            if line[0] in "bB":
                words = line[1:].split()
                if len(words) != 2 or not re.fullmatch(r"[01xXzZ]+", words[0]):
                    raise ActivityError("%s: unparsed value line '%s'" % (path, line[:60]))
                text, code = words
            elif line[0] in "rR":
                continue
            elif line[0] in "01xXzZ":
                text, code = line[0], line[1:]
            else:
                raise ActivityError("%s: unparsed value line '%s'" % (path, line[:60]))
            if now is None:
                raise ActivityError("%s: value before the first time" % path)
            for signal in signals.get(code, []):
                ones, unknown = parse_value(text, signal.width)
                changed = (ones ^ signal.value) | (unknown ^ signal.unknown)
                while changed:
                    lowest = changed & -changed
                    bit = lowest.bit_length() - 1
                    changed ^= lowest
                    since = signal.last.get(bit, start)
                    if signal.unknown & lowest:
                        signal.unknown_time[bit] = signal.unknown_time.get(bit, 0) + now - since
                    else:
                        if signal.value & lowest:
                            signal.high_time[bit] = signal.high_time.get(bit, 0) + now - since
                        if not unknown & lowest:
                            signal.toggles[bit] = signal.toggles.get(bit, 0) + 1
                    signal.last[bit] = now
                signal.value = ones
                signal.unknown = unknown
    if not signals:
        raise ActivityError("%s has no signal below %s" % (path, root))
    if start is None or now <= start:
        raise ActivityError("%s holds no time span" % path)

    activity = {}
    for group in signals.values():
        for signal in group:
            for bit in range(signal.width):
                since = signal.last.get(bit, start)
                high = signal.high_time.get(bit, 0)
                unknown = signal.unknown_time.get(bit, 0)
                if (signal.unknown >> bit) & 1:
                    unknown += now - since
                elif (signal.value >> bit) & 1:
                    high += now - since
                name = "%s[%d]" % (signal.name, bit + signal.low) if signal.vector else signal.name
                activity[name] = (now - start - high - unknown, high, unknown, signal.toggles.get(bit, 0))
    return now - start, activity


def def_components(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not body or not pins:
        raise ActivityError("%s has no COMPONENTS or PINS section" % path)
    components = re.findall(r"^\s*- (\S+) (\S+)", body.group(1), re.M)
    ports = re.findall(r"^\s*- (\S+) \+ NET", pins.group(1), re.M)
    return [(name.replace("\\", ""), master) for name, master in components], [p.replace("\\", "") for p in ports]


def lef_pins(paths):
    pins = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    pins[master] = set()
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pins[master].add(words[1].split("[")[0])
    return pins


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def map_activity(activity, components, ports, pins_of):
    """Entries (instance, pin, T0, T1, TX, TC) for ports, flop outputs and named instances' pins."""
    entries = []
    for port in ports:
        if port in activity:
            entries.append((None, port) + activity[port])
    by_scope = {}
    for name in activity:
        scope, _, leaf = name.rpartition(".")
        by_scope.setdefault(scope, []).append(leaf)
    # Synthesis flattens an unpacked array of words into one vector, element
    # 0 lowest. The order is assumed, as equal words switch alike.
    word_width = {}
    for name in activity:
        element = re.match(r"^(.*)\[\d+\]\[(\d+)\]$", name)
        if element:
            word_width[element.group(1)] = max(word_width.get(element.group(1), 0), int(element.group(2)) + 1)

    def register(name):
        if name in activity:
            return name
        flat = re.match(r"^(.*)\[(\d+)\]$", name)
        if flat and flat.group(1) in word_width:
            width = word_width[flat.group(1)]
            word = "%s[%d][%d]" % (flat.group(1), int(flat.group(2)) // width, int(flat.group(2)) % width)
            return word if word in activity else None
        return None

    flops = 0
    for instance, master in components:
        match = FLOP_SUFFIX.match(instance)
        source = register(match.group(1)) if match else None
        if source:
            low, high, unknown, toggles = activity[source]
            entries.append((instance, "QN", high, low, unknown, toggles))
            flops += 1
        elif instance in by_scope:
            for leaf in by_scope[instance]:
                if leaf.split("[")[0] in pins_of(master):
                    entries.append((instance, leaf) + activity[instance + "." + leaf])
    return entries, flops


def write_saif(path, design, duration, entries):
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "%s")' % design,
             '(DIVIDER / )', '(TIMESCALE 1 ps)', '(DURATION %d)' % duration, '(INSTANCE %s' % design]
    top = [entry for entry in entries if entry[0] is None]
    lines.append("  (NET")
    for _, pin, low, high, unknown, toggles in top:
        lines.append("    (%s (T0 %d) (T1 %d) (TX %d) (TC %d))" % (saif_name(pin), low, high, unknown, toggles))
    lines.append("  )")
    by_instance = {}
    for entry in entries:
        if entry[0] is not None:
            by_instance.setdefault(entry[0], []).append(entry[1:])
    for instance, pins in by_instance.items():
        lines.append("  (INSTANCE %s" % saif_name(instance))
        lines.append("    (NET")
        for pin, low, high, unknown, toggles in pins:
            lines.append("      (%s (T0 %d) (T1 %d) (TX %d) (TC %d))" % (saif_name(pin), low, high, unknown, toggles))
        lines.append("    )")
        lines.append("  )")
    lines += [")", ")", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
