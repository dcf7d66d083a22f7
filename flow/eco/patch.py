#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1


class Failure(Exception):
    pass


# cell functions from the Liberty files

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.state = None
        self.next_state = None
        self.clock_gate = False

    def is_flop(self):
        return self.state is not None

    def is_buffer(self):
        return list(self.function.values()) == ["A"] and len(self.inputs()) == 1

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        depth = 0
        pin_depth = cell_depth = -1
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and depth == 1:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                cell_depth = depth
            elif cell and (match := re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)):
                pin = match.group(1)
                pin_depth = depth
            elif cell and (match := re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)):
                cell.state = (match.group(2), match.group(3))
            elif cell and (match := re.match(r"next_state\s*:\s*\"(.*)\"", line)):
                cell.next_state = match.group(1)
            elif cell and line.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
            elif cell and pin and (match := re.match(r"direction\s*:\s*\"?(\w+)\"?", line)):
                cell.direction[pin] = match.group(1)
            elif cell and pin and (match := re.match(r"function\s*:\s*\"(.*)\"", line)):
                cell.function[pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = None
    return cells


TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def translate(function, names):
    out = []
    for word, constant, symbol in TOKEN.findall(function):
        if word:
            out.append(names[word])
        elif constant:
            out.append("0" if constant == "0" else "-1")
        elif symbol:
            out.append({"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")"}.get(symbol, ""))
            if symbol == "'":
                raise Failure(f"postfix negation in {function}")
    return " ".join(out)


class Pins(dict):
    def __missing__(self, pin):
        return f"v[{pin!r}]"


compiled = {}


def evaluate(function, values):
    if function not in compiled:
        compiled[function] = eval("lambda v: " + translate(function, Pins()))
    return compiled[function](values) & MASK


def verilog(function, names):
    return translate(function, names).replace("-1", "1'b1").replace(" 0", " 1'b0")


# netlists, flattened by yosys

class Netlist:
    def __init__(self, path, cells, label):
        self.label = label
        module = json.loads(Path(path).read_text())["modules"]
        top = [name for name, body in module.items() if body.get("attributes", {}).get("top")]
        body = module[top[0]] if top else module[next(iter(module))]
        self.inputs, self.outputs = {}, {}
        for name, port in body["ports"].items():
            for index, bit in enumerate(port["bits"]):
                key = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                (self.inputs if port["direction"] == "input" else self.outputs)[key] = bit
        self.names = {}
        for name, net in sorted(body["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    offset = net.get("offset", 0)
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{offset + index}]"
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, instance in body["cells"].items():
            if not instance["connections"]:
                continue
            cell = cells.setdefault(instance["type"], Cell(instance["type"]))
            for pin, way in instance.get("port_directions", {}).items():
                cell.direction.setdefault(pin, way)
            pins = {}
            for pin, bits in instance["connections"].items():
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    pins.update({f"{pin}[{index}]": bit for index, bit in enumerate(bits)})
            self.instances[name] = (cell, pins)
            for pin, bit in pins.items():
                way = cell.direction.get(pin.split("[")[0])
                if way == "output":
                    self.driver[bit] = (name, pin)
                elif way == "input":
                    self.loads[bit].append((name, pin))

    def name(self, bit):
        return {"0": "1'b0", "1": "1'b1"}.get(bit, self.names.get(bit, f"{self.label}_{bit}"))


# values of every net over random patterns

class Model:
    # Leaves (ports, register states, macro and clock gate outputs) take their patterns by key, and a key gives the
    # same pattern in both netlists.

    def __init__(self, netlist, hold, seed):
        self.netlist = netlist
        self.hold = hold
        self.seed = seed
        self.keys = {}
        self.order = None

    def pattern(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(PATTERNS)

    def leaf_key(self, bit):
        netlist = self.netlist
        if bit in ("0", "1", "x", "z"):
            return ("constant", bit)
        if bit not in netlist.driver:
            ports = [name for name, other in netlist.inputs.items() if other == bit]
            return ("port", ports[0]) if ports else ("open", netlist.label, bit)
        name, pin = netlist.driver[bit]
        cell, _ = netlist.instances[name]
        if cell.is_flop():
            return None
        if cell.clock_gate or not cell.function.get(pin):
            return ("pin", name, pin)
        return None

    def topological(self):
        netlist = self.netlist
        order, seen = [], set()
        starts = list(netlist.driver) + list(netlist.loads) + list(netlist.outputs.values())
        for start in starts:
            if start in seen or start in ("0", "1", "x", "z"):
                continue
            stack = [(start, False)]
            while stack:
                bit, done = stack.pop()
                if done:
                    order.append(bit)
                    continue
                if bit in seen:
                    continue
                seen.add(bit)
                stack.append((bit, True))
                if self.leaf_key(bit) is not None or bit not in netlist.driver:
                    continue
                name, pin = netlist.driver[bit]
                cell, pins = netlist.instances[name]
                if cell.is_flop():
                    continue
                for other in cell.inputs():
                    if other in pins and pins[other] not in seen:
                        stack.append((pins[other], False))
        return order

    def simulate(self, register_keys):
        netlist = self.netlist
        self.register_keys = register_keys
        if self.order is None:
            self.order = self.topological()
        values = {"0": 0, "1": MASK, "x": 0, "z": 0}
        for bit in self.order:
            key = self.leaf_key(bit)
            if key is not None:
                if key[0] == "port" and key[1] in self.hold:
                    values[bit] = MASK * self.hold[key[1]]
                elif key[0] == "constant":
                    values[bit] = {"0": 0, "1": MASK}.get(key[1], 0)
                else:
                    values[bit] = self.pattern(key)
                continue
            name, pin = netlist.driver[bit]
            cell, pins = netlist.instances[name]
            if cell.is_flop():
                values[bit] = self.flop_output(cell, pin, self.pattern(register_keys[name]))
            else:
                values[bit] = evaluate(cell.function[pin], {other: values.get(pins.get(other), 0) for other in cell.inputs()})
        self.values = values
        return values

    @staticmethod
    def flop_output(cell, pin, state):
        stored, inverse = cell.state
        polarity = flop_polarity(cell)
        internal = state if polarity else ~state & MASK
        return evaluate(cell.function[pin], {stored: internal, inverse: ~internal & MASK})


def flop_polarity(cell):
    if cell.name in polarities:
        return polarities[cell.name]
    pins = {pin: 0 for pin in cell.inputs()}
    pins["D"] = 0
    low = evaluate(cell.next_state, pins) & 1
    pins["D"] = MASK
    high = evaluate(cell.next_state, pins) & 1
    if low == high:
        raise Failure(f"{cell.name}: next state does not follow D")
    polarities[cell.name] = high == 1
    return high == 1


polarities = {}


# registers of both netlists paired by name, then by the function of their data input

def register_name(name):
    return re.sub(r"\$_\w+_$", "", name)


def pair_registers(base, eco, base_model, eco_model, log):
    # A register whose data input differs from its namesake's but equals exactly one other eco register's takes
    # that one instead, since after a new synthesis a name can stand for another bit. Clones share a partner.
    base_flops = sorted(name for name, (cell, _) in base.instances.items() if cell.is_flop())
    eco_flops = sorted(name for name, (cell, _) in eco.instances.items() if cell.is_flop())
    by_name = {register_name(name): name for name in eco_flops}
    paired = {name: by_name[register_name(name)] for name in base_flops if register_name(name) in by_name}
    for round in range(1000):
        base_values = base_model.simulate({name: ("register", paired[name]) if name in paired else ("base register", name)
                                           for name in base_flops})
        eco_values = eco_model.simulate({name: ("register", name) for name in eco_flops})
        by_data = defaultdict(list)
        for name in eco_flops:
            by_data[eco_values[eco.instances[name][1]["D"]]].append(name)
        changes = 0
        for name in base_flops:
            signature = base_values[base.instances[name][1]["D"]]
            if name in paired and signature == eco_values[eco.instances[paired[name]][1]["D"]]:
                continue
            partners = by_data.get(signature, [])
            if len(partners) == 1 and signature not in (0, MASK) and paired.get(name) != partners[0]:
                paired[name] = partners[0]
                changes += 1
        if not changes:
            changes = pair_leftovers(base, eco, base_model, eco_model, paired, base_flops, eco_flops)
        log(f"registers: {len(paired)} of base {len(base_flops)} paired with {len(set(paired.values()))} of eco {len(eco_flops)}"
            f" ({changes} changed this round)")
        if not changes:
            return paired, base_values, eco_values
    raise Failure("register pairing does not settle")


def support(netlist, model, bit):
    return {model.register_keys[name] for name, _, cell, _ in cone(netlist, bit, model)[0] if cell.is_flop()}


def pair_leftovers(base, eco, base_model, eco_model, paired, base_flops, eco_flops):
    # A changed register under a name from an older synthesis is paired within its name less the indices, by the
    # registers that it reads.
    groups = defaultdict(lambda: ([], []))
    taken = set(paired.values())
    for side, names in ((0, [name for name in base_flops if name not in paired]), (1, [name for name in eco_flops if name not in taken])):
        for name in names:
            groups[re.sub(r"\[\d+\]", "", register_name(name))][side].append(name)
    changes = 0
    for key, (base_names, eco_names) in groups.items():
        if not base_names or not eco_names:
            continue
        reads = {name: support(base, base_model, base.instances[name][1]["D"]) for name in base_names}
        reads |= {name: support(eco, eco_model, eco.instances[name][1]["D"]) for name in eco_names}
        scores = sorted(((len(reads[one] & reads[other]) / max(1, len(reads[one] | reads[other])), one, other)
                         for one in base_names for other in eco_names), reverse=True)
        for score, one, other in scores:
            if score >= 0.5 and one not in paired and other not in taken:
                paired[one] = other
                taken.add(other)
                changes += 1
    return changes


# the patch: the changed registers' cones, cut at nets of the base that are proved equal

class Patch:
    def __init__(self, base, eco, base_values, eco_values, paired, scan_flop, prefix, ignored, models):
        self.ignored = ignored
        self.base_model, self.eco_model = models
        self.base, self.eco = base, eco
        self.base_values, self.eco_values = base_values, eco_values
        self.paired = paired
        self.eco_to_base = defaultdict(list)
        for base_name, eco_name in paired.items():
            self.eco_to_base[eco_name].append(base_name)
        self.scan_flop = scan_flop
        self.prefix = prefix
        self.index = defaultdict(list)
        for bit, value in base_values.items():
            if isinstance(bit, int):
                self.index[value].append(bit)
        self.refused = set()
        self.proved = set()
        self.avoid = set()
        self.reset()

    def reset(self):
        self.mapped = {}
        self.cells = []
        self.flops = []
        self.nets = []
        self.cuts = []
        self.rewires = []

    def new_net(self):
        name = f"{self.prefix}net_{len(self.nets)}"
        self.nets.append(name)
        return ("new", name)

    def candidates(self, bit):
        # A net that held one value in every pattern is no cut, since most such nets change only seldom.
        value = self.eco_values[bit]
        if value in (0, MASK):
            return []
        found = [(base_bit, inverted) for inverted, signature in ((False, value), (True, ~value & MASK))
                 for base_bit in self.index.get(signature, []) if (bit, base_bit, inverted) not in self.refused]
        return sorted(found, key=lambda pair: (bit, *pair) not in self.proved)

    def resolve(self, bit):
        if bit in self.mapped:
            return self.mapped[bit]
        found = None
        inverse = None
        for base_bit, inverted in self.candidates(bit):
            if not inverted:
                found = ("base", base_bit)
                self.cuts.append((bit, base_bit, False))
                break
            if inverse is None:
                inverse = base_bit
        if found is None and inverse is not None and not self.cheap(bit):
            net = self.new_net()
            self.cells.append((f"{self.prefix}cell_{len(self.cells)}", "INVx1_ASAP7_75t_L", {"A": ("base", inverse), "Y": net}))
            self.cuts.append((bit, inverse, True))
            found = net
        if found is None:
            found = self.copy(bit)
        self.mapped[bit] = found
        return found

    def cheap(self, bit):
        if bit not in self.eco.driver:
            return False
        name, _ = self.eco.driver[bit]
        cell, pins = self.eco.instances[name]
        return not cell.is_flop() and all(pins.get(pin) in self.mapped for pin in cell.inputs())

    def copy(self, bit):
        eco = self.eco
        if bit not in eco.driver:
            raise Failure(f"eco net {eco.name(bit)} has no driver and no equal net in the base")
        name, pin = eco.driver[bit]
        cell, pins = eco.instances[name]
        if cell.is_flop():
            if name in self.eco_to_base:
                raise Failure(f"register {name} is paired, yet its output {eco.name(bit)} has no equal in the base")
            net = self.new_net()
            self.mapped[bit] = net
            self.flops.append((name, self.scan_flop, {"D": self.resolve(pins["D"]), pin: net, "CLK": ("clock", eco.name(pins["CLK"]))}))
            return net
        if cell.is_buffer():
            return self.resolve(pins["A"])
        if not cell.function.get(pin) or cell.clock_gate:
            raise Failure(f"eco net {eco.name(bit)} comes from {name} ({cell.name}), which the patch cannot copy")
        net = self.new_net()
        self.mapped[bit] = net
        connections = {other: self.resolve(pins[other]) for other in cell.inputs() if other in pins}
        connections[pin] = net
        self.cells.append((f"{self.prefix}cell_{len(self.cells)}", cell.name, connections))
        return net

    def targets(self):
        found = []
        for base_name, eco_name in sorted(self.paired.items()):
            base_pins = self.base.instances[base_name][1]
            eco_pins = self.eco.instances[eco_name][1]
            if self.base_values[base_pins["D"]] != self.eco_values[eco_pins["D"]]:
                found.append((base_name, "D", eco_pins["D"]))
        for port, bit in sorted(self.eco.outputs.items()):
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in self.ignored):
                continue
            if self.base_values.get(self.base.outputs[port]) != self.eco_values.get(bit):
                found.append(("port", port, bit))
        return found

    def build(self):
        self.reset()
        self.ties = {}
        for base_name, pin, bit in self.targets():
            if any(True for pair in self.candidates(bit) if not pair[1]) or base_name == "port":
                self.rewires.append((base_name, pin, self.resolve(bit)))
                continue
            root = self.base.instances[base_name][1][pin]
            if base_name in self.avoid:
                self.rewires.append((base_name, pin, self.resolve(bit)))
                continue
            if self.operands(root, bit):
                continue
            found = self.substitute(root, bit)
            if found is None:
                self.rewires.append((base_name, pin, self.resolve(bit)))
                continue
            net, value, loads = found
            target = self.tie(value) if value in (0, 1) else self.resolve(value[1])
            self.rewires += [(name, other, target) for name, other in loads]

    def operands(self, root, bit):
        # An operand replaced by another: registers that the base cone reads and the eco cone does not are given,
        # bit by bit, the bits of a register that the eco cone reads, shifted and filled with a constant
        # (a threshold that becomes min >> 3). Pins that read them are moved, and the base logic stays.
        base, eco = self.base, self.eco
        gates, _ = ordered_cone(base, root, 64)
        support, outputs = {}, {}
        for name, pin, cell, pins in gates:
            found = set()
            for other in cell.inputs():
                net = pins.get(other)
                if net in base.driver and base.instances[base.driver[net][0]][0].is_flop():
                    support[net] = {base.driver[net][0]}
                    outputs[net] = base.driver[net]
                found |= support.get(net, set())
            support[pins[pin]] = found
        eco_reads = {name for name, _, cell, _ in cone(eco, bit, self.eco_model)[0] if cell.is_flop()}
        dropped = {name for nets in support.values() for name in nets if self.paired.get(name) not in eco_reads}
        if not dropped or root in support and support[root] <= dropped:
            return False
        bits = defaultdict(dict)
        for name in eco_reads:
            match = re.fullmatch(r"(.*)\[(\d+)\]", register_name(name))
            if match:
                bits[match.group(1)][int(match.group(2))] = name
        targets = {}
        for name in dropped:
            match = re.fullmatch(r"(.*)\[(\d+)\]", register_name(name))
            if not match:
                return False
            targets[name] = int(match.group(2))
        only = {net for net, names in support.items() if names and names <= dropped}
        readers = [(name, other, pins[other]) for name, pin, cell, pins in gates for other in cell.inputs()
                   if pins.get(other) in only and pins[pin] not in only]
        goal = self.eco_values[bit]
        for stem, members in sorted(bits.items()):
            width = max(members) + 1
            for shift in range(-width, width + 1):
                for fill in (0, 1):
                    source = {name: members.get(index + shift, fill) for name, index in targets.items()}
                    values = {}
                    for net, (name, pin) in outputs.items():
                        if name in dropped:
                            value = source[name]
                            state = MASK * value if value in (0, 1) else self.eco_model.pattern(("register", value))
                            values[net] = Model.flop_output(base.instances[name][0], pin, state)
                    for name, pin, cell, pins in gates:
                        values[pins[pin]] = evaluate(cell.function[pin], {other: values.get(pins.get(other), self.base_values.get(pins.get(other), 0))
                                                                          for other in cell.inputs()})
                    if values.get(root) != goal:
                        continue
                    copies = {}

                    def replaced(net):
                        if net in outputs or values[net] in (0, MASK) or values[net] in self.index:
                            return self.net_of(values[net])
                        if net not in copies:
                            name, pin = base.driver[net]
                            cell, pins = base.instances[name]
                            copies[net] = self.new_net()
                            connections = {other: replaced(pins[other]) for other in cell.inputs() if other in pins}
                            connections[pin] = copies[net]
                            self.cells.append((f"{self.prefix}cell_{len(self.cells)}", cell.name, connections))
                        return copies[net]

                    for name, other, net in readers:
                        self.rewires.append((name, other, replaced(net)))
                    return True
        return False

    def net_of(self, value):
        # a base net with these values, or a new inverter or tie that gives them
        if value in (0, MASK):
            return self.tie(int(value == MASK))
        for signature, inverted in ((value, False), (~value & MASK, True)):
            for base_bit in self.index.get(signature, []):
                if not inverted:
                    return ("base", base_bit)
                if ("inverse", base_bit) not in self.ties:
                    net = self.new_net()
                    self.cells.append((f"{self.prefix}cell_{len(self.cells)}", "INVx1_ASAP7_75t_L", {"A": ("base", base_bit), "Y": net}))
                    self.ties[("inverse", base_bit)] = net
                return self.ties[("inverse", base_bit)]
        raise Failure("no base net carries a replaced operand bit")

    def renames(self):
        # A register next to the patch whose partner has another name takes that name, so that equivalence pairs
        # them by name (the base names the valid flop after the output it drove alone).
        base, eco = self.base, self.eco
        near = {name for name, pin, _ in self.rewires if name != "port" and base.instances[name][0].is_flop()}
        for _, bit, _ in self.cuts:
            for hop in range(3):
                if bit not in base.driver:
                    break
                name, pin = base.driver[bit]
                cell, pins = base.instances[name]
                if cell.is_flop():
                    near.add(name)
                    break
                if len(cell.inputs()) != 1:
                    break
                bit = pins[cell.inputs()[0]]
        eco_names = {register_name(name) for name, (cell, _) in eco.instances.items() if cell.is_flop()}
        base_names = {register_name(name) for name, (cell, _) in base.instances.items() if cell.is_flop()}
        return sorted((name, self.paired[name]) for name in near if name in self.paired
                      and register_name(name) != register_name(self.paired[name])
                      and register_name(name) not in eco_names and register_name(self.paired[name]) not in base_names)

    def tie(self, value):
        if value not in self.ties:
            net = self.new_net()
            master, pin = ("TIEHIx1_ASAP7_75t_L", "H") if value else ("TIELOx1_ASAP7_75t_L", "L")
            self.cells.append((f"{self.prefix}cell_{len(self.cells)}", master, {pin: net}))
            self.ties[value] = net
        return self.ties[value]

    def substitute(self, root, bit):
        # A net of the base cone that, held at a constant or driven like the eco net of its name, makes the cone equal
        # the eco data input. A multiplexer whose select is held in this way keeps its unchanged arm.
        base = self.base
        eco_names = {name: other for other, name in self.eco.names.items()}
        gates, distance = ordered_cone(base, root, 12)
        readers = defaultdict(list)
        for name, pin, cell, pins in gates:
            for other in cell.inputs():
                readers[pins.get(other)].append((name, other))
        goal = self.eco_values[bit]
        for net in sorted(readers, key=lambda net: (distance.get(net, 99), str(net))):
            if net in ("0", "1", "x", "z"):
                continue
            options = [(0, 0), (1, MASK)]
            if base.names.get(net) in eco_names:
                options.append((("eco", eco_names[base.names[net]]), self.eco_values[eco_names[base.names[net]]]))
            for option, forced in options:
                values = {net: forced}
                for name, pin, cell, pins in gates:
                    output = pins[pin]
                    if output != net:
                        values[output] = evaluate(cell.function[pin], {other: values[pins[other]] if pins.get(other) in values
                                                                      else self.base_values.get(pins.get(other), 0) for other in cell.inputs()})
                if values.get(root) == goal:
                    return net, option, readers[net]
        return None


def ordered_cone(netlist, root, depth):
    distance, order, seen = {root: 0}, [], set()
    stack = [(root, False)]
    while stack:
        bit, done = stack.pop()
        if bit not in netlist.driver:
            continue
        name, pin = netlist.driver[bit]
        cell, pins = netlist.instances[name]
        if cell.is_flop() or not cell.function.get(pin):
            continue
        if done:
            order.append((name, pin, cell, pins))
            continue
        if bit in seen:
            continue
        seen.add(bit)
        stack.append((bit, True))
        if distance[bit] >= depth:
            continue
        for other in cell.inputs():
            net = pins.get(other)
            if net is not None:
                distance[net] = min(distance.get(net, 99), distance[bit] + 1)
                if net not in seen:
                    stack.append((net, False))
    return order, distance


# proofs of the cuts by SAT in yosys

def cone(netlist, bit, model, limit=None):
    gates, leaves, seen, stack = [], set(), set(), [bit]
    while stack and (limit is None or len(gates) < limit):
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if model.leaf_key(current) is not None or current not in netlist.driver:
            leaves.add(current)
            continue
        name, pin = netlist.driver[current]
        cell, pins = netlist.instances[name]
        gates.append((name, pin, cell, pins))
        if not cell.is_flop():
            stack.extend(pins[other] for other in cell.inputs() if other in pins)
    return gates, leaves


def proof_module(index, cut, sides):
    eco_bit, base_bit, inverted = cut
    wires, assigns, inputs = set(), [], {}

    def identifier(text):
        return "\\" + text.replace(" ", "_") + " "

    for label, netlist, model, bit in sides(eco_bit, base_bit):
        gates, leaves = cone(netlist, bit, model)

        def net(other, label=label, netlist=netlist):
            if other in ("0", "1", "x", "z"):
                return "1'b1" if other == "1" else "1'b0"
            return identifier(f"{label}:{netlist.name(other)}")

        for leaf in leaves:
            key = model.leaf_key(leaf)
            if key[0] == "constant":
                continue
            if key[0] == "port" and key[1] in model.hold:
                assigns.append(f"assign {net(leaf)} = 1'b{model.hold[key[1]]};")
            else:
                inputs[identifier("leaf:" + ":".join(map(str, key)))] = True
                assigns.append(f"assign {net(leaf)} = {identifier('leaf:' + ':'.join(map(str, key)))};")
            wires.add(net(leaf))
        for name, pin, cell, pins in gates:
            output = net(pins[pin])
            wires.add(output)
            if cell.is_flop():
                state = identifier("leaf:" + ":".join(map(str, model.register_keys[name])))
                inputs[state] = True
                stored, inverse = cell.state
                internal = state if flop_polarity(cell) else f"(~{state})"
                assigns.append(f"assign {output} = {verilog(cell.function[pin], {stored: internal, inverse: f'(~{internal})'})};")
            else:
                assigns.append(f"assign {output} = {verilog(cell.function[pin], {other: net(pins.get(other, '0')) for other in cell.inputs()})};")
    eco_net = identifier(f"eco:{sides.eco.name(eco_bit)}") if eco_bit not in ("0", "1") else ("1'b1" if eco_bit == "1" else "1'b0")
    base_net = identifier(f"base:{sides.base.name(base_bit)}") if base_bit not in ("0", "1") else ("1'b1" if base_bit == "1" else "1'b0")
    lines = [f"module cut_{index}({', '.join(['ok'] + list(inputs))});", "  output ok;"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  wire {name};" for name in sorted(wires) if name not in inputs]
    lines += ["  " + line for line in assigns]
    lines.append(f"  assign ok = {eco_net} == {'~' if inverted else ''}{base_net};")
    lines.append("endmodule")
    return "\n".join(lines)


class Sides:
    def __init__(self, base, eco, base_model, eco_model):
        self.base, self.eco = base, eco
        self.base_model, self.eco_model = base_model, eco_model

    def __call__(self, eco_bit, base_bit):
        return [("eco", self.eco, self.eco_model, eco_bit), ("base", self.base, self.base_model, base_bit)]


def prove(cuts, sides, folder, log, label="cuts"):
    text = [proof_module(index, cut, sides) for index, cut in enumerate(cuts)]
    (folder / f"{label}.v").write_text("\n\n".join(text) + "\n")
    script = [f"read_verilog {label}.v"] + [f"sat -prove ok 1 cut_{index}" for index in range(len(cuts))]
    (folder / f"{label}.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{label}.log", f"{label}.ys"], cwd=folder, capture_output=True, text=True)
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", (folder / f"{label}.log").read_text())
    if result.returncode != 0 or len(verdicts) != len(cuts):
        raise Failure(f"yosys proved {len(verdicts)} of {len(cuts)} {label}: see {folder / (label + '.log')}")
    proved = [cut for cut, verdict in zip(cuts, verdicts) if verdict.endswith("SUCCESS")]
    refuted = [cut for cut, verdict in zip(cuts, verdicts) if verdict.endswith("FAIL")]
    log(f"{label}: {len(proved)} proved, {len(refuted)} refuted")
    return proved, refuted


def write_patch(patch, path):
    base = patch.base

    def net(target):
        kind, value = target
        if kind == "base":
            return f"base {base.name(value)}"
        return f"{kind} {value}"

    lines = []
    for name in patch.nets:
        lines.append(f"net {name}")
    for name, master, connections in patch.cells:
        lines.append(f"cell {name} {master}")
        lines += [f"connect {name} {pin} {net(target)}" for pin, target in sorted(connections.items())]
    for name, master, connections in patch.flops:
        lines.append(f"flop {name} {master}")
        lines += [f"connect {name} {pin} {net(target)}" for pin, target in sorted(connections.items())]
    for name, other in patch.renames():
        lines.append(f"rename {name} {other}")
    for name, pin, target in dict.fromkeys(patch.rewires):
        if name == "port":
            lines.append(f"port {pin} {net(target)}")
        else:
            lines.append(f"rewire {name} {pin} {net(target)}")
    path.write_text("\n".join(lines) + "\n")


def patched(patch, cells):
    base = patch.base
    result = Netlist.__new__(Netlist)
    result.label = "patched"
    result.inputs, result.outputs = dict(base.inputs), dict(base.outputs)
    result.names = dict(base.names)
    result.instances = dict(base.instances)
    bits = {}

    def bit(target):
        kind, value = target
        if kind == "base":
            return value
        if value not in bits:
            bits[value] = f"new:{value}"
            result.names[bits[value]] = value
        return bits[value]

    for name, master, connections in patch.cells + patch.flops:
        cell = cells[master] if master in cells else patch.eco.instances[name][0]
        pins = {pin: bit(target) for pin, target in connections.items() if target[0] != "clock"}
        result.instances[name] = (cell, pins)
    for name, pin, target in dict.fromkeys(patch.rewires):
        if name == "port":
            result.outputs[pin] = bit(target)
        else:
            cell, pins = result.instances[name]
            result.instances[name] = (cell, {**pins, pin: bit(target)})
    result.driver, result.loads = {}, defaultdict(list)
    for name, (cell, pins) in result.instances.items():
        for pin, net in pins.items():
            way = cell.direction.get(pin.split("[")[0])
            if way == "output":
                result.driver[net] = (name, pin)
            elif way == "input":
                result.loads[net].append((name, pin))
    return result


def check_patch(patch, cells, hold, paired, eco_model, folder, log):
    result = patched(patch, cells)
    model = Model(result, hold, 1)
    keys = {name: ("register", paired[name]) if name in paired else ("base register", name)
            for name, (cell, _) in result.instances.items() if cell.is_flop()}
    keys |= {name: ("register", name) for name, _, _ in patch.flops}
    values = model.simulate(keys)
    eco_values = eco_model.values
    eco = patch.eco
    wrong = [name for name, eco_name in paired.items() if values[result.instances[name][1]["D"]] != eco_values[eco.instances[eco_name][1]["D"]]]
    wrong += [name for name, _, _ in patch.flops if values[result.instances[name][1]["D"]] != eco_values[eco.instances[name][1]["D"]]]
    wrong += [port for port, bit in eco.outputs.items() if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patch.ignored)
              and values.get(result.outputs[port]) != eco_values.get(bit)]
    if wrong:
        raise Failure(f"the patched base differs from the eco netlist at {len(wrong)} registers or outputs: {' '.join(wrong[:10])}")
    changed = [name for name, pin, _ in patch.rewires if name != "port" and pin == "D" and result.instances[name][0].is_flop()]
    registers = sorted(set(changed) | {name for name, _, _ in patch.flops} | {
        name for name, eco_name in paired.items() if patch.base_values[patch.base.instances[name][1]["D"]] != eco_values[eco.instances[eco_name][1]["D"]]})
    sides = Sides(result, eco, model, eco_model)
    checks = [(eco.instances[paired.get(name, name)][1]["D"], result.instances[name][1]["D"], False) for name in registers]
    proved, refuted = prove(checks, sides, folder, log, "registers")
    refuted = [name for name, check in zip(registers, checks) if check in refuted]
    if not refuted:
        log(f"patched base: every register and output simulates equal; next states proved: {' '.join(registers)}")
    return refuted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=Path, required=True, help="the base revision's final netlist")
    parser.add_argument("--eco", type=Path, required=True, help="the eco revision's synthesised netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="inputs held in functional mode")
    parser.add_argument("--scan-flop", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--ignore-output", action="append", default=[], metavar="PATTERN", help="outputs that scan rewired")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    folder = arguments.out
    folder.mkdir(parents=True, exist_ok=True)
    report = open(folder / "patch.log", "w")

    def log(text):
        print(text)
        report.write(text + "\n")
        report.flush()

    try:
        cells = read_liberty(arguments.liberty)
        reader = ["read_liberty -lib " + str(path) for path in arguments.liberty]
        for label, path in (("base", arguments.base), ("eco", arguments.eco)):
            script = reader + [f"read_verilog {path.resolve()}", f"hierarchy -top {arguments.top}",
                               "setattr -mod -unset keep_hierarchy *", "flatten -separator /", f"write_json {label}.json"]
            (folder / f"{label}.ys").write_text("\n".join(script) + "\n")
            subprocess.run(["yosys", "-q", "-l", f"{label}_read.log", f"{label}.ys"], cwd=folder, check=True, capture_output=True)
        base = Netlist(folder / "base.json", cells, "base")
        eco = Netlist(folder / "eco.json", cells, "eco")
        if set(base.inputs) != set(eco.inputs) or set(base.outputs) != set(eco.outputs):
            raise Failure("the two netlists have different ports")
        hold = {}
        for entry in arguments.hold:
            port, value = entry.split("=")
            hold[port] = int(value)
        base_model, eco_model = Model(base, hold, 1), Model(eco, hold, 1)
        paired, base_values, eco_values = pair_registers(base, eco, base_model, eco_model, log)
        patch = Patch(base, eco, base_values, eco_values, paired, arguments.scan_flop, arguments.prefix, arguments.ignore_output,
                      (base_model, eco_model))
        sides = Sides(base, eco, base_model, eco_model)
        for attempt in range(20):
            patch.build()
            unproved = [cut for cut in patch.cuts if cut not in patch.proved]
            if not unproved:
                break
            proved, refuted = prove(unproved, sides, folder, log)
            patch.proved.update(proved)
            patch.refused.update(refuted)
            # every other candidate of a refuted net is tried at once
            others = [(bit, *pair) for bit in dict.fromkeys(cut[0] for cut in refuted) for pair in patch.candidates(bit)[:32]]
            if others:
                proved, refuted = prove(others, sides, folder, log)
                patch.proved.update(proved)
                patch.refused.update(refuted)
        else:
            raise Failure("cuts still refuted after 20 rounds")
        clashes = [name for name, _, _ in patch.cells + patch.flops if name in base.instances]
        clashes += [name for name in patch.nets if name in base.names.values()]
        if clashes:
            raise Failure(f"the base already has {clashes[0]}: choose another --prefix")
        # A held select or replaced operand rests on the patterns alone until the proof of the register it feeds:
        # where that fails, the register's cone is copied instead.
        for attempt in range(4):
            refuted = check_patch(patch, cells, hold, paired, eco_model, folder, log)
            if not refuted:
                break
            patch.avoid.update(refuted)
            patch.build()
            proved, wrong = prove([cut for cut in patch.cuts if cut not in patch.proved], sides, folder, log)
            if wrong:
                raise Failure(f"{len(wrong)} cuts refuted after the copy")
            patch.proved.update(proved)
        else:
            raise Failure(f"the patched next state of {' '.join(refuted)} is not proved equal")
        dead = sorted(set(base.instances) - set(paired) & {name for name, (cell, _) in base.instances.items() if cell.is_flop()})
        targets = patch.targets()
        log(f"changed: {len(targets)} registers and outputs: {', '.join(name if name != 'port' else pin for name, pin, _ in targets)}")
        log(f"patch: {len(patch.cells)} gates, {len(patch.flops)} flops ({', '.join(name for name, _, _ in patch.flops)}), "
            f"{len(patch.rewires)} pins rewired, {len(patch.cuts)} cuts proved")
        log(f"renamed to their eco names: {' '.join(f'{one} as {other}' for one, other in patch.renames()) or 'none'}")
        log(f"base registers without a partner, left in place: {len(dead)}: {' '.join(dead)}")
        write_patch(patch, folder / "patch.txt")
    except Failure as error:
        log(f"eco patch: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
