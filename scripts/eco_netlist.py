"""Flat netlist reader for the ECO scripts"""

import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
DECLARATIONS = ("input", "output", "inout", "wire")

# Flops and latches of the kit, by master name
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.cells = {}
        self.assigns = []

    def drivers(self, directions):
        """Map each net to the (cell, pin) that drives it."""
        driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions.output(master, pin):
                    if net in driver:
                        raise NetlistError(f"net {net} has two drivers, {driver[net]} and {(name, pin)}")
                    driver[net] = (name, pin)
        return driver

    def sinks(self, directions):
        """Map each net to the (cell, pin) pairs that read it."""
        sink = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not directions.output(master, pin):
                    sink.setdefault(net, []).append((name, pin))
        return sink

    def registers(self):
        """Map each register's name, without the synthesis suffix, to its instance."""
        found = {}
        for name, (master, _) in self.cells.items():
            if REGISTER_MASTER.match(master):
                key = register_key(name)
                if key in found:
                    raise NetlistError(f"register {key} is both {found[key]} and {name}")
                found[key] = name
        return found


def register_key(instance):
    """Register name of a flop instance (u_unit.reg[3]$_DFF_P_ gives u_unit.reg[3])."""
    return instance.split("$", 1)[0]


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def _statements(text):
    statement = []
    for token in _tokens(text):
        if token == ("name", "endmodule"):
            if statement:
                raise NetlistError(f"statement not closed before endmodule: {statement[:6]}")
            continue
        statement.append(token)
        if token == ("symbol", ";"):
            yield statement
            statement = []
    if statement:
        raise NetlistError(f"statement not closed at the end of the file: {statement[:6]}")


def _net(tokens, position):
    """Read one net reference (name or name[index]) and return it with the next position."""
    kind, value = tokens[position]
    if kind == "number":
        return value, position + 1
    if kind != "name":
        raise NetlistError(f"expected a net, found {value!r}")
    position += 1
    if position < len(tokens) and tokens[position] == ("symbol", "["):
        if tokens[position + 2] != ("symbol", "]"):
            raise NetlistError(f"part select of {value} is not one bit")
        value = f"{value}[{tokens[position + 1][1]}]"
        position += 3
    return value, position


def _range(tokens):
    if len(tokens) > 1 and tokens[1] == ("symbol", "["):
        high, low = int(tokens[2][1]), int(tokens[4][1])
        return list(range(min(high, low), max(high, low) + 1)), tokens[6:]
    return None, tokens[1:]


def read_netlist(path):
    """Read a flat structural netlist of one module."""
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    for statement in _statements(text):
        keyword = statement[0][1]
        if keyword == "module":
            if netlist.top is not None:
                raise NetlistError(f"{path} holds more than one module")
            netlist.top = statement[1][1]
        elif keyword in DECLARATIONS:
            bits, rest = _range(statement)
            names = [value for kind, value in rest if kind == "name"]
            if keyword == "wire":
                continue
            for name in names:
                if bits is None:
                    netlist.ports[name] = keyword
                else:
                    for bit in bits:
                        netlist.ports[f"{name}[{bit}]"] = keyword
        elif keyword == "assign":
            target, position = _net(statement, 1)
            if statement[position] != ("symbol", "="):
                raise NetlistError(f"assign to {target} is not a plain copy")
            source, position = _net(statement, position + 1)
            netlist.assigns.append((target, source))
        else:
            master, name = statement[0][1], statement[1][1]
            if statement[2] != ("symbol", "("):
                raise NetlistError(f"instance {name} of {master} has parameters or no pin list")
            pins = {}
            position = 3
            while statement[position] != ("symbol", ")"):
                if statement[position] == ("symbol", ","):
                    position += 1
                    continue
                if statement[position] != ("symbol", "."):
                    raise NetlistError(f"instance {name} connects a pin by position")
                pin = statement[position + 1][1]
                if statement[position + 2] != ("symbol", "("):
                    raise NetlistError(f"pin {name}/{pin} has no connection list")
                position += 3
                if statement[position] == ("symbol", ")"):
                    position += 1
                    continue
                if statement[position] == ("symbol", "{"):
                    # Bus pins of the macros take a concatenation, highest bit first
                    bits = []
                    position += 1
                    while statement[position] != ("symbol", "}"):
                        if statement[position] == ("symbol", ","):
                            position += 1
                            continue
                        net, position = _net(statement, position)
                        bits.append(net)
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                    position += 1
                else:
                    net, position = _net(statement, position)
                    pins[pin] = net
                if statement[position] != ("symbol", ")"):
                    raise NetlistError(f"pin {name}/{pin} connects more than one net")
                position += 1
            if name in netlist.cells:
                raise NetlistError(f"instance {name} appears twice")
            netlist.cells[name] = (master, pins)
    if netlist.top is None:
        raise NetlistError(f"{path} holds no module")
    return netlist


class PinDirections:
    """Pin directions of the library cells and macros, from their LEF views."""

    def __init__(self, lef_paths):
        self.direction = {}
        for path in lef_paths:
            self._read(path)

    def _read(self, path):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    self.direction[(macro, pin)] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None

    def output(self, master, pin):
        key = (master, pin)
        if key not in self.direction:
            raise NetlistError(f"no LEF gives the direction of pin {pin} of {master}")
        return self.direction[key] == "output"
