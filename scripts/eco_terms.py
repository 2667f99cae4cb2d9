#!/usr/bin/env python3
# ============================================================================
# eco_terms.py -- logic terms of gate netlists by random simulation
# ============================================================================

import argparse
import gzip
import os
import re
import sys
import zlib

import numpy as np

VECTORS = 1 << 14
MASK = (1 << VECTORS) - 1

# Biased vectors reach terms such as an all-zero byte, which plain random
# vectors almost never set. In each vector, the bits of one bus share one
# of these probabilities of a one, drawn for that bus alone.
BIASES = (0.5, 0.02, 0.1, 0.5, 0.9, 0.98)


# ============================================================================
# Cell functions
# ============================================================================

def read_functions(paths):
    """Output functions of combinational cells: {cell: {pin: expression}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and direction == "output":
                    cells[cell][pin] = match.group(1)
    # Outputs of state (IQ, IQN) and clock gates are sources
    result = {}
    for cell, pins in cells.items():
        result[cell] = {pin: expression for pin, expression in pins.items()
                        if not re.search(r"\bI?Q\w*\b|IQ", expression)}
    return result


def compile_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    code = compile(text, expression, "eval")
    return names, code


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path, functions):
        self.instances = {}
        self.ports = set()
        text = open(path).read()
        module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"eco_terms: no module in {path}")
        body = module.group(2)
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            width = match.group(2)
            for name in match.group(3).split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports.add(f"{name}[{bit}]")
                else:
                    self.ports.add(name)
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
        for match in statement.finditer(body):
            cell, name, pins = match.groups()
            if cell in ("input", "output", "inout", "wire", "assign"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
                net = pin.group(2).strip()
                if net:
                    connections[pin.group(1)] = net
            self.instances[name.lstrip("\\").strip()] = (cell, connections)
        self.functions = functions
        self.connect()

    def apply_patch(self, path):
        """Spare gates and moved load pins of a patch plan."""
        with open(path) as handle:
            rows = [line.split("#")[0].split() for line in handle]
        for row in rows:
            if not row:
                continue
            if row[0] == "gate":
                name, island, cell = row[1:4]
                pins = dict(pin.split("=") for pin in row[4:])
                self.instances[f"eco_{name}"] = (cell, pins)
            elif row[0] == "move":
                instance, pin = row[1].rsplit("/", 1)
                if instance not in self.instances or pin not in self.instances[instance][1]:
                    sys.exit(f"eco_terms: no pin {row[1]}")
                self.instances[instance][1][pin] = row[2]
            else:
                sys.exit(f"eco_terms: unknown row {' '.join(row)}")
        self.connect()

    def connect(self):
        self.drivers = {}
        self.loads = {}
        for name, (cell, connections) in self.instances.items():
            outputs = self.functions.get(cell, {})
            for pin, net in connections.items():
                if pin in outputs:
                    if net in self.drivers:
                        sys.exit(f"eco_terms: {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register_name(self, instance):
        return instance.split("$")[0]


# ============================================================================
# Simulation
# ============================================================================

def source_bits(key):
    bus = re.sub(r"\[\d+\]", "[]", key)
    choice = np.random.default_rng(zlib.crc32(bus.encode())).integers(0, len(BIASES), VECTORS)
    bias = np.array(BIASES)[choice]
    rng = np.random.default_rng(zlib.crc32(key.encode()))
    bits = rng.random(VECTORS) < bias
    return int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")


class Simulation:
    """Signatures of every net. A register's output gets the bits of its
    name, complemented at QN, so netlists with the same registers compare."""

    def __init__(self, netlist, constants):
        self.netlist = netlist
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.compiled = {}
        self.constants = constants
        for net in list(netlist.drivers) + list(netlist.loads):
            self.value(net)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.values[current] = self.undriven(current)
                stack.pop()
                continue
            name, pin = driver
            cell, connections = self.netlist.instances[name]
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.netlist.functions[cell][pin])
            inputs, code = self.compiled[key]
            missing = [connections[i] for i in inputs if connections.get(i) not in self.values]
            if missing:
                if any(m is None for m in missing):
                    sys.exit(f"eco_terms: {name} has an open input")
                stack.extend(missing)
                if len(stack) > 200000:
                    sys.exit("eco_terms: combinational loop")
                continue
            scope = {i: self.values[connections[i]] for i in inputs}
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def undriven(self, net):
        if net in self.constants:
            return MASK if self.constants[net] else 0
        if net in self.netlist.ports:
            return source_bits(f"port {net}")
        # Output of a register, clock gate or macro
        owner = self.owners().get(net)
        if owner is None:
            return source_bits(f"net {net}")
        name, pin = owner
        register = self.netlist.register_name(name)
        if pin == "QN":
            return ~source_bits(f"register {register}") & MASK
        if pin == "Q":
            return source_bits(f"register {register}")
        return source_bits(f"pin {name}/{pin}")

    def owners(self):
        """Pins that drive a net without a function: register outputs,
        gated clocks, and every pin of a macro (its inputs are never
        asked for)."""
        if not hasattr(self, "_owners"):
            self._owners = {}
            for name, (cell, connections) in self.netlist.instances.items():
                known = cell in self.netlist.functions
                for pin, net in connections.items():
                    if pin in ("Q", "QN", "GCLK") or not known:
                        self._owners.setdefault(net, (name, pin))
        return self._owners


# ============================================================================
# Reports
# ============================================================================

def clock_root(netlist, net):
    """First net up a clock net's chain of buffers: a gated clock or the
    clock port."""
    while net in netlist.drivers:
        name, pin = netlist.drivers[net]
        cell, connections = netlist.instances[name]
        if netlist.functions[cell].get(pin) != "A":
            break
        net = connections["A"]
    return net


def register_inputs(netlist, simulation):
    """Next-state signature of every register: its D pin, and its clock
    gate's enable where the clock is gated."""
    gates = {}
    for name, (cell, connections) in netlist.instances.items():
        if cell.startswith("ICG"):
            gates[connections.get("GCLK")] = simulation.value(connections["ENA"])
    result = {}
    for name, (cell, connections) in netlist.instances.items():
        if not cell.startswith(("DFF", "SDF")) or name.startswith("spare_"):
            continue
        data = simulation.value(connections["D"])
        enable = gates.get(clock_root(netlist, connections.get("CLK")), MASK)
        result[netlist.register_name(name)] = (data, enable)
    return result


