#!/usr/bin/env python3
"""Traces the scan chains of a netlist and writes the shift testbench for it."""

import argparse
import pathlib
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
ENGINE_MODULE = "sdd_engine"
ENGINE_OUTPUTS = {"scan_out", "out_valid", "out_seq", "out_payload", "out_stats"}

PATTERN_BITS = 48
LEAD_CYCLES = 4
TAIL_CYCLES = 4


class Netlist:
    """One module of a structural netlist: ports, instances and the loads of every net."""

    def __init__(self, path, module=None):
        self.ports = {}
        self.instances = []
        self.loads = {}
        self.driver = {}
        self.name = None
        tokens = [token for token in TOKEN.findall(pathlib.Path(path).read_text())
                  if not token.startswith("//") and not token.startswith("/*")]
        self._parse(tokens, module)
        if self.name is None:
            raise SystemExit(f"scan_chains: no module {module or ''} in {path}")

    def _parse(self, tokens, wanted):
        position = 0
        inside = False
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                name = tokens[position + 1]
                inside = wanted is None or name == wanted
                if inside:
                    self.name = name
                position = self._skip_statement(tokens, position)
                continue
            if token == "endmodule":
                if inside:
                    return
                position += 1
                continue
            end = self._skip_statement(tokens, position)
            if inside:
                self._statement(tokens[position:end - 1])
            position = end

    @staticmethod
    def _skip_statement(tokens, position):
        while tokens[position] != ";":
            position += 1
        return position + 1

    def _statement(self, words):
        if not words:
            return
        if words[0] in ("input", "output", "inout"):
            width = 1
            names = words[1:]
            if names[0] == "[":
                width = int(names[1]) - int(names[3]) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    self.ports[name] = (words[0], width)
            return
        if words[0] in ("wire", "supply0", "supply1"):
            return
        if words[0] == "assign":
            target, source = words[1:words.index("=")], words[words.index("=") + 1:]
            self._add_instance("assign", f"assign_{len(self.instances)}",
                               {"A": [self._net(source)], "Y": [self._net(target)]})
            return
        cell, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                start = position + 3
                position = start
                while True:
                    if words[position] == "(":
                        depth += 1
                    elif words[position] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    position += 1
                pins[pin] = self._connection(words[start:position])
            position += 1
        self._add_instance(cell, name, pins)

    def _connection(self, words):
        if not words:
            return []
        if words[0] == "{":
            nets = []
            current = []
            for word in words[1:-1]:
                if word == ",":
                    nets.append(self._net(current))
                    current = []
                else:
                    current.append(word)
            nets.append(self._net(current))
            return nets
        return [self._net(words)]

    @staticmethod
    def _net(words):
        return "".join(words)

    def _add_instance(self, cell, name, pins):
        index = len(self.instances)
        self.instances.append((cell, name, pins))
        for pin, nets in pins.items():
            output = pin in OUTPUT_PINS or (cell == ENGINE_MODULE and pin in ENGINE_OUTPUTS)
            for bit, net in enumerate(reversed(nets)):
                if output:
                    self.driver[net] = (index, pin, bit)
                else:
                    self.loads.setdefault(net, []).append((index, pin, bit))

    def pin_net(self, index, pin, bit=0):
        nets = self.instances[index][2].get(pin, [])
        if bit >= len(nets):
            return None
        return nets[len(nets) - 1 - bit]

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width)]


