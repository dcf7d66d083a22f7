#!/usr/bin/env python3
import argparse
import gzip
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
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"

# functional models only, so one corner of each threshold is enough
LIBERTY_PATTERNS = ["*LVT_SS*", "*SLVT_SS*", "asap7sc7p5t_SEQ_RVT_SS*", "asap7sc7p5t_INVBUF_RVT_SS*"]
HAND_MODELS = [ROOT / "tests/models/ICGx1_ASAP7_75t_R.sv"]
MACRO_MODELS = [ROOT / "rtl/sim/fakeram7_256x34.sv", ROOT / "rtl/sim/fakeregfile_64x64.sv"]

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL|SRAM)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")


class Failure(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        elif kind in ("name", "number", "symbol"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = []
    if base == "d":
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        return bits
    per_digit = {"b": 1, "o": 3, "h": 4}[base]
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x" if digit == "x" else "z"] * per_digit)
        else:
            bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    if len(bits) < width:
        pad = bits[0] if bits and bits[0] in "xz" else "0"
        bits = [pad] * (width - len(bits)) + bits
    return bits[-width:]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise Failure(f"{self.path}: expected '{expected}', found '{token[1]}' near token {self.index}")
        self.index += 1
        return token

    def modules(self):
        result = []
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                result.append(self.module())
            else:
                raise Failure(f"{self.path}: unexpected '{self.peek()[1]}' outside a module")
        return result

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            raise Failure(f"{self.path}: module {module.name} has parameters")
        self.take("(")
        while self.peek()[1] != ")":
            token = self.take()
            if token[1] in ("input", "output", "inout"):
                self.declaration(module, token[1], ansi=True)
                continue
            if token[1] != ",":
                module.ports.append(token[1])
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, word, ansi=False)
            elif word == "assign":
                self.take()
                self.assignment(module)
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                raise Failure(f"{self.path}: module {module.name}: cannot read '{word}'")

    def declaration(self, module, kind, ansi):
        while self.peek()[1] in ("wire", "logic", "reg", "signed"):
            self.take()
        width = None
        if self.peek()[1] == "[":
            width = self.range()
        while True:
            name = self.take()[1]
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if ansi:
                    module.ports.append(name)
            if width is not None:
                module.ranges[name] = width
            elif kind in ("supply0", "supply1"):
                module.assigns.append(([(name, None)], ["0" if kind == "supply0" else "1"]))
            if self.peek()[1] == ",":
                self.take()
                if ansi and self.peek()[1] in ("input", "output", "inout"):
                    return
                continue
            if ansi:
                return
            self.take(";")
            return

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take()
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return parts
        if token[0] == "number":
            self.take()
            return [("const", bit) for bit in constant_bits(token[1])]
        if token[0] == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    lsb = int(self.take()[1])
                    self.take("]")
                    return [("slice", token[1], msb, lsb)]
                self.take("]")
                return [("bit", token[1], msb)]
            return [("whole", token[1])]
        raise Failure(f"{self.path}: cannot read expression at '{token[1]}'")

    def assignment(self, module):
        left = self.expression()
        self.take("=")
        right = self.expression()
        if self.peek()[1] != ";":
            raise Failure(f"{self.path}: module {module.name}: assign with an operator at '{self.peek()[1]}'")
        self.take(";")
        module.assigns.append((left, right))

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            raise Failure(f"{self.path}: instance of {cell} has parameters")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise Failure(f"{self.path}: instance {name} connects pins by order")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(paths):
    modules = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise Failure(f"module {module.name} is defined twice")
            modules[module.name] = module
    return modules


def module_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]
    return [(name, None)]


def expand(module, expression):
    bits = []
    for part in expression:
        if part[0] == "const":
            bits.append(part[1])
        elif part[0] == "bit":
            bits.append((part[1], part[2]))
        elif part[0] == "slice":
            step = -1 if part[2] >= part[3] else 1
            bits.extend((part[1], index) for index in range(part[2], part[3] + step, step))
        else:
            bits.extend(module_bits(module, part[1]))
    return bits


# flattening

