#!/usr/bin/env python3
"""Agreement of one level's hand-off views: netlist, Liberty, LEF, pin table, SPEF, GDS and SDC."""

import argparse
import csv
import io
import os
import re
import statistics
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CLOCK = "clk_core"
SUPPLIES = ("VDD", "VSS")
LOAD_VARIABLE = "total_output_net_capacitance"


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="ascii") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if not text.strip():
        raise Failure(f"{path} is empty")
    return text


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Netlist
def netlist_ports(path, name):
    """Ports of module name, bit by bit, with their direction."""
    text = read_text(path)
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(name), text, re.S)
    if not header:
        raise Failure(f"{path}: no module {name}")
    end = re.compile(r"\bendmodule\b").search(text, header.end())
    if not end:
        raise Failure(f"{path}: module {name} has no endmodule")
    listed = {port.strip().lstrip("\\") for port in header.group(1).split(",")}

    ports = {}
    declared = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
    for match in declaration.finditer(text, header.end(), end.start()):
        direction, msb, lsb, names = match.groups()
        for port in names.split(","):
            port = port.strip().lstrip("\\")
            declared.add(port)
            if msb is None:
                ports[port] = direction
                continue
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{port}[{bit}]"] = direction
    if not ports:
        raise Failure(f"{path}: module {name} declares no ports")
    if declared != listed:
        raise Failure(f"{path}: the header of {name} lists other ports than it declares, "
                      f"e.g. {sorted(declared ^ listed)[:3]}")
    return {port: direction for port, direction in ports.items() if port not in SUPPLIES}


# Liberty
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\s*\n|"[^"]*"|[{}();:,]|[^\s{}();:,"\\]+|(.)', re.S)


