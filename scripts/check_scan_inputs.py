#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TOP = "wpf_top"
SLICE = "wpf_slice"
TOP_SCAN_INPUTS = [f"scan_in[{index}]" for index in range(10)]   # core chains only, scan_in[10] is on reg_clk
TOP_SCAN_OUTPUTS = [f"scan_out[{index}]" for index in range(10)]
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
SLICE_SCAN_IN = re.compile(r"^scan_in\[\d+\]$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


# LIBERTY
# Directions, output functions and flop next states are read from the typical
# corner of the threshold flavours in use. One corner is enough, since the pins
# and functions are the same at every corner.

LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*"?([^)"]*?)"?\s*\)'
    r'|\b(direction|function|next_state)\s*:\s*"?([^";]*)"?'
    r'|\b(clock_gating_integrated_cell)\b')


class Cell:
    def __init__(self):
        self.pins = {}            # pin: direction
        self.functions = {}       # output pin: expression
        self.next_state = None
        self.state = None         # ff variables, true then inverted
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_library(masters):
    tag = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
    flavours = {FLAVOURS[match.group(1)] for match in map(tag.search, masters) if match}
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    paths = sorted(glob.glob(os.path.join(folder, "fake*.lib")))
    for flavour in sorted(flavours):
        found = glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}_TT_*.lib*"))
        if not found:
            raise CheckError(f"no {flavour} Liberty under {folder}")
        paths += sorted(found)
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", encoding="utf-8") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, attribute = match.group(1), match.group(3)
            if group == "cell":
                cell = cells[match.group(2)] = Cell()
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = match.group(2)
            elif group or match.group(5):
                cell.sequential = True
                if group == "ff":
                    cell.state = [name.strip() for name in match.group(2).split(",")]
            elif attribute == "next_state":
                cell.next_state = match.group(4).strip()
            elif pin is not None and attribute == "direction":
                cell.pins[pin] = match.group(4).strip()
            elif pin is not None and attribute == "function":
                cell.functions[pin] = match.group(4).strip()
    return cells


def evaluate(expression, values):
    """A Liberty function of !, *, + and parentheses, for the given pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|\S", expression)
    words = []
    for token in tokens:
        if token in values:
            words.append(str(bool(values[token])))
        elif token in ("(", ")"):
            words.append(token)
        elif token in ("!", "*", "+"):
            words.append({"!": "not", "*": "and", "+": "or"}[token])
        else:
            raise CheckError(f"cannot evaluate '{expression}' (token '{token}')")
    try:
        return bool(eval(" ".join(words), {"__builtins__": {}}))
    except SyntaxError:
        raise CheckError(f"cannot evaluate '{expression}'")


def inversion(cells, master):
    """0 for a buffer, 1 for an inverter, from its Liberty function."""
    cell = cells[master]
    if len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        raise CheckError(f"{master} is not a one-input, one-output cell")
    source, output = cell.inputs()[0], cell.outputs()[0]
    function = cell.functions.get(output)
    if function is None:
        raise CheckError(f"{master} has no function in Liberty")
    low, high = (evaluate(function, {source: value}) for value in (0, 1))
    if low == high:
        raise CheckError(f"{master} output {function} does not follow {source}")
    return int(low)


def check_scan_flop(cells, master):
    """SI must not matter while SE is 0."""
    cell = cells[master]
    if not {"D", "SI", "SE"} <= set(cell.inputs()) or cell.next_state is None:
        raise CheckError(f"{master} has no D, SI and SE pins or no next state in Liberty")
    for data in (0, 1):
        states = {evaluate(cell.next_state, {"D": data, "SI": scan, "SE": 0}) for scan in (0, 1)}
        if len(states) != 1:
            raise CheckError(f"{master} next state {cell.next_state} depends on SI with SE at 0")


def shift_inversion(cells, master, pin):
    """0 if the output shows the SI value last shifted in, 1 if it shows its complement."""
    cell = cells[master]
    function = cell.functions.get(pin)
    if cell.next_state is None or not cell.state or len(cell.state) != 2 or function is None:
        raise CheckError(f"{master} has no ff state, next state or {pin} function in Liberty")
    shown = set()
    for data in (0, 1):
        outputs = []
        for scan in (0, 1):
            state = evaluate(cell.next_state, {"D": data, "SI": scan, "SE": 1})
            outputs.append(evaluate(function, {cell.state[0]: state, cell.state[1]: not state}))
        shown.add(tuple(outputs))
    if len(shown) != 1 or outputs[0] == outputs[1]:
        raise CheckError(f"{master}/{pin} does not follow SI with SE at 1")
    return int(outputs[0])


# VERILOG
# A reader for structural netlists: non-ANSI ports, wires, assigns and
# instances with named connections. Anything else stops the check.

VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d*\s*'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=#~!&|^+\-*/%<>?@])
""", re.S | re.X)
# An escaped bit name such as \data[3] is read as bit 3 of data, as OpenSTA
# reads it. Merging the two can only add loads and drivers to a cone.
BIT_NAME = re.compile(r"[A-Za-z_][\w$]*(\[\d+\])?")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # bit: direction
        self.buses = {}           # port or wire: bits, most significant first
        self.header = []
        self.instances = []       # (master, name, [(pin bit, net bit)])
        self.assigns = []         # (left bit, right bit)


