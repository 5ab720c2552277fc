#!/usr/bin/env python3
"""Check hand-off constraints: plain SDC, read by OpenSTA alone, with a budget on every port."""
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# SDC 2.1 commands, and what may stand in brackets: object queries, and list, which the timer
# writes for a group of objects. expr and set are SDC too, but a computed value or a variable
# is just what the hand-off must not need.
SDC_COMMANDS = {
    "current_design", "current_instance", "set_hierarchy_separator", "set_units",
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_max_delay", "set_max_time_borrow", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance",
    "set_max_fanout", "set_max_transition", "set_min_capacitance", "set_operating_conditions",
    "set_port_fanout_number", "set_resistance", "set_timing_derate", "set_voltage",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group", "create_voltage_area", "set_level_shifter_strategy",
    "set_level_shifter_threshold", "set_max_dynamic_power", "set_max_leakage_power",
}
QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "current_instance",
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
    "list",
}
DELAY_FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall", "-level_sensitive",
               "-network_latency_included", "-source_latency_included"}
DELAY_OPTIONS = {"-clock", "-reference_pin"}
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class Word:
    def __init__(self, text):
        self.text = text
        self.scripts = []
        self.variable = False
        self.expanded = False

    def literal(self):
        return not self.scripts and not self.variable and not self.expanded


class Command:
    def __init__(self, line):
        self.line = line
        self.words = []


class ParseError(Exception):
    pass


class Parser:
    def __init__(self, text, line=1):
        self.text = text
        self.at = 0
        self.line = line

    def peek(self, offset=0):
        index = self.at + offset
        return self.text[index] if index < len(self.text) else ""

    def advance(self):
        char = self.text[self.at]
        self.at += 1
        if char == "\n":
            self.line += 1
        return char

    def commands(self):
        found = []
        while self.at < len(self.text):
            char = self.peek()
            if char in " \t\r\n;":
                self.advance()
            elif char == "\\" and self.peek(1) == "\n":
                self.advance()
                self.advance()
            elif char == "#":
                self.comment()
            else:
                found.append(self.command())
        return found

    def comment(self):
        while self.at < len(self.text) and self.peek() != "\n":
            if self.peek() == "\\":
                self.advance()
            if self.at < len(self.text):
                self.advance()

    def command(self):
        command = Command(self.line)
        while self.at < len(self.text):
            char = self.peek()
            if char in " \t\r":
                self.advance()
            elif char == "\\" and self.peek(1) == "\n":
                self.advance()
                self.advance()
            elif char in "\n;":
                break
            else:
                command.words.append(self.word())
        return command

    def word(self):
        expanded = self.text.startswith("{*}", self.at) and self.peek(3) not in " \t\r\n;"
        if expanded:
            for _ in range(3):
                self.advance()
        if self.peek() == "{":
            word = self.braced()
        elif self.peek() == '"':
            word = self.substituted('"')
        else:
            word = self.substituted(None)
        word.expanded = expanded
        return word

    def braced(self):
        start_line = self.line
        self.advance()
        depth, start = 1, self.at
        while self.at < len(self.text):
            char = self.advance()
            if char == "\\" and self.at < len(self.text):
                self.advance()
            elif char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    if self.peek() not in " \t\r\n;":
                        raise ParseError(f"line {self.line}: extra characters after a closing brace")
                    return Word(self.text[start:self.at - 1])
        raise ParseError(f"line {start_line}: brace not closed")

    def substituted(self, quote):
        start_line = self.line
        if quote:
            self.advance()
        start = self.at
        word = Word("")
        while self.at < len(self.text):
            char = self.peek()
            if quote and char == quote:
                word.text = self.text[start:self.at]
                self.advance()
                if self.peek() not in " \t\r\n;":
                    raise ParseError(f"line {self.line}: extra characters after a closing quote")
                return word
            if not quote and char in " \t\r\n;":
                break
            if char == "\\":
                self.advance()
                if self.at < len(self.text):
                    self.advance()
            elif char == "$":
                word.variable = True
                self.advance()
            elif char == "[":
                word.scripts.append(self.bracket())
            else:
                self.advance()
        if quote:
            raise ParseError(f"line {start_line}: quote not closed")
        word.text = self.text[start:self.at]
        return word

    def bracket(self):
        start_line = self.line
        self.advance()
        start, depth, braces = self.at, 1, 0
        while self.at < len(self.text):
            char = self.advance()
            if char == "\\" and self.at < len(self.text):
                self.advance()
            elif char == "{":
                braces += 1
            elif char == "}" and braces:
                braces -= 1
            elif char == "[" and not braces:
                depth += 1
            elif char == "]" and not braces:
                depth -= 1
                if depth == 0:
                    return (start_line, self.text[start:self.at - 1])
        raise ParseError(f"line {start_line}: bracket not closed")


