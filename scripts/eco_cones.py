#!/usr/bin/env python3
"""Writes the edits that lay a functional change into a routed database.

The registers whose next state the RTL patch changes are named on the command line. Their
cones in the patched netlist (every gate behind the data pin, down to register and macro
outputs, ports and the cells that the RTL instantiates) are copied in under new names, except
where a net of the routed netlist outside the released cones takes the same values on random
states; their cones in the routed netlist are removed where nothing else reads them. Register
names match between the two netlists, gate and net names do not. With --verify it screens an
ECO'd netlist against the patched one instead.
"""
import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|\S")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


def matches(name, pattern):
    """Glob match with '*' alone as the wildcard, since register names hold brackets"""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


FUNCTIONS = {}


def liberty_pins(paths):
    """Cell name -> (input pins, output pins, sequential)"""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            start = match.end()
            end = text.find("\n  cell (", start)
            end = len(text) if end < 0 else end
            body = text[start:end]
            inputs, outputs = [], []
            for pin, head in re.findall(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", head)
                if not direction:
                    continue
                (outputs if direction[1] == "output" else inputs).append(pin)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                if function:
                    FUNCTIONS[(match[1], pin)] = function[1]
            bus_pins = re.findall(r"bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)\"?", body, re.S)
            for pin, direction in bus_pins:
                (outputs if direction == "output" else inputs).append(pin)
            sequential = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M))
            cells[match[1]] = (inputs, outputs, sequential)
    return cells


