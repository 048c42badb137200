#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PATTERN_BITS = 256       # bits compared on each chain once it is flushed
PERIOD_NS = 10.0         # both clocks at 100 MHz in shift
SLICE = "wpf_slice"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^(ICGx\w*)_ASAP7_75t_(\w+)$")


class CheckError(Exception):
    pass


def read(path, what="file"):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read the {what} {path}: {error.strerror}")


# NETLIST
# A structural reader for flat netlists as OpenROAD and Yosys write them:
# ports, wires, assigns and instances with named connections.

def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def bits(expression, widths):
    """The single-bit nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = split_top(expression[1:-1])
        return [bit for part in parts for bit in bits(part, widths)]
    if re.fullmatch(r"\d+'[bB][01xXzZ]+", expression):
        return [f"const:{value}" for value in expression.split("'")[1][1:]]
    match = re.fullmatch(r"(\\\S+|[\w$]+)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        raise CheckError(f"cannot read the connection '{expression}'")
    name = unescape(match.group(1))
    if match.group(2) is None:
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]
    if match.group(3) is None:
        return [f"{name}[{match.group(2)}]"]
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = collections.OrderedDict()   # name: (direction, (high, low) or None)
        self.instances = []                      # (master, name, {pin: [bits]})
        self.aliases = []                        # (left bit, right bit)


def read_netlist(path):
    text = read(path, "netlist")
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|[\w$]+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(unescape(name))
        widths = {}
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout", "wire"):
                match = re.fullmatch(r"(\w+)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.+)", statement)
                if not match:
                    raise CheckError(f"{path}: cannot read '{statement[:80]}'")
                width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                for signal in split_top(match.group(4)):
                    signal = unescape(signal)
                    if width:
                        widths[signal] = width
                    if keyword != "wire":
                        module.ports[signal] = (keyword, width)
                continue
            if keyword == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement)
                if not match:
                    raise CheckError(f"{path}: cannot read '{statement[:80]}'")
                left, right = bits(match.group(1), widths), bits(match.group(2), widths)
                if len(left) != len(right):
                    raise CheckError(f"{path}: widths differ in '{statement[:80]}'")
                module.aliases += list(zip(left, right))
                continue
            match = re.fullmatch(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)", statement)
            if not match:
                raise CheckError(f"{path}: cannot read '{statement[:80]}'")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                connections[pin] = bits(net, widths)
            module.instances.append((unescape(match.group(1)), unescape(match.group(2)), connections))
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


# CELL MODELS
# Yosys turns the kit's Liberty into models whose flops update at the edge
# with nonblocking assignments, so a clock that reaches a flop a few delta
# cycles late (behind a clock gate or a buffer) cannot race the data. Liberty
# gives the clock gates no function, so theirs is taken from the kit's
# Verilog and renamed for each threshold flavour.

def cell_models(masters, work, timeout):
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for part in ("AO_{}_SS_nldm_211120.lib.gz", "INVBUF_{}_SS_nldm_220122.lib.gz",
                     "OA_{}_SS_nldm_211120.lib.gz", "SEQ_{}_SS_nldm_220123.lib", "SIMPLE_{}_SS_nldm_211120.lib.gz"):
            path = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_" + part.format(flavour))
            if not os.path.isfile(path):
                raise CheckError(f"cannot read {path}")
            libraries.append(path)
    cells = os.path.join(work, "cells.v")
    script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries) + f"; write_verilog -noattr {cells}"
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys did not write the cell models in {timeout} s")
    if result.returncode != 0 or not os.path.isfile(cells):
        raise CheckError(f"yosys could not write the cell models: {(result.stderr or result.stdout)[-300:]}")
    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", read(cells), re.M))

    sequential = glob.glob(os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_*.v"))
    if len(sequential) != 1:
        raise CheckError(f"expected one RVT sequential cell model in {PLATFORM}/verilog/stdcell")
    kit = read(sequential[0])
    latch = re.search(r"^primitive altos_latch\b.*?^endprimitive", kit, re.S | re.M)
    extra = ["`timescale 1ps/1ps", latch.group(0) if latch else ""]
    for master in sorted(masters):
        gate = CLOCK_GATE.match(master)
        if gate and master not in modelled:
            body = re.search(rf"^module {gate.group(1)}_ASAP7_75t_R\b.*?^endmodule", kit, re.S | re.M)
            if not body or not latch:
                raise CheckError(f"the kit's cell models have no {gate.group(1)}_ASAP7_75t_R to stand for {master}")
            extra.append(body.group(0).replace(f"{gate.group(1)}_ASAP7_75t_R", master, 1))
        elif PHYSICAL.match(master) and master not in modelled:
            extra.append(f"module {master}();\nendmodule")
    gates = os.path.join(work, "extra_cells.v")
    with open(gates, "w", encoding="utf-8") as handle:
        handle.write("\n\n".join(extra) + "\n")

    ram = read(os.path.join(PLATFORM, "verilog", "fakeram7_256x32.v"), "bank model")
    ram = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", ram, flags=re.S | re.M)
    ram_path = os.path.join(work, "fakeram7_256x32.v")
    with open(ram_path, "w", encoding="utf-8") as handle:
        handle.write(ram)
    return [cells, gates, ram_path, os.path.join(ROOT, "rtl", "models", "fakeregfile_64x64.v")], cells


def directions(model_files):
    """{master: {pin: direction}} from the model sources."""
    found = {}
    declaration = re.compile(r"\b(input|output)\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*"
                             r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b)[A-Za-z_]\w*)*)")
    for path in model_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(path))
        for name, body in re.findall(r"^\s*module\s+([\w$]+)(.*?)\bendmodule\b", text, re.S | re.M):
            pins = {}
            for direction, names in declaration.findall(body):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            found[name] = pins
    return found


# CHAIN TRACE
# Each chain is followed back from its scan_out bit to its scan_in bit. A
# scan flop has only QN, so every flop inverts, as does an inverter. A slice
# instance stands in the top's chains with the length and inversions of its
# own chain.

class Level:
    def __init__(self, module, pins):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.drivers = collections.defaultdict(list)
        for master, name, connections in module.instances:
            for pin, nets in connections.items():
                direction = pins.get(master, {}).get(pin)
                if direction is None and master == SLICE:
                    direction = "output" if pin.startswith("scan_out") or pin in SLICE_OUTPUTS else None
                if direction == "output":
                    for index, net in enumerate(reversed(nets)):
                        self.drivers[find(net)].append((master, name, pin, index, connections))

    def trace(self, chain, slices):
        net = self.find(f"scan_out[{chain}]")
        target = self.find(f"scan_in[{chain}]")
        flops = inversions = 0
        path = []
        for _ in range(1000000):
            if net == target:
                return flops, inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise CheckError(f"chain {chain}: net {net} has {len(drivers)} drivers after {flops} flops"
                                 + (f" (from scan_out[{chain}] through {' '.join(path[-3:])})" if path else ""))
            master, name, pin, index, connections = drivers[0]
            path.append(name)

            def source(pin):
                if not connections.get(pin):
                    raise CheckError(f"chain {chain}: {master} {name} has no net on {pin} after {flops} flops")
                return self.find(connections[pin][0])

            if SCAN_FLOP.match(master):
                flops += 1
                inversions += 1
                net = source("SI")
            elif BUFFER.match(master):
                net = source("A")
            elif INVERTER.match(master):
                inversions += 1
                net = source("A")
            elif master == SLICE and pin == "scan_out":
                if slices is None:
                    raise CheckError(f"chain {chain} runs through {name}, but no slice netlist was given")
                length, flipped = slices[index]
                flops += length
                inversions += flipped
                net = self.find(list(reversed(connections["scan_in"]))[index])
            else:
                raise CheckError(f"chain {chain} is driven by {master} {name}.{pin} after {flops} flops, "
                                 "not by a scan flop, buffer, inverter or slice")
        raise CheckError(f"chain {chain} does not end")


SLICE_OUTPUTS = {"tap_credit", "log_push", "log_valid", "log_data", "hit_valid", "hit_entry", "hit_write",
                 "cfg_ack", "cfg_rdata", "clear_done", "scan_out"}


# SLICE STUB
# Without a slice netlist, the top's own chains are shifted with each slice
# replaced by a module whose outputs are low. Shifting does not read the
# functional inputs of a scan flop, so the stub changes nothing on those
# chains, and a chain that still reaches a slice fails in the trace.

def slice_stub(top, path):
    widths = collections.OrderedDict()
    for master, _, connections in top.instances:
        if master == SLICE:
            for pin, nets in connections.items():
                widths[pin] = max(widths.get(pin, 1), len(nets))
    lines = [f"module {SLICE} ("]
    declarations = []
    for pin, width in widths.items():
        direction = "output" if pin.startswith("scan_out") or pin in SLICE_OUTPUTS else "input"
        span = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} wire {span}{pin}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for pin in widths:
        if pin.startswith("scan_out") or pin in SLICE_OUTPUTS:
            lines.append(f"  assign {pin} = '0;")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


# BENCH

def bench(top, ports, chains, path):
    inputs = [(name, width) for name, (direction, width) in ports.items() if direction == "input"]
    outputs = [(name, width) for name, (direction, width) in ports.items() if direction == "output"]
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "reg_rst_n": 1}
    count = len(chains)
    longest = max(length for _, length, _ in chains)
    cycles = longest + PATTERN_BITS
    width = lambda span: f"[{span[0]}:{span[1]}] " if span else ""

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, span in inputs:
        value = held.get(name, 0)
        lines.append(f"  logic {width(span)}{name} = '{value};" if not span else f"  logic {width(span)}{name} = '0;")
    for name, span in outputs:
        lines.append(f"  wire {width(span)}{name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name, _ in inputs + outputs))
    lines += ["  );", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  int port [CHAINS] = '{" + ", ".join(str(index) for index, _, _ in chains) + "};")
    lines.append("  int length [CHAINS] = '{" + ", ".join(str(length) for _, length, _ in chains) + "};")
    lines.append("  bit flip [CHAINS] = '{" + ", ".join(str(flipped % 2) for _, _, flipped in chains) + "};")
    lines += [
        "  bit history [CHAINS][CYCLES];",
        "  int mismatches [CHAINS];",
        "  int compared [CHAINS];",
        "  int cycle;",
        "  logic expected;",
        "",
        "  initial begin",
    ]
    lines += [f"    {clock} = 1'b0;" for clock in ("clk", "reg_clk") if clock in dict(inputs)]
    lines += [
        "    for (cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        history[chain][cycle] = $urandom_range(1);",
        "        scan_in[port[chain]] = history[chain][cycle];",
        "      end",
        f"      #{PERIOD_NS / 2};",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in ("clk", "reg_clk") if clock in dict(inputs)]
    lines += [f"      #{PERIOD_NS / 2};"]
    lines += [f"      {clock} = 1'b0;" for clock in ("clk", "reg_clk") if clock in dict(inputs)]
    lines += [
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= length[chain] - 1) begin",
        "          expected = history[chain][cycle - length[chain] + 1] ^ flip[chain];",
        "          compared[chain]++;",
        "          if (scan_out[port[chain]] !== expected) begin",
        "            mismatches[chain]++;",
        "            if (mismatches[chain] <= 3)",
        "              $display(\"SCAN MISMATCH chain %0d cycle %0d got %b expected %b\", port[chain], cycle, scan_out[port[chain]], expected);",
        "          end",
        "        end",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"SCAN CHAIN %0d length %0d inversions %0d compared %0d mismatches %0d\",",
        "               port[chain], length[chain], flip[chain], compared[chain], mismatches[chain]);",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


# RUN

def netlist_of(path, work, name, timeout):
    """A Verilog netlist, written from the database when an .odb is given."""
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path} (the scan-stitched netlist of the level is not built yet)")
    if not path.endswith(".odb"):
        return path
    written = os.path.join(work, f"{name}.v")
    script = os.path.join(work, f"{name}_write.tcl")
    with open(script, "w", encoding="utf-8") as handle:
        handle.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_verilog {{{written}}}\n")
    if os.path.exists(written):
        os.remove(written)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad did not write the netlist of {path} in {timeout} s")
    if result.returncode != 0 or not os.path.isfile(written):
        raise CheckError(f"openroad could not write the netlist of {path}: {result.stdout[-300:]}")
    return written


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a level")
    parser.add_argument("--slice", help="scan-stitched wpf_slice netlist (.v) or database (.odb); "
                        "with --top and without it, the slices are stubs and no chain may reach one")
    parser.add_argument("--top", help="scan-stitched wpf_top netlist or database; the slice alone without it")
    parser.add_argument("--chains", type=int, nargs="+", help="chains to shift; every chain of the level without it")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()
    if not arguments.slice and not arguments.top:
        parser.error("give --slice, --top or both")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    try:
        sources = []
        modules = {}
        if arguments.slice:
            slice_path = netlist_of(arguments.slice, work, "slice", arguments.timeout)
            slice_modules = read_netlist(slice_path)
            if SLICE not in slice_modules:
                raise CheckError(f"{slice_path} has no module {SLICE}")
            sources.append(slice_path)
            modules.update(slice_modules)
        if arguments.top:
            top_path = netlist_of(arguments.top, work, "top", arguments.timeout)
            top_modules = read_netlist(top_path)
            if "wpf_top" not in top_modules:
                raise CheckError(f"{top_path} has no module wpf_top")
            top_modules.pop(SLICE, None)
            sources.append(top_path)
            modules.update(top_modules)
            if not arguments.slice:
                stub = os.path.join(work, "slice_stub.v")
                slice_stub(modules["wpf_top"], stub)
                sources.append(stub)
        top = "wpf_top" if arguments.top else SLICE

        masters = {master for module in modules.values() for master, _, _ in module.instances}
        models, cells = cell_models(masters - set(modules), work, arguments.timeout)
        pins = directions(models)
        unknown = sorted(masters - set(modules) - set(pins) - {SLICE})
        if unknown:
            raise CheckError(f"no model for {', '.join(unknown[:5])}")

        slice_chains = None
        if arguments.slice:
            slice_level = Level(slice_modules[SLICE], pins)
            slice_chains = [slice_level.trace(chain, None)
                            for chain in range(width_of(slice_modules[SLICE], "scan_out"))]
        count = width_of(modules[top], "scan_out")
        selected = arguments.chains if arguments.chains else list(range(count))
        outside = [chain for chain in selected if not 0 <= chain < count]
        if outside:
            raise CheckError(f"{top} has no chain {outside[0]} (scan_out has {count} bits)")
        if arguments.top:
            top_level = Level(modules["wpf_top"], pins)
            chains = [(chain, *top_level.trace(chain, slice_chains)) for chain in selected]
        else:
            chains = [(chain, *slice_chains[chain]) for chain in selected]
        for chain, length, flipped in chains:
            print(f"{top} chain {chain}: {length} flops, {flipped} inversions in the netlist")
        if any(length == 0 for _, length, _ in chains):
            raise CheckError("a chain holds no flop")

        tb = os.path.join(work, "scan_shift_tb.sv")
        bench(top, modules[top].ports, chains, tb)
        image = os.path.join(work, "scan_shift.vvp")
        if os.path.exists(image):
            os.remove(image)
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + models + sources + [tb]
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        with open(os.path.join(work, "compile.log"), "w", encoding="utf-8") as handle:
            handle.write(compiled.stdout + compiled.stderr)
        if compiled.returncode != 0 or not os.path.isfile(image):
            errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
            raise CheckError(f"iverilog failed (exit {compiled.returncode}): {' | '.join(errors[:3])}")
        simulated = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=arguments.timeout)
        output = simulated.stdout + simulated.stderr
        with open(os.path.join(work, "sim.log"), "w", encoding="utf-8") as handle:
            handle.write(output)
    except subprocess.TimeoutExpired as error:
        print(f"FAIL: {error.cmd[0]} did not finish in {arguments.timeout} s")
        return 1
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # VERDICT
    failed = simulated.returncode != 0
    results = 0
    for line in output.splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"SCAN CHAIN (\d+) length (\d+) inversions (\d+) compared (\d+) mismatches (\d+)", line)
        if match:
            results += 1
            print(line)
            failed |= int(match.group(5)) > 0 or int(match.group(4)) < PATTERN_BITS
        elif line.startswith("SCAN MISMATCH"):
            print(line)
        elif line == "SCAN DONE" or re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\S+\)", line):
            continue
        else:
            print(f"unparsed output: {line}")
            failed = True
    if results != len(chains):
        print(f"FAIL: {results} of {len(chains)} chains reported a result")
        return 1
    shifted = f"chains {', '.join(str(chain) for chain, _, _ in chains)} of {top}" if arguments.chains \
        else f"every chain of {top}"
    print(f"FAIL: scan shift through {top}" if failed else
          f"PASS: {shifted} shift {PATTERN_BITS} bits through with their netlist length and inversions")
    return 1 if failed else 0


def width_of(module, port):
    direction, span = module.ports.get(port, (None, None))
    if direction is None:
        raise CheckError(f"{module.name} has no port {port}")
    return abs(span[0] - span[1]) + 1 if span else 1


if __name__ == "__main__":
    sys.exit(main())