class Design:
    def __init__(self):
        self.parent = [0, 1, 2, 3]
        self.constant = {0: "0", 1: "1", 2: "x", 3: "z"}
        self.cells = []
        self.ports = {}

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first < 4 and second < 4:
            raise Failure("two constants are joined")
        if second < 4:
            first, second = second, first
        self.parent[second] = first


def const_net(bit):
    return {"0": 0, "1": 1, "x": 2, "z": 3}[bit]


def elaborate(design, modules, module, path, port_nets):
    local = {}

    def net_of(bit):
        if isinstance(bit, str):
            return const_net(bit)
        if bit not in local:
            local[bit] = port_nets.get(bit) if bit in port_nets else design.new_net()
        return local[bit]

    for left, right in module.assigns:
        left_bits = expand(module, left)
        right_bits = expand(module, right)
        if len(right_bits) == 1 and isinstance(right_bits[0], str):
            right_bits = right_bits * len(left_bits)
        right_bits = right_bits[-len(left_bits):]
        if len(left_bits) != len(right_bits):
            raise Failure(f"{module.name}: assign of unequal widths")
        for left_bit, right_bit in zip(left_bits, right_bits):
            design.union(net_of(left_bit), net_of(right_bit))

    for cell, name, pins in module.instances:
        full = f"{path}{name}"
        if cell in modules:
            child = modules[cell]
            child_nets = {}
            for pin, expression in pins.items():
                if pin not in child.directions:
                    raise Failure(f"{full}: {cell} has no port {pin}")
                child_bits = module_bits(child, pin)
                bits = expand(module, expression)
                if len(bits) == 1 and isinstance(bits[0], str):
                    bits = bits * len(child_bits)
                bits = ([None] * len(child_bits) + bits)[-len(child_bits):]
                for child_bit, bit in zip(child_bits, bits):
                    if bit is not None:
                        child_nets[child_bit] = net_of(bit)
            elaborate(design, modules, child, f"{full}/", child_nets)
        else:
            connections = {}
            for pin, expression in pins.items():
                bits = expand(module, expression)
                connections[pin] = [net_of(bit) for bit in bits]
            design.cells.append((cell, full, connections))
    return local


def flatten(modules, top):
    if top not in modules:
        raise Failure(f"top module {top} is not in the netlists")
    design = Design()
    module = modules[top]
    port_nets = {}
    for port in module.ports:
        for bit in module_bits(module, port):
            port_nets[bit] = design.new_net()
            design.ports[bit] = (module.directions.get(port), port_nets[bit])
    elaborate(design, modules, module, "", port_nets)
    return design


# cell models

def liberty_files():
    files = []
    for pattern in LIBERTY_PATTERNS:
        found = sorted(LIB_DIR.glob(pattern))
        if not found:
            raise Failure(f"no Liberty file matches {LIB_DIR}/{pattern}")
        files.extend(path for path in found if path not in files)
    return files


def build_models(work, cells):
    work.mkdir(parents=True, exist_ok=True)
    library = work / "liberty_models.v"
    script = work / "liberty_models.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files()]
    lines.append(f"write_verilog -noattr {library}")
    script.write_text("\n".join(lines) + "\n")
    if library.exists():
        library.unlink()
    run(["yosys", "-q", "-l", str(work / "liberty_models.log"), str(script)], "yosys")

    text = library.read_text()
    blocks = {}
    for match in re.finditer(r"^module (\S+)\((.*?)^endmodule\n", text, re.MULTILINE | re.DOTALL):
        blocks[match.group(1)] = match.group(0)

    hand = {}
    for path in HAND_MODELS + MACRO_MODELS:
        name = re.search(r"^module\s+(\w+)", path.read_text(), re.MULTILINE).group(1)
        hand[name] = path

    used = sorted({cell for cell, _, _ in cells})
    parts = ["// generated by scripts/scan_flush.py from the ASAP7 Liberty files through yosys read_liberty\n"]
    directions = {}
    missing = []
    for cell in used:
        if cell in hand:
            directions[cell] = port_directions(hand[cell].read_text(), cell)
            continue
        if cell in blocks and ("assign" in blocks[cell] or "always" in blocks[cell]):
            parts.append(blocks[cell])
            directions[cell] = port_directions(blocks[cell], cell)
            continue
        pins = {pin for kind, _, connections in cells if kind == cell for pin, nets in connections.items() if nets}
        if not pins:
            # physical cells (taps, fillers) carry no signal
            parts.append(f"module {cell}();\nendmodule\n")
            directions[cell] = {}
            continue
        missing.append(cell)
    if missing:
        raise Failure("no functional model for " + ", ".join(missing))
    models = work / "cell_models.v"
    models.write_text("".join(parts))
    extra = [path for name, path in hand.items() if name in used]
    return models, extra, directions


def port_directions(text, cell):
    body = re.search(rf"module\s+{cell}\b(.*?)endmodule", text, re.DOTALL).group(1)
    result = {}
    for kind, names in re.findall(r"\b(input|output|inout)\b(?:\s+(?:logic|wire|reg))?(?:\s*\[[^\]]*\])?\s+([\w\s,]+?)(?=[;)]|,\s*(?:input|output|inout)\b)", body):
        for name in re.split(r"[\s,]+", names.strip()):
            if name:
                result[name] = kind
    return result


# tracing

class Connectivity:
    def __init__(self, design, directions):
        self.design = design
        self.loads = {}
        self.driver = {}
        self.conflicts = []
        for index, (cell, name, connections) in enumerate(design.cells):
            pins = directions.get(cell, {})
            for pin, nets in connections.items():
                kind = pins.get(pin)
                if kind is None:
                    raise Failure(f"{name}: cell {cell} has no pin {pin} in its model")
                for bit, net in enumerate(nets):
                    net = design.find(net)
                    if kind == "output":
                        if net in self.driver or net < 4:
                            self.conflicts.append(f"{name}/{pin}")
                        self.driver[net] = (index, pin)
                    else:
                        self.loads.setdefault(net, []).append((index, pin))
        self.port_of = {}
        for bit, (kind, net) in design.ports.items():
            net = design.find(net)
            if kind == "input":
                self.driver[net] = ("port", bit)
            else:
                self.loads.setdefault(net, []).append(("port", bit))
                self.port_of.setdefault(net, []).append(bit)

    def net(self, index, pin):
        nets = self.design.cells[index][2].get(pin, [])
        if len(nets) != 1:
            return None
        return self.design.find(nets[0])

    def forward(self, net):
        # loads reached through buffers and inverters, with the inversions on the way
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, inversions, buffers = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    found.append((load, inversions, buffers))
                    continue
                index, pin = load
                cell = self.design.cells[index][0]
                if SCAN_FLOP.match(cell):
                    found.append((load, inversions, buffers))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    output = self.net(index, "Y")
                    if output is not None:
                        stack.append((output, inversions + bool(INVERTER.match(cell)), buffers + 1))
        return found

    def clock_source(self, net):
        for _ in range(200):
            if net < 4:
                return f"constant {self.design.constant[net]}"
            driver = self.driver.get(net)
            if driver is None:
                return "undriven"
            if driver[0] == "port":
                name, bit = driver[1]
                return name if bit is None else f"{name}[{bit}]"
            cell = self.design.cells[driver[0]][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.net(driver[0], "A")
            elif CLOCK_GATE.match(cell):
                net = self.net(driver[0], "CLK")
            else:
                return f"logic {self.design.cells[driver[0]][1]}"
            if net is None:
                return "unconnected"
        return "too deep"


def port_bit(design, name, index):
    if (name, index) in design.ports:
        return design.find(design.ports[(name, index)][1])
    if index == 0 and (name, None) in design.ports:
        return design.find(design.ports[(name, None)][1])
    return None


def trace(design, connectivity, chains):
    scan_flops = [index for index, (cell, _, _) in enumerate(design.cells) if SCAN_FLOP.match(cell)]
    plain_flops = [name for cell, name, _ in design.cells if PLAIN_FLOP.match(cell)]
    errors = []
    results = []
    on_chain = {}
    for chain in range(chains):
        start = port_bit(design, "scan_in", chain)
        if start is None:
            errors.append(f"chain {chain}: no port scan_in[{chain}]")
            results.append(None)
            continue
        net = start
        order = []
        inversions = 0
        buffers = 0
        problem = None
        while True:
            reached = [item for item in connectivity.forward(net)
                       if item[0][0] == "port" and item[0][1][0] == "scan_out"
                       or item[0][0] != "port" and item[0][1] == "SI"]
            if len(reached) != 1:
                where = f"after {design.cells[order[-1]][1]}" if order else f"from scan_in[{chain}]"
                names = [design.cells[item[0][0]][1] if item[0][0] != "port" else "scan_out" for item in reached]
                problem = f"{len(reached)} scan inputs reached {where}" + (f" ({', '.join(names[:4])})" if names else "")
                break
            load, step_inversions, step_buffers = reached[0]
            inversions += step_inversions
            buffers += step_buffers
            if load[0] == "port":
                if load[1][1] not in (chain, None):
                    problem = f"ends at scan_out[{load[1][1]}]"
                break
            index = load[0]
            if index in on_chain:
                problem = f"reaches {design.cells[index][1]} again, which is on chain {on_chain[index]}"
                break
            on_chain[index] = chain
            order.append(index)
            net = connectivity.net(index, "QN")
            if net is None:
                problem = f"{design.cells[index][1]} has no QN connection"
                break
        if problem:
            errors.append(f"chain {chain}: cannot be traced: {problem}")
            results.append(None)
            continue
        clocks = sorted({connectivity.clock_source(connectivity.net(index, "CLK")) for index in order})
        stages = len(order) + inversions
        results.append({"chain": chain, "length": len(order), "inverters": inversions, "buffers": buffers,
                        "parity": stages % 2, "clocks": clocks, "flops": order})
        if len(clocks) != 1 or clocks[0].startswith(("logic", "constant", "undriven", "unconnected", "too")):
            errors.append(f"chain {chain}: clocked by {', '.join(clocks)}")
    off_chain = [design.cells[index][1] for index in scan_flops if index not in on_chain]
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops on no chain, for example {', '.join(off_chain[:3])}")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops without scan, for example {', '.join(plain_flops[:3])}")
    extra_in = [bit for bit in design.ports if bit[0] == "scan_in" and bit[1] is not None and bit[1] >= chains]
    if extra_in:
        errors.append(f"scan_in has {chains + len(extra_in)} bits, {chains} chains were asked for")
    return results, errors


def clock_errors(expected, results, chains):
    errors = []
    for entry in expected:
        match = re.fullmatch(r"(\d+)(?:-(\d+))?=(\w+)", entry)
        if not match:
            raise Failure(f"cannot read --clock {entry}")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if last >= chains:
            raise Failure(f"--clock {entry} names a chain beyond {chains - 1}")
        for chain in range(first, last + 1):
            result = results[chain]
            if result is not None and result["clocks"] != [match.group(3)]:
                errors.append(f"chain {chain}: clocked by {', '.join(result['clocks'])}, not {match.group(3)}")
    return errors


def list_errors(path, design, results):
    if not path.exists():
        raise Failure(f"{path} does not exist")
    listed = {}
    chain = None
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if line.startswith("chain ") and len(fields) == 4:
            chain = int(fields[1])
            listed[chain] = []
        elif line.startswith(" ") and chain is not None and len(fields) == 1:
            listed[chain].append(re.sub(r"\\([\[\]])", r"\1", fields[0]))
        else:
            raise Failure(f"{path}: cannot read '{line}'")
    errors = []
    for result in results:
        if result is None:
            continue
        traced = [design.cells[index][1] for index in result["flops"]]
        flow = listed.get(result["chain"], [])
        if traced != flow:
            position = next((index for index, (first, second) in enumerate(zip(traced, flow)) if first != second),
                            min(len(traced), len(flow)))
            errors.append(f"chain {result['chain']}: the netlist has {len(traced)} flops, {path.name} lists "
                          f"{len(flow)}, first difference at stage {position}")
    return errors


# simulation