class Tracer:
    """Follows every chain from scan_in[i], through buffers, inverters and engine chains."""

    def __init__(self, netlist, engine_chains=None):
        self.netlist = netlist
        self.engine_chains = engine_chains or {}
        self.output_ports = {net: net for name, (direction, _) in netlist.ports.items()
                             if direction == "output" for net in netlist.port_bits(name)}
        self.clock_of = {}
        self.faults = []

    def endpoints(self, net, inverted):
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.output_ports and net.startswith("scan_out"):
                found.append(("port", net, inverted))
            for index, pin, bit in self.netlist.loads.get(net, []):
                cell = self.netlist.instances[index][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, inverted))
                elif (BUFFER.match(cell) or cell == "assign") and pin == "A":
                    pending.append((self.netlist.pin_net(index, "Y"), inverted ^ bool(INVERTER.match(cell))))
                elif cell == ENGINE_MODULE and pin == "scan_in":
                    found.append(("engine", (index, bit), inverted))
        return found

    def clock(self, net):
        start = net
        path = []
        while True:
            if net in self.clock_of:
                result = self.clock_of[net]
                break
            path.append(net)
            if net in self.netlist.ports:
                result = net
                break
            if net not in self.netlist.driver:
                result = f"undriven net {net}"
                break
            index, pin, _ = self.netlist.driver[net]
            cell = self.netlist.instances[index][0]
            if BUFFER.match(cell) or cell == "assign":
                net = self.netlist.pin_net(index, "A")
            elif CLOCK_GATE.match(cell):
                net = self.netlist.pin_net(index, "CLK")
            else:
                result = f"{cell} output {start}"
                break
        for visited in path:
            self.clock_of[visited] = result
        return result

    def trace(self, chain):
        netlist = self.netlist
        net = f"scan_in[{chain}]"
        inverted = False
        flops = []
        clocks = []
        engines = []

        def result(out):
            return {"flops": flops, "length": len(flops) + sum(engine[2] for engine in engines),
                    "inverted": inverted, "out": out, "clocks": clocks, "engines": engines}

        while True:
            ends = self.endpoints(net, inverted)
            if len(ends) != 1:
                where = netlist.instances[flops[-1]][1] if flops else f"scan_in[{chain}]"
                what = "ends" if not ends else f"forks to {len(ends)} places"
                self.faults.append(f"chain {chain}: the chain {what} after {where}")
                return result(None)
            kind, target, inverted = ends[0]
            if kind == "port":
                out = int(re.search(r"\[(\d+)\]", target).group(1))
                break
            if kind == "engine":
                index, bit = target
                engine_chain = self.engine_chains.get(bit)
                if engine_chain is None or engine_chain["out"] is None:
                    self.faults.append(f"chain {chain}: engine chain {bit} has no trace")
                    return result(None)
                name = netlist.instances[index][1]
                engine_width = len(self.engine_chains)
                if name != f"u_engine{chain // engine_width}" or bit != chain % engine_width:
                    self.faults.append(f"chain {chain}: enters {name}.scan_in[{bit}]")
                engines.append((name, bit, engine_chain["length"]))
                clocks.append(self.clock(netlist.pin_net(index, "clk")))
                inverted ^= engine_chain["inverted"]
                net = netlist.pin_net(index, "scan_out", engine_chain["out"])
                continue
            if target in self.on_chain:
                self.faults.append(f"chain {chain}: {netlist.instances[target][1]} is reached twice")
                return result(None)
            self.on_chain.add(target)
            cell = netlist.instances[target][0]
            if not cell.startswith("SDFH"):
                self.faults.append(f"chain {chain}: {netlist.instances[target][1]} ({cell}) is not "
                                   f"a rising-edge scan flop")
            flops.append(target)
            clocks.append(self.clock(netlist.pin_net(target, "CLK")))
            inverted = not inverted
            net = netlist.pin_net(target, "QN")
        return result(out)

    def trace_all(self):
        self.on_chain = set()
        chains = {}
        width = self.netlist.ports.get("scan_in", (None, 0))[1]
        if width == 0:
            self.faults.append("no scan_in port")
        for chain in range(width):
            chains[chain] = self.trace(chain)
            result = chains[chain]
            if result["out"] is not None and result["out"] != chain:
                self.faults.append(f"chain {chain}: scan_in[{chain}] arrives at scan_out[{result['out']}]")
            kinds = sorted(set(result["clocks"]))
            if len(kinds) > 1:
                self.faults.append(f"chain {chain}: mixes clocks {', '.join(kinds)}")
            elif kinds and kinds[0] not in ("clk", "reg_clk"):
                self.faults.append(f"chain {chain}: clocked by {kinds[0]}")

        scan_flops = [index for index, (cell, _, _) in enumerate(self.netlist.instances)
                      if SCAN_FLOP.match(cell)]
        missed = [self.netlist.instances[index][1] for index in scan_flops if index not in self.on_chain]
        if missed:
            self.faults.append(f"{len(missed)} scan flops are on no chain, such as {missed[0]}")
        plain = [name for cell, name, _ in self.netlist.instances if re.match(r"^(DFF|DHL|DLL)", cell)]
        if plain:
            self.faults.append(f"{len(plain)} flops or latches have no scan input, such as {plain[0]}")
        unenabled = self.scan_enable_misses(scan_flops)
        if unenabled:
            self.faults.append(f"{len(unenabled)} scan flops are not enabled by scan_en, such as {unenabled[0]}")
        return chains

    def scan_enable_misses(self, scan_flops):
        polarity = {}
        pending = [("scan_en", True)]
        while pending:
            net, asserted = pending.pop()
            if net in polarity:
                continue
            polarity[net] = asserted
            for index, pin, _ in self.netlist.loads.get(net, []):
                cell = self.netlist.instances[index][0]
                if (BUFFER.match(cell) or cell == "assign") and pin == "A":
                    pending.append((self.netlist.pin_net(index, "Y"), asserted ^ bool(INVERTER.match(cell))))
        return [self.netlist.instances[index][1] for index in scan_flops
                if polarity.get(self.netlist.pin_net(index, "SE")) is not True]


