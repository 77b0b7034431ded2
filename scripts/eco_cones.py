#!/usr/bin/env python3
# Changed register cones of a functional ECO

import argparse
import fnmatch
import gzip
import random
import re
import sys
import time

WIDTH = 2048
MASK = (1 << WIDTH) - 1


def say(message):
    print(f"eco_cones: {message}", flush=True)


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|\b(direction|function|clock)\s*:\s*"?([^";]*?)"?\s*;'
    r'|(\{)|(\})')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.evaluators = {}

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split("[")[0])

    def compile(self):
        inputs = sorted(pin for pin, direction in self.directions.items() if direction == "input")
        for pin, direction in self.directions.items():
            if direction != "output":
                continue
            function = self.functions.get(pin)
            if function is None:
                continue
            names = set(re.findall(r"[A-Za-z_]\w*", function))
            if not names <= set(inputs):
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "MASK", expression)
            used = sorted(names)
            self.evaluators[pin] = (used, eval(f"lambda {','.join(used) or '_unused=0'}: ({expression}) & MASK",
                                               {"MASK": MASK}))

    def is_boundary(self, pin):
        return self.direction(pin) == "output" and pin not in self.evaluators


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        stack = []
        cell = None
        pins = []
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value, opening, closing = match.groups()
            if group:
                stack.append(group)
                if group == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif cell is not None:
                    pins.append(name)
            elif opening:
                stack.append("other")
            elif closing:
                closed = stack.pop() if stack else None
                if closed == "cell":
                    cell = None
                elif closed in ("pin", "bus"):
                    pins.pop()
            elif cell is not None and pins and stack and stack[-1] in ("pin", "bus"):
                pin = pins[-1]
                if attribute == "direction":
                    cell.directions[pin] = value.strip()
                    if len(pins) > 1:
                        cell.directions.setdefault(pins[-2], value.strip())
                elif attribute == "function":
                    cell.functions[pin] = value.strip()
                elif attribute == "clock" and value.strip() == "true":
                    cell.clocks.add(pin)
    for cell in cells.values():
        cell.compile()
    return cells


# Netlists
# Each netlist is a dictionary of instances (master, {pin: net}) and of
# ports (direction, net). Instance names are compared without escapes.

def plain(name):
    return name.replace("\\", "")


def read_database(path):
    instances = {}
    ports = {}
    names = {}
    current = None
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                current = {}
                instances[plain(fields[1])] = (fields[2], current)
                names[plain(fields[1])] = fields[1]
            elif fields[0] == "pin":
                current[fields[1]] = fields[2]
            elif fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3])
    return instances, ports, names


VERILOG_TOKEN = re.compile(
    r"\s+|/\*.*?\*/|//[^\n]*"
    r"|(\\\S+)"
    r"|(\d+'[bhdBHD][0-9a-fA-FxzXZ_]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|([()\[\]{}:;,.=#])", re.S)


def tokens_of(text):
    for match in VERILOG_TOKEN.finditer(text):
        escaped, constant, word, number, symbol = match.groups()
        if escaped:
            yield ("id", escaped[1:])
        elif constant:
            yield ("const", constant)
        elif word:
            yield ("id", word)
        elif number:
            yield ("num", number)
        elif symbol:
            yield ("sym", symbol)


def constant_bits(text):
    size, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
    return ["1'b1" if number >> bit & 1 else "1'b0" for bit in reversed(range(int(size)))]


