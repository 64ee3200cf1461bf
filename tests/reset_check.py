#!/usr/bin/env python3
"""Reset structure of a level's netlist: each reset pin enters through a two-flop synchronizer."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIBRARY_GROUPS = [("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                  ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", "")]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
SCAN_PINS = {"SE", "SI"}

# Reset pins and their clocks
RESETS = {
    "cmt": {"rst_core_n": "clk_core", "rst_cfg_n": "clk_cfg"},
    "cmt_slice": {"rst_core_n": "clk_core"},
}


class CheckError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.clock = None
        self.data = set()
        self.asynchronous = set()
        self.sequential = False
        self.clock_gate = False
        self.enables = set()

    @property
    def kind(self):
        if self.clock_gate:
            return "gate"
        if self.sequential:
            return "flop"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = re.sub(r"[\s()]", "", next(iter(self.outputs.values())) or "")
            source = next(iter(self.inputs))
            if function == source:
                return "buffer"
            if function in ("!" + source, source + "'"):
                return "inverter"
        return "logic"


def pins_of(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression or ""))


def library_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as source:
            return source.read()
    with open(path) as source:
        return source.read()


def group_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise CheckError("unbalanced group in Liberty")


def parse_cell(name, body):
    cell = Cell(name)
    if re.search(r"clock_gating_integrated_cell\s*:", body):
        cell.clock_gate = True
    headers = list(re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body))
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
        text = body[header.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", text)
        if not direction:
            continue
        pin = header.group(1)
        if direction.group(1) == "output":
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", text)
            cell.outputs[pin] = function.group(1) if function else None
        elif direction.group(1) == "input":
            cell.inputs.add(pin)
        if re.search(r"clock_gate_(enable|test)_pin\s*:\s*true", text):
            cell.enables.add(pin)
        if re.search(r"clock_gate_clock_pin\s*:\s*true", text):
            cell.clock = pin
    for storage in re.finditer(r"\b(ff|latch)\s*\([^)]*\)\s*\{([^}]*)\}", body):
        cell.sequential = True
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", storage.group(2)))
        clock = attributes.get("clocked_on") or attributes.get("enable")
        if clock:
            cell.clock = sorted(pins_of(clock))[0]
        cell.data |= pins_of(attributes.get("next_state") or attributes.get("data_in")) - SCAN_PINS
        cell.asynchronous |= pins_of(attributes.get("clear")) | pins_of(attributes.get("preset"))
    return cell


def read_cells(needed):
    cells = {}
    for group, version, suffix in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            path = os.path.join(LIBRARY_DIR, "asap7sc7p5t_%s_%s_SS_nldm_%s.lib%s" % (group, threshold, version, suffix))
            if not os.path.isfile(path):
                raise CheckError("Liberty file %s is missing" % path)
            text = library_text(path)
            for header in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
                name = header.group(1)
                if name in needed and name not in cells:
                    cells[name] = parse_cell(name, text[header.start():group_end(text, header.start())])
    return cells


# Netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}


def strip(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def expand(expression, ranges):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for part in split_top(expression[1:-1]) for bit in expand(part, ranges)]
    constant = re.fullmatch(r"(\d+)'[bhdo]([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        return ["<constant>"] * int(constant.group(1))
    if expression.startswith("\\"):
        name, _, rest = expression[1:].partition(" ")
        rest = rest.strip()
    else:
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$.]*)\s*(\[.*\])?", expression)
        if not match:
            raise CheckError("unparsed connection %r" % expression)
        name, rest = match.group(1), match.group(2) or ""
    if rest:
        select = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", rest.replace(" ", ""))
        if not select:
            raise CheckError("unparsed select %r" % expression)
        high = int(select.group(1))
        low = int(select.group(2)) if select.group(2) is not None else high
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path, top):
    with open(path) as source:
        text = strip(source.read())
    match = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise CheckError("%s has no module %s" % (path, top))
    netlist = Netlist()
    ranges = {}
    statements = [statement.strip() for statement in match.group(2).split(";")]
    for statement in statements:
        declaration = re.match(r"^(input|output|inout|wire|reg)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in split_top(names):
                name = name.lstrip("\\").strip()
                if high is not None:
                    ranges[name] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    netlist.ports[name] = kind
    for statement in statements:
        if not statement or re.match(r"^(input|output|inout|wire|reg)\b", statement):
            continue
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            targets, sources = expand(assign.group(1), ranges), expand(assign.group(2), ranges)
            if len(targets) != len(sources):
                raise CheckError("assign widths differ: %s" % statement[:120])
            for number, (target, source) in enumerate(zip(targets, sources)):
                name = "assign#%d.%d" % (len(netlist.instances), number)
                netlist.instances[name] = ("<assign>", {"A": [source], "Y": [target]})
            continue
        instance = re.match(r"^(\\?\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise CheckError("unparsed statement in %s: %s" % (path, statement[:120]))
        cell, name, body = instance.groups()
        pins = {}
        for connection in split_top(body):
            pin = re.fullmatch(r"\.\\?(\S+?)\s*\((.*)\)", connection, re.S)
            if not pin:
                raise CheckError("unparsed connection of %s: %s" % (name, connection[:80]))
            pins[pin.group(1)] = expand(pin.group(2), ranges)
        netlist.instances[name.lstrip("\\")] = (cell.lstrip("\\"), pins)
    return netlist


def connect(netlist, cells):
    for name, (cell, pins) in netlist.instances.items():
        model = cells.get(cell)
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                if cell == "<assign>":
                    output = pin == "Y"
                elif model is not None:
                    output = pin in model.outputs
                else:
                    output = False
                if output:
                    netlist.drivers[bit] = (name, pin_bit)
                else:
                    netlist.loads.setdefault(bit, []).append((name, pin_bit))


def netlist_from(path, work):
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    if not path.endswith(".odb"):
        return path
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not on PATH")
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "write_netlist.tcl")
    netlist = os.path.join(work, "netlist.v")
    with open(script, "w") as tcl:
        tcl.write("read_db {%s}\nwrite_verilog {%s}\nexit\n" % (os.path.abspath(path), netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError("openroad could not write the netlist of %s" % path)
    return netlist


# Tracing

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells

    def kind(self, instance):
        cell = self.netlist.instances[instance][0]
        if cell == "<assign>":
            return "buffer"
        if cell not in self.cells:
            return "macro"
        return self.cells[cell].kind

    def describe(self, instance, pin):
        if instance == "<port>":
            return "output port %s" % pin
        return "%s %s pin %s" % (self.netlist.instances[instance][0], instance, pin)

    def output_bits(self, instance):
        cell, pins = self.netlist.instances[instance]
        names = ["Y"] if cell == "<assign>" else list(self.cells[cell].outputs)
        return [bit for name in names for bit in pins.get(name, [])]

    def pin_bit(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def sinks(self, bit):
        found = list(self.netlist.loads.get(bit, []))
        if self.netlist.ports.get(bit) == "output" or self.netlist.ports.get(bit.split("[")[0]) == "output":
            found.append(("<port>", bit))
        return found

    def buffered_loads(self, bit):
        """Loads of a net seen through buffers and inverters."""
        loads, queue, seen = [], deque([bit]), {bit}
        while queue:
            net = queue.popleft()
            for instance, pin in self.sinks(net):
                if instance != "<port>" and self.kind(instance) in ("buffer", "inverter"):
                    for output in self.output_bits(instance):
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
                else:
                    loads.append((instance, pin))
        return loads

    def cone(self, bit):
        """Endpoints of the combinational fan-out of a net."""
        endpoints, queue, seen = [], deque([bit]), {bit}
        while queue:
            net = queue.popleft()
            for instance, pin in self.sinks(net):
                if instance != "<port>" and self.kind(instance) in ("buffer", "inverter", "logic"):
                    for output in self.output_bits(instance):
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
                else:
                    endpoints.append((instance, pin))
        return endpoints

    def clock_root(self, instance):
        """Port that clocks a flop through buffers and inverters, or why there is none."""
        cell = self.cells[self.netlist.instances[instance][0]]
        bit = self.pin_bit(instance, cell.clock)
        for _ in range(1000):
            if bit is None:
                return None, "unconnected clock"
            if self.netlist.ports.get(bit) == "input":
                return bit, None
            driver = self.netlist.drivers.get(bit)
            if driver is None:
                return None, "clock net %s has no driver" % bit
            kind = self.kind(driver[0])
            if kind == "gate":
                return None, "clocked through clock gate %s" % driver[0]
            if kind not in ("buffer", "inverter"):
                return None, "clocked from %s" % self.describe(*driver)
            source_cell = self.netlist.instances[driver[0]][0]
            source_pin = "A" if source_cell == "<assign>" else next(iter(self.cells[source_cell].inputs))
            bit = self.pin_bit(driver[0], source_pin)
        return None, "clock path does not end"

    def is_data_pin(self, instance, pin):
        return instance != "<port>" and self.kind(instance) == "flop" and \
            pin in self.cells[self.netlist.instances[instance][0]].data

    def is_asynchronous_pin(self, instance, pin):
        return instance != "<port>" and self.kind(instance) == "flop" and \
            pin in self.cells[self.netlist.instances[instance][0]].asynchronous


def check_asynchronous(design, reset):
    failures = []
    for instance, pin in design.cone(reset):
        if design.is_asynchronous_pin(instance, pin):
            failures.append("%s reaches asynchronous %s" % (reset, design.describe(instance, pin)))
    return failures


def check_synchronizer(design, reset, clock, notes):
    """Top rule: one load, the data pin of the first of two flops on the reset's own clock."""
    loads = design.buffered_loads(reset)
    if len(loads) != 1 or not design.is_data_pin(*loads[0]):
        shown = ", ".join(design.describe(*load) for load in loads[:4]) + (" ..." if len(loads) > 4 else "")
        return ["%s drives %d load(s), expected the data pin of one synchronizer flop: %s" % (reset, len(loads), shown or "none")]
    first = loads[0][0]
    root, problem = design.clock_root(first)
    if root != clock:
        return ["%s: first synchronizer flop %s is %s" % (reset, first, problem or "clocked by %s, expected %s" % (root, clock))]
    following = [load for bit in design.output_bits(first) for load in design.buffered_loads(bit)]
    if len(following) != 1 or not design.is_data_pin(*following[0]):
        shown = ", ".join(design.describe(*load) for load in following[:4]) or "none"
        return ["%s: first synchronizer flop %s drives %s, expected the data pin of one flop" % (reset, first, shown)]
    second = following[0][0]
    root, problem = design.clock_root(second)
    if root != clock:
        return ["%s: second synchronizer flop %s is %s" % (reset, second, problem or "clocked by %s, expected %s" % (root, clock))]
    notes.append("%s: synchronizer %s, %s on %s" % (reset, first, second, clock))
    return []