def compare(old, new, prefix):
    old_registers = register_inputs(old.netlist, old)
    new_registers = register_inputs(new.netlist, new)
    changed = []
    for name in sorted(set(old_registers) | set(new_registers)):
        if prefix and not name.startswith(prefix):
            continue
        if name not in old_registers or name not in new_registers:
            changed.append((name, "only in one netlist"))
            continue
        (old_data, old_enable), (new_data, new_enable) = old_registers[name], new_registers[name]
        # With a gated clock, the data counts only where the clock runs
        old_next = old_data & old_enable
        new_next = new_data & new_enable
        notes = []
        if old_enable != new_enable:
            notes.append(f"enable differs in {bin(old_enable ^ new_enable).count('1')} vectors")
        if (old_data ^ new_data) & old_enable & new_enable:
            notes.append(f"data differs in {bin((old_data ^ new_data) & old_enable & new_enable).count('1')} vectors")
        if notes:
            changed.append((name, ", ".join(notes)))
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--compare", help="second netlist: list registers whose next state differs")
    parser.add_argument("--prefix", default="", help="registers to compare")
    parser.add_argument("--patch", help="patch plan applied to --netlist before it is simulated")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in every vector")
    parser.add_argument("--term", action="append", default=[],
                        help="NAME = EXPRESSION over q('register'), p('port') and n('net'): nets that carry it")
    parser.add_argument("--terms", help="file of terms, one NAME = EXPRESSION a line")
    parser.add_argument("--trace", action="append", default=[], help="NET: its fan-in cone, named by the terms")
    parser.add_argument("--loads", action="append", default=[], help="NET: its loads, named by the terms")
    parser.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()

    functions = read_functions(args.lib)
    constants = {}
    for hold in args.hold:
        port, value = hold.split("=")
        constants[port] = int(value)

    netlist = Netlist(args.netlist, functions)
    if args.patch:
        netlist.apply_patch(args.patch)
    simulation = Simulation(netlist, constants)
    print(f"netlist {args.netlist}: {len(netlist.instances)} instances, {len(simulation.values)} nets")

    if args.compare:
        other = Simulation(Netlist(args.compare, functions), constants)
        for name, note in compare(simulation, other, args.prefix):
            print(f"changed  {name:60s} {note}")

    by_value = {}
    for net, value in simulation.values.items():
        by_value.setdefault(value, []).append(net)

    def q(name):
        return source_bits(f"register {name}")

    def p(name):
        return simulation.value(name)

    def n(name):
        return simulation.value(name)

    def both(values):
        result = MASK
        for value in values:
            result &= value
        return result

    def either(values):
        result = 0
        for value in values:
            result |= value
        return result

    scope = {"q": q, "p": p, "n": n, "MASK": MASK, "NOT": lambda value: MASK ^ value,
             "ALL": both, "ANY": either, "MUX": lambda select, high, low: (select & high) | ((MASK ^ select) & low)}
    terms = list(args.term)
    if args.terms:
        with open(args.terms) as handle:
            terms += [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    named = {}
    for term in terms:
        name, expression = (part.strip() for part in term.split("=", 1))
        value = eval(expression, scope) & MASK
        scope[name] = value
        ones = bin(value).count("1")
        print(f"term {name}: {expression}  ({ones} of {VECTORS} vectors)")
        named[name] = value
        for polarity, signature in (("true", value), ("inverted", ~value & MASK)):
            for net in sorted(by_value.get(signature, [])):
                driver = netlist.drivers.get(net)
                cell = netlist.instances[driver[0]][0] if driver else "-"
                fanout = len(netlist.loads.get(net, []))
                print(f"  {polarity:9s} {net:40s} {cell:28s} driver {driver[0] if driver else '-'} fanout {fanout}")

    for net in args.trace:
        print(f"cone of {net}")
        trace(netlist, simulation, net, args.depth, named, 1)
    for net in args.loads:
        print(f"loads of {net}")
        for name, pin in netlist.loads.get(net, []):
            cell, connections = netlist.instances[name]
            outputs = [output for output in netlist.functions.get(cell, {}) if output in connections]
            driven = connections[outputs[0]] if outputs else "-"
            print(f"  {name}/{pin}  {cell}  -> {driven}  {name_of(simulation.value(driven), named) if outputs else ''}")


def name_of(value, named):
    for name, signature in named.items():
        if value == signature:
            return name
        if value == MASK ^ signature:
            return f"!{name}"
    return ""


def trace(netlist, simulation, net, depth, named, indent=0):
    driver = netlist.drivers.get(net)
    label = name_of(simulation.value(net), named)
    if driver is None:
        print(f"{'  ' * indent}{net}  source  {label}")
        return
    name, pin = driver
    cell, connections = netlist.instances[name]
    print(f"{'  ' * indent}{net}  {cell} {name}/{pin}  fanout {len(netlist.loads.get(net, []))}  {label}")
    if depth > 0:
        inputs, _ = simulation.compiled[(cell, pin)]
        for input_pin in inputs:
            trace(netlist, simulation, connections[input_pin], depth - 1, named, indent + 1)


if __name__ == "__main__":
    main()
