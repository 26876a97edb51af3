"""Reader of structural Verilog and DEF components, for the project's own checks."""
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.X)


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError("%s:%d: cannot read '%s'" % (path, line, text[position:position + 30].split("\n")[0]))
        kind = match.lastgroup
        value = match.group(0)
        if kind != "space":
            result.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        """Bit names of a whole net or port, most significant first."""
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self):
        for port in self.ports:
            for bit in self.bits(port):
                yield port, bit


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = tokens(open(path).read(), path)
        self.index = 0

    def fail(self, message):
        line = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        raise NetlistError("%s:%d: %s" % (self.path, line, message))

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position][1] if position < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            self.fail("unexpected end of file")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            self.fail("expected '%s', found '%s'" % (expected, value))
        self.index += 1
        return value

    def identifier(self):
        kind = self.items[self.index][0] if self.index < len(self.items) else None
        if kind not in ("name", "escaped"):
            self.fail("expected a name, found '%s'" % self.peek())
        return self.take()

    def modules(self):
        result = {}
        while self.index < len(self.items):
            self.take("module")
            module = self.module()
            if module.name in result:
                self.fail("module %s is defined twice" % module.name)
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            if self.peek() is None:
                self.fail("module %s has no endmodule" % module.name)
            self.statement(module)
        self.take("endmodule")
        for port in module.ports:
            if port not in module.direction:
                self.fail("port %s of %s has no direction" % (port, module.name))
        return module

    def statement(self, module):
        word = self.peek()
        if word in ("input", "output", "inout", "wire"):
            self.declaration(module)
        elif word == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                self.fail("assign of %d bits from %d" % (len(left), len(right)))
            module.assigns.extend(zip(left, right))
        elif self.items[self.index][0] in ("name", "escaped"):
            self.instance(module)
        else:
            self.fail("unparsed statement starting '%s'" % word)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if kind != "wire":
                module.direction[name] = kind
            if bounds is not None or name not in module.ranges:
                module.ranges[name] = bounds
            if self.peek() == ";":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        """Bits of an expression, most significant first; constants give None bits."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        kind = self.items[self.index][0] if self.index < len(self.items) else None
        if kind in ("constant", "number"):
            text = self.take().replace(" ", "")
            width = int(text.split("'")[0]) if "'" in text and text.split("'")[0] else 1
            return [None] * width
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return module.bits(name)

    def instance(self, module):
        line = self.items[self.index][2]
        master = self.identifier()
        if self.peek() == "#":
            self.fail("parameterised instance of %s" % master)
        cell = Instance(master, self.identifier(), line)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            cell.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(cell)


def read_verilog(paths):
    modules = {}
    for path in paths:
        for name, module in Parser(path).modules().items():
            if name in modules:
                raise NetlistError("%s: module %s is already defined in an earlier file" % (path, name))
            modules[name] = module
    if not modules:
        raise NetlistError("no module in %s" % " ".join(paths))
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError("module %s is not in the netlists" % name)
        return modules[name]
    used = {cell.master for module in modules.values() for cell in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError("cannot tell the top among %s" % ", ".join(sorted(m.name for m in tops)))
    return tops[0]


def def_components(path):
    """Masters of every component of a DEF, checked against the section's count."""
    masters = []
    declared = None
    inside = False
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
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
            match = re.match(r"- (\S+) (\S+)( \+ .*)? ;$", statement)
            if not match:
                raise NetlistError("%s:%d: unparsed component '%s'" % (path, number, statement[:80]))
            masters.append((match.group(1), match.group(2)))
            statement = ""
    if declared is None:
        raise NetlistError("%s has no COMPONENTS section" % path)
    if inside:
        raise NetlistError("%s: COMPONENTS section has no end" % path)
    if len(masters) != declared:
        raise NetlistError("%s declares %d components and lists %d" % (path, declared, len(masters)))
    return masters
