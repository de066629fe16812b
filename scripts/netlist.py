# ==============================================================================
# netlist.py    Reader for flat gate-level Verilog netlists
# ==============================================================================
"""Reads the ports and cell instances of one flat structural module."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:#=]")


class Unreadable(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    """Ports with their directions and widths, and every instance with one net name a bit on each pin."""

    def __init__(self, module):
        self.module = module
        self.ports = {}
        self.instances = []
        self.drivers = {}
        self.loads = {}

    def bits(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def read(path, output_pins):
    """Reads the netlist at path. output_pins maps a master to the names of its output pins."""
    with open(path) as handle:
        words = tokens(handle.read())

    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise Unreadable(f"{path}: unexpected end")
        word = words[position]
        if expected is not None and word != expected:
            raise Unreadable(f"{path}: '{expected}' expected, '{word}' found near token {position}")
        position += 1
        return word

    def expression():
        """One connection as a list of bit names, most significant first."""
        nonlocal position
        word = take()
        if word == "{":
            parts = []
            while True:
                parts.extend(expression())
                if take() == "}":
                    return parts
        if word == ")":
            position -= 1
            return []
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                return [f"1'b{bit}" for bit in digits.zfill(int(size))[-int(size):]]
            number = int(digits, 16 if base == "h" else 10)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
        name = plain(word)
        if position < len(words) and words[position] == "[":
            take("[")
            high = int(take())
            if words[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return [name]

    while take() != "module":
        pass
    netlist = Netlist(plain(take()))
    while take() != ";":
        pass

    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if words[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = plain(take())
                if word != "wire":
                    netlist.ports[name] = (word, width)
                if take() == ";":
                    break
            continue
        if word == "assign":
            raise Unreadable(f"{path}: assign statements are not expected in a routed netlist")

        master = word
        if words[position] == "#":
            raise Unreadable(f"{path}: parameters on instance of {master}")
        name = plain(take())
        take("(")
        pins = {}
        while words[position] != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = expression()
            take(")")
            if words[position] == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances.append(Instance(master, name, pins))

    for port, (direction, width) in netlist.ports.items():
        if direction == "input":
            for bit in netlist.bits(port):
                netlist.drivers[bit] = ("port", port)
    for instance in netlist.instances:
        outputs = output_pins.get(instance.master)
        if outputs is None:
            raise Unreadable(f"{path}: no pin directions for {instance.master}")
        for pin, nets in instance.pins.items():
            for bit, net in enumerate(nets):
                if net.startswith("1'b"):
                    continue
                if pin in outputs:
                    if net in netlist.drivers:
                        raise Unreadable(f"{path}: net {net} has several drivers")
                    netlist.drivers[net] = (instance, pin, bit)
                else:
                    netlist.loads.setdefault(net, []).append((instance, pin, bit))
    return netlist


def liberty_outputs(paths):
    """Output pin names of every cell in the Liberty files."""
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs
