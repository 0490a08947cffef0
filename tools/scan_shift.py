#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation through every chain
# ------------------------------------------------------------------------------
#
# Exit status: 0 pass, 1 a chain is broken, of the wrong length or inverted,
# 2 tool error.

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
VT_FLAVOURS = ("LVT", "RVT", "SLVT")
MACRO_MODELS = sorted((ROOT / "rtl").glob("fakeregfile_*.sv"))
SELF_TEST_CASES = {
    "scan_cut_link":       "broken chain",
    "scan_extra_inverter": "mismatch",
}

# The kit's clock gate is a state table, which read_liberty does not model
CLOCK_GATE_MODEL = """\
module {name} (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);
    reg enable_latched;
    always @(CLK or ENA or SE)
        if (!CLK) enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule
"""


class ToolError(Exception):
    pass


class ChainFault(Exception):
    pass


def run(command, log):
    with open(log, "w") as channel:
        result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT)
    return result.returncode


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>.)
""", re.X | re.S)


def tokens_of(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is not None:
            tokens.append(match.group(kind))
    return tokens


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * width
    number = int(digits, base)
    return ["1'b1" if number >> bit & 1 else "1'b0" for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb) with msb None for scalars
        self.port_order = []
        self.vectors = {}        # wire or port name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin bit: net bit})
        self.assigns = []        # (left bits, right bits)

    def bits_of(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ToolError(f"{self.source}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def range_or_none(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif token is None:
                raise ToolError(f"{self.source}: module {module.name} has no endmodule")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.range_or_none()
        while True:
            name = self.take()
            if width is not None:
                module.vectors[name] = width
            if kind in ("input", "output", "inout"):
                msb, lsb = width if width is not None else (None, None)
                module.ports[name] = (kind, msb, lsb)
                module.port_order.append(name)
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits_of(token)

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise ToolError(f"{self.source}: parameters on instance of {cell}")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise ToolError(f"{self.source}: positional connection on {name}")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokens_of(text), path).modules()


def cell_pins(model_text):
    # Pin directions of every cell model, from its port declarations
    pins = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)endmodule", model_text, re.S | re.M):
        directions = {}
        for declaration in re.finditer(r"\b(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(\[[^\]]*\]\s*)?([A-Za-z_]\w*)",
                                       match.group(2)):
            directions[declaration.group(3)] = declaration.group(1)
        pins[match.group(1)] = directions
    return pins


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Level:
    """One module with its nets resolved through assignments."""

    def __init__(self, module, library, modules):
        self.module = module
        self.library = library
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ToolError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.union(a, b)

        self.loads = {}
        self.drivers = {}
        self.pins = []
        for index, (cell, name, connections) in enumerate(module.instances):
            pins = {}
            for pin, bits in connections.items():
                for offset, bit in enumerate(bits):
                    pin_bit = self.pin_bit(cell, pin, len(bits), offset)
                    net = self.find(bit)
                    pins[pin_bit] = net
                    direction = self.direction(cell, pin)
                    target = self.drivers if direction == "output" else self.loads
                    target.setdefault(net, []).append((index, pin_bit))
            self.pins.append(pins)

        self.input_ports = {}
        self.output_ports = {}
        for name in module.port_order:
            direction = module.ports[name][0]
            for bit in module.bits_of(name):
                if direction == "input":
                    self.input_ports[self.find(bit)] = bit
                else:
                    self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        # Constants and ports stay the name of their net
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        if b.startswith("1'b") or b in self.module.ports or b.split("[")[0] in self.module.ports:
            a, b = b, a
        self.parent[b] = a

    def pin_bit(self, cell, pin, width, offset):
        if cell in self.modules:
            direction, msb, lsb = self.modules[cell].ports[pin]
            if msb is None:
                return pin
            step = -1 if msb >= lsb else 1
            return f"{pin}[{msb + step * offset}]"
        return pin

    def direction(self, cell, pin):
        if cell in self.modules:
            return "output" if self.modules[cell].ports[pin][0] == "output" else "input"
        if cell not in self.library:
            raise ToolError(f"no model for cell {cell}")
        if pin not in self.library[cell]:
            raise ToolError(f"cell {cell} has no pin {pin}")
        return self.library[cell][pin]


def kind_of(cell, library):
    pins = library.get(cell, {})
    if "SI" in pins and "SE" in pins and ("Q" in pins or "QN" in pins):
        return "flop"
    if re.match(r"(DLL|DHL)", cell):
        return "latch"
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "logic"


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

class Chain:
    def __init__(self):
        self.flops = 0
        self.inverting = 0
        self.inverters = 0
        self.latches = 0
        self.end = None
        self.clocks = set()


class Tracer:
    def __init__(self, modules, library, scan_in, scan_out):
        self.modules = modules
        self.library = library
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.levels = {}
        self.chains = {}
        self.on_chain = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.library, self.modules)
        return self.levels[name]

    def is_scan_out(self, bit):
        return bit.split("[")[0] == self.scan_out

    def steps(self, level, net, depth=0):
        # Scan loads of a net through buffers, inverters and lockup latches:
        # (kind, instance, pin, inversions, latches)
        found = []
        for bit in level.output_ports.get(net, []):
            if self.is_scan_out(bit):
                found.append(("end", None, bit, 0, 0))
        if depth > 32:
            return found
        for index, pin in level.loads.get(net, []):
            cell = level.module.instances[index][0]
            if cell in self.modules:
                if pin.split("[")[0] == self.scan_in:
                    found.append(("partition", index, pin, 0, 0))
                continue
            kind = kind_of(cell, self.library)
            if kind == "flop" and pin == "SI":
                found.append(("flop", index, pin, 0, 0))
            elif kind in ("buffer", "inverter", "latch") and pin in ("A", "D"):
                output = level.pins[index].get("Y" if pin == "A" else "Q")
                if output is None:
                    continue
                for step in self.steps(level, output, depth + 1):
                    kind_found, target, target_pin, inversions, latches = step
                    found.append((kind_found, target, target_pin,
                                  inversions + (kind == "inverter"), latches + (kind == "latch")))
        return found

    def clock_root(self, level, net, depth=0):
        # Port of the level that clocks a pin, through buffers and clock gates
        if net in level.input_ports:
            return level.input_ports[net]
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1 or depth > 64:
            raise ChainFault(f"{level.module.name}: clock net {net} has {len(drivers)} drivers")
        index, pin = drivers[0]
        cell = level.module.instances[index][0]
        pins = level.pins[index]
        if cell.startswith("ICG"):
            return self.clock_root(level, pins["CLK"], depth + 1)
        inputs = [bit for bit, direction in self.library.get(cell, {}).items() if direction == "input"]
        if len(inputs) != 1:
            raise ChainFault(f"{level.module.name}: clock net {net} driven by {cell}")
        return self.clock_root(level, pins[inputs[0]], depth + 1)

    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.chains:
            return self.chains[key]
        level = self.level(module_name)
        chain = Chain()
        net = level.find(start)
        seen = set()
        while True:
            steps = self.steps(level, net)
            if not steps:
                raise ChainFault(f"broken chain: {module_name} {start} ends after {chain.flops} "
                                 f"stages at net {net}")
            if len(steps) > 1:
                names = ", ".join(f"{kind} {pin}" for kind, _, pin, _, _ in steps)
                raise ChainFault(f"{module_name} {start}: net {net} forks to {names}")
            kind, index, pin, inversions, latches = steps[0]
            chain.inverters += inversions
            chain.latches += latches
            if kind == "end":
                chain.end = pin
                break
            if (index, pin) in seen:
                raise ChainFault(f"{module_name} {start}: loop at {level.module.instances[index][1]}/{pin}")
            seen.add((index, pin))
            cell, name, _ = level.module.instances[index]
            pins = level.pins[index]
            if kind == "partition":
                inner = self.trace(cell, pin)
                chain.flops += inner.flops
                chain.inverting += inner.inverting
                chain.inverters += inner.inverters
                chain.latches += inner.latches
                for clock in inner.clocks:
                    chain.clocks.add(self.clock_root(level, pins[clock]))
                if inner.end not in pins:
                    raise ChainFault(f"{module_name}: {name}/{inner.end} is not connected")
                net = pins[inner.end]
                continue
            self.on_chain[(module_name, index)] = start
            chain.flops += 1
            chain.clocks.add(self.clock_root(level, pins["CLK"]))
            outputs = [(output, pins[output]) for output in ("Q", "QN") if output in pins]
            if not outputs:
                raise ChainFault(f"broken chain: {module_name} {start} ends at {name}, whose output is open")
            onward = [(output, net) for output, net in outputs if self.steps(level, net)]
            if len(onward) > 1:
                raise ChainFault(f"{module_name} {start}: {name} continues from both outputs")
            # A dead end is reported by the next step
            output, net = (onward or outputs)[0]
            chain.inverting += output == "QN"
        self.chains[key] = chain
        return chain

    def unstitched(self, module_name):
        # Scan flops of a module on no chain: tied scan input, or a fault
        level = self.level(module_name)
        tied, stray = [], []
        for index, (cell, name, _) in enumerate(level.module.instances):
            if kind_of(cell, self.library) != "flop" or (module_name, index) in self.on_chain:
                continue
            net = level.pins[index].get("SI")
            driver = level.drivers.get(net, [])
            constant = net is None or net.startswith("1'b") or (
                len(driver) == 1 and level.module.instances[driver[0][0]][0].startswith("TIE"))
            (tied if constant else stray).append(name)
        return tied, stray


# ------------------------------------------------------------------------------
# Simulation files
# ------------------------------------------------------------------------------

def cell_models(cells, folder):
    # Behavioural views from the kit's Liberty, clock gates from the template
    libraries = []
    for group in LIBERTY_GROUPS:
        for vt in VT_FLAVOURS:
            libraries += sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{vt}_SS_*.lib*"))
    if len(libraries) != len(LIBERTY_GROUPS) * len(VT_FLAVOURS):
        raise ToolError(f"found {len(libraries)} Liberty files under {LIBERTY_DIR}")
    everything = folder / "liberty_cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(str(path) for path in libraries)}; " \
             f"write_verilog -noattr {everything}"
    if run(["yosys", "-q", "-p", script], folder / "liberty_cells.log") != 0:
        raise ToolError(f"yosys could not read the Liberty files, see {folder / 'liberty_cells.log'}")
    text = everything.read_text()
    bodies = {match.group(1): match.group(0)
              for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\n", text, re.S | re.M)}
    chosen = {}
    for cell in sorted(cells):
        if cell.startswith("ICG"):
            chosen[cell] = CLOCK_GATE_MODEL.format(name=cell)
        else:
            chosen[cell] = bodies.get(cell)
    return chosen


def write_models(modules, folder):
    used = set()
    for module in modules.values():
        for cell, _, connections in module.instances:
            if cell not in modules:
                used.add(cell)
    macros = {path.stem for path in MACRO_MODELS}
    texts = []
    for cell, body in cell_models(used - macros, folder).items():
        if body is not None:
            texts.append(body)
            continue
        # Physical cells (taps, fillers) carry no pins and get an empty module
        connected = any(connections for module in modules.values()
                        for name, _, connections in module.instances if name == cell)
        if connected:
            raise ToolError(f"no model or netlist for cell {cell} (a partition is given with --partition)")
        texts.append(f"module {cell} ();\nendmodule\n")
    path = folder / "cells.v"
    path.write_text("\n".join(texts))
    return path


def testbench(module, chains, cycles, seed, folder):
    clocks = set()
    for chain in chains:
        clocks |= chain[1].clocks
    generator = random.Random(seed)
    warm_up = 4
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]

    # Ports
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if direction == "input":
            value = "1'b1" if name in ("scan_mode", "scan_en") else "'0"
            lines.append(f"  logic {width}{name} = {value};")
        else:
            lines.append(f"  wire  {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in module.port_order)
    lines += ["", f"  {module.name} dut (", connections, "  );", ""]
    for clock in sorted(clocks):
        lines.append(f"  always #5 {clock} = ~{clock};")

    # Patterns and checks
    lines += ["", "  int errors [" + str(len(chains)) + "];", "  int first [" + str(len(chains)) + "];", ""]
    for number, (start, chain) in enumerate(chains):
        bits = "".join(str(generator.getrandbits(1)) for _ in range(cycles))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{number} = {cycles}'b{bits[::-1]};")
    lines += ["", "  initial begin"]
    for number in range(len(chains)):
        lines.append(f"    errors[{number}] = 0;")
        lines.append(f"    first[{number}] = -1;")
    lines += [f"    #2;", f"    repeat ({warm_up}) #10;",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin"]
    for number, (start, chain) in enumerate(chains):
        expected = f"(PATTERN_{number}[cycle - {chain.flops}] ^ 1'b{chain.inverting % 2})"
        lines += [f"      if (cycle >= {chain.flops} && {chain.end} !== {expected}) begin",
                  f"        errors[{number}]++;",
                  f"        if (first[{number}] < 0) first[{number}] = cycle;",
                  f"      end",
                  f"      {start} = PATTERN_{number}[cycle];"]
    lines += ["      #10;", "    end"]
    for number, (start, chain) in enumerate(chains):
        lines.append(f'    $display("SCAN chain {number} checked %0d errors %0d first %0d", '
                     f'{cycles - chain.flops}, errors[{number}], first[{number}]);')
    lines += ['    $display("SCAN DONE");', "    $finish;", "  end", "", "endmodule", ""]
    path = folder / "scan_shift_tb.sv"
    path.write_text("\n".join(lines))
    return path


# ------------------------------------------------------------------------------
# Netlists from databases
# ------------------------------------------------------------------------------

def netlist_from(source, folder, edit=None):
    source = Path(source)
    if source.suffix == ".v":
        return source
    if not source.exists():
        raise ToolError(f"{source} not found")
    name = f"{source.parent.name}_{source.stem}".strip("_")
    output = folder / f"{name}.v"
    script = folder / f"{name}_netlist.tcl"
    commands = [f"read_db {source.resolve()}"]
    if edit:
        commands.append(f"source {Path(edit).resolve()}")
    commands.append(f"write_verilog {output.resolve()}")
    script.write_text("\n".join(commands) + "\n")
    log = folder / f"{name}_netlist.log"
    if run(["openroad", "-no_splash", "-exit", str(script)], log) != 0 or not output.exists():
        raise ToolError(f"openroad could not write the netlist of {source}, see {log}")
    return output


# ------------------------------------------------------------------------------
# Check of one level
# ------------------------------------------------------------------------------

def check_level(arguments, folder, edit=None):
    folder.mkdir(parents=True, exist_ok=True)
    start_time = time.time()
    netlists = [netlist_from(arguments.design, folder, edit)]
    netlists += [netlist_from(partition, folder) for partition in arguments.partition]

    modules = {}
    level_modules = None
    for netlist in netlists:
        found = read_netlist(netlist)
        if level_modules is None:
            level_modules = list(found)
        for name, module in found.items():
            if name in modules:
                raise ToolError(f"module {name} defined twice")
            modules[name] = module
    instantiated = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in level_modules if name not in instantiated]
    if len(tops) != 1:
        raise ToolError(f"{netlists[0]}: {len(tops)} top modules")
    top = modules[tops[0]]

    models = write_models(modules, folder)
    library = cell_pins(models.read_text())
    for path in MACRO_MODELS:
        library.update(cell_pins(path.read_text()))

    # Trace every chain from its input port
    tracer = Tracer(modules, library, arguments.scan_in, arguments.scan_out)
    starts = top.bits_of(arguments.scan_in) if arguments.scan_in in top.ports else []
    starts.sort(key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
    if not starts:
        raise ChainFault(f"{top.name} has no {arguments.scan_in} port")
    chains = [(start, tracer.trace(top.name, start)) for start in starts]
    ends = [chain.end for _, chain in chains]
    for bit in top.bits_of(arguments.scan_out):
        if ends.count(bit) != 1:
            raise ChainFault(f"{top.name} {bit} is reached by {ends.count(bit)} chains")

    faults = []
    print(f"scan shift {top.name}")
    for name in [top.name] + sorted(set(modules) - {top.name}):
        if name not in tracer.levels:
            continue
        tied, stray = tracer.unstitched(name)
        for flop in tied:
            print(f"  {name}: off the chains, scan input tied: {flop.lstrip(chr(92))}")
        for flop in stray:
            faults.append(f"{name}: scan flop {flop.lstrip(chr(92))} is on no chain")

    print(f"  {'chain':<12} {'out':<12} {'flops':>6} {'latches':>8} {'inverters':>10} {'parity':>7}")
    for start, chain in chains:
        print(f"  {start:<12} {chain.end:<12} {chain.flops:>6} {chain.latches:>8} "
              f"{chain.inverters:>10} {chain.inverting % 2:>7}  clocks {' '.join(sorted(chain.clocks))}")
        if chain.flops == 0:
            faults.append(f"{start} holds no flop")
    if faults:
        raise ChainFault("; ".join(faults[:10]))
    trace_time = time.time() - start_time

    # Simulation
    cycles = max(chain.flops for _, chain in chains) + arguments.extra_cycles
    bench = testbench(top, chains, cycles, arguments.seed, folder)
    sources = [str(models)] + [str(path) for path in MACRO_MODELS] + [str(path) for path in netlists] + [str(bench)]
    build_start = time.time()
    if arguments.simulator == "verilator":
        objects = folder / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--timescale", "1ns/1ps", "--Mdir", str(objects), "-o", "scan_shift_sim",
                   "--build-jobs", str(arguments.threads)] + sources
        if run(command, folder / "build.log") != 0:
            raise ToolError(f"verilator failed, see {folder / 'build.log'}")
        simulate = [str(objects / "scan_shift_sim")]
    else:
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(folder / "scan_shift.vvp")] + sources
        if run(command, folder / "build.log") != 0:
            raise ToolError(f"iverilog failed, see {folder / 'build.log'}")
        simulate = ["vvp", "-n", str(folder / "scan_shift.vvp")]
    run_start = time.time()
    status = run(simulate, folder / "run.log")
    finish_time = time.time()

    log = (folder / "run.log").read_text()
    results = {int(match.group(1)): (int(match.group(2)), int(match.group(3)), int(match.group(4)))
               for match in re.finditer(r"^SCAN chain (\d+) checked (\d+) errors (\d+) first (-?\d+)", log, re.M)}
    if status != 0 or "SCAN DONE" not in log or len(results) != len(chains):
        raise ToolError(f"simulation ended with status {status} and no result, see {folder / 'run.log'}")
    print(f"  {'chain':<12} {'checked':>8} {'errors':>7}")
    for number, (start, chain) in enumerate(chains):
        checked, errors, first = results[number]
        note = f"  first mismatch at shift cycle {first}" if errors else ""
        print(f"  {start:<12} {checked:>8} {errors:>7}{note}")
        if errors:
            faults.append(f"mismatch on {start}: {errors} of {checked} bits")
    print(f"  times: netlist and trace {trace_time:.0f} s, {arguments.simulator} build "
          f"{run_start - build_start:.0f} s, shift of {cycles} cycles {finish_time - run_start:.0f} s")
    if faults:
        raise ChainFault("; ".join(faults))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def verdict(arguments, folder, edit=None):
    try:
        check_level(arguments, folder, edit)
    except ChainFault as fault:
        print(f"scan shift: FAIL {fault}")
        return 1, str(fault)
    except ToolError as error:
        print(f"scan shift: ERROR {error}")
        return 2, str(error)
    print("scan shift: PASS")
    return 0, ""


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a level's netlist")
    parser.add_argument("design", help="placed database (.odb) or netlist (.v) of the level")
    parser.add_argument("--partition", action="append", default=[],
                        help="database or netlist of a hardened partition that the level instantiates")
    parser.add_argument("--out", default=None, help="work folder, build/scan_shift/LEVEL by default")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--extra-cycles", type=int, default=200, help="bits checked beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--edit", help="OpenROAD script applied to the database before the netlist is written")
    parser.add_argument("--self-test", action="store_true",
                        help="run the bad cases of tests/cases on the design, each of which must fail")
    arguments = parser.parse_args()

    level = Path(arguments.design).parent.name or "level"
    folder = Path(arguments.out) if arguments.out else ROOT / "build/scan_shift" / level
    if not arguments.self_test:
        return verdict(arguments, folder, arguments.edit)[0]

    if Path(arguments.design).suffix != ".odb":
        print("scan shift self-test: needs a placed database")
        return 2
    result = 0
    for case, reason in SELF_TEST_CASES.items():
        edit = ROOT / "tests/cases" / f"{case}.tcl"
        print(f"scan shift self-test: {case}")
        status, message = verdict(arguments, folder / case, edit)
        if status == 1 and reason in message:
            print(f"scan shift self-test: {case} rejected as it must")
        else:
            print(f"scan shift self-test: {case} not rejected for a {reason} (status {status})")
            result = 1
    print(f"scan shift self-test: {'PASS' if result == 0 else 'FAIL'}")
    return result


if __name__ == "__main__":
    sys.exit(main())