def parse(text):
    return Parser(text).commands()


def plain_problems(text):
    """Everything in the file that is not a literal SDC command."""
    try:
        commands = parse(text)
    except ParseError as error:
        return [str(error)], []
    problems = []
    for command in commands:
        problems += command_problems(command, SDC_COMMANDS, "SDC command")
    if not commands:
        problems.append("no commands")
    return problems, commands


def command_problems(command, allowed, kind):
    first = command.words[0]
    name = first.text if first.literal() else None
    if name is None or name not in allowed:
        shown = first.text if first.literal() else "a substituted command name"
        return [f"line {command.line}: {shown} is not an {kind}"]
    problems = []
    for word in command.words[1:]:
        if word.variable:
            problems.append(f"line {command.line}: {name} reads a variable ({word.text})")
        if word.expanded:
            problems.append(f"line {command.line}: {name} expands a list ({{*}}{word.text})")
        for line, script in word.scripts:
            try:
                inner = Parser(script, line).commands()
            except ParseError as error:
                problems.append(str(error))
                continue
            if len(inner) != 1:
                problems.append(f"line {line}: [{script}] is not a single object query")
            for query in inner:
                problems += command_problems(query, QUERIES, "object query")
    if name in ("set_input_delay", "set_output_delay") and not problems:
        problems += delay_problems(command, name)
    return problems


def delay_problems(command, name):
    words = command.words[1:]
    values, options, index = [], set(), 0
    while index < len(words):
        word = words[index]
        if word.literal() and word.text in DELAY_FLAGS:
            options.add(word.text)
        elif word.literal() and word.text in DELAY_OPTIONS:
            options.add(word.text)
            index += 1
        else:
            values.append(word)
        index += 1
    problems = []
    numbers = [word for word in values if word.literal() and NUMBER.match(word.text)]
    if len(values) != 2 or len(numbers) != 1:
        problems.append(f"line {command.line}: {name} needs one numeric delay and one port list")
    for option in ("-clock", "-reference_pin"):
        if option not in options:
            problems.append(f"line {command.line}: {name} has no {option}")
    return problems


# The timer's session: the level alone, then the constraints, then what the timer holds
SESSION = """\
foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_verilog {{{netlist}}}
link_design {{{top}}}
puts "handoff-check: reading"
if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{
  puts "read_sdc stopped: $message"
}}
puts "handoff-check: read"
foreach port [get_ports *] {{
  puts "handoff-check: port [get_full_name $port] [get_property $port direction]"
}}
write_sdc -no_timestamp -digits 6 {{{held}}}
puts "handoff-check: done"
"""


def timer_session(sta, top, netlist, libraries, sdc):
    """Messages of read_sdc, the ports with their directions and the constraints as held."""
    with tempfile.TemporaryDirectory() as folder:
        held = Path(folder) / "held.sdc"
        script = Path(folder) / "session.tcl"
        script.write_text(SESSION.format(libraries=" ".join(str(Path(name).resolve()) for name in libraries),
                                         netlist=Path(netlist).resolve(), top=top,
                                         sdc=Path(sdc).resolve(), held=held))
        try:
            result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script)],
                                    capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            return [f"the timer did not run: {error}"], {}, ""
        lines = result.stdout.splitlines()
        problems = []
        if result.returncode != 0:
            problems.append(f"the timer exited with {result.returncode}")
        problems += [f"timer: {line}" for line in result.stderr.splitlines() if line.strip()]
        if "handoff-check: read" not in lines or "handoff-check: done" not in lines:
            tail = " | ".join(lines[-5:])
            return problems + [f"the timer's session did not finish: {tail}"], {}, ""
        reading = lines[lines.index("handoff-check: reading") + 1:lines.index("handoff-check: read")]
        problems += [f"timer: {line}" for line in reading if line.strip()]
        ports = {}
        for line in lines:
            if line.startswith("handoff-check: port "):
                name, direction = line.split()[2:4]
                ports[name] = direction
        after = lines[lines.index("handoff-check: read") + 1:]
        problems += [f"timer: {line}" for line in after
                     if line.strip() and not line.startswith("handoff-check: ")]
        return problems, ports, held.read_text() if held.exists() else ""


