# Gate-level netlist, DEF and LEF readers

import glob
import gzip
import os
import re


class ReadError(Exception):
    pass


# Kit views
def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ReadError("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(folder, "fakeram*.lef")))
    if not paths:
        raise ReadError(f"no cell LEF files in {folder}")
    return paths


def open_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} does not exist")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.pins = {}

    def is_block(self):
        return self.kind is not None and self.kind.startswith("BLOCK")

    def is_physical(self):
        return self.kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") or (self.kind or "").startswith("ENDCAP")


# Masters with their class and pin directions
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    master.pins[pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise ReadError(f"no MACRO in {', '.join(paths)}")
    return masters


# Components of a DEF, instance to master
def read_def_components(path):
    components = {}
    declared = None
    inside = False
    pending = ""
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                break
            pending = f"{pending} {text}".strip()
            if not pending.endswith(";"):
                continue
            match = re.match(r"-\s+(\S+)\s+(\S+)(\s|;)", pending)
            if not match:
                raise ReadError(f"{path} line {number}: cannot read the component '{pending[:80]}'")
            components[match.group(1).replace("\\", "")] = match.group(2)
            pending = ""
    if declared is None:
        raise ReadError(f"{path} has no COMPONENTS section")
    if inside:
        raise ReadError(f"{path} ends inside its COMPONENTS section")
    if len(components) != declared:
        raise ReadError(f"{path} declares {declared} components and lists {len(components)}")
    return components


TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<punct>[()\[\]{}:;,.=#])",
    re.S,
)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}
        self.assigns = []


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.items = []
        position = 0
        line = 1
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise ReadError(f"{path} line {line}: cannot read '{text[position:position + 40].strip()}'")
            kind = match.lastgroup
            value = match.group()
            if kind != "space":
                self.items.append((kind, value, line))
            line += value.count("\n")
            position = match.end()
        if position != len(text):
            raise ReadError(f"{path} line {line}: cannot read '{text[position:position + 40].strip()}'")
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return (None, None, self.items[-1][2] if self.items else 0)
        return self.items[self.index]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise ReadError(f"{self.path}: the file ends early")
        if expected is not None and value != expected:
            raise ReadError(f"{self.path} line {line}: expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value, line

    def fail(self, text):
        line = self.peek()[2]
        raise ReadError(f"{self.path} line {line}: {text}")


def identifier(tokens):
    kind, value, line = tokens.take()
    if kind == "escaped":
        return value
    if kind == "name":
        return value
    raise ReadError(f"{tokens.path} line {line}: expected a name, found '{value}'")


def read_range(tokens):
    tokens.take("[")
    high = int(tokens.take()[1])
    tokens.take(":")
    low = int(tokens.take()[1])
    tokens.take("]")
    return high, low


def constant_bits(text):
    match = re.match(r"(\d+)'[sS]?([bBhHdDoO])(.+)", text)
    if not match:
        return ["1'b1" if int(text) & 1 else "1'b0"]
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else format(int(digit, 16), "04b")
                       for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


# One expression as its bit nets, most significant first
def expression(tokens, netlist):
    kind, value, _ = tokens.peek()
    if value == "{":
        tokens.take()
        bits = []
        if tokens.peek()[1] != "}":
            while True:
                if tokens.peek()[0] == "number" and tokens.items[tokens.index + 1][1] == "{":
                    count = int(tokens.take()[1])
                    tokens.take("{")
                    inner = expression(tokens, netlist)
                    tokens.take("}")
                    bits += inner * count
                else:
                    bits += expression(tokens, netlist)
                if tokens.peek()[1] == ",":
                    tokens.take()
                    continue
                break
        tokens.take("}")
        return bits
    if kind == "number":
        tokens.take()
        return constant_bits(value)
    name = identifier(tokens)
    if tokens.peek()[1] == "[":
        tokens.take("[")
        high = int(tokens.take()[1])
        if tokens.peek()[1] == ":":
            tokens.take()
            low = int(tokens.take()[1])
            tokens.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        tokens.take("]")
        return [f"{name}[{high}]"]
    if name in netlist.widths:
        high, low = netlist.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def declaration(tokens, netlist, keyword):
    width = None
    if tokens.peek()[1] == "[":
        width = read_range(tokens)
    while True:
        name = identifier(tokens)
        if width is not None:
            netlist.widths[name] = width
        if keyword in ("input", "output", "inout"):
            netlist.ports[name] = keyword
        if tokens.peek()[1] == ",":
            tokens.take()
            continue
        break
    tokens.take(";")


def instance(tokens, netlist, master):
    if tokens.peek()[1] == "#":
        tokens.fail(f"parameters on an instance of {master} are not read")
    name = identifier(tokens)
    if name.startswith("\\"):
        name = name[1:]
    if name in netlist.instances:
        tokens.fail(f"instance {name} is declared twice")
    cell = Instance(name, master)
    tokens.take("(")
    if tokens.peek()[1] != ")":
        while True:
            if tokens.peek()[1] != ".":
                tokens.fail(f"instance {name} connects a pin by position")
            tokens.take(".")
            pin = identifier(tokens)
            tokens.take("(")
            if tokens.peek()[1] == ")":
                cell.pins[pin] = []
            else:
                cell.pins[pin] = expression(tokens, netlist)
            tokens.take(")")
            if tokens.peek()[1] == ",":
                tokens.take()
                continue
            break
    tokens.take(")")
    tokens.take(";")
    netlist.instances[name] = cell


# A flat structural Verilog netlist of one module
def read_verilog(path):
    with open_text(path) as stream:
        tokens = Tokens(path, stream.read())
    netlist = Netlist(path)
    while tokens.peek()[0] is not None:
        kind, value, line = tokens.take()
        if value != "module":
            raise ReadError(f"{path} line {line}: expected 'module', found '{value}'")
        if netlist.top is not None:
            raise ReadError(f"{path} line {line}: a second module; only a flat netlist of one module is read")
        netlist.top = identifier(tokens)
        tokens.take("(")
        while tokens.peek()[1] != ")":
            netlist.port_order.append(identifier(tokens))
            if tokens.peek()[1] == ",":
                tokens.take()
        tokens.take(")")
        tokens.take(";")
        while True:
            kind, value, line = tokens.peek()
            if kind is None:
                raise ReadError(f"{path}: module {netlist.top} has no endmodule")
            if value == "endmodule":
                tokens.take()
                break
            if value in ("input", "output", "inout", "wire"):
                tokens.take()
                declaration(tokens, netlist, value)
            elif value == "assign":
                tokens.take()
                left = expression(tokens, netlist)
                tokens.take("=")
                right = expression(tokens, netlist)
                tokens.take(";")
                if len(left) != len(right):
                    raise ReadError(f"{path} line {line}: assignment of {len(right)} bits to {len(left)}")
                netlist.assigns += list(zip(left, right))
            elif kind in ("name", "escaped"):
                tokens.take()
                instance(tokens, netlist, value)
            else:
                raise ReadError(f"{path} line {line}: cannot read a statement that starts with '{value}'")
    if netlist.top is None:
        raise ReadError(f"{path} holds no module")
    for port in netlist.port_order:
        if port not in netlist.ports:
            raise ReadError(f"{path}: port {port} has no direction")
    return netlist


def port_bits(netlist, port):
    if port in netlist.widths:
        high, low = netlist.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]
    return [port]