def read_verilog(path, cells):
    with open(path) as channel:
        tokens = list(tokens_of(channel.read()))
    position = 0
    ranges = {}
    instances = {}
    ports = {}
    assigns = []

    def peek():
        return tokens[position] if position < len(tokens) else ("eof", "")

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise SyntaxError(f"expected {expected}, found {token[1]} at token {position}")
        return token

    def bits_of(name):
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        take()
        if kind == "const":
            return constant_bits(value)
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        return bits_of(value)

    while peek()[0] != "eof":
        kind, value = take()
        if value in ("module", "endmodule"):
            if value == "module":
                while take()[1] != ";":
                    pass
            continue
        if value in ("input", "output", "wire", "inout"):
            span = None
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                span = (high, low)
            while True:
                name = take()[1]
                if span:
                    ranges[name] = span
                if value in ("input", "output", "inout"):
                    for bit in bits_of(name):
                        ports[bit] = (value, bit)
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        if value == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            assigns += list(zip(left, right))
            continue
        master = value
        name = take()[1]
        take("(")
        connections = {}
        while peek()[1] != ")":
            take(".")
            pin = take()[1]
            take("(")
            bits = expression() if peek()[1] != ")" else []
            take(")")
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        instances[name] = (master, connections)

    # Merge the nets that an assign joins
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in assigns:
        a, b = find(left), find(right)
        if a != b:
            if a in ports or a.startswith("1'b"):
                a, b = b, a
            parent[a] = b
    if parent:
        for master, connections in instances.values():
            for pin, net in connections.items():
                connections[pin] = find(net)
        ports = {name: (direction, find(net)) for name, (direction, net) in ports.items()}
    return instances, ports


# Random simulation of both netlists over their common boundary