def run(command, tool, **options):
    if shutil.which(command[0]) is None:
        raise Failure(f"{tool} is not installed")
    result = subprocess.run(command, **options)
    if result.returncode != 0:
        raise Failure(f"{tool} failed with exit code {result.returncode}: {' '.join(command[:3])} ...")
    return result


def testbench(design, top, clocks, chains, cycles, pattern_file, output_file):
    ports = {}
    for (name, index), (kind, _) in design.ports.items():
        entry = ports.setdefault(name, [kind, None, None])
        if index is not None:
            entry[1] = index if entry[1] is None else max(entry[1], index)
            entry[2] = index if entry[2] is None else min(entry[2], index)
    lines = ["// generated by scripts/scan_flush.py", "`timescale 1ns/1ps", "module scan_flush_tb;", ""]
    connections = []
    for name, (kind, msb, lsb) in sorted(ports.items()):
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  logic {width}{name};")
        connections.append(f"    .{name}({name})")
        if kind == "input" and name not in clocks and name not in ("scan_in", "scan_en", "test_mode"):
            lines.append(f"  assign {name} = '0;")
    lines += ["", "  logic test_clock = 1'b0;", "  logic [31:0] pattern [0:%d];" % (cycles - 1), "  integer cycle;",
              "  integer output_handle;", ""]
    for clock in clocks:
        lines.append(f"  assign {clock} = test_clock;")
    lines += ["  assign scan_en = 1'b1;", "  assign test_mode = 1'b1;", "",
              f"  {top} dut (", ",\n".join(connections), "  );", "",
              "  // 100 MHz shift clock",
              "  always #5 test_clock = ~test_clock;", "",
              "  initial begin",
              f"    $readmemh(\"{pattern_file}\", pattern);",
              f"    output_handle = $fopen(\"{output_file}\", \"w\");",
              "    scan_in = pattern[0][%d:0];" % (chains - 1),
              "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
              "      @(posedge test_clock);",
              "      #2;",
              "      $fwrite(output_handle, \"%b\\n\", scan_out);",
              "      if (cycle + 1 < %d) scan_in = pattern[cycle + 1][%d:0];" % (cycles, chains - 1),
              "    end",
              "    $fclose(output_handle);",
              "    $display(\"shift done\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def simulate(arguments, design, results, work, models, extra, seed):
    chains = arguments.chains
    longest = max(result["length"] for result in results)
    cycles = longest + max(2 * longest + 64, arguments.pattern)
    generator = random.Random(seed)
    pattern = [generator.getrandbits(chains) for _ in range(cycles)]
    pattern_file = work / "pattern.hex"
    pattern_file.write_text("".join(f"{word:08x}\n" for word in pattern))
    output_file = work / "scan_out.txt"
    if output_file.exists():
        output_file.unlink()
    clocks = sorted({result["clocks"][0] for result in results})
    tb = work / "scan_flush_tb.sv"
    tb.write_text(testbench(design, arguments.top, clocks, chains, cycles, pattern_file, output_file))
    sources = [str(path) for path in arguments.netlist] + [str(models)] + [str(path) for path in extra] + [str(tb)]

    started = time.time()
    if arguments.simulator == "verilator":
        build = work / "verilator"
        if build.exists():
            shutil.rmtree(build)
        command = ["verilator", "--binary", "--timing", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-PINMISSING", "--x-assign", "unique",
                   "--x-initial", "unique", "--top-module", "scan_flush_tb", "--Mdir", str(build),
                   "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
                   "--output-split", "20000", "-CFLAGS", "-O1", "-o", "scan_flush_tb"] + sources
        with open(work / "verilator_build.log", "w") as log:
            run(command, "verilator", stdout=log, stderr=subprocess.STDOUT, timeout=2 * arguments.timeout)
        built = time.time()
        with open(work / "simulation.log", "w") as log:
            run([str(build / "scan_flush_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                "verilated model", stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    else:
        image = work / "scan_flush_tb.vvp"
        with open(work / "iverilog_build.log", "w") as log:
            run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(image)] + sources, "iverilog",
                stdout=log, stderr=subprocess.STDOUT, timeout=2 * arguments.timeout)
        built = time.time()
        with open(work / "simulation.log", "w") as log:
            run(["vvp", "-n", str(image)], "vvp", stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    finished = time.time()
    print(f"simulator {arguments.simulator}: build {built - started:.0f} s, shift of {cycles} cycles "
          f"{finished - built:.0f} s")

    if not output_file.exists():
        raise Failure("the simulation wrote no scan_out samples")
    samples = output_file.read_text().split()
    if len(samples) != cycles:
        raise Failure(f"the simulation wrote {len(samples)} of {cycles} samples")
    outcome = {}
    for result in results:
        chain = result["chain"]
        length = result["length"]
        mismatches = 0
        first = None
        for cycle in range(length - 1, cycles):
            sent = (pattern[cycle - length + 1] >> chain) & 1
            expected = str(sent ^ result["parity"])
            seen = samples[cycle][len(samples[cycle]) - 1 - chain]
            if seen != expected:
                mismatches += 1
                if first is None:
                    first = cycle
        outcome[chain] = (cycles - length + 1, mismatches, first)
    return outcome


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("netlist", nargs="+", type=Path, help="the level's netlist, then any partition netlists")
    parser.add_argument("--top", required=True, help="top module of the level")
    parser.add_argument("--chains", type=int, required=True, help="number of scan chains at this level")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--pattern", type=int, default=0, help="shifted bits beyond the longest chain")
    parser.add_argument("--clock", action="append", default=[], metavar="FIRST-LAST=PORT",
                        help="chains that must be clocked from PORT, for example 24-25=clk_noc")
    parser.add_argument("--chain-list", type=Path, help="the flow's chain list, compared with the traced chains")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out in seconds")
    arguments = parser.parse_args()

    started = time.time()
    try:
        if not 1 <= arguments.chains <= 32:
            raise Failure("the bench drives at most 32 chains")
        for path in arguments.netlist:
            if not path.exists():
                raise Failure(f"{path} does not exist")
        modules = read_modules(arguments.netlist)
        design = flatten(modules, arguments.top)
        scan_flops = sum(1 for cell, _, _ in design.cells if SCAN_FLOP.match(cell))
        print(f"{arguments.top}: {len(design.cells)} cells, {scan_flops} scan flops")
        if scan_flops == 0:
            raise Failure("no scan flops in the netlist")
        models, extra, directions = build_models(arguments.out, design.cells)
        connectivity = Connectivity(design, directions)
        results, errors = trace(design, connectivity, arguments.chains)
        errors += clock_errors(arguments.clock, results, arguments.chains)
        if connectivity.conflicts:
            errors.append(f"{len(connectivity.conflicts)} outputs drive a net that has another driver, for example "
                          + ", ".join(connectivity.conflicts[:3]))
        if arguments.chain_list:
            errors += list_errors(arguments.chain_list, design, results)
        traced = [result for result in results if result]
        outcome = {}
        if traced:
            outcome = simulate(arguments, design, traced, arguments.out, models, extra, arguments.seed)
    except (Failure, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        print("SCAN FLUSH FAIL")
        return 1

    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'parity':>6} {'compared':>8} {'errors':>6}  clock  result")
    failures = 0
    for chain, result in enumerate(results):
        if result is None:
            print(f"{chain:>5} {'-':>6} {'-':>9} {'-':>6} {'-':>8} {'-':>6}  -      FAIL (not traced)")
            failures += 1
            continue
        compared, mismatches, first = outcome[chain]
        verdict = "pass" if mismatches == 0 else f"FAIL (first at cycle {first})"
        failures += mismatches != 0
        parity = "odd" if result["parity"] else "even"
        print(f"{chain:>5} {result['length']:>6} {result['inverters']:>9} {parity:>6} {compared:>8} "
              f"{mismatches:>6}  {','.join(result['clocks'])}  {verdict}")
    for error in errors:
        print(f"FAIL {error}")
    print(f"time {time.time() - started:.0f} s")
    if failures or errors:
        print("SCAN FLUSH FAIL")
        return 1
    print("SCAN FLUSH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
