import os
import re

# VERILOG
# A statement ends at a semicolon outside comments and escaped names. The
# quantifiers are possessive, so that a tail without a semicolon fails at once
# instead of backtracking over the whole file.
STATEMENT = re.compile(r"(?:[^;\\/]++|\\\S*+|/\*.*?\*/|//[^\n]*+|/)*+;", re.S)
TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)
LEADING = re.compile(r"(?:\s+|/\*.*?\*/|//[^\n]*|endmodule\b)*", re.S)
CONSTANT = re.compile(r"^(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")
RADIX = {"b": 1, "o": 3, "h": 4}
DECLARATIONS = ("input", "output", "inout", "wire")


class NetlistError(Exception):
    pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def def_name(name):
    # DEF and the chain lists put a backslash before each bracket of a name.
    return name.replace("\\", "")


def bit_names(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def constant_bits(token):
    width, radix, digits = CONSTANT.match(token).groups()
    width = int(width)
    digits = digits.replace("_", "").lower()
    radix = radix.lower()
    if radix == "d":
        if not digits.isdigit():
            raise NetlistError(f"constant {token} has an unknown decimal digit")
        bits = bin(int(digits))[2:]
    else:
        step = RADIX[radix]
        bits = "".join(digit * step if digit in "xz?" else bin(int(digit, 16))[2:].zfill(step) for digit in digits)
    bits = bits.replace("?", "z")
    if len(bits) < width:
        bits = ("0" if bits[0] in "01" else bits[0]) * (width - len(bits)) + bits
    return ["constant " + bit for bit in bits[len(bits) - width:]]


class Declaration:
    __slots__ = ("kind", "range", "names", "span")

    def __init__(self, kind, bit_range, names, span):
        self.kind = kind
        self.range = bit_range
        self.names = names
        self.span = span

    def bits(self, name):
        return [name] if self.range is None else bit_names(name, *self.range)


class Instance:
    __slots__ = ("master", "name", "pins", "span")

    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins  # pin to its nets, most significant bit first, none where open
        self.span = span


class Module:
    def __init__(self, path, text, name, ports, span):
        self.path = path
        self.text = text
        self.name = name
        self.ports = ports
        self.span = span
        self.declarations = []
        self.ranges = {}
        self.assigns = []
        self.instances = {}

    def source(self, span):
        """The text of a statement, from its first word to its semicolon."""
        start = LEADING.match(self.text, span[0]).end()
        return self.text[start:span[1]]

    def statement_lines(self, span):
        """The span widened to whole lines, where the statement has its lines to itself."""
        start = LEADING.match(self.text, span[0]).end()
        line_start = self.text.rfind("\n", 0, start) + 1
        line_end = self.text.find("\n", span[1])
        line_end = len(self.text) if line_end < 0 else line_end + 1
        if self.text[line_start:start].strip() or self.text[span[1]:line_end].strip():
            return start, span[1]
        return line_start, line_end

    def port_bits(self, kind):
        bits = []
        for declaration in self.declarations:
            if declaration.kind == kind:
                for name in declaration.names:
                    bits += declaration.bits(name)
        return bits

    def fail(self, statement, message):
        raise NetlistError(f"{self.path}: {message} in {' '.join(statement[:6])}")

    # References are single nets, selects of vectors, constants and
    # concatenations of these, each flattened to a list of bits.
    def reference(self, statement, at):
        if at >= len(statement):
            self.fail(statement, "missing net")
        token = statement[at]
        if token == "{":
            bits = []
            at += 1
            while at < len(statement) and statement[at] != "}":
                if statement[at] == ",":
                    at += 1
                    continue
                found, at = self.reference(statement, at)
                bits += found
            if at >= len(statement):
                self.fail(statement, "open concatenation")
            return bits, at + 1
        if CONSTANT.match(token):
            return constant_bits(token), at + 1
        if not (token.startswith("\\") or token[0].isalpha() or token[0] == "_"):
            self.fail(statement, f"unparsed net {token!r}")
        name = unescape(token)
        at += 1
        if at < len(statement) and statement[at] == "[":
            if at + 2 < len(statement) and statement[at + 1].isdigit() and statement[at + 2] == "]":
                return [f"{name}[{statement[at + 1]}]"], at + 3
            if (at + 4 < len(statement) and statement[at + 2] == ":" and statement[at + 4] == "]"
                    and statement[at + 1].isdigit() and statement[at + 3].isdigit()):
                return bit_names(name, int(statement[at + 1]), int(statement[at + 3])), at + 5
            self.fail(statement, f"unparsed select of {name}")
        if name in self.ranges:
            return bit_names(name, *self.ranges[name]), at
        return [name], at

    def declare(self, statement, span):
        at = 1
        bit_range = None
        if at < len(statement) and statement[at] == "[":
            if not (at + 4 < len(statement) and statement[at + 1].isdigit() and statement[at + 2] == ":"
                    and statement[at + 3].isdigit() and statement[at + 4] == "]"):
                self.fail(statement, "unparsed range")
            bit_range = (int(statement[at + 1]), int(statement[at + 3]))
            at += 5
        names = []
        for token in statement[at:]:
            if token == ",":
                continue
            if not (token.startswith("\\") or token[0].isalpha() or token[0] == "_"):
                self.fail(statement, f"unparsed name {token!r}")
            names.append(unescape(token))
        if not names:
            self.fail(statement, "declaration without a name")
        for name in names:
            if bit_range is not None:
                self.ranges[name] = bit_range
        self.declarations.append(Declaration(statement[0], bit_range, names, span))

    def assign(self, statement):
        if "=" not in statement:
            self.fail(statement, "assign without =")
        equals = statement.index("=")
        left, end = self.reference(statement, 1)
        if end != equals:
            self.fail(statement, "unparsed left side")
        right, end = self.reference(statement, equals + 1)
        if end != len(statement):
            self.fail(statement, "unparsed right side")
        if len(left) != len(right):
            self.fail(statement, f"{len(right)} bits assigned to {len(left)}")
        self.assigns.append((left, right))

    def instance(self, statement, span):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            self.fail(statement, "unparsed statement")
        name = unescape(statement[1])
        pins = {}
        at = 3
        end = len(statement) - 1
        while at < end:
            if statement[at] == ",":
                at += 1
                continue
            if statement[at] != "." or at + 2 >= end or statement[at + 2] != "(":
                self.fail(statement, f"{name}: unparsed connection at {' '.join(statement[at:at + 4])}")
            pin = unescape(statement[at + 1])
            at += 3
            if statement[at] == ")":
                nets = []
            else:
                nets, at = self.reference(statement, at)
                if at >= end or statement[at] != ")":
                    self.fail(statement, f"{name}: unparsed value of pin {pin}")
            at += 1
            if pin in pins:
                self.fail(statement, f"{name}: pin {pin} is connected twice")
            pins[pin] = nets
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} is listed twice")
        self.instances[name] = Instance(statement[0], name, pins, span)