class Parser:
    def __init__(self, path):
        try:
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read the netlist {path}: {error.strerror}")
        self.path, self.tokens, self.position = path, [], 0
        offset, line = 0, 1
        while offset < len(text):
            match = VERILOG_TOKEN.match(text, offset)
            if not match:
                raise CheckError(f"{path}:{line}: cannot read '{text[offset:offset + 30]}'")
            if match.lastgroup != "skip":
                value = match.group(0)
                if match.lastgroup == "name" and value.startswith("\\"):
                    value = value[1:] if BIT_NAME.fullmatch(value[1:]) else value
                self.tokens.append((match.lastgroup, value, line))
            line += match.group(0).count("\n")
            offset = match.end()

    def peek(self, ahead=0):
        position = self.position + ahead
        return self.tokens[position] if position < len(self.tokens) else ("end", "", 0)

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise CheckError(f"{self.path}:{token[2]}: expected {value or kind}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def at(self, value):
        return self.peek()[1] == value

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("name", "module")
        module = Module(self.take("name"))
        if self.at("("):
            self.take(value="(")
            while not self.at(")"):
                module.header.append(self.take("name"))
                if not self.at(")"):
                    self.take(value=",")
            self.take(value=")")
        self.take(value=";")
        while not self.at("endmodule"):
            self.statement(module)
        self.take("name", "endmodule")
        for port in module.header:
            if module.buses.get(port, [None])[0] not in module.ports:
                raise CheckError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def statement(self, module):
        line = self.peek()[2]
        keyword = self.take("name")
        if keyword in ("input", "output", "inout", "wire"):
            if keyword != "wire" and self.at("wire"):
                self.take()
            bits = None
            if self.at("["):
                self.take(value="[")
                high = int(self.take("number"))
                self.take(value=":")
                low = int(self.take("number"))
                self.take(value="]")
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
            while True:
                name = self.take("name")
                expanded = [f"{name}[{index}]" for index in bits] if bits is not None else [name]
                module.buses[name] = expanded
                if keyword != "wire":
                    module.ports.update((bit, keyword) for bit in expanded)
                if self.at(";"):
                    break
                self.take(value=",")
        elif keyword == "assign":
            while True:
                left = self.expression(module)
                self.take(value="=")
                right = self.expression(module)
                ended = self.at(";") or self.at(",")
                if not ended or len(left) != len(right) or any(bit[0].isdigit() for bit in left):
                    raise CheckError(f"{self.path}:{line}: cannot follow this assign")
                module.assigns += zip(left, right)
                if self.at(";"):
                    break
                self.take()
        elif self.peek()[0] == "name" and self.peek(1)[1] == "(":
            name = self.take("name")
            connections = []
            self.take(value="(")
            while not self.at(")"):
                self.take(value=".")
                pin = self.take("name")
                self.take(value="(")
                bits = [] if self.at(")") else self.expression(module)
                self.take(value=")")
                connections.append((pin, bits))
                if not self.at(")"):
                    self.take(value=",")
            self.take(value=")")
            module.instances.append((keyword, name, connections))
        else:
            raise CheckError(f"{self.path}:{line}: unknown statement '{keyword} {self.peek()[1]}'")
        self.take(value=";")

    def expression(self, module):
        """The single-bit nets of an expression, most significant first."""
        kind, value, line = self.peek()
        if value == "{" and kind == "symbol":
            self.take()
            bits = self.expression(module)
            while self.at(","):
                self.take()
                bits += self.expression(module)
            self.take(value="}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value, f"{self.path}:{line}")
        if kind != "name":
            raise CheckError(f"{self.path}:{line}: cannot follow the expression at '{value}'")
        name = self.take("name")
        if not self.at("["):
            return list(module.buses.get(name, [name]))
        self.take(value="[")
        high = low = int(self.take("number"))
        if self.at(":"):
            self.take()
            low = int(self.take("number"))
        self.take(value="]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(text, where):
    match = re.fullmatch(r"(\d+)\s*'([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        raise CheckError(f"{where}: cannot follow the unsized constant {text}")
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if base == "b":
        digits = digits.rjust(width, "0")[-width:]
    else:
        try:
            digits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b").rjust(width, "0")[-width:]
        except ValueError:
            raise CheckError(f"{where}: cannot follow the constant {text}")
    return [f"1'b{digit.lower()}" for digit in digits]


def read_module(path, name):
    modules = Parser(path).modules()
    if name not in modules:
        raise CheckError(f"{path} holds no module {name}")
    return modules[name]


# CONNECTIVITY
# Nets joined by assigns are merged. Every pin is a driver or a load, by its
# Liberty direction or, for the slice, by the slice module's ports.

class Netlist:
    def __init__(self, module, cells, block=None):
        self.module, self.cells, self.block = module, cells, block
        self.parent = {}
        for left, right in module.assigns:
            left, right = self.root(left), self.root(right)
            if left != right and not right.startswith("1'b"):
                self.parent[left] = right
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.pins = {}            # (instance, pin): net
        for left, right in module.assigns:
            if right.startswith("1'b"):
                self.drivers[self.root(left)].append(("constant", right))
        for bit, direction in module.ports.items():
            net = self.root(bit)
            if direction in ("input", "inout"):
                self.drivers[net].append(("port", bit))
            if direction in ("output", "inout"):
                self.loads[net].append(("port", bit))
        for index, (master, name, connections) in enumerate(module.instances):
            if not connections:
                continue
            directions = self.directions(master, name)
            for pin, bits in connections:
                pins = self.pin_bits(master, name, pin, bits)
                for position, (pin_bit, bit) in enumerate(zip(pins, bits)):
                    if pin_bit not in directions:
                        raise CheckError(f"{module.name}: {name} ({master}) has no pin {pin_bit}")
                    net = self.root(bit)
                    if bit.startswith("1'b"):
                        net = f"{bit}@{name}/{pin}/{position}"
                        self.drivers[net].append(("constant", bit))
                    self.pins[(index, pin_bit)] = net
                    if directions[pin_bit] in ("input", "inout"):
                        self.loads[net].append(("pin", index, pin_bit))
                    if directions[pin_bit] in ("output", "inout"):
                        self.drivers[net].append(("pin", index, pin_bit))

    def root(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def directions(self, master, name):
        if self.block is not None and master == self.block.name:
            return self.block.ports
        if master not in self.cells:
            raise CheckError(f"{self.module.name}: cannot tell the pin directions of {master} ({name})")
        return self.cells[master].pins

    def pin_bits(self, master, name, pin, bits):
        if self.block is not None and master == self.block.name:
            declared = self.block.buses.get(pin)
            if declared is None or len(declared) != len(bits):
                raise CheckError(f"{self.module.name}: {name}.{pin} has {len(bits)} bits, {master} declares "
                                 f"{len(declared) if declared else 'no such port'}")
            return declared
        return [pin] * len(bits)

    def master(self, index):
        return self.module.instances[index][0]

    def describe(self, item):
        if item[0] == "pin":
            master, name, _ = self.module.instances[item[1]]
            return f"{name}/{item[2]} ({master})"
        return f"{item[0]} {item[1]}"

    def other_pin(self, index, direction):
        cell = self.cells[self.master(index)]
        pin = (cell.outputs() if direction == "output" else cell.inputs())[0]
        return pin, self.pins.get((index, pin))


# SCAN INPUT CONES

class Cone:
    def __init__(self):
        self.endpoints = []       # (pin or port, stages)
        self.flops = []
        self.slice_pins = []
        self.nets = set()
        self.problems = []


def path_kind(stages):
    runs = []
    for stage in stages:
        if runs and runs[-1][0] == stage:
            runs[-1][1] += 1
        else:
            runs.append([stage, 1])
    return " > ".join(f"{stage} x{count}" if stage in ("buf", "inv") else stage for stage, count in runs)


def stage(netlist, index):
    master = netlist.master(index)
    if not (BUFFER.match(master) or INVERTER.match(master)):
        return None
    return "inv" if inversion(netlist.cells, master) else "buf"


def trace_input(netlist, port, enter_slice):
    """Every load of the buffer tree from an input port."""
    cone = Cone()
    if netlist.module.ports.get(port) != "input":
        cone.problems.append(f"{netlist.module.name} has no input {port}")
        return cone
    pending = [(netlist.root(port), ("port", port), [])]
    while pending:
        net, driver, stages = pending.pop()
        if net in cone.nets:
            cone.problems.append(f"{port}: the buffer tree returns to net {net}")
            continue
        cone.nets.add(net)
        drivers = netlist.drivers[net]
        if drivers != [driver]:
            cone.problems.append(f"{port}: net {net} is driven by " + ", ".join(map(netlist.describe, drivers)))
        for load in netlist.loads[net]:
            if load[0] == "port":
                if SCAN_OUT.match(load[1]):
                    cone.endpoints.append((load[1], stages + ["scan_out"]))
                else:
                    cone.problems.append(f"{port} reaches the output {load[1]}")
                continue
            index, pin = load[1], load[2]
            master, name, _ = netlist.module.instances[index]
            kind = stage(netlist, index) if master in netlist.cells else None
            if kind:
                output, output_net = netlist.other_pin(index, "output")
                if output_net is not None:
                    pending.append((output_net, ("pin", index, output), stages + [kind]))
            elif SCAN_FLOP.match(master) and pin == "SI":
                check_scan_flop(netlist.cells, master)
                cone.endpoints.append((f"{name}/SI", stages + ["SI"]))
                cone.flops.append(index)
            elif netlist.block is not None and master == netlist.block.name and SLICE_SCAN_IN.match(pin):
                inner = enter_slice(pin)
                cone.slice_pins.append(f"{name}/{pin}")
                cone.endpoints += [(f"{name}/{where}", stages + ["slice"] + inner_stages)
                                   for where, inner_stages in inner.endpoints]
            else:
                cone.problems.append(f"{port} reaches {netlist.describe(load)}")
    return cone


def trace_enable(netlist, net, what):
    """The buffer chain from scan_en to an enable pin: (problem, stages, nets)."""
    stages, nets = [], set()
    while True:
        drivers = netlist.drivers.get(net, []) if net is not None else []
        if len(drivers) != 1:
            found = ", ".join(map(netlist.describe, drivers)) or "nothing"
            return f"{what} is driven by {found}", stages, nets
        if net in nets:
            return f"{what} sits on a buffer loop", stages, nets
        driver = drivers[0]
        nets.add(net)
        if driver == ("port", "scan_en"):
            break
        kind = stage(netlist, driver[1]) if driver[0] == "pin" and netlist.master(driver[1]) in netlist.cells else None
        if not kind:
            return f"{what} is driven by {netlist.describe(driver)}", stages, nets
        stages.insert(0, kind)
        net = netlist.other_pin(driver[1], "input")[1]
    if stages.count("inv") % 2:
        return f"{what} is scan_en inverted, through {path_kind(stages)}", stages, nets
    return None, stages, nets


def trace_test_mode(netlist, scan_nets):
    """test_mode through logic up to the flops: (problems, cells in its cone)."""
    if netlist.module.ports.get("test_mode") != "input":
        return [f"{netlist.module.name} has no input test_mode"], 0
    problems, cells, seen = [], set(), set()
    pending = [netlist.root("test_mode")]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in scan_nets:
            problems.append(f"test_mode reaches the scan net {net}")
        for load in netlist.loads[net]:
            if load[0] == "port":
                continue
            index, pin = load[1], load[2]
            master = netlist.master(index)
            cells.add(index)
            if SCAN_FLOP.match(master) and pin in ("SI", "SE"):
                problems.append(f"test_mode reaches {netlist.describe(load)}")
            elif netlist.block is not None and master == netlist.block.name:
                if pin == "scan_en" or SLICE_SCAN_IN.match(pin):
                    problems.append(f"test_mode reaches {netlist.describe(load)}")
            elif not netlist.cells[master].sequential:
                pending += [netlist.pins.get((index, output)) for output in netlist.cells[master].outputs()]
    return problems, len(cells)


# SCAN OUTPUT PATHS

class Tail:
    def __init__(self):
        self.flop = self.master = self.pin = self.via = None
        self.stages = []          # from the flop to the port
        self.inverted = 0
        self.problems = []


def trace_output(netlist, port, enter_slice):
    """The buffer chain back from an output port to the flop at the end of its chain."""
    tail = Tail()
    module = netlist.module
    if module.ports.get(port) != "output":
        tail.problems.append(f"{module.name} has no output {port}")
        return tail

    net, nets = netlist.root(port), set()
    while True:
        drivers = netlist.drivers.get(net, []) if net is not None else []
        through = f", through {path_kind(tail.stages)}," if tail.stages else ""
        if len(drivers) != 1 or drivers[0][0] != "pin":
            found = ", ".join(map(netlist.describe, drivers)) or "nothing"
            tail.problems.append(f"{port} is driven{through} by {found}")
            return tail
        if net in nets:
            tail.problems.append(f"{port} sits on a buffer loop")
            return tail
        nets.add(net)
        index, pin = drivers[0][1], drivers[0][2]
        master, name, _ = module.instances[index]
        kind = stage(netlist, index) if master in netlist.cells else None
        if not kind:
            break
        tail.stages.insert(0, kind)
        net = netlist.other_pin(index, "input")[1]

    if SCAN_FLOP.match(master) and pin in ("Q", "QN"):
        tail.flop, tail.master, tail.pin = name, master, pin
        tail.inverted = shift_inversion(netlist.cells, master, pin)
    elif netlist.block is not None and master == netlist.block.name and SCAN_OUT.match(pin):
        inner = enter_slice(pin)
        tail.via = f"{name}/{pin}"
        if inner.flop is None:
            tail.problems.append(f"{port} comes from {tail.via}, which has no scan flop behind it")
            return tail
        tail.flop, tail.master, tail.pin = f"{name}/{inner.flop}", inner.master, inner.pin
        tail.inverted = inner.inverted
        tail.stages = inner.stages + ["slice"] + tail.stages
    else:
        tail.problems.append(f"{port} is driven{through} by {netlist.describe(drivers[0])}")
        return tail
    tail.inverted = (tail.inverted + tail.stages.count("inv")) % 2

    for load in scan_loads(netlist, net):
        tail.problems.append(f"{port} does not end a chain, {tail.via or tail.flop + '/' + pin} also reaches {load}")
    return tail


def scan_loads(netlist, net):
    """SI and slice scan_in pins that a net reaches through buffers and inverters."""
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load in netlist.loads[net]:
            if load[0] != "pin":
                continue
            index, pin = load[1], load[2]
            master = netlist.master(index)
            kind = stage(netlist, index) if master in netlist.cells else None
            if kind:
                pending.append(netlist.other_pin(index, "output")[1])
            elif (SCAN_FLOP.match(master) and pin == "SI") or (
                    netlist.block is not None and master == netlist.block.name and SLICE_SCAN_IN.match(pin)):
                found.append(netlist.describe(load))
    return found


# REPORT

def plural(count, word):
    return f"{count} {word}{'s' * (count != 1)}"


def check_module(netlist, path, ports, outputs, enter_slice=None, leave_slice=None):
    module = netlist.module
    print(f"{module.name} ({path})")
    cones = {port: trace_input(netlist, port, enter_slice) for port in ports}
    problems = [problem for cone in cones.values() for problem in cone.problems]
    scan_nets = set().union(*(cone.nets for cone in cones.values()))
    for port, cone in cones.items():
        flops = sum(1 for _, stages in cone.endpoints if stages[-1] == "SI")
        kinds = collections.Counter(path_kind(stages) for _, stages in cone.endpoints)
        entered = f" via {', '.join(cone.slice_pins)}" if cone.slice_pins else ""
        print(f"  {port}: {flops} SI, {len(cone.endpoints) - flops} scan_out{entered}; "
              + "; ".join(f"{kind} ({count})" for kind, count in sorted(kinds.items())))
        if not cone.endpoints:
            problems.append(f"{port} reaches no SI pin or scan_out port")

    enables = [(index, "SE") for cone in cones.values() for index in cone.flops]
    if netlist.block is not None:
        enables += [(index, "scan_en") for index, (master, _, _) in enumerate(module.instances)
                    if master == netlist.block.name]
    kinds = collections.Counter()
    for index, pin in enables:
        what = f"{module.instances[index][1]}/{pin}"
        problem, stages, nets = trace_enable(netlist, netlist.pins.get((index, pin)), what)
        scan_nets |= nets
        if problem:
            problems.append(problem)
        kinds["not from scan_en" if problem else path_kind(stages) or "direct"] += 1
    slices = sum(1 for _, pin in enables if pin == "scan_en")
    print(f"  scan_en: {len(enables) - slices} SE pins" + (f" and {slices} slice scan_en pins" if slices else "")
          + "; " + "; ".join(f"{kind} ({count})" for kind, count in sorted(kinds.items())))

    test_problems, reached = trace_test_mode(netlist, scan_nets)
    problems += test_problems
    print(f"  test_mode: {reached} cells in its logic cone, "
          + ("none at SI, SE or a scan net" if not test_problems else f"{len(test_problems)} at scan pins or nets"))

    tails = {port: trace_output(netlist, port, leave_slice) for port in outputs}
    owners = {}
    for port, tail in tails.items():
        problems += tail.problems
        if tail.flop is None:
            print(f"  {port}: no scan flop found")
            continue
        if tail.flop in owners:
            problems.append(f"{port} and {owners[tail.flop]} both come from {tail.flop}")
        owners.setdefault(tail.flop, port)
        via = f" via {tail.via}" if tail.via else ""
        print(f"  {port}: {tail.flop}/{tail.pin} ({tail.master}){via}; {path_kind(tail.stages) or 'direct'}; "
              f"{plural(tail.stages.count('buf'), 'buffer')}, {plural(tail.stages.count('inv'), 'inverter')}; "
              f"{'inverts' if tail.inverted else 'keeps'} SI")

    for problem in problems:
        print(f"  error: {problem}")
    return cones, tails, problems


def main():
    parser = argparse.ArgumentParser(description="Prove that the core scan ports connect only to scan paths.")
    parser.add_argument("--top", required=True, help="wpf_top structural netlist")
    parser.add_argument("--slice", required=True, help="wpf_slice structural netlist")
    args = parser.parse_args()
    try:
        block = read_module(args.slice, SLICE)
        top = read_module(args.top, TOP)
        cells = read_library({instance[0] for module in (block, top) for instance in module.instances})
        slice_ports = {}
        for name in ("scan_in", "scan_out"):
            if not block.buses.get(name):
                raise CheckError(f"{SLICE} has no {name} port")
            slice_ports[name] = sorted(block.buses[name], key=lambda bit: int(re.sub(r"\D", "", bit) or 0))

        slice_netlist = Netlist(block, cells)
        slice_cones, slice_tails, problems = check_module(
            slice_netlist, args.slice, slice_ports["scan_in"], slice_ports["scan_out"])
        top_netlist = Netlist(top, cells, block)
        top_cones, top_tails, top_problems = check_module(
            top_netlist, args.top, TOP_SCAN_INPUTS, TOP_SCAN_OUTPUTS,
            slice_cones.__getitem__, slice_tails.__getitem__)
        problems += top_problems
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    except Exception as error:
        print(f"FAIL: the check stopped on {type(error).__name__}: {error}")
        return 1

    endpoints = [stages[-1] for cone in top_cones.values() for _, stages in cone.endpoints]
    if problems:
        print(f"FAIL: {len(problems)} problem{'s' * (len(problems) > 1)}, the first: {problems[0]}")
        return 1
    tails = {tail.flop for tail in top_tails.values()}
    print(f"PASS: {TOP_SCAN_INPUTS[0]} to {TOP_SCAN_INPUTS[-1]} reach {endpoints.count('SI')} SI pins and "
          f"{endpoints.count('scan_out')} scan_out ports through buffers and inverters only, "
          "every SE follows scan_en, test_mode reaches neither, "
          f"and {TOP_SCAN_OUTPUTS[0]} to {TOP_SCAN_OUTPUTS[-1]} come from {len(tails)} chain-end scan flops "
          "through buffers and inverters only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