class Design:
    def __init__(self, label, instances, ports, cells):
        self.label = label
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in instances.items():
            cell = cells.get(master)
            if cell is None:
                raise KeyError(f"{label}: no Liberty cell for {master} ({name})")
            for pin, net in connections.items():
                direction = cell.direction(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (direction, net) in ports.items():
            if direction == "input":
                self.driver[net] = ("", name)

    def boundary_key(self, net):
        """Name of the boundary signal that drives a net, or None for logic"""
        if net == "1'b0" or net == "1'b1":
            return net
        source = self.driver.get(net)
        if source is None:
            return "undriven"
        name, pin = source
        if name == "":
            return f"port {pin}"
        master = self.instances[name][0]
        if self.cells[master].is_boundary(pin):
            return f"pin {name} {pin}"
        return None

    def simulate(self, values, nets):
        cache = {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in cache:
                    stack.pop()
                    continue
                key = self.boundary_key(net)
                if key is not None:
                    cache[net] = MASK if key == "1'b1" else 0 if key in ("1'b0", "undriven") else values(key)
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                master, connections = self.instances[name]
                used, evaluate = self.cells[master].evaluators[pin]
                inputs = [connections.get(input_pin, "1'b0") for input_pin in used]
                missing = [input_net for input_net in inputs if input_net not in cache]
                if missing:
                    stack += missing
                    continue
                cache[net] = evaluate(*[cache[input_net] for input_net in inputs])
                stack.pop()
        return cache


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist dump of the database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout rewires, not compared")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco1")
    arguments = parser.parse_args()
    started = time.time()

    cells = read_liberty(arguments.liberty)
    say(f"{len(cells)} Liberty cells read")
    database_instances, database_ports, database_names = read_database(arguments.database)
    say(f"database: {len(database_instances)} instances, {len(database_ports)} ports")
    new_instances, new_ports = read_verilog(arguments.netlist, cells)
    say(f"netlist: {len(new_instances)} instances, {len(new_ports)} ports")
    old = Design("database", database_instances, database_ports, cells)
    new = Design("netlist", new_instances, new_ports, cells)

    # Sort the state elements, whose outputs bound the cones
    def state_elements(design):
        found = {}
        for name, (master, connections) in design.instances.items():
            if any(cells[master].is_boundary(pin) for pin in connections):
                found[name] = master
        return found

    old_state = state_elements(old)
    new_state = state_elements(new)
    added = sorted(set(new_state) - set(old_state))
    removed = sorted(set(old_state) - set(new_state))
    say(f"{len(new_state)} state elements in the netlist, {len(added)} new, {len(removed)} gone")

    # Give each boundary signal the same random words on both sides
    generator = random.Random(11)
    words = {}
    held = {f"port {name}" for name in arguments.hold}

    def values(key):
        if key not in words:
            words[key] = 0 if key in held else generator.getrandbits(WIDTH)
        return words[key]

    # Compare every data input of the common state elements and every output port
    checks = []
    for name in sorted(set(new_state) & set(old_state)):
        new_master, new_connections = new.instances[name]
        old_master, old_connections = old.instances[name]
        for pin, net in new_connections.items():
            if cells[new_master].direction(pin) != "input" or pin in cells[new_master].clocks:
                continue
            if pin not in old_connections:
                checks.append((name, pin, net, None))
                continue
            checks.append((name, pin, net, old_connections[pin]))
    for name, (direction, net) in new.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.inserted):
            checks.append(("", name, net, old.ports.get(name, (None, None))[1]))
    new_values = new.simulate(values, [check[2] for check in checks])
    old_values = old.simulate(values, [check[3] for check in checks if check[3] is not None])
    changed = []
    for name, pin, new_net, old_net in checks:
        if old_net is None or new_values[new_net] != old_values[old_net]:
            changed.append((name, pin))
    say(f"{len(checks)} inputs compared over {len(words)} boundary signals, {len(changed)} differ")

    # Copy the cones of the new state elements and of the changed inputs
    cell_names = {}
    net_names = {}
    lines = []

    # Find a database net equal to a netlist net: a boundary signal, one
    # behind buffers, or the output of a database inverter on one
    def database_equivalent(net):
        key = new.boundary_key(net)
        if key is not None and key.startswith("pin "):
            _, name, pin = key.split(" ", 2)
            return ("pin", name, pin) if name in old_state else None
        if key is not None and key.startswith("port "):
            return ("port", key[5:], "")
        if key is not None:
            return None
        name, pin = new.driver[net]
        master, connections = new.instances[name]
        used, _ = cells[master].evaluators[pin]
        function = cells[master].functions[pin].replace(" ", "").strip("()")
        if len(used) != 1 or function not in (used[0], "!" + used[0]):
            return None
        inner = database_equivalent(connections[used[0]])
        if inner is None or function == used[0]:
            return inner
        if inner[0] == "pin":
            database_net = old.instances[inner[1]][1][inner[2]]
        else:
            database_net = old.ports[inner[1]][1]
        for load, load_pin in old.loads.get(database_net, []):
            load_master = old.instances[load][0]
            if load_master.startswith("INVx") and cells[load_master].functions.get("Y", "").replace(" ", "").strip("()") == "!A":
                return ("pin", load, "Y")
        return None

    def net_reference(net):
        key = new.boundary_key(net)
        if key == "undriven":
            raise ValueError(f"undriven net {net} in a copied cone")
        equivalent = database_equivalent(net)
        if equivalent is not None and equivalent[0] == "pin":
            return f"pin\t{database_names[equivalent[1]]}\t{equivalent[2]}"
        if equivalent is not None:
            return f"port\t{equivalent[1]}"
        if net not in net_names:
            net_names[net] = f"{arguments.prefix}_net_{len(net_names)}"
            pending.append(net)
        return f"net\t{net_names[net]}"

    def copy_instance(name, kind):
        master, connections = new.instances[name]
        if kind == "register":
            copy = name.replace("[", "\\[").replace("]", "\\]")
        else:
            copy = f"{arguments.prefix}_cell_{len(cell_names)}"
        cell_names[name] = copy
        lines.append(f"cell\t{copy}\t{master}\t{kind}")
        for pin, net in connections.items():
            direction = cells[master].direction(pin)
            # Clock pins are joined to a leaf of the clock tree in the layout
            if pin in cells[master].clocks or direction not in ("input", "output"):
                continue
            lines.append(f"connect\t{copy}\t{pin}\t{net_reference(net)}")

    pending = []
    for name in added:
        lines.append(f"register\t{name}\tnew\tnot in the database")
        copy_instance(name, "register")
    for name, pin in changed:
        if name == "":
            raise SystemExit(f"eco_cones: output port {pin} changed its cone, which this script does not copy")
        lines.append(f"register\t{name}\tchanged\tnext state of {pin} differs in {WIDTH} random states")
        lines.append(f"sink\t{database_names[name]}\t{pin}\t{net_reference(new.instances[name][1][pin])}")
    for name in removed:
        lines.append(f"register\t{name}\tgone\tnot in the netlist")
    while pending:
        net = pending.pop()
        source = new.driver.get(net)
        if source is None:
            raise ValueError(f"net {net} has no driver")
        name, pin = source
        if name in cell_names:
            continue
        copy_instance(name, "gate")

    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    gates = sum(1 for line in lines if line.startswith("cell\t") and line.endswith("\tgate"))
    say(f"{len(added)} new registers, {len(changed)} changed inputs, {gates} gates and "
        f"{len(net_names)} nets to copy, written to {arguments.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