def header(path, text, statement, span):
    if len(statement) < 2:
        raise NetlistError(f"{path}: unparsed module header {' '.join(statement[:6])}")
    ports = []
    if len(statement) > 2:
        if statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"{path}: unparsed module header {' '.join(statement[:6])}")
        for token in statement[3:-1]:
            if token == ",":
                continue
            if not (token.startswith("\\") or token[0].isalpha() or token[0] == "_") or token in DECLARATIONS:
                raise NetlistError(f"{path}: unparsed port {token!r} in the header of {statement[1]}")
            ports.append(unescape(token))
    return Module(path, text, unescape(statement[1]), ports, span)


def read_verilog(path):
    """The modules of a structural netlist, in file order."""
    if not os.path.isfile(path):
        raise NetlistError(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    modules = []
    module = None
    end = 0
    for found in STATEMENT.finditer(text):
        if found.start() != end:
            raise NetlistError(f"{path}: unparsed text at offset {end}")
        end = found.end()
        statement = TOKEN.findall(text, found.start(), end - 1)
        if text.find("/", found.start(), end) >= 0:
            statement = [token for token in statement if not token.startswith(("/*", "//"))]
        while statement and statement[0] == "endmodule":
            if module is None:
                raise NetlistError(f"{path}: endmodule outside a module")
            module = None
            statement = statement[1:]
        if not statement:
            raise NetlistError(f"{path}: empty statement at offset {found.start()}")
        span = (found.start(), end)
        head = statement[0]
        if head == "module":
            if module is not None:
                raise NetlistError(f"{path}: module {' '.join(statement[1:2])} inside module {module.name}")
            module = header(path, text, statement, span)
            modules.append(module)
        elif module is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif head in DECLARATIONS:
            module.declare(statement, span)
        elif head == "assign":
            module.assign(statement)
        else:
            module.instance(statement, span)
    tail = [token for token in TOKEN.findall(text, end) if not token.startswith(("/*", "//"))]
    if module is not None and tail[:1] == ["endmodule"]:
        module = None
        tail = tail[1:]
    if module is not None or tail:
        raise NetlistError(f"{path}: unparsed text after the last statement: {' '.join(tail[:6]) or 'no endmodule'}")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# DEF
PLACEMENT = ("PLACED", "FIXED", "FIRM", "LOCKED", "COVER")
CONNECTIONS = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s*SYNTHESIZED)?\s*\))*)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")


def def_section(text, path, name):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise NetlistError(f"{path}: no {name} section")
    return int(found.group(1)), found.group(2)


class Design:
    """The components of a DEF, and on request the connections of its nets."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise NetlistError(f"missing {path}")
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.components = {}
        declared, section = def_section(self.text, path, "COMPONENTS")
        for statement in section.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                raise NetlistError(f"{path}: unparsed component {' '.join(words[:6])!r}")
            name, master = def_name(words[1]), words[2]
            place = None
            for at, word in enumerate(words):
                if word in PLACEMENT:
                    if at + 5 >= len(words) or words[at + 1] != "(" or words[at + 4] != ")":
                        raise NetlistError(f"{path}: unparsed placement of {name}")
                    place = (words[at + 2], words[at + 3], words[at + 5])
            if name in self.components:
                raise NetlistError(f"{path}: component {name} is listed twice")
            self.components[name] = (master, place)
        if len(self.components) != declared:
            raise NetlistError(f"{path}: {len(self.components)} components against the {declared} declared")
        self.nets = None

    def read_nets(self):
        """Each net as its list of (component, pin), with PIN for a port."""
        self.nets = {}
        declared, section = def_section(self.text, self.path, "NETS")
        for statement in section.split(";"):
            if not statement.strip():
                continue
            found = CONNECTIONS.match(statement)
            if not found:
                raise NetlistError(f"{self.path}: unparsed net {' '.join(statement.split()[:6])!r}")
            name = def_name(found.group(1))
            if name in self.nets:
                raise NetlistError(f"{self.path}: net {name} is listed twice")
            self.nets[name] = [(def_name(component), def_name(pin))
                               for component, pin in CONNECTION.findall(found.group(2))]
        if len(self.nets) != declared:
            raise NetlistError(f"{self.path}: {len(self.nets)} nets against the {declared} declared")
        return self.nets