def patterns(count):
    generator = random.Random(7)
    chosen = []
    mask = (1 << PATTERN_BITS) - 1
    while len(chosen) < count:
        value = generator.getrandbits(PATTERN_BITS)
        ones = bin(value).count("1")
        if ones < PATTERN_BITS // 4 or ones > 3 * PATTERN_BITS // 4:
            continue
        if value in chosen or (value ^ mask) in chosen:
            continue
        chosen.append(value)
    return chosen


def instance_lines(netlist):
    lines = []
    for name, (direction, width) in netlist.ports.items():
        if name in ("clk", "reg_clk"):
            value = name
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"    .{name}({value})")
    return f"  {netlist.name} dut (\n" + ",\n".join(lines) + "\n  );"


def write_bench(template, out, netlist, chains, source):
    count = len(chains)
    values = patterns(count)
    longest = max((chain["length"] for chain in chains.values()), default=0)
    cycles = longest + LEAD_CYCLES + PATTERN_BITS + TAIL_CYCLES
    on_reg_clk = [1 if chain["clocks"] and set(chain["clocks"]) == {"reg_clk"} else 0
                  for chain in chains.values()]
    text = pathlib.Path(template).read_text()
    replacements = {
        "CHAINS": str(count),
        "PATTERN_BITS": str(PATTERN_BITS),
        "LEAD_CYCLES": str(LEAD_CYCLES),
        "CYCLES": str(cycles),
        "LENGTHS": ", ".join(str(chain["length"]) for chain in chains.values()),
        "INVERTED": ", ".join(str(int(chain["inverted"])) for chain in chains.values()),
        "ON_REG_CLK": ", ".join(str(value) for value in on_reg_clk),
        "PATTERNS": ",\n    ".join(f"{PATTERN_BITS}'h{value:0{PATTERN_BITS // 4}x}" for value in values),
        "DUT": instance_lines(netlist),
    }
    for key, value in replacements.items():
        text = text.replace(f"@@{key}@@", value)
    leftover = re.search(r"@@\w+@@", text)
    if leftover:
        raise SystemExit(f"scan_chains: {leftover.group(0)} is not filled in")
    header = f"// Generated by tests/scan/scan_chains.py from {template} for {source}\n"
    pathlib.Path(out).write_text(header + text)
    return cycles


def report_lines(netlist, chains):
    lines = [f"{'chain':>5} {'length':>7} {'inverts':>7} {'clock':>8} {'out':>4}  first and last flop"]
    for chain, result in chains.items():
        clocks = ",".join(sorted(set(result["clocks"]))) or "-"
        names = [netlist.instances[index][1] for index in result["flops"]]
        ends = f"{names[0]} ... {names[-1]}" if names else "-"
        if result["engines"]:
            ends = " ".join(f"{name}.scan_in[{bit}]" for name, bit, _ in result["engines"])
        out = "-" if result["out"] is None else str(result["out"])
        lines.append(f"{chain:>5} {result['length']:>7} {'yes' if result['inverted'] else 'no':>7} "
                     f"{clocks:>8} {out:>4}  {ends}")
        if names and re.search(r"stage1", names[-1]):
            lines.append(f"      note: chain {chain} ends on {names[-1]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level under test")
    parser.add_argument("--module", help="its top module, if the file holds several")
    parser.add_argument("--engine", help="netlist of sdd_engine, where the level instantiates it")
    parser.add_argument("--template", required=True)
    parser.add_argument("--out", required=True, help="folder for the bench, file list and report")
    parser.add_argument("--source", action="append", default=[],
                        help="a further file for the simulator's file list (models, engine)")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    faults = []

    engine_chains = None
    if args.engine:
        engine = Netlist(args.engine, ENGINE_MODULE)
        engine_tracer = Tracer(engine)
        engine_chains = engine_tracer.trace_all()
        faults += [f"{ENGINE_MODULE}: {fault}" for fault in engine_tracer.faults]

    netlist = Netlist(args.netlist, args.module)
    tracer = Tracer(netlist, engine_chains)
    chains = tracer.trace_all()
    faults += tracer.faults

    lines = [f"scan chains of {netlist.name} in {args.netlist}"] + report_lines(netlist, chains)
    lengths = [chain["length"] for chain in chains.values()]
    if lengths:
        lines.append(f"{len(lengths)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    lines += [f"FAULT {fault}" for fault in faults]

    bench = out / "scan_tb.sv"
    cycles = write_bench(args.template, bench, netlist, chains, args.netlist)
    lines.append(f"bench {bench}: {cycles} shift cycles")
    (out / "chains.txt").write_text("\n".join(lines) + "\n")
    sources = args.source + [args.netlist, str(bench), "--top-module scan_tb"]
    (out / "files.f").write_text("\n".join(sources) + "\n")
    print("\n".join(lines))

    if faults:
        print(f"TRACE FAIL: {len(faults)} faults")
        return 1
    print("TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
