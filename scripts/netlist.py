# Structural Verilog netlists: parsing, flattening and scan-path tracing.

import re
from collections import defaultdict


class NetlistError(Exception):
    pass


KEYWORDS_SKIPPED = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
    "supply0", "supply1", "parameter", "localparam", "defparam", "genvar",
    "integer", "specparam",
}
DIRECTIONS = {"input", "output", "inout"}
KIT_OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUT_PINS = {"fakeram7_64x256": {"rd_out"}, "fakeregfile_64x64": {"rdata_out"}}
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")

_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = _TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("name", "number", "punct", "string"):
            tokens.append((kind, value, line))
        elif kind == "escaped":
            tokens.append(("name", value[1:], line))
        line += value.count("\n")
        position = match.end()
    return tokens


def is_kit_cell(master):
    return KIT_SUFFIX.search(master) is not None


def is_physical_only(master):
    return is_kit_cell(master) and PHYSICAL_ONLY.match(master) is not None


def is_scan_flop(master):
    return is_kit_cell(master) and master.startswith("SDF")


def is_flop(master):
    return is_kit_cell(master) and master.startswith(("DFF", "SDF"))


def normalize_name(name):
    # A database name escapes brackets and dots that a netlist writes plainly
    return re.sub(r"\\(.)", r"\1", name)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, net):
        if net in self.ranges:
            msb, lsb = self.ranges[net]
            step = -1 if msb >= lsb else 1
            return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
        return [net]

    def port_bits(self, port):
        return self.bits(port)


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.named = {}
        self.ordered = []


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: the file ends inside a statement")
        if value is not None and token[1] != value:
            raise NetlistError(f"{self.path}:{token[2]}: expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")


def _parse_range(reader):
    reader.take("[")
    msb = reader.take()
    if msb[0] != "number":
        reader.fail("a range must use numbers")
    reader.take(":")
    lsb = reader.take()
    if lsb[0] != "number":
        reader.fail("a range must use numbers")
    reader.take("]")
    return int(msb[1]), int(lsb[1])


