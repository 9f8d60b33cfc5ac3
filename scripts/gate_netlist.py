#!/usr/bin/env python3
# ============================================================================
# gate_netlist.py : netlist reader and simulation copies of netlists
# ============================================================================

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S")

MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)\s*(.*?)\bendmodule\b", re.S)

# The kit's models exist for the RVT flavour only. The other flavours have
# the same logic, so the simulation copy names the RVT cell.
FLAVOUR = re.compile(r"^(\s*[A-Za-z]\w*_ASAP7_75t_)(?:L|SL)(?=\s)", re.M)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


def display(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(text):
    size, value = text.split("'", 1)
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").strip()
    if base == "b":
        bits = [f"1'b{digit.lower()}" for digit in digits]
    elif base in "ho":
        step = 4 if base == "h" else 3
        bits = []
        for digit in digits:
            if digit.lower() in "xz":
                bits += [f"1'b{digit.lower()}"] * step
            else:
                bits += [f"1'b{bit}" for bit in format(int(digit, 16), f"0{step}b")]
    else:
        width = int(size) if size else 32
        bits = [f"1'b{bit}" for bit in format(int(digits), f"0{width}b")]
    if size:
        width = int(size)
        fill = bits[0] if bits and bits[0] in ("1'bx", "1'bz") else "1'b0"
        bits = ([fill] * max(0, width - len(bits)) + bits)[-width:]
    return bits


class Module:
    """One flat module: ports, instances and nets, bit by bit."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.connections = None
        self.drivers = None

    def bits_of(self, name):
        if name in self.ranges and self.ranges[name] is not None:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        bits = []
        for name in self.port_order:
            if direction is None or self.ports[name] == direction:
                bits += self.bits_of(name)
        return bits

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def index(self):
        """Loads and drivers of every net, with assigns merged."""
        self.connections = {}
        self.drivers = {}
        for number, (master, name, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                if net is None or net.startswith("1'b"):
                    continue
                net = self.root(net)
                self.connections.setdefault(net, []).append((number, pin))
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drivers[net] = (number, pin)


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of module")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits_of(token)


def parse_module(name, body, masters):
    module = Module(name)
    text = "\n".join(line for line in body.splitlines() if not line.lstrip().startswith("//"))
    reader = Reader(TOKEN.findall(text))

    # Header port list
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token != ",":
                module.port_order.append(token)
        reader.take(")")
    reader.take(";")

    while reader.peek() is not None:
        keyword = reader.take()
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            bounds = reader.range() if reader.peek() == "[" else None
            while True:
                net = reader.take()
                module.ranges[net] = bounds
                if keyword in ("input", "output", "inout"):
                    module.ports[net] = keyword
                if reader.take() == ";":
                    break
        elif keyword == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if target != source:
                    module.aliases[target] = source
        else:
            master = keyword
            if reader.peek() == "#":
                depth = 0
                while True:
                    token = reader.take()
                    depth += token == "("
                    depth -= token == ")"
                    if token == ")" and depth == 0:
                        break
            instance = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                bits = reader.expression(module)
                reader.take(")")
                if not bits:
                    continue
                width = masters.get(master, {}).get(pin)
                if width is None:
                    width = (len(bits) - 1, 0) if len(bits) > 1 else None
                if width is None:
                    pins[pin] = bits[0]
                else:
                    msb, lsb = width
                    step = -1 if msb >= lsb else 1
                    for index, bit in zip(range(msb, lsb + step, step), bits):
                        pins[f"{pin}[{index}]"] = bit
            reader.take(")")
            reader.take(";")
            module.instances.append((master, instance, pins))

    module.index()
    return module


def read(paths):
    """Every module of the given netlists, by name."""
    texts = []
    for path in paths:
        with open(path) as handle:
            texts.append(handle.read())
    found = []
    for text in texts:
        found += MODULE.findall(text)
    if not found:
        raise NetlistError("no module in " + ", ".join(paths))

    # Pin ranges of modules that another one instantiates
    masters = {}
    for name, body in found:
        header = body[:body.find(";", body.find(")"))]
        rest = body[len(header):]
        widths = {}
        for match in re.finditer(r"\b(?:input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", rest):
            for port in match.group(4).split(","):
                port = port.strip()
                widths[port] = (int(match.group(2)), int(match.group(3))) if match.group(1) else None
        masters[name] = widths

    modules = {}
    for name, body in found:
        modules[name] = parse_module(name, body, masters)
    return modules


def simulation_copy(source, target):
    """A copy of a netlist whose cells all name the kit's RVT models."""
    with open(source) as handle:
        text = handle.read()
    text, count = FLAVOUR.subn(r"\1R", text)
    with open(target, "w") as handle:
        handle.write(text)
    return count


def cell_models(folder):
    """The kit's cell model files, without the flow's stand-ins."""
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not files:
        raise NetlistError(f"no cell models in {folder}")
    return files


def main():
    parser = argparse.ArgumentParser(description="Simulation copies of netlists and their file list")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, once for each")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[], help="macro model, once for each")
    parser.add_argument("--bench", action="append", default=[], help="bench source, once for each")
    parser.add_argument("--out", required=True, help="folder of the copies and the file list")
    parser.add_argument("--list", default="netlist.f", help="name of the file list")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    lines = []
    try:
        for source in arguments.netlist:
            if not os.path.isfile(source):
                raise NetlistError(f"no netlist {source}")
            target = os.path.join(arguments.out, os.path.basename(source).replace(".v", "_sim.v"))
            count = simulation_copy(source, target)
            print(f"{os.path.basename(target)}: {count} cells renamed to their RVT model")
            lines.append(os.path.abspath(target))
        for path in arguments.model + arguments.bench:
            if not os.path.isfile(path):
                raise NetlistError(f"no file {path}")
        lines = [os.path.abspath(path) for path in arguments.bench] + lines
        lines += cell_models(arguments.cell_models)
        lines += [os.path.abspath(path) for path in arguments.model]
    except NetlistError as error:
        print(f"gate_netlist: {error}", file=sys.stderr)
        return 1

    with open(os.path.join(arguments.out, arguments.list), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
