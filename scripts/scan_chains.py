#!/usr/bin/env python3
# ============================================================================
# scan_chains.py -- scan chains of a netlist, and their shift bench
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict


SCAN_FLOP = re.compile(r"SDFH")
PLAIN_REGISTER = re.compile(r"(DFF|SDFL|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINVDC)")
KIT_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================

def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


def constant_bits(text):
    width, _, body = text.partition("'")
    base = body.lstrip("sS")[0].lower()
    digits = body.lstrip("sS")[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        value = format(int(digits), "b")
    else:
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += "x" * bits_per_digit[base]
            else:
                value += format(int(digit, 16), "b").zfill(bits_per_digit[base])
    count = int(width) if width else max(len(value), 32)
    value = value[-count:].rjust(count, "0")
    return [("'const", bit) for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: text ends early")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: '{expected}' expected before '{value}' "
                               f"(token {self.index})")
        self.index += 1
        return value

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        result = {}
        while self.index < len(self.items):
            word = self.take()
            if word != "module":
                raise NetlistError(f"{self.path}: 'module' expected before '{word}'")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")

        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DECLARATIONS:
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            elif word in ("specify", "generate"):
                while self.take() != "end" + word:
                    pass
            else:
                self.instance(module, word)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        bounds = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            bounds = self.range()
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek() == "=":
                self.take()
                module.aliases.append(([(name, None)], self.expression(module)))
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: ',' or ';' expected in a declaration of {module.name}")

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.aliases.append((left, right))
            if self.take() == ";":
                return

    def expression(self, module):
        word = self.take()
        if word == "{":
            if self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator == "}":
                    return bits
        if "'" in word:
            return constant_bits(word)
        if word[0].isdigit():
            return constant_bits("32'd" + word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return [(word, bit) for bit in span(high, low)]
            self.take("]")
            return [(word, high)]
        if word in module.ranges:
            return [(word, bit) for bit in span(*module.ranges[word])]
        return [(word, None)]

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        name = self.take()
        if self.peek() == "[":
            raise NetlistError(f"{self.path}: instance array {name} in {module.name}")
        self.take("(")
        connections = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                connections[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            else:
                connections[position] = self.expression(module)
                position += 1
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, module in Parser(tokens(text, path), path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules


# ============================================================================
# Connectivity of one module
# ============================================================================

def cell_kind(cell, modules):
    if cell in modules:
        return "module"
    if not KIT_CELL.match(cell):
        return "other"
    if SCAN_FLOP.match(cell):
        return "scan"
    if PLAIN_REGISTER.match(cell):
        return "register"
    if BUFFER.match(cell):
        return "buffer"
    if INVERTER.match(cell):
        return "inverter"
    return "other"


class Graph:
    """Nets of one module, merged through its assigns, with the pins that
    can carry a scan path."""

    def __init__(self, module, modules, scan_in, scan_out):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(reversed(left), reversed(right)):
                self.union(a, b)

        self.sinks = defaultdict(list)
        self.flops = []
        self.registers = []
        self.children = []
        self.flop_output = {}
        self.stage_output = {}
        for index, (cell, name, connections) in enumerate(module.instances):
            kind = cell_kind(cell, modules)
            if kind == "scan":
                self.flops.append(index)
                if connections.get("SI"):
                    self.sinks[self.find(connections["SI"][0])].append(("flop", index))
                self.flop_output[index] = self.net_of(connections, "QN")
            elif kind == "register":
                self.registers.append(name)
            elif kind in ("buffer", "inverter"):
                if connections.get("A"):
                    self.sinks[self.find(connections["A"][0])].append((kind, index))
                self.stage_output[index] = self.net_of(connections, "Y")
            elif kind == "module":
                child = modules[cell]
                self.children.append(index)
                for port, bits in connections.items():
                    if not isinstance(port, str) or not scan_in.match(port):
                        continue
                    for position, bit in enumerate(bits):
                        port_bit = port_bit_at(child, port, position)
                        self.sinks[self.find(bit)].append(("child", index, port, port_bit))

        self.outputs = defaultdict(list)
        for port in module.ports:
            if module.direction.get(port) == "output" and scan_out.match(port):
                for bit in port_bits(module, port):
                    self.outputs[self.find(bit)].append(bit)

    def find(self, key):
        root = key
        while root in self.parent:
            root = self.parent[root]
        while key in self.parent:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a[0] == "'const":
                a, b = b, a
            self.parent[a] = b

    def net_of(self, connections, pin):
        bits = connections.get(pin)
        return self.find(bits[0]) if bits else None


def port_bits(module, port):
    if port in module.ranges:
        return [(port, bit) for bit in span(*module.ranges[port])]
    return [(port, None)]


def port_bit_at(module, port, position):
    bits = port_bits(module, port)
    if position >= len(bits):
        raise NetlistError(f"port {port} of {module.name} has {len(bits)} bits, connected with more")
    return bits[position][1]


def bit_name(bit):
    name, index = bit
    if name == "'const":
        return f"1'b{index}"
    return name if index is None else f"{name}[{index}]"


# ============================================================================
# Tracing
# ============================================================================

class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.graphs = {}
        self.summaries = {}
        self.inventory = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules, self.scan_in, self.scan_out)
        return self.graphs[name]

    def successors(self, graph, net, inverted, seen=None):
        """Scan pins reached from a net through buffers and inverters."""
        seen = seen or set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for bit in graph.outputs.get(net, []):
            found.append(("output", bit, inverted, 0))
        for sink in graph.sinks.get(net, []):
            kind, index = sink[0], sink[1]
            if kind == "flop":
                found.append(("flop", index, inverted, 0))
            elif kind == "child":
                _, _, port, port_bit = sink
                cell = graph.module.instances[index][0]
                if self.summary(cell, (port, port_bit)) is not None:
                    found.append(("child", sink, inverted, 0))
            else:
                output = graph.stage_output.get(index)
                if output is not None:
                    flip = 1 if kind == "inverter" else 0
                    for step in self.successors(graph, output, inverted ^ flip, seen):
                        found.append(step[:3] + (step[3] + flip,))
        return found

    def summary(self, module_name, port_bit):
        """The chain that enters a child module at one scan input bit."""
        key = (module_name, port_bit)
        if key not in self.summaries:
            self.summaries[key] = None
            graph = self.graph(module_name)
            start = graph.find(port_bit)
            if self.successors(graph, start, 0):
                chain = self.trace(module_name, start, bit_name(port_bit))
                if chain["flops"]:
                    self.summaries[key] = chain
        return self.summaries[key]

    def trace(self, module_name, start, label):
        graph = self.graph(module_name)
        module = graph.module
        flops = []
        inversions = 0
        parity = 0
        visited = set()
        net = start
        while True:
            steps = self.successors(graph, net, parity)
            last = "/".join(flops[-1][0]) if flops else "its input"
            where = f"{module.name}: chain from {label}, after {last}"
            if not steps:
                raise NetlistError(f"{where}: net {bit_name(net)} reaches no scan input and no scan output")
            if len(steps) > 1:
                names = ", ".join(self.describe(graph, step) for step in steps[:4])
                raise NetlistError(f"{where}: net {bit_name(net)} forks to {names}")
            kind, target, parity, flips = steps[0]
            inversions += flips

            if kind == "output":
                return {"scan_in": label, "scan_out": bit_name(target), "flops": flops,
                        "inversions": inversions, "parity": parity}

            if kind == "flop":
                name = module.instances[target][1]
                if target in visited:
                    raise NetlistError(f"{where}: the chain closes a loop at {name}")
                visited.add(target)
                parity ^= 1
                inversions += 1
                flops.append(([name], parity))
                net = graph.flop_output[target]
                if net is None:
                    raise NetlistError(f"{where}: {name} has no QN net")
                continue

            _, index, port, port_bit = target
            cell, name, connections = module.instances[index]
            inner = self.summary(cell, (port, port_bit))
            for flop, flop_parity in inner["flops"]:
                flops.append(([name] + flop, flop_parity ^ parity))
            inversions += inner["inversions"]
            parity ^= inner["parity"]
            out_port, _, out_index = inner["scan_out"].partition("[")
            out_bit = (out_port, int(out_index[:-1]) if out_index else None)
            position = port_bits(self.modules[cell], out_port).index(out_bit)
            bits = connections.get(out_port, [])
            if position >= len(bits):
                raise NetlistError(f"{where}: {name}/{inner['scan_out']} is not connected")
            net = graph.find(bits[position])

    def describe(self, graph, step):
        kind, target = step[0], step[1]
        if kind == "output":
            return f"port {bit_name(target)}"
        if kind == "flop":
            return graph.module.instances[target][1]
        _, index, port, port_bit = target
        return f"{graph.module.instances[index][1]}/{bit_name((port, port_bit))}"

    def contents(self, module_name):
        """Every scan flop and every plain register below a module."""
        if module_name not in self.inventory:
            graph = self.graph(module_name)
            module = graph.module
            flops = [(module.instances[index][1],) for index in graph.flops]
            registers = [(name,) for name in graph.registers]
            for index in graph.children:
                cell, name, _ = module.instances[index]
                inner_flops, inner_registers = self.contents(cell)
                flops += [(name,) + flop for flop in inner_flops]
                registers += [(name,) + register for register in inner_registers]
            self.inventory[module_name] = (flops, registers)
        return self.inventory[module_name]


def chains_of(modules, top, scan_in, scan_out):
    tracer = Tracer(modules, scan_in, scan_out)
    graph = tracer.graph(top)
    module = graph.module
    errors = []
    chains = []

    for port in module.ports:
        if module.direction.get(port) != "input" or not scan_in.match(port):
            continue
        for bit in sorted(port_bits(module, port), key=lambda bit: bit[1] or 0):
            try:
                chains.append(tracer.trace(top, graph.find(bit), bit_name(bit)))
            except NetlistError as error:
                errors.append(str(error))

    # A chain must leave at the scan output of its own index
    for chain in chains:
        entry = re.search(r"\[(\d+)\]$", chain["scan_in"])
        exit_ = re.search(r"\[(\d+)\]$", chain["scan_out"])
        if (entry and entry.group(1)) != (exit_ and exit_.group(1)):
            errors.append(f"chain from {chain['scan_in']} leaves at {chain['scan_out']}")

    outputs = [bit_name(bit) for port in module.ports
               if module.direction.get(port) == "output" and scan_out.match(port)
               for bit in port_bits(module, port)]
    reached = [chain["scan_out"] for chain in chains]
    for output in outputs:
        if reached.count(output) != 1:
            errors.append(f"{output} ends {reached.count(output)} chains")

    flops, registers = tracer.contents(top)
    on_chains = [tuple(path) for chain in chains for path, _ in chain["flops"]]

    # Spare flops stand off the chains, their inputs tied in their islands
    spares = [path for path in flops if path[-1].startswith("spare_")]
    flops = [path for path in flops if not path[-1].startswith("spare_")]
    if set(spares) & set(on_chains):
        errors.append("a spare flop is on a chain")
    missing = sorted(set(flops) - set(on_chains))
    if missing:
        errors.append(f"{len(missing)} of {len(flops)} scan flops are on no chain, such as "
                      + ", ".join("/".join(path) for path in missing[:3]))
    if len(on_chains) != len(set(on_chains)):
        errors.append("a scan flop is on more than one chain")
    if registers:
        errors.append(f"{len(registers)} registers are not scan flops, such as "
                      + ", ".join("/".join(path) for path in registers[:3]))
    if not chains:
        errors.append(f"{top} has no scan input matching '{scan_in.pattern}'")
    return chains, len(flops), errors


# ============================================================================
# Listing
# ============================================================================

def write_listing(path, top, chains):
    with open(path, "w") as stream:
        stream.write(f"# Scan chains of {top}. A flop marked 'inv' holds the complement\n")
        stream.write("# of the bit that entered at the scan input.\n")
        for chain in chains:
            stream.write(f"\nchain {chain['scan_in']} -> {chain['scan_out']}  {len(chain['flops'])} flops  "
                         f"{chain['inversions']} inversions  parity {chain['parity']}\n")
            for position, (path, parity) in enumerate(chain["flops"], 1):
                stream.write(f"  {position:6d}  {'inv' if parity else 'true':4s}  {'/'.join(path)}\n")


# ============================================================================
# Shift bench
# ============================================================================

BENCH = """\
// ============================================================================
// @FILE@ -- scan shift bench of @TOP@, generated
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS      = @CHAINS@;
  localparam int      ALTERNATING = 64;
  localparam int      MARKER      = 24;
  localparam int      PATTERN     = @PATTERN@;
  localparam int      SNAPSHOTS   = 8;
  localparam int      CYCLES      = @CYCLES@;
  localparam int      FLOPS       = @FLOPS@;
  localparam realtime PERIOD      = @PERIOD@ns;
  localparam realtime SETTLE      = 9.375ns;

  localparam int LENGTH     [CHAINS] = @LENGTH@;
  localparam bit PARITY     [CHAINS] = @PARITY@;
  localparam int INPUT_BIT  [CHAINS] = @INPUT_BIT@;
  localparam int OUTPUT_BIT [CHAINS] = @OUTPUT_BIT@;

  logic                  clk       = 1'b0;
  logic                  scan_en   = 1'b0;
  logic                  test_mode = 1'b0;
  @IN_DECL@scan_in;
  @OUT_DECL@scan_out;
  int                    bits_checked;
  int                    flops_checked;
  int                    errors;
  int                    output_errors [CHAINS];
  int                    flop_errors   [CHAINS];

  // The clock starts only once scan_en and test_mode have settled
  initial begin
    #(PERIOD);
    scan_en   = 1'b1;
    test_mode = 1'b1;
    #(PERIOD);
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Functional inputs are held at X, so a chain that leans on them fails
  @TOP@ dut (
@CONNECTIONS@
  );

  // ==========================================================================
  // Test controls
  // ==========================================================================

  // The layout times scan_en and test_mode over eight functional cycles, so
  // a change must come 8 x 1.25 ns less the 625-ps port budget before the
  // next clock edge
  realtime control_time = -PERIOD;

  always @(scan_en or test_mode)
    control_time = $realtime;

  always @(posedge clk)
    if ($realtime - control_time < SETTLE) begin
      errors++;
      $display("test controls: scan_en or test_mode changed %0.3f ns before a clock edge",
               $realtime - control_time);
    end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Alternating bits, a marker with the chain's number, then pseudo-random
  // bits, so that the flops of a chain hold different values at the end
  function automatic logic pattern_bit(int chain, int position);
    logic [MARKER-1:0] marker;
    logic [31:0]       hash;
    marker = {8'b11100100, 8'(chain), 8'b00100111};
    if (position < ALTERNATING)
      return position[0];
    if (position < ALTERNATING + MARKER)
      return marker[MARKER - 1 - (position - ALTERNATING)];
    hash = 32'(position) * 32'h9e3779b1 + 32'(chain) * 32'h85ebca6b;
    hash = (hash ^ (hash >> 15)) * 32'hc2b2ae35;
    return hash[20];
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check_output(int chain, int cycle);
    automatic int   position = cycle - (LENGTH[chain] - 1);
    automatic logic expected;
    if (position < 0 || position >= PATTERN)
      return;
    expected = pattern_bit(chain, position) ^ PARITY[chain];
    bits_checked++;
    if (scan_out[OUTPUT_BIT[chain]] !== expected) begin
      errors++;
      output_errors[chain]++;
      if (output_errors[chain] <= 5)
        $display("chain %0d: pattern bit %0d is %b at the scan output, expected %b", chain, position,
                 scan_out[OUTPUT_BIT[chain]], expected);
    end
  endtask

  // Flop k of a chain (from 1) holds the bit shifted in k - 1 edges earlier
  task automatic check_flop(int cycle, int chain, int position, bit inverted, logic value);
    automatic logic expected = pattern_bit(chain, cycle - position + 1) ^ inverted;
    flops_checked++;
    if (value !== expected) begin
      errors++;
      flop_errors[chain]++;
      if (flop_errors[chain] <= 5)
        $display("chain %0d: flop %0d is %b after edge %0d, expected %b", chain, position, value, cycle,
                 expected);
    end
  endtask

  task automatic check_flops(int cycle);
@FLOP_CHECKS@
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    scan_in = 'x;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[INPUT_BIT[chain]] = cycle < PATTERN ? pattern_bit(chain, cycle) : 1'bx;

      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        check_output(chain, cycle);
      if (cycle >= PATTERN - SNAPSHOTS && cycle < PATTERN)
        check_flops(cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d  in %0d  out %0d  length %0d  parity %0d  output errors %0d  flop errors %0d",
               chain, INPUT_BIT[chain], OUTPUT_BIT[chain], LENGTH[chain], PARITY[chain],
               output_errors[chain], flop_errors[chain]);
    $display("scan output bits checked %0d, flop values checked %0d", bits_checked, flops_checked);

    // Every pattern bit of every chain and every flop must have been seen
    if (errors != 0 || bits_checked != CHAINS * PATTERN || flops_checked != SNAPSHOTS * FLOPS) begin
      $error("SCAN FAIL: %0d errors", errors);
      $finish;
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
"""

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def reference(path):
    parts = []
    for part in path:
        parts.append(part if PLAIN_NAME.match(part) else "\\" + part + " ")
    return "dut." + ".".join(parts) + ".QN"


def index_of(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def write_bench(bench_path, module, chains, clock, scan_enable, test_mode, period):
    longest = max(len(chain["flops"]) for chain in chains)
    pattern = 64 + 24 + longest + 8
    scan_in_port = chains[0]["scan_in"].split("[")[0]
    scan_out_port = chains[0]["scan_out"].split("[")[0]

    connections = []
    for port in module.ports:
        if port == clock:
            value = "clk"
        elif port == scan_enable:
            value = "scan_en"
        elif port == test_mode:
            value = "test_mode"
        elif port == scan_in_port:
            value = "scan_in"
        elif port == scan_out_port:
            value = "scan_out"
        elif module.direction[port] == "input":
            value = "'x"
        else:
            value = ""
        connections.append(f"    .{port}({value})")

    checks = []
    for number, chain in enumerate(chains):
        for position, (path, parity) in enumerate(chain["flops"], 1):
            checks.append(f"    check_flop(cycle, {number}, {position}, 1'b{parity}, {reference(path)});")

    def table(values, width):
        return "'{" + ", ".join(f"{width}'d{value}" for value in values) + "}"

    fields = {
        "FILE": bench_path.split("/")[-1],
        "TOP": module.name,
        "CHAINS": len(chains),
        "PATTERN": pattern,
        "CYCLES": pattern + longest - 1,
        "FLOPS": sum(len(chain["flops"]) for chain in chains),
        "PERIOD": period,
        "LENGTH": table([len(chain["flops"]) for chain in chains], 32),
        "PARITY": table([chain["parity"] for chain in chains], 1),
        "INPUT_BIT": table([index_of(chain["scan_in"]) for chain in chains], 32),
        "OUTPUT_BIT": table([index_of(chain["scan_out"]) for chain in chains], 32),
        "IN_DECL": f"logic [{len(port_bits(module, scan_in_port)) - 1}:0]".ljust(23),
        "OUT_DECL": f"wire  [{len(port_bits(module, scan_out_port)) - 1}:0]".ljust(23),
        "CONNECTIONS": ",\n".join(connections),
        "FLOP_CHECKS": "\n".join(checks),
    }
    text = BENCH
    for key, value in fields.items():
        text = text.replace(f"@{key}@", str(value))
    with open(bench_path, "w") as stream:
        stream.write(text)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="List the scan chains of a netlist.")
    parser.add_argument("netlists", nargs="+", help="the top's netlist and those of its partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in", help="scan input ports (regular expression)")
    parser.add_argument("--scan-out", default="scan_out", help="scan output ports (regular expression)")
    parser.add_argument("--list", help="listing of every chain, flop by flop")
    parser.add_argument("--json", help="the same listing as JSON")
    parser.add_argument("--bench", help="shift bench to write")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        scan_in = re.compile(args.scan_in)
        for module in modules.values():
            for cell, name, connections in module.instances:
                if cell in modules or KIT_CELL.match(cell):
                    continue
                if any(isinstance(pin, str) and scan_in.match(pin) for pin in connections):
                    raise NetlistError(f"{name} is a {cell} with scan ports, whose netlist was not given")
        chains, flop_count, errors = chains_of(modules, args.top, scan_in, re.compile(args.scan_out))
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}")
        return 1

    print(f"{args.top}: {len(chains)} chains, {flop_count} scan flops")
    print(f"{'chain':<14s} {'flops':>6s} {'inversions':>11s} {'parity':>7s}  scan output")
    for chain in chains:
        print(f"{chain['scan_in']:<14s} {len(chain['flops']):6d} {chain['inversions']:11d} "
              f"{chain['parity']:7d}  {chain['scan_out']}")

    if args.list:
        write_listing(args.list, args.top, chains)
    if args.json:
        with open(args.json, "w") as stream:
            json.dump({"top": args.top, "chains": chains}, stream, indent=1)

    for error in errors:
        print(f"scan_chains: {error}")
    if errors:
        return 1

    if args.bench:
        write_bench(args.bench, modules[args.top], chains, args.clock, args.scan_enable,
                    args.test_mode, args.period)
    return 0


if __name__ == "__main__":
    sys.exit(main())