def parse_liberty(path):
    text = read_text(path)
    tokens = []
    starts_line = []
    newline = True
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1) is not None:
            raise Failure(f"{path}: line {line_of(text, match.start())}: cannot read {match.group(1)!r}")
        token = match.group(0)
        if token[0].isspace():
            newline = newline or "\n" in token
            continue
        if token.startswith(("/*", "\\")):
            continue
        tokens.append((token, match.start()))
        starts_line.append(newline)
        newline = False

    def fail(index, problem):
        position = tokens[min(index, len(tokens) - 1)][1]
        raise Failure(f"{path}: line {line_of(text, position)}: {problem}")

    def token(index):
        return tokens[index][0] if index < len(tokens) else None

    root = Group("", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        word = token(index)
        if word == "}":
            if len(stack) == 1:
                fail(index, "a brace closes no group")
            stack.pop()
            index += 1
            continue
        if word in ("{", "(", ")", ";", ":", ","):
            fail(index, f"unexpected {word!r}")

        # Simple attribute
        # A value may end at the line's end instead of a ';', as in the area that write_timing_model writes.
        if token(index + 1) == ":":
            end = index + 2
            while token(end) not in (";", ":", "(", ")", "{", "}", None) and not (end > index + 2 and starts_line[end]):
                end += 1
            ended = token(end) == ";" or token(end) is None or starts_line[end]
            if end == index + 2 or not ended:
                fail(index, f"attribute {word} has no value, or no ';' after it")
            stack[-1].attributes[word] = " ".join(token(part).strip('"') for part in range(index + 2, end))
            index = end + 1 if token(end) == ";" else end
            continue

        # Group or complex attribute
        if token(index + 1) != "(":
            fail(index, f"{word} is neither an attribute nor a group")
        end = index + 2
        while token(end) not in (")", "(", "{", "}", ";", None):
            end += 1
        if token(end) != ")":
            fail(index, f"the arguments of {word} are not closed")
        names = [token(part).strip('"') for part in range(index + 2, end) if token(part) != ","]
        if token(end + 1) == "{":
            group = Group(word, names)
            stack[-1].groups.append(group)
            stack.append(group)
        elif token(end + 1) == ";":
            stack[-1].attributes[word] = names
        else:
            fail(end, f"{word}(...) is followed by neither '{{' nor ';'")
        index = end + 2
    if len(stack) != 1:
        raise Failure(f"{path}: group {stack[-1].kind}({', '.join(stack[-1].names)}) is not closed")
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        raise Failure(f"{path}: no single library group")
    return root.groups[0]


def numbers(path, where, strings):
    try:
        return [float(value) for string in strings for value in string.split(",")]
    except ValueError:
        raise Failure(f"{path}: {where}: not a list of numbers: {strings}")


def smallest_load_delay(path, pin, table, templates):
    """The first value of a table over the output load, taken at its smallest load."""
    where = f"{pin} {table.kind}({', '.join(table.names)})"
    values = numbers(path, where, table.attributes.get("values", []))
    if table.names == ["scalar"] and len(values) == 1:
        return values[0]
    template = templates.get(table.names[0] if table.names else None)
    if template is None:
        raise Failure(f"{path}: {where}: no such table template")
    if template.attributes.get("variable_1") != LOAD_VARIABLE or "variable_2" in template.attributes:
        raise Failure(f"{path}: {where}: the table is not over {LOAD_VARIABLE} alone")
    loads = numbers(path, where, table.attributes.get("index_1", template.attributes.get("index_1", [])))
    if not loads or len(loads) != len(values):
        raise Failure(f"{path}: {where}: {len(loads)} loads against {len(values)} values")
    return values[loads.index(min(loads))]


def liberty_view(path, name, corner):
    """Pin directions of cell name, and the clock-to-output delay of each output timed from clk_core."""
    library = parse_liberty(path)
    if library.names != [f"{name}_{corner}"]:
        raise Failure(f"{path}: library {library.names} is not {name}_{corner}")
    cells = [cell for cell in library.find("cell") if cell.names == [name]]
    if len(cells) != 1:
        raise Failure(f"{path}: no single cell {name}")
    templates = {template.names[0]: template for template in library.find("lu_table_template") if template.names}

    pins = {}
    delays = {}
    buses = cells[0].find("bus") + cells[0].find("bundle")
    for parent in [cells[0]] + buses:
        for group in parent.find("pin"):
            direction = group.attributes.get("direction", parent.attributes.get("direction"))
            for pin in group.names:
                pins[pin] = direction
            if direction != "output":
                continue
            for timing in group.find("timing"):
                arc = (timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
                if arc != (CLOCK, "rising_edge"):
                    continue
                tables = timing.find("cell_rise")
                if len(tables) != 1:
                    raise Failure(f"{path}: {group.names[0]}: the {CLOCK} arc has {len(tables)} cell_rise tables")
                for pin in group.names:
                    if pin in delays:
                        raise Failure(f"{path}: {pin} has more than one {CLOCK} arc")
                    delays[pin] = smallest_load_delay(path, pin, tables[0], templates)
    if not delays:
        raise Failure(f"{path}: no {CLOCK} output arcs")
    return {pin: direction for pin, direction in pins.items() if pin not in SUPPLIES}, delays


# LEF
def lef_view(path, name):
    """Pin directions and layers of macro name, and its size."""
    text = read_text(path)
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % ((re.escape(name),) * 2), text, re.S | re.M)
    if not macro:
        raise Failure(f"{path}: no MACRO {name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Failure(f"{path}: MACRO {name} has no SIZE")

    pins = {}
    blocks = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
    for pin, block in blocks:
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", block, re.M)
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", block, re.M))
        if not direction or not layers:
            raise Failure(f"{path}: PIN {pin} has no DIRECTION or no LAYER")
        pins[pin.replace("\\", "")] = (direction.group(1).lower(), layers)
    statements = len(re.findall(r"^\s*PIN\s", body, re.M))
    if len(blocks) != statements:
        raise Failure(f"{path}: {statements} PIN statements, but {len(blocks)} end by name")
    missing = [supply for supply in SUPPLIES if supply not in pins]
    if missing:
        raise Failure(f"{path}: no supply pin {', '.join(missing)}")
    return pins, (float(size.group(1)), float(size.group(2)))


def compare_ports(view, ports, pins):
    """Failures where a view's pins and directions differ from the netlist's ports."""
    failures = []
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - set(SUPPLIES))
    turned = sorted(port for port in set(ports) & set(pins) if pins[port] != ports[port])
    if missing:
        failures.append(f"{view}: {len(missing)} ports missing, e.g. {missing[:4]}")
    if extra:
        failures.append(f"{view}: {len(extra)} pins that are no port, e.g. {extra[:4]}")
    if turned:
        failures.append(f"{view}: {len(turned)} pins of another direction than the port, e.g. {turned[:4]}")
    return failures


# Pin table
def pin_rows(path):
    text = read_text(path)
    reader = csv.DictReader(io.StringIO(text))
    if not reader.fieldnames or not {"pin", "layer"} <= set(reader.fieldnames):
        raise Failure(f"{path}: no pin and layer columns ({reader.fieldnames})")
    rows = list(reader)
    if not rows or any(not row["pin"] or not row["layer"] for row in rows):
        raise Failure(f"{path}: no rows, or a row without pin or layer")
    return rows


# SPEF and SDC
def spef_design(path):
    try:
        with open(path, "rb") as handle:
            head = handle.read(4096).decode("ascii", "replace")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)', head, re.M)
    if not head.startswith("*SPEF") or not design:
        raise Failure(f"{path}: no SPEF header with *DESIGN")
    return design.group(1)


