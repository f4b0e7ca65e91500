#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys

CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
SIZE = re.compile(r"x(p?\d+)(p\d+)?f?_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
PATTERNS = 4096
BLOCK = 256
MASK = (1 << PATTERNS) - 1


def fail(message):
    print(f"eco cones: {message}")
    sys.exit(1)


def block_outputs(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def cell_functions(lib_paths):
    functions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# a Liberty function over bit-parallel patterns: ! and ' invert, * & and juxtaposition are and, + | or, ^ xor
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = MASK ^ primary()
        elif token == "(":
            value = either()
            take()
        elif token == "0":
            value = 0
        elif token == "1":
            value = MASK
        else:
            value = values[token]
        while peek() == "'":
            take()
            value ^= MASK
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return either()


# Each leaf takes a new bias in every block of patterns, so that wide and-or cones see both values.
def leaf_patterns(leaf):
    generator = random.Random(hashlib.sha1(leaf.encode()).digest())
    value = 0
    for block in range(PATTERNS // BLOCK):
        bias = generator.choice((0.5, 0.5, 0.2, 0.8, 0.05, 0.95))
        bits = 0
        for index in range(BLOCK):
            if generator.random() < bias:
                bits |= 1 << index
        value |= bits << (block * BLOCK)
    return value


def eco_net(net):
    return "eco_net_" + re.sub(r"\W", "_", net).strip("_")


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, blocks, functions):
        self.functions = functions
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        body = text[text.index(");", text.index("module ")) + 2:text.index("endmodule")]
        self.ports = {}
        for direction, _, high, low, name in DECLARATION.findall(body):
            bits = [name] if high == "" else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = net_name(name)
            pins = {}
            for pin, value in CONNECTION.findall(connections):
                value = value.strip()
                if value.startswith("{"):
                    nets = [net_name(token) for token in value[1:-1].split(",")]
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                elif value:
                    pins[pin] = net_name(value)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                is_output = base in blocks[master] if master in blocks else base in CELL_OUTPUTS
                if is_output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.blocks = blocks
        self.memo = {}
        self.leaves = {}

    def kind(self, name):
        if name == "port":
            return "port"
        master = self.cells[name][0]
        if master in self.blocks:
            return "block"
        if REGISTER.match(master):
            return "register"
        if master.startswith("TIE"):
            return "tie"
        return "gate"

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if pin.split("[")[0] not in CELL_OUTPUTS]

    # each net's value over random patterns, with registers, ports and blocks as leaves seeded by their names
    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        if net not in self.driver:
            fail(f"net {net} has no driver")
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind in ("port", "register", "block"):
            leaf = f"{name} {pin}" if kind != "port" else f"port {pin}"
            result = leaf_patterns(leaf)
        else:
            master, pins = self.cells[name]
            if master not in self.functions or pin not in self.functions[master]:
                fail(f"no function for {master} pin {pin}")
            values = {input_pin: self.value(source) for input_pin, source in self.inputs(name)}
            result = evaluate(self.functions[master][pin], values)
        self.memo[net] = result
        return result

    def support(self, net):
        if net in self.leaves:
            return self.leaves[net]
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind in ("port", "register", "block"):
            result = frozenset([f"{name} {pin}" if kind != "port" else f"port {pin}"])
        elif kind == "tie":
            result = frozenset()
        else:
            result = frozenset().union(*[self.support(source) for _, source in self.inputs(name)])
        self.leaves[net] = result
        return result

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            kind = self.kind(name)
            if kind in ("register", "block"):
                for pin, net in self.inputs(name):
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points

    def cone(self, net, gates, leaves):
        if net not in self.driver:
            fail(f"net {net} has no driver")
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind != "gate" and kind != "tie":
            leaves.add(net)
            return
        if name in gates:
            return
        gates.add(name)
        if kind == "gate":
            for _, source in self.inputs(name):
                self.cone(source, gates, leaves)


def main():
    parser = argparse.ArgumentParser(description="cones of the changed registers, for the routed top's ECO")
    parser.add_argument("--old", required=True, help="netlist of the released synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros and blocks")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed", nargs="*", default=[],
                        help="cell/pin end points that the patch changes where random patterns may not show it")
    arguments = parser.parse_args()

    blocks = block_outputs(arguments.lef)
    functions = cell_functions(arguments.lib)
    old = Netlist(arguments.old, blocks, functions)
    new = Netlist(arguments.new, blocks, functions)
    old_points = old.endpoints()
    new_points = new.endpoints()
    removed = sorted(set(old_points) - set(new_points))
    removed_registers = sorted({name for name, _ in removed if name not in new.cells})
    if removed_registers:
        fail(f"the patch removes registers, which this stage does not handle: {removed_registers[:5]}")

    # changed and new end points; clock pins are the tree's and are only checked
    changed = []
    for point, net in sorted(new_points.items()):
        name, pin = point
        clock = pin in ("CLK", "rclk", "wclk", "core_clk", "link_clk")
        if point in old_points and new.support(net) == old.support(old_points[point]) \
                and new.value(net) == old.value(old_points[point]):
            continue
        if clock and point in old_points:
            fail(f"the clock of {name} changes")
        if not clock:
            changed.append(point)
    for named in arguments.changed:
        name, _, pin = named.rpartition("/")
        if (name, pin) not in new_points:
            fail(f"--changed {named} is no end point of the patched netlist")
        if (name, pin) not in changed:
            changed.append((name, pin))
    new_registers = sorted(name for name in new.cells if name not in old.cells and new.kind(name) == "register")
    if any(new.kind(name) == "block" for name in new.cells if name not in old.cells):
        fail("the patch adds a macro or block")

    gates = set()
    leaves = set()
    for point in changed:
        new.cone(new_points[point], gates, leaves)
    # a net of the patch as the stage script names it: a new net, a port, or a pin of a cell of the start
    def reference(net):
        if net in leaves and new.driver[net][0] not in new_registers:
            name, pin = new.driver[net]
            if name == "port":
                return f"{{port {{{pin}}}}}"
            if name not in old.cells:
                fail(f"leaf {net} comes from {name}, which the start lacks")
            return f"{{{new.kind(name)} {{{name}}} {{{pin}}}}}"
        return f"{{new {{{eco_net(net)}}}}}"

    lines = [f"# written by flow/eco_cones.py from {arguments.old} and {arguments.new}"]
    for name in new_registers:
        master, pins = new.cells[name]
        if "QN" not in pins:
            fail(f"new register {name} has no QN")
        clock = pins["CLK"]
        siblings = [load for load, pin in new.loads.get(clock, [])
                    if pin == "CLK" and load in old.cells and "D" in new.cells[load][1]]
        if not siblings:
            fail(f"no register of the start shares the clock of {name}")
        # the sibling whose next state reads most of what the new register's does, so that it sits beside it
        cone = new.support(pins["D"])
        siblings.sort(key=lambda sibling: (-len(cone & new.support(new.cells[sibling][1]["D"])), sibling))
        lines.append(f"eco_register {{{name}}} {master} {{{siblings[0]}}} {reference(pins['D'])} "
                     f"{{new {{{eco_net(pins['QN'])}}}}}")
    for name in sorted(gates):
        master, pins = new.cells[name]
        connections = " ".join(f"{{{pin}}} {reference(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_gate {{eco_{name.strip('_')}}} {master} {{{connections}}}")
    endpoints = []
    for name, pin in changed:
        if name == "port":
            fail(f"output port {pin} changes, which this stage does not handle")
        if name not in new_registers:
            endpoints.append(f"{name}/{pin}")
            lines.append(f"eco_endpoint {{{name}}} {{{pin}}} {reference(new_points[(name, pin)])}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    old_leaves = [net for net in leaves if new.driver[net][0] not in new_registers]
    print(f"eco cones: {len(new_registers)} new registers, {len(endpoints)} changed pins of the start's cells, "
          f"{len(gates)} gates in their cones, {len(old_leaves)} leaf nets")
    for name in new_registers:
        print(f"  new register {name}")
    for endpoint in endpoints:
        print(f"  changed {endpoint}")

if __name__ == "__main__":
    main()