# Drivers and loads of every net, with assigned nets merged into one
class Connectivity:

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.driver = {}
        self.loads = {}
        self.pin_net = {}

        # Ports drive or load their nets
        for port, direction in netlist.ports.items():
            for bit in port_bits(netlist, port):
                net = self.find(bit)
                if direction == "input":
                    self.add_driver(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

        # Cell pins, by the direction that the LEF gives
        missing = set()
        for cell in netlist.instances.values():
            master = masters.get(cell.master)
            if master is None:
                missing.add(cell.master)
                continue
            for pin, bits in cell.pins.items():
                names = self.pin_bits(master, pin, len(bits))
                if names is None:
                    raise ReadError(f"{netlist.path}: {cell.master} has no pin {pin} of {len(bits)} bits "
                                    f"(instance {cell.name})")
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    self.pin_net[(cell.name, name)] = net
                    if bit.startswith("1'b"):
                        continue
                    if master.pins[name] == "OUTPUT":
                        self.add_driver(net, (cell.name, name))
                    else:
                        self.loads.setdefault(net, []).append((cell.name, name))
        if missing:
            raise ReadError(f"no LEF view of {', '.join(sorted(missing))}")

    def find(self, net):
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
        # Keep a constant as the name of the merged net
        if first.startswith("1'b"):
            self.parent[second] = first
        else:
            self.parent[first] = second

    def add_driver(self, net, source):
        if net in self.driver and self.driver[net] != source:
            raise ReadError(f"{self.netlist.path}: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    @staticmethod
    def pin_bits(master, pin, width):
        if width <= 1 and pin in master.pins:
            return [pin]
        names = [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        if all(name in master.pins for name in names):
            return names
        return None

    def net_of(self, instance_name, pin):
        return self.pin_net.get((instance_name, pin))