def sdc_design(path):
    design = re.search(r"^\s*current_design\s+(\S+)", read_text(path), re.M)
    if not design:
        raise Failure(f"{path}: no current_design")
    return design.group(1)


def check(folder, name):
    """Figure lines and failures of one hand-off folder."""
    figures = []
    failures = []

    def view(suffix):
        return os.path.join(folder, name + suffix)

    ports = {}
    try:
        ports = netlist_ports(view(".v"), name)
        outputs = sum(1 for direction in ports.values() if direction == "output")
        figures.append(f"netlist: {len(ports)} ports, {outputs} outputs")
    except Failure as error:
        failures.append(str(error))

    # Liberty of each corner
    delays = {}
    for corner in CORNERS:
        path = view(f"_{corner}.lib")
        try:
            pins, delays[corner] = liberty_view(path, name, corner)
        except Failure as error:
            failures.append(str(error))
            continue
        values = delays[corner].values()
        figures.append(f"{os.path.basename(path)}: {len(values)} {CLOCK} outputs, "
                       f"clock-to-output at the smallest load median {statistics.median(values):.1f} ps, "
                       f"{min(values):.1f} to {max(values):.1f} ps")
        if ports:
            failures += compare_ports(os.path.basename(path), ports, pins)

    # Corner order
    if len(delays) == len(CORNERS):
        timed = set(delays["slow"])
        if any(set(delays[corner]) != timed for corner in CORNERS):
            failures.append(f"liberty: the outputs with a {CLOCK} arc differ between corners")
        timed = timed.intersection(*delays.values())
        unordered = sorted(pin for pin in timed if not delays["fast"][pin] < delays["typ"][pin] < delays["slow"][pin])
        if unordered:
            failures.append(f"liberty: {len(unordered)} of {len(timed)} outputs not fast < typ < slow, "
                            f"e.g. {unordered[:3]}")
        else:
            figures.append(f"liberty: fast < typ < slow on all {len(timed)} {CLOCK} outputs")

    # LEF and pin table
    lef = {}
    try:
        lef, (width, height) = lef_view(view(".lef"), name)
        figures.append(f"lef: {len(lef)} pins, {width:g} x {height:g} um")
        if ports:
            failures += compare_ports("lef", ports, {pin: direction for pin, (direction, _) in lef.items()})
    except Failure as error:
        failures.append(str(error))
    try:
        rows = pin_rows(view("_pins.csv"))
        listed = {row["pin"] for row in rows}
        absent = set(ports) - listed
        extra = listed - set(ports)
        if ports and (absent or extra):
            failures.append(f"pin table: {len(absent)} ports not in it, {len(extra)} pins that are no port, "
                            f"e.g. {sorted(absent | extra)[:4]}")
        wrong = sorted({row["pin"] for row in rows if row["pin"] in lef and row["layer"] not in lef[row["pin"]][1]})
        if wrong:
            failures.append(f"lef: {len(wrong)} pins on another layer than the pin table, e.g. {wrong[:3]}")
    except Failure as error:
        failures.append(str(error))

    # Parasitics, layout and constraints
    for corner in CORNERS:
        try:
            design = spef_design(view(f"_{corner}.spef"))
            if design != name:
                failures.append(f"{name}_{corner}.spef: *DESIGN is {design}, not {name}")
        except Failure as error:
            failures.append(str(error))
    gds = view(".gds")
    if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
        failures.append(f"{gds} is missing or empty")
    for mode in MODES:
        try:
            design = sdc_design(view(f"_{mode}.sdc"))
            if design != name:
                failures.append(f"{name}_{mode}.sdc: current_design is {design}, not {name}")
        except Failure as error:
            failures.append(str(error))
    return figures, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder of one level")
    parser.add_argument("name", help="design name, as in NAME.v and NAME_slow.lib")
    args = parser.parse_args()

    figures, failures = check(args.folder, args.name)
    for line in figures:
        print(line)
    for failure in failures:
        print("FAIL " + failure)
    print(f"handoff_views {args.folder}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