class Netlist:
    """A flat structural netlist: instances with their pins' nets, ports, and assigns."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.instances = {}
        self.inputs, self.outputs = set(), set()
        self.aliases = {}
        statements = text.split(";")
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("module", "endmodule", "wire"):
                if tokens and tokens[0] == "endmodule" and len(tokens) > 1:
                    tokens = tokens[1:]
                else:
                    continue
            head = tokens[0]
            if head in ("input", "output"):
                self._ports(head, tokens[1:])
            elif head == "assign":
                left, right = self._assign(tokens[1:])
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif len(tokens) > 2 and tokens[2] == "(":
                name = tokens[1].lstrip("\\")
                self.instances[name] = (head, self._connections(tokens[3:]))

    @staticmethod
    def _range(tokens):
        if tokens and tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            return list(range(high, low - 1, -1) if high >= low else range(high, low + 1)), tokens[5:]
        return None, tokens

    def _ports(self, direction, tokens):
        bits, tokens = self._range(tokens)
        for name in [t for t in tokens if t != ","]:
            names = [f"{name}[{b}]" for b in bits] if bits is not None else [name]
            (self.inputs if direction == "input" else self.outputs).update(names)

    def _expression(self, tokens):
        """Bits of a net expression, most significant first."""
        bits = []
        if tokens and tokens[0] == "{":
            tokens = tokens[1:-1]
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == ",":
                index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                high, low = int(tokens[index + 2]), int(tokens[index + 4]) if tokens[index + 3] == ":" else None
                if low is None:
                    bits.append(f"{token.lstrip(chr(92))}[{high}]")
                    index += 4
                else:
                    step = -1 if high >= low else 1
                    bits += [f"{token.lstrip(chr(92))}[{b}]" for b in range(high, low + step, step)]
                    index += 6
                continue
            bits.append(token.lstrip("\\"))
            index += 1
        return bits

    def _assign(self, tokens):
        equal = tokens.index("=")
        return self._expression(tokens[:equal]), self._expression(tokens[equal + 1:])

    def _connections(self, tokens):
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1]
                depth, end = 0, index + 2
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                inner = tokens[index + 3:end]
                bits = self._expression(inner) if inner else []
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif len(bits) > 1:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - offset}]"] = bit
                index = end + 1
            else:
                index += 1
        return pins

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


class Graph:
    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        self.macros = set(macros)
        self.driver = {}
        self.loads = defaultdict(list)
        self.physical = set()
        self.held = set()
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells and not pins:
                self.physical.add(name)
                continue
            if cell not in cells:
                raise SystemExit(f"eco_cones: no Liberty view of cell {cell} ({name})")
            inputs, outputs, _ = cells[cell]
            for pin, net in pins.items():
                net = netlist.resolve(net)
                base = pin.split("[")[0]
                if pin in outputs or base in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def hold(self, patterns):
        """Cells that the RTL instantiates by name (the reset bypass) end a cone"""
        self.held = {n for n in self.netlist.instances if any(matches(n, p) for p in patterns)}

    def kind(self, instance):
        cell = self.netlist.instances[instance][0]
        if cell in self.macros:
            return "macro"
        return "register" if self.cells[cell][2] else "gate"

    def registers(self):
        return {register_name(name): name for name in self.netlist.instances
                if name not in self.physical and self.kind(name) == "register"}

    def cone(self, net):
        """Gates behind a net, down to registers, macros, ports and constants."""
        gates, stack = set(), [net]
        while stack:
            current = self.netlist.resolve(stack.pop())
            if current not in self.driver:
                continue
            instance, _ = self.driver[current]
            if self.kind(instance) != "gate" or instance in gates or instance in self.held:
                continue
            gates.add(instance)
            cell, pins = self.netlist.instances[instance]
            stack.extend(n for p, n in pins.items() if p in self.cells[cell][0])
        return gates




class Signatures:
    """Values of every net under the same random states of registers, ports and macro outputs,
    in both netlists: nets with equal values compute the same function, with a chance of a false
    match that the equivalence check of the result rules out. The states are drawn with several
    densities of ones, so that wide ANDs and ORs (a counter at its limit) also take both values."""

    # Words of 64 states: half with even odds, the rest with ones or zeros rare, so that a
    # narrow condition (a 14-bit address at zero, a counter at its limit) is met too
    DENSITIES = [0.5] * 16 + [0.9, 0.1] * 8 + [0.97, 0.03] * 8 + [0.99, 0.01] * 8 + [0.999, 0.001] * 8
    WORD = 64
    # A net must take each value this often to be matched: rarer ones are left to the copy
    LEAST = 16

    def __init__(self, graph, salt=""):
        self.graph = graph
        self.salt = salt
        self.width = self.WORD * len(self.DENSITIES)
        self.mask = (1 << self.width) - 1
        self.odds = numpy.repeat(numpy.array(self.DENSITIES), self.WORD)
        self.values = {}
        self.compiled = {}

    def leaf(self, key):
        seed = int.from_bytes(hashlib.sha256((self.salt + key).encode()).digest()[:8], "little")
        bits = numpy.random.default_rng(seed).random(self.width) < self.odds
        return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")

    def telling(self, value):
        ones = bin(value).count("1")
        return self.LEAST <= ones <= self.width - self.LEAST

    def function(self, cell, pin):
        if (cell, pin) not in self.compiled:
            text = FUNCTIONS.get((cell, pin))
            if text is None:
                raise SystemExit(f"eco_cones: no function for {cell}/{pin}")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\bVDD\b", "-1", re.sub(r"\bVSS\b", "0", expression))
            self.compiled[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
        return self.compiled[(cell, pin)]

    def value(self, net):
        graph = self.graph
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.values[current] = self.mask if CONSTANTS[current] else 0
                stack.pop()
                continue
            if current not in graph.driver:
                self.values[current] = self.leaf("port " + current) if current in graph.netlist.inputs else 0
                stack.pop()
                continue
            instance, pin = graph.driver[current]
            kind = graph.kind(instance)
            if kind == "register":
                state = self.leaf("register " + register_name(instance))
                self.values[current] = state if pin == "Q" else ~state & self.mask
                stack.pop()
                continue
            if kind == "macro":
                self.values[current] = self.leaf(f"macro {instance} {pin}")
                stack.pop()
                continue
            cell, pins = graph.netlist.instances[instance]
            inputs = {p: graph.netlist.resolve(n) for p, n in pins.items() if p in graph.cells[cell][0]}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(self.function(cell, pin), {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def data_pins(graph, instance):
    """A register's pins other than its clock and scan pins"""
    cell, pins = graph.netlist.instances[instance]
    skip = {"CLK", "SI", "SE"}
    return {p: graph.netlist.resolve(n) for p, n in pins.items() if p in graph.cells[cell][0] and p not in skip}