def _constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [str(int(text) & 1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        value = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += digit.replace("?", "z") * per_digit
            else:
                value += bin(int(digit, 16))[2:].zfill(per_digit)
    value = value[-width:].rjust(width, value[0] if value and value[0] in "xz" else "0")
    return [f"'{bit}" for bit in value]


def _parse_expression(reader, module):
    token = reader.peek()
    if token[1] == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(_parse_expression(reader, module))
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    if token[0] == "number":
        reader.take()
        return _constant_bits(token[1])
    if token[0] == "name":
        reader.take()
        name = token[1]
        if reader.peek()[1] == "[":
            reader.take("[")
            high = reader.take()
            if high[0] != "number":
                reader.fail("an index must be a number")
            if reader.peek()[1] == ":":
                reader.take(":")
                low = reader.take()
                reader.take("]")
                msb, lsb = int(high[1]), int(low[1])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            reader.take("]")
            return [f"{name}[{int(high[1])}]"]
        return module.bits(name)
    reader.fail(f"cannot read the expression at {token[1]!r}")


def _skip_statement(reader):
    depth = 0
    while True:
        token = reader.take()
        if token[1] in "({[":
            depth += 1
        elif token[1] in ")}]":
            depth -= 1
        elif token[1] == ";" and depth == 0:
            return


def _parse_declaration(reader, module):
    keyword = reader.take()[1]
    direction = keyword if keyword in DIRECTIONS else None
    while reader.peek()[1] in ("wire", "reg", "logic", "signed"):
        reader.take()
    bounds = None
    if reader.peek()[1] == "[":
        bounds = _parse_range(reader)
    if keyword in ("parameter", "localparam", "defparam", "specparam", "genvar", "integer"):
        _skip_statement(reader)
        return
    while True:
        token = reader.take()
        if token[0] != "name":
            reader.fail(f"expected a name after {keyword}")
        if bounds is not None:
            module.ranges[token[1]] = bounds
        if direction:
            module.directions[token[1]] = direction
            if token[1] not in module.ports:
                module.ports.append(token[1])
        if reader.peek()[1] == "=":
            reader.take("=")
            right = _parse_expression(reader, module)
            module.assigns.append((module.bits(token[1]), right, token[2]))
        separator = reader.take()
        if separator[1] == ";":
            return
        if separator[1] != ",":
            reader.fail(f"unexpected {separator[1]!r} in a declaration")


def _parse_header_ports(reader, module):
    reader.take("(")
    if reader.peek()[1] == ")":
        reader.take(")")
        return
    direction = None
    bounds = None
    while True:
        token = reader.peek()
        if token[1] in DIRECTIONS:
            direction = reader.take()[1]
            bounds = None
            while reader.peek()[1] in ("wire", "reg", "logic", "signed"):
                reader.take()
            if reader.peek()[1] == "[":
                bounds = _parse_range(reader)
            continue
        name = reader.take()
        if name[0] != "name":
            reader.fail("expected a port name")
        module.ports.append(name[1])
        if direction:
            module.directions[name[1]] = direction
            if bounds is not None:
                module.ranges[name[1]] = bounds
        separator = reader.take()
        if separator[1] == ")":
            return
        if separator[1] != ",":
            reader.fail(f"unexpected {separator[1]!r} in the port list")


def _parse_instances(reader, module):
    master = reader.take()[1]
    if reader.peek()[1] == "#":
        reader.take("#")
        reader.take("(")
        depth = 1
        while depth:
            value = reader.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
    while True:
        name = reader.take()
        if name[0] != "name":
            reader.fail(f"expected an instance name after {master}")
        if reader.peek()[1] == "[":
            reader.fail(f"instance arrays are not read ({name[1]})")
        instance = Instance(master, name[1])
        reader.take("(")
        if reader.peek()[1] != ")":
            while True:
                if reader.peek()[1] == ".":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    if reader.peek()[1] == ")":
                        bits = []
                    else:
                        bits = _parse_expression(reader, module)
                    reader.take(")")
                    instance.named[pin[1]] = bits
                else:
                    instance.ordered.append(_parse_expression(reader, module))
                separator = reader.take()
                if separator[1] == ")":
                    break
                if separator[1] != ",":
                    reader.fail(f"unexpected {separator[1]!r} in the pins of {name[1]}")
        else:
            reader.take(")")
        module.instances.append(instance)
        separator = reader.take()
        if separator[1] == ";":
            return
        if separator[1] != ",":
            reader.fail(f"unexpected {separator[1]!r} after instance {name[1]}")


def parse_file(path, modules):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    reader = Reader(tokens, path)
    while reader.peek()[0] != "end":
        token = reader.take()
        if token[1] != "module":
            raise NetlistError(f"{path}:{token[2]}: expected 'module', found {token[1]!r}")
        module = Module(reader.take()[1])
        if module.name in modules:
            raise NetlistError(f"{path}:{token[2]}: module {module.name} is defined twice")
        if reader.peek()[1] == "#":
            reader.fail(f"parameters of module {module.name} are not read")
        if reader.peek()[1] == "(":
            _parse_header_ports(reader, module)
        reader.take(";")
        while True:
            token = reader.peek()
            if token[0] == "end":
                reader.fail(f"module {module.name} has no endmodule")
            if token[1] == "endmodule":
                reader.take()
                break
            if token[1] in KEYWORDS_SKIPPED:
                _parse_declaration(reader, module)
            elif token[1] == "assign":
                reader.take()
                while True:
                    left = _parse_expression(reader, module)
                    reader.take("=")
                    right = _parse_expression(reader, module)
                    if len(left) != len(right):
                        reader.fail(f"assign of {len(right)} bits to {len(left)}")
                    module.assigns.append((left, right, token[2]))
                    if reader.take()[1] == ";":
                        break
            elif token[0] == "name":
                _parse_instances(reader, module)
            else:
                reader.fail(f"cannot read the statement at {token[1]!r}")
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"{path}: port {port} of {module.name} has no direction")
        modules[module.name] = module
    return modules


def parse_files(paths):
    modules = {}
    for path in paths:
        parse_file(path, modules)
    return modules


def find_top(modules, top=None):
    if top:
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        return top
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(tops)}: name it")
    return tops[0]


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Flat:
    """The top with every module of the netlist expanded into its leaf cells.
    Nets are bits, joined through ports and assigns; constants are '0 and '1."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.cells = []
        self.unresolved = defaultdict(int)
        self._expand(self.top, "", {})
        self.drivers = defaultdict(list)
        self.unknown = defaultdict(list)
        for cell in self.cells:
            for pin, net in cell.pins.items():
                net = self.find(net)
                cell.pins[pin] = net
                output = self.pin_is_output(cell.master, pin)
                if output is None:
                    self.unknown[net].append((cell, pin))
                elif output:
                    self.drivers[net].append((cell, pin))
        self.top_inputs = {}
        self.top_outputs = {}
        for port in self.top.ports:
            for bit in self.top.port_bits(port):
                net = self.find(bit)
                if self.top.directions[port] == "input":
                    self.top_inputs[net] = bit
                    self.drivers[net].append((None, bit))
                else:
                    self.top_outputs[bit] = net

    def find(self, net):
        if net.startswith("'"):
            return net
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            following = self.parent[net]
            self.parent[net] = root
            net = following
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first.startswith("'"):
            first, second = second, first
        if first.startswith("'"):
            if first != second:
                raise NetlistError(f"constant {first} is joined to {second}")
            return
        self.parent[first] = second

    def _expand(self, module, prefix, bound):
        def net_of(bit):
            if bit.startswith("'"):
                return bit
            return bound.get(bit, prefix + bit)

        for left, right, _ in module.assigns:
            for target, source in zip(left, right):
                self.join(net_of(target), net_of(source))
        for instance in module.instances:
            name = prefix + instance.name
            if instance.master in self.modules:
                child = self.modules[instance.master]
                connections = self._bind(child, instance)
                child_bound = {}
                for port, bits in connections.items():
                    port_bits = child.port_bits(port)
                    if len(bits) != len(port_bits):
                        raise NetlistError(
                            f"{name}: port {port} of {child.name} has {len(port_bits)} bits, "
                            f"{len(bits)} connected")
                    for port_bit, bit in zip(port_bits, bits):
                        child_bound[port_bit] = net_of(bit)
                self._expand(child, name + "/", child_bound)
                continue
            if not is_kit_cell(instance.master):
                self.unresolved[instance.master] += 1
            cell = Cell(name, instance.master)
            if instance.ordered:
                raise NetlistError(f"{name}: a cell must be connected by pin names")
            for pin, bits in instance.named.items():
                if len(bits) == 1:
                    cell.pins[pin] = net_of(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        cell.pins[f"{pin}[{index}]"] = net_of(bit)
            self.cells.append(cell)

    def _bind(self, child, instance):
        if instance.ordered:
            if instance.named:
                raise NetlistError(f"{instance.name}: mixes ordered and named pins")
            if len(instance.ordered) > len(child.ports):
                raise NetlistError(f"{instance.name}: more pins than {child.name} has ports")
            return dict(zip(child.ports, instance.ordered))
        for pin in instance.named:
            if pin not in child.directions:
                raise NetlistError(f"{instance.name}: {child.name} has no port {pin}")
        return {pin: bits for pin, bits in instance.named.items() if bits}

    def pin_is_output(self, master, pin):
        if is_kit_cell(master):
            return pin in KIT_OUTPUT_PINS
        if master in MACRO_OUTPUT_PINS:
            return pin.split("[")[0] in MACRO_OUTPUT_PINS[master]
        return None


INVERTING = re.compile(r"^(INV|CKINV)")
BUFFERING = re.compile(r"^(BUF|HB\d)")


def trace_scan_path(flat, output_bit):
    """Walks back from a top output bit through buffers, inverters and scan
    flip-flops (SI) to a top input. Returns the input bit, the scan
    flip-flops from scan_in to scan_out, and the number of inversions."""
    net = flat.top_outputs[output_bit]
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net.startswith("'"):
            raise NetlistError(f"the scan path to {output_bit} is tied to {net[1:]}")
        if net in seen:
            raise NetlistError(f"the scan path to {output_bit} loops")
        seen.add(net)
        drivers = flat.drivers.get(net, [])
        if len(drivers) != 1:
            what = "no driver" if not drivers else f"{len(drivers)} drivers"
            unknown = flat.unknown.get(net)
            if unknown:
                cell, pin = unknown[0]
                what += f" but pin {pin} of {cell.name} ({cell.master}), whose direction is unknown"
            raise NetlistError(f"the scan path to {output_bit} meets net {net} with {what}")
        cell, pin = drivers[0]
        if cell is None:
            return pin, list(reversed(flops)), inversions
        if is_scan_flop(cell.master):
            if pin != "QN" or "SI" not in cell.pins:
                raise NetlistError(f"the scan path to {output_bit} leaves {cell.name} by {pin}")
            flops.append(cell)
            inversions += 1
            net = cell.pins["SI"]
        elif is_kit_cell(cell.master) and (INVERTING.match(cell.master) or BUFFERING.match(cell.master)):
            if INVERTING.match(cell.master):
                inversions += 1
            net = cell.pins["A"]
        else:
            raise NetlistError(
                f"the scan path to {output_bit} passes through {cell.name} ({cell.master})")