def check_registered(design, reset, clock, notes):
    """Slice rule: registered on the ungated clock, and no register behind a clock gate in its fan-out.

    The slice's reset comes from a clk_core register in the top, so it needs
    no synchronizer of its own. The entry clock gate's enable may use it.
    """
    failures = []
    registered = [instance for instance, pin in design.buffered_loads(reset)
                  if design.is_data_pin(instance, pin) and design.clock_root(instance)[0] == clock]
    endpoints = design.cone(reset)
    notes.append("%s: registered by %s on %s, %d endpoint(s) in its fan-out" % (reset, ", ".join(registered) or "nothing", clock, len(endpoints)))
    if not registered:
        failures.append("%s is not registered on the ungated %s" % (reset, clock))
    for instance, pin in endpoints:
        if design.is_asynchronous_pin(instance, pin):
            continue
        if instance != "<port>" and design.kind(instance) == "flop" and pin in design.cells[design.netlist.instances[instance][0]].data:
            root, problem = design.clock_root(instance)
            if root != clock:
                failures.append("%s reaches %s, which is %s" % (reset, design.describe(instance, pin), problem or "clocked by %s" % root))
        elif instance != "<port>" and design.kind(instance) == "gate" and pin in design.cells[design.netlist.instances[instance][0]].enables:
            root, problem = design.clock_root(instance)
            if root != clock:
                failures.append("%s reaches %s, which is %s" % (reset, design.describe(instance, pin), problem or "clocked by %s" % root))
        else:
            failures.append("%s reaches %s" % (reset, design.describe(instance, pin)))
    return failures