def components(def_path):
    """Instance name -> (x, y) in database units, from a DEF's COMPONENTS"""
    places = {}
    scale = 1000
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = re.search(r"- (\S+) \S+ .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match[1].replace("\\", "")] = (int(match[2]), int(match[3]))
    return places, scale


def tcl_name(name):
    return "{" + name + "}"


EXCEPT_BEGIN = "# Gates that the change removes, generated by scripts/eco_cones.py from the start database: do not edit"
EXCEPT_END = "# End of removed gates"


def except_block(removed):
    names = ", ".join(f'"{n}"' for n in removed)
    return f"{EXCEPT_BEGIN}\nexcept = [{names}]\n{EXCEPT_END}"


def configured(config):
    """The except block of a sign-off configuration, or None"""
    text = Path(config).read_text()
    match = re.search(re.escape(EXCEPT_BEGIN) + ".*?" + re.escape(EXCEPT_END), text, re.S)
    return match[0] if match else None


def verify(args, cells):
    """Screens an ECO'd netlist: each named register's next state against the patched netlist's,
    under sets of states that the edits were not made with. The equivalence check proves it."""
    patched = Graph(Netlist(args.patched), cells, args.macros)
    result = Graph(Netlist(args.verify), cells, args.macros)
    patched.hold(args.held)
    result.hold(args.held)
    new_registers, result_registers = patched.registers(), result.registers()
    selected = sorted(n for n in new_registers if any(matches(n, p) for p in args.registers))
    sets = [(Signatures(patched, f"verify {k} "), Signatures(result, f"verify {k} ")) for k in range(1, args.checks + 1)]
    differ = []
    for name in selected:
        if name not in result_registers:
            differ.append(name)
            continue
        new_pins = data_pins(patched, new_registers[name])
        got_pins = data_pins(result, result_registers[name])
        if any(p.value(new_pins[pin]) != r.value(got_pins.get(pin, "")) for p, r in sets for pin in new_pins):
            differ.append(name)
    for name in differ[:20]:
        print(f"eco_cones: {name} differs from the patched netlist")
    states = len(sets) * Signatures.WORD * len(Signatures.DENSITIES)
    print(f"eco_cones: {len(selected) - len(differ)} of {len(selected)} registers agree with the patched netlist "
          f"on {states} states")
    return 1 if differ or not selected else 0


def check_config(config, removed, write):
    block = except_block(removed)
    present = configured(config)
    if present is None:
        print(f"eco_cones: {config} has no block of removed gates")
        return 1
    if write:
        Path(config).write_text(Path(config).read_text().replace(present, block))
        print(f"eco_cones: wrote {len(removed)} removed gates into {config}")
    elif present != block:
        print(f"eco_cones: the removed gates differ from the except list of {config} (make eco-config)")
        return 1
    else:
        print(f"eco_cones: the except list of {config} names the {len(removed)} removed gates")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", help="the patched synthesized netlist")
    parser.add_argument("--routed", help="the routed netlist of the start database")
    parser.add_argument("--def", dest="def_path", help="the routed DEF of the start database")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--registers", nargs="+",
                        help="patterns (* alone is a wildcard) of the registers whose next state the patch changes")
    parser.add_argument("--held", nargs="*", default=[],
                        help="patterns of cells instantiated in the RTL, which end a cone and stay")
    parser.add_argument("--checks", type=int, default=12,
                        help="further sets of states that every match must hold on")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--edits", help="Tcl edits for the layout session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", help="sign-off configuration whose [frozen] except list must name the removed gates")
    parser.add_argument("--write-config", action="store_true", help="write that list instead of checking it")
    parser.add_argument("--verify", metavar="NETLIST",
                        help="screen an ECO'd netlist against the patched one instead of writing edits")
    parser.add_argument("--from-report", action="store_true",
                        help="take the removed gates from an earlier report instead of the netlists")
    args = parser.parse_args()
    if args.config and args.from_report:
        removed = json.loads(Path(args.report).read_text())["removed"]
        return check_config(args.config, removed, args.write_config)

    cells = liberty_pins(args.liberty)
    if args.verify:
        return verify(args, cells)
    patched = Graph(Netlist(args.patched), cells, args.macros)
    routed = Graph(Netlist(args.routed), cells, args.macros)
    patched.hold(args.held)
    routed.hold(args.held)
    new_registers, old_registers = patched.registers(), routed.registers()
    selected = sorted(n for n in new_registers if any(matches(n, p) for p in args.registers))
    for pattern in args.registers:
        if not any(matches(n, pattern) for n in selected):
            raise SystemExit(f"eco_cones: no register matches {pattern}")
    missing = [n for n in selected if n not in old_registers]
    if missing:
        raise SystemExit(f"eco_cones: registers missing from the routed netlist: {missing[:10]}")

    # Old cones in the routed netlist, kept where a cell outside them reads them. The gates
    # that only the changed registers read go, and no new cone may end on their nets: adder
    # carries of the released counters agreed with the new ones on every drawn state and
    # differed in rare others, where the counter's step is not 0.
    targets = {}
    old_gates = set()
    for name in selected:
        for pin, net in data_pins(routed, old_registers[name]).items():
            targets[(old_registers[name], pin)] = net
            old_gates |= routed.cone(net)
    target_pins = set(targets)
    removable = set(old_gates)
    changed = True
    while changed:
        changed = False
        for gate in sorted(removable):
            cell, pins = routed.netlist.instances[gate]
            for pin, net in pins.items():
                if pin not in cells[cell][1]:
                    continue
                net = routed.netlist.resolve(net)
                readers = routed.loads.get(net, [])
                outside = [r for r in readers if r[0] not in removable and r not in target_pins]
                if outside or net in routed.netlist.outputs:
                    removable.discard(gate)
                    changed = True
                    break

    # Nets that the routed netlist already computes, found by their values. A driven net is
    # preferred to a port, so that a port is reached through its input buffer.
    routed_values, patched_values = Signatures(routed), Signatures(patched)
    # Nets that are nearly constant under these states are never matched. A match must hold
    # again under further sets of states, drawn apart: carries deep in an adder were seen to
    # agree on one set of 5,120 states and differ in 2 states of another.
    known = defaultdict(list)
    candidates = [n for n in sorted(routed.driver) if routed.driver[n][0] not in routed.physical]
    for net in candidates + sorted(routed.netlist.inputs):
        if net in routed.driver and routed.driver[net][0] in removable:
            continue
        value = routed_values.value(net)
        if routed_values.telling(value):
            known[value].append(net)
    checks = [(Signatures(patched, f"check {k} "), Signatures(routed, f"check {k} ")) for k in range(1, args.checks + 1)]

    def match(net, value):
        for candidate in known.get(value, [])[:8]:
            if all(p.value(net) == r.value(candidate) for p, r in checks):
                return candidate
        return None

    # Each named register must read a new function, or the states cannot tell the change apart
    for name in selected:
        new_pins = data_pins(patched, new_registers[name])
        old_pins = data_pins(routed, old_registers[name])
        if all(patched_values.value(new_pins[p]) == routed_values.value(old_pins.get(p, "")) for p in new_pins):
            raise SystemExit(f"eco_cones: {name} reads the same values before and after the patch")

    # New cones, from the patched netlist, each ending where the routed netlist has its value
    new_gates, reuse, seen = set(), {}, set()
    refused = 0
    stack = [net for name in selected for net in data_pins(patched, new_registers[name]).values()]
    while stack:
        net = patched.netlist.resolve(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        value = patched_values.value(net)
        matched = match(net, value) if patched_values.telling(value) else None
        if matched is not None:
            reuse[net] = matched
            continue
        if patched_values.telling(value) and value in known:
            refused += 1
        if net not in patched.driver or patched.kind(patched.driver[net][0]) != "gate" \
                or patched.driver[net][0] in patched.held:
            continue
        gate = patched.driver[net][0]
        new_gates.add(gate)
        cell, pins = patched.netlist.instances[gate]
        stack.extend(n for p, n in pins.items() if p in cells[cell][0])
    gate_names = {g: f"{args.prefix}g{i}" for i, g in enumerate(sorted(new_gates), 1)}
    internal = sorted({patched.netlist.resolve(n) for g in new_gates
                       for p, n in patched.netlist.instances[g][1].items()
                       if p in cells[patched.netlist.instances[g][0]][1]} - set(reuse))
    net_names = {n: f"{args.prefix}n{i}" for i, n in enumerate(internal, 1)}

    def routed_net(net):
        """The routed database's net for a leaf of a new cone"""
        if net in reuse:
            return reuse[net]
        if net in net_names:
            return net_names[net]
        if net in CONSTANTS:
            raise SystemExit(f"eco_cones: a new cone reads the constant {net}; synthesis should give tie cells")
        if net not in patched.driver and net in patched.netlist.inputs:
            # Behind the routed port's input buffer, where it has one
            port_net = routed.netlist.resolve(net)
            readers = routed.loads.get(port_net, [])
            if len(readers) == 1 and routed.netlist.instances[readers[0][0]][0].startswith("BUF"):
                buffer_cell, buffer_pins = routed.netlist.instances[readers[0][0]]
                return routed.netlist.resolve(buffer_pins["Y"])
            return port_net
        if net not in patched.driver:
            raise SystemExit(f"eco_cones: a new cone reads the undriven net {net}")
        instance, pin = patched.driver[net]
        leaf = register_name(instance) if patched.kind(instance) == "register" else instance
        if patched.kind(instance) == "gate" and instance not in patched.held:
            raise SystemExit(f"eco_cones: {instance} drives a new cone but is not part of it")
        routed_instance = old_registers.get(leaf, leaf)
        if routed_instance not in routed.netlist.instances:
            raise SystemExit(f"eco_cones: {instance} has no counterpart in the routed netlist")
        routed_pins = routed.netlist.instances[routed_instance][1]
        if pin not in routed_pins:
            raise SystemExit(f"eco_cones: {routed_instance} has no pin {pin}")
        return routed.netlist.resolve(routed_pins[pin])

    # Places: each new gate starts at the mean place of the changed registers that it feeds,
    # with the routed cells held, and the detailed placer takes it to the nearest free sites
    places, scale = components(args.def_path)
    fed = defaultdict(set)
    for name in selected:
        instance = new_registers[name]
        stack = [patched.netlist.resolve(n) for n in data_pins(patched, instance).values()]
        seen_nets = set()
        while stack:
            net = stack.pop()
            if net in seen_nets or net in reuse or net not in patched.driver:
                continue
            seen_nets.add(net)
            gate = patched.driver[net][0]
            if gate not in new_gates:
                continue
            fed[gate].add(old_registers[name])
            cell, pins = patched.netlist.instances[gate]
            stack.extend(patched.netlist.resolve(n) for p, n in pins.items() if p in cells[cell][0])
    position = {}
    for gate in new_gates:
        points = [places[r] for r in fed[gate] if r in places]
        if not points:
            raise SystemExit(f"eco_cones: {gate} feeds no placed register")
        position[gate] = tuple(sum(c) / len(points) for c in zip(*points))

    # Edits
    lines = ["# Generated by scripts/eco_cones.py: do not edit",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "set eco_touched {}"]
    touched = set()
    for gate in sorted(removable):
        cell, pins = routed.netlist.instances[gate]
        for pin, net in pins.items():
            touched.add(routed.netlist.resolve(net))
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_name(gate)}]")
    for net in internal:
        lines.append(f"odb::dbNet_create $block {net_names[net]}")
    for gate in sorted(new_gates):
        cell, pins = patched.netlist.instances[gate]
        x, y = position[gate]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {gate_names[gate]}]")
        lines.append(f"$inst setLocation {int(x)} {int(y)}")
        lines.append("$inst setPlacementStatus PLACED")
        for pin, net in sorted(pins.items()):
            net = patched.netlist.resolve(net)
            if pin in cells[cell][1] and net in reuse:
                # A second output whose value the routed netlist already has stays open
                continue
            target = routed_net(net)
            if pin in cells[cell][1] and net not in net_names:
                raise SystemExit(f"eco_cones: {gate_names[gate]}/{pin} would drive the routed net {target}")
            touched.add(target)
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(target)}]")
    for name in selected:
        new_instance, old_instance = new_registers[name], old_registers[name]
        for pin, net in data_pins(patched, new_instance).items():
            target = routed_net(net)
            touched.add(target)
            touched.add(targets[(old_instance, pin)])
            lines.append(f"set iterm [[$block findInst {tcl_name(old_instance)}] findITerm {pin}]")
            lines.append("$iterm disconnect")
            lines.append(f"$iterm connect [$block findNet {tcl_name(target)}]")
    for net in sorted(touched):
        if net in CONSTANTS:
            continue
        lines.append(f"lappend eco_touched {tcl_name(net)}")
    Path(args.edits).write_text("\n".join(lines) + "\n")

    report = {
        "registers": selected,
        "gates_added": len(new_gates),
        "gates_removed": len(removable),
        "gates_kept_in_old_cones": len(old_gates - removable),
        "nets_added": len(internal),
        "nets_reused": len(reuse),
        "matches_refused_by_checks": refused,
        "nets_touched": len(touched),
        "removed": sorted(removable),
    }
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"eco_cones: {len(selected)} registers, {len(new_gates)} gates added, {len(removable)} removed "
          f"({len(old_gates - removable)} of the old cones kept, read elsewhere), {len(touched)} nets touched")
    if args.config:
        return check_config(args.config, sorted(removable), args.write_config)
    return 0


if __name__ == "__main__":
    sys.exit(main())