def object_names(word, query):
    """Names in [query {a b}] and [list [query a] [query b]] words; None where the word is
    something else."""
    names = []
    for _, script in word.scripts:
        inner = parse(script)[0].words
        if inner[0].text == "list":
            for argument in inner[1:]:
                found = object_names(argument, query)
                if found is None:
                    return None
                names += found
            continue
        if inner[0].text != query:
            return None
        for argument in inner[1:]:
            if argument.text.startswith("-"):
                return None
            names += argument.text.split()
    return names if word.scripts else None


def budget_problems(held_text, ports):
    """Every port but the clocks' needs max and min delays at both edges, unless it is held
    constant or bounded only by a set_max_delay without a clock."""
    commands = parse(held_text)
    clocks, constant, bounded, unreferenced = set(), set(), set(), set()
    budgets = {}
    for command in commands:
        words = command.words
        name = words[0].text
        if name == "create_clock" and object_names(words[-1], "get_ports"):
            clocks.update(object_names(words[-1], "get_ports"))
        elif name == "set_case_analysis":
            constant.update(object_names(words[-1], "get_ports") or [])
        elif name == "set_max_delay":
            for index, word in enumerate(words[:-1]):
                if word.text in ("-from", "-to"):
                    bounded.update(object_names(words[index + 1], "get_ports") or [])
        elif name in ("set_input_delay", "set_output_delay"):
            flags = {word.text for word in words if word.literal()}
            targets = object_names(words[-1], "get_ports")
            if targets is None:
                raise SystemExit(f"check_handoff_sdc: the timer wrote an unexpected {name} on line {command.line}")
            # The timer writes back only a reference pin that it found
            if "-reference_pin" not in flags:
                unreferenced.update(targets)
            sides = [side for side in ("max", "min") if f"-{side}" in flags] or ["max", "min"]
            edges = [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]
            kind = "input" if name == "set_input_delay" else "output"
            for target in targets:
                for side in sides:
                    for edge in edges:
                        budgets.setdefault(target, set()).add((kind, side, edge))
    problems, exempt = [], []
    for port, direction in sorted(ports.items()):
        if port in clocks:
            continue
        kinds = {"input": ["input"], "output": ["output"], "inout": ["input", "output"]}.get(direction)
        if kinds is None:
            problems.append(f"{port}: direction {direction} is not understood")
            continue
        have = budgets.get(port, set())
        if not have and (port in constant or port in bounded):
            exempt.append(port)
            continue
        missing = [f"{kind} {side} {edge}" for kind in kinds for side in ("max", "min")
                   for edge in ("rise", "fall") if (kind, side, edge) not in have]
        if missing:
            problems.append(f"{port}: no delay for {', '.join(missing)}")
    problems += [f"{port}: a delay has no reference pin as the timer holds it" for port in sorted(unreferenced)]
    unknown = sorted(set(budgets) - set(ports))
    problems += [f"{port}: a delay names a port that the netlist lacks" for port in unknown]
    return problems, exempt, len(clocks)


def check(sdc, args):
    text = Path(sdc).read_text()
    problems, commands = plain_problems(text)
    if problems:
        return problems, "not read by the timer"
    delays = sum(1 for command in commands if command.words[0].text in ("set_input_delay", "set_output_delay"))
    notes = []
    for libraries in args.liberty:
        timer, ports, held = timer_session(args.sta, args.top, args.netlist, libraries, sdc)
        problems += timer
        if timer:
            continue
        if not ports:
            problems.append("the timer listed no ports")
            continue
        budgets, exempt, clocks = budget_problems(held, ports)
        problems += budgets
        notes.append(f"{len(ports)} ports ({clocks} of them clocks), {delays} delays"
                     + (f", no delay but held constant or bounded by set_max_delay: {summary(exempt)}"
                        if exempt else ""))
    return problems, "; ".join(dict.fromkeys(notes))


def summary(names):
    groups = {}
    for name in names:
        groups.setdefault(re.sub(r"\[\d+\]$", "[*]", name), []).append(name)
    return " ".join(group if len(members) > 1 else members[0] for group, members in groups.items())


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--liberty", nargs="+", action="append", required=True,
                        help="Liberty files of one corner; give the option again for each further corner")
    parser.add_argument("--sta", default="sta", help="the OpenSTA command")
    parser.add_argument("--sdc", nargs="+", required=True, help="the constraints to check")
    args = parser.parse_args(argv[1:])
    failed = 0
    for sdc in args.sdc:
        if not Path(sdc).is_file():
            print(f"FAIL {sdc}: no such file")
            failed += 1
            continue
        problems, note = check(sdc, args)
        if problems:
            failed += 1
            print(f"FAIL {sdc}: {note}" if note else f"FAIL {sdc}")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  and {len(problems) - 20} more")
        else:
            print(f"PASS {sdc}: {note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