def run(level, path, work):
    netlist = read_netlist(netlist_from(path, work), level)
    needed = {cell for cell, _ in netlist.instances.values()}
    cells = read_cells(needed)
    connect(netlist, cells)
    design = Design(netlist, cells)
    failures = []
    notes = []
    for reset, clock in RESETS[level].items():
        if netlist.ports.get(reset) != "input":
            failures.append("%s is not an input of %s" % (reset, level))
            continue
        if netlist.ports.get(clock) != "input":
            failures.append("%s is not an input of %s" % (clock, level))
            continue
        if level == "cmt_slice":
            failures += check_registered(design, reset, clock, notes)
        else:
            failures += check_synchronizer(design, reset, clock, notes)
        failures += check_asynchronous(design, reset)
    flops = sum(1 for name in netlist.instances if design.kind(name) == "flop")
    summary = "%d instances, %d flops, %d cell types from Liberty, %d without" % (
        len(netlist.instances), flops, len(cells), len({cell for cell in needed if cell not in cells and cell != "<assign>"}))
    return failures, [summary] + notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(RESETS))
    parser.add_argument("netlist", help="synthesized or routed netlist (.v), or a database (.odb)")
    parser.add_argument("--out", help="folder for the result")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "checks", "reset_check", arguments.level))
    os.makedirs(work, exist_ok=True)
    lines = ["reset_check %s: %s" % (arguments.level, os.path.abspath(arguments.netlist))]
    try:
        failures, summary = run(arguments.level, arguments.netlist, work)
        lines += summary
    except (CheckError, OSError, RecursionError) as error:
        failures = ["cannot run: %s" % error]
    lines += failures + ["RESET CHECK %s %s" % (arguments.level, "FAIL" if failures else "PASS")]
    with open(os.path.join(work, "result.txt"), "w") as result:
        result.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
