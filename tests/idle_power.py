#!/usr/bin/env python3
"""Standard-cell power of the engine idle and at full load, from RTL activity on the flat netlist."""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

from flat_timing import BUILD, ROOT, SDC, SLICES, Failure, level_inputs, liberty_files, prepare, run_tool, write_result

OUT = BUILD / "figures" / "idle_power"
MAX_RATIO = 0.15
RUNS = ("idle", "workload")
SRAM_MW = {"fakeram_256x128": 3.0, "fakeram7_64x28": 0.5}
SRAM_COUNT = {"fakeram_256x128": 32, "fakeram7_64x28": 32}

# The bench marks its measuring stretch in these variables: the 2,000-cycle hit window of the workload run
# and the 4,000 quiet cycles of the idle run.
WINDOW_FLAGS = {"workload": "window_open", "idle": "watch_quiet"}

CLOCK_GATE_MODEL = """\
// Clock gate for simulation: the enable is latched while the clock is low.
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

WRAPPER = """\
`timescale 1ps/1ps
// Dumps the engine's activity and prints where the bench's measuring stretches begin and end.
module power_top;
  cmt_tb tb();
  string dump_file;
  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "activity.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, power_top.tb.dut);
  end
{watches}
endmodule
"""

WATCH = """  always @(posedge tb.{flag}) $display("POWER open {flag} %0t", $time);
  always @(negedge tb.{flag}) $display("POWER close {flag} %0t", $time);
"""


# Simulation

def design():
    try:
        return json.loads((ROOT / "designs" / "cmt.json").read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read designs/cmt.json: {error}")


def build_bench(folder, threads):
    spec = design()
    sources = [ROOT / path for path in spec["files"]] + [ROOT / path for path in spec["bench"]["files"]]
    models = sorted((ROOT / "models").glob("fakeram*.sv"))
    if len(models) != 2:
        raise Failure("models/ should hold the two SRAM models")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "clock_gate.sv").write_text(CLOCK_GATE_MODEL)
    watches = "".join(WATCH.format(flag=flag) for flag in WINDOW_FLAGS.values())
    (folder / "power_top.sv").write_text(WRAPPER.format(watches=watches))
    includes = sorted({f"-I{path.parent}" for path in sources}) + [f"-I{ROOT}"]
    # Every array element and wide vector must be in the dump, since registers are matched bit by bit.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-max-array", "4096",
               "--trace-max-width", "65536", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(threads), "--Mdir", str(folder / "obj"), "--top-module",
               "power_top", "-o", "bench", *includes, *map(str, models), str(folder / "clock_gate.sv"),
               *map(str, sources), str(folder / "power_top.sv")]
    binary = folder / "obj" / "bench"
    newest = max(path.stat().st_mtime for path in sources + models)
    recorded = folder / "build.cmd"
    same = recorded.is_file() and recorded.read_text() == shlex.join(command) + "\n"
    if same and binary.is_file() and binary.stat().st_mtime > newest:
        return binary
    binary.unlink(missing_ok=True)
    recorded.write_text(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        raise Failure("verilator is not installed")
    except subprocess.TimeoutExpired:
        raise Failure("the bench build timed out")
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode or not binary.is_file():
        raise Failure(f"the bench did not build, see {folder / 'build.log'}")
    return binary


def simulate(binary, run, folder):
    spec = design()
    plusargs = next((entry.split() for entry in spec["bench"]["plusargs"] if f"+test={run}" in entry.split()), None)
    if plusargs is None:
        raise Failure(f"designs/cmt.json has no +test={run} run")
    period = next(clock["period_ns"] for clock in spec["clocks"] if clock["port"] == "clk_core")
    dump = folder / f"{run}.vcd"
    dump.unlink(missing_ok=True)
    command = [str(binary), "+verilator+seed+1", *plusargs, f"+period_ns={period}", f"+dump={dump}"]
    (folder / f"{run}.cmd").write_text(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise Failure(f"the {run} run timed out")
    log = result.stdout + result.stderr
    (folder / f"{run}.log").write_text(log)
    if result.returncode or "BENCH PASS" not in log:
        reason = re.search(r"^BENCH FAIL.*$", log, re.M)
        raise Failure(f"the {run} run did not pass: {reason.group(0) if reason else 'no BENCH PASS'}")
    flag = WINDOW_FLAGS[run]
    opens = [int(value) for value in re.findall(rf"^POWER open {flag} (\d+)$", log, re.M)]
    closes = [int(value) for value in re.findall(rf"^POWER close {flag} (\d+)$", log, re.M)]
    if not opens or not closes or closes[0] <= opens[0]:
        raise Failure(f"the {run} run marked no measuring stretch with {flag}")
    if not dump.is_file():
        raise Failure(f"the {run} run wrote no {dump}")
    return dump, (opens[0], closes[0])


# Netlist registers and their RTL names

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def netlist_cells(path, module):
    """(instance, cell, output pin) of each flop and clock gate in one module of a netlist."""
    text = Path(path).read_text()
    start = re.search(rf"^module {module}\b", text, re.M)
    if not start:
        raise Failure(f"{path} has no module {module}")
    end = text.find("endmodule", start.end())
    cells = []
    for match in INSTANCE.finditer(text, start.end(), end):
        cell, name, pins = match.groups()
        name = name[1:] if name.startswith("\\") else name
        if cell.startswith("ICG"):
            cells.append((name, cell, "GCLK"))
        elif re.match(r"(SDF|DFF)", cell):
            # A flop whose output is left open gets no activity and counts as unmatched.
            output = "QN" if ".QN(" in pins else ("Q" if ".Q(" in pins else None)
            cells.append((name, cell, output))
    return cells


def rtl_bit(instance, cell):
    """The RTL signal and bit that a netlist register or clock gate stands for, or None."""
    if cell.startswith("ICG"):
        return instance + ".GCLK", None
    name = SUFFIX.sub("", instance)
    if name == instance or name.startswith("_"):
        return None
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", name)
    base, indices = match.group(1), [int(value) for value in re.findall(r"\[(\d+)\]", match.group(2))]
    return base, indices


# VCD

def read_header(path):
    """Variables by full name: (id, width, msb, lsb); the timescale in ps."""
    variables = {}
    scopes = []
    scale = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                msb, lsb = width - 1, 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                    msb = int(bounds.group(1))
                    lsb = int(bounds.group(2)) if bounds.group(2) is not None else msb
                full = ".".join(scopes + [name])
                variables[full.replace("(", "[").replace(")", "]")] = (code, width, msb, lsb)
            elif words[0] == "$timescale":
                text = line if len(words) > 1 else next(stream)
                found = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                if found:
                    unit = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}[found.group(2)]
                    scale = int(found.group(1)) * unit
    if scale is None:
        raise Failure(f"{path} has no timescale")
    return variables, scale


def activities(path, codes, window, scale):
    """Toggles and time high of every bit of the wanted codes inside the window, as {code: (toggles, high)}."""
    begin, end = window
    value = {code: 0 for code in codes}
    toggles = {code: {} for code in codes}
    rise = {code: {} for code in codes}
    high = {code: {} for code in codes}
    now = 0
    counting = False

    def open_window():
        for code, bits in value.items():
            position = 0
            while bits:
                if bits & 1:
                    rise[code][position] = begin
                bits >>= 1
                position += 1

    def change(code, new):
        old = value[code]
        value[code] = new
        if not counting:
            return
        diff = old ^ new
        position = 0
        while diff:
            if diff & 1:
                toggles[code][position] = toggles[code].get(position, 0) + 1
                if (new >> position) & 1:
                    rise[code][position] = now
                else:
                    high[code][position] = high[code].get(position, 0) + now - rise[code].pop(position)
            diff >>= 1
            position += 1

    with open(path) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
        for line in stream:
            first = line[0]
            if first == "#":
                now = int(line[1:]) * scale
                # Changes at the opening time belong to the state the window starts from.
                if not counting and now > begin:
                    counting = True
                    open_window()
                if now > end:
                    break
            elif first == "b":
                bits, code = line[1:].split()
                if code in value:
                    change(code, int(bits.replace("x", "0").replace("z", "0"), 2))
            elif first in "01xz":
                code = line[1:].strip()
                if code in value:
                    change(code, 1 if first == "1" else 0)
    if now < end:
        raise Failure(f"the dump ends at {now:g} ps, inside the window")
    for code, bits in rise.items():
        for position, since in bits.items():
            high[code][position] = high[code].get(position, 0) + end - since
    return toggles, high


# Mapping and SAIF

def array_shapes(cells):
    """For each register array of the netlist, the largest first and last index it uses."""
    shapes = {}
    for path, cell, _ in cells:
        found = rtl_bit(path, cell)
        if found and found[1] and len(found[1]) >= 1:
            base, indices = found
            first, last = shapes.get(base, (-1, -1))
            shapes[base] = (max(first, indices[0]), max(last, indices[-1]))
    return shapes


def locate(key, indices, variables, shape):
    """The VCD variable and bit offset of one netlist register bit, or None.

    Yosys names an array register either element by element (name[element][bit]), or as a flat vector
    (name[bit]), or as a few wide words (name[word][bit]). Flat and wide forms are taken in element order,
    lowest element in the lowest bits. Should that order be wrong, activity is only exchanged between
    registers of one array, which leaves the array's total unchanged.
    """
    def packed(name, bit):
        if name not in variables:
            return None
        code, width, msb, lsb = variables[name]
        offset = bit - lsb if msb >= lsb else lsb - bit
        return (code, offset) if 0 <= offset < width else None

    if not indices:
        return packed(key, 0) if key in variables and variables[key][1] == 1 else None
    if key in variables:
        return packed(key, indices[-1]) if len(indices) == 1 else None
    elements = key + "".join(f"[{index}]" for index in indices[:-1])
    if elements in variables and shape and shape[1] < variables[elements][1]:
        return packed(elements, indices[-1])
    if key + "[0]" not in variables or len(indices) > 2:
        return None
    width = variables[key + "[0]"][1]
    count = 0
    while f"{key}[{count}]" in variables:
        count += 1
    if len(indices) == 1:
        element, bit = divmod(indices[0], width)
    else:
        per_word = (shape[1] + 1) // width if shape else 0
        if not per_word:
            return None
        element, bit = indices[0] * per_word + indices[1] // width, indices[1] % width
    if element >= count:
        return None
    return packed(f"{key}[{element}]", bit)


def map_activity(cells, ports, vcd, window):
    """Netlist pins with their toggles and time high, and the registers left without an RTL match."""
    variables, scale = read_header(vcd)
    prefix = "power_top.tb.dut."
    shapes = array_shapes(cells)
    wanted = {}
    unmatched = []
    for path, cell, pin in cells:
        found = rtl_bit(path, cell)
        place = None
        if found is not None and pin is not None:
            base, indices = found
            place = locate(prefix + base.replace("/", "."), indices or [], variables, shapes.get(base))
        if place is None:
            unmatched.append(path)
            continue
        wanted[(path, pin)] = place

    missing = [name for name in ports if prefix + name not in variables]
    if missing:
        raise Failure(f"ports not in the dump: {missing[:5]}")
    codes = {code for code, _ in wanted.values()} | {variables[prefix + name][0] for name in ports}
    toggles, high = activities(vcd, codes, window, scale)

    span = window[1] - window[0]
    pins = {}
    for (path, pin), (code, offset) in wanted.items():
        on = high[code].get(offset, 0)
        pins[path + "/" + pin] = (toggles[code].get(offset, 0), span - on if pin == "QN" else on)
    port_pins = {}
    for name in ports:
        code, width, msb, lsb = variables[prefix + name]
        for offset in range(width):
            bit = lsb + offset if msb >= lsb else lsb - offset
            label = name if width == 1 else f"{name}[{bit}]"
            port_pins[label] = (toggles[code].get(offset, 0), high[code].get(offset, 0))
    return pins, port_pins, unmatched


def module_ports(path, module):
    text = Path(path).read_text()
    header = re.search(rf"^module {module}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise Failure(f"{path} has no module {module}")
    return [name.strip().lstrip("\\") for name in header.group(1).split(",") if name.strip()]


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_$\[\].])", r"\\\1", name)


def write_saif(path, pins, ports, duration):
    tree = {}
    for full, figures in pins.items():
        *instances, pin = full.split("/")
        node = tree
        for instance in instances:
            node = node.setdefault(instance, {})
        node.setdefault("", {})[pin] = figures

    def net(name, figures):
        toggles, on = figures
        return f"(NET ({saif_name(name)} (T0 {round(duration - on)}) (T1 {round(on)}) (TC {toggles})))"

    def emit(node, name, depth, out):
        pad = "  " * depth
        out.append(f"{pad}(INSTANCE {saif_name(name)}")
        for pin, figures in node.get("", {}).items():
            out.append(f"{pad}  {net(pin, figures)}")
        for child, subtree in node.items():
            if child:
                emit(subtree, child, depth + 1, out)
        out.append(f"{pad})")

    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "cmt")',
             '(DIVIDER / )', '(TIMESCALE 1 ps)', f'(DURATION {round(duration)})', '(INSTANCE cmt']
    for name, figures in ports.items():
        lines.append("  " + net(name, figures))
    body = []
    for child, subtree in tree.items():
        if child:
            emit(subtree, child, 1, body)
    top_pins = tree.get("", {})
    for pin, figures in top_pins.items():
        lines.append("  " + net(pin, figures))
    lines += body + [")", ")"]
    Path(path).write_text("\n".join(lines) + "\n")


# Power in OpenSTA

POWER_SCRIPT = """\
sta::set_thread_count {threads}
foreach lib {{{libs}}} {{
    read_liberty $lib
}}
foreach netlist {{{netlists}}} {{
    read_verilog $netlist
}}
link_design cmt
set ::SIGNOFF_MODE func
if {{{propagate}}} {{
    set ::clock_tree_built 1
}}
read_sdc {sdc}
if {{{propagate}}} {{
    set_propagated_clock [all_clocks]
}}
read_spef {top_spef}
foreach slice [get_cells gen_slice*] {{
    read_spef -path [get_full_name $slice] {slice_spef}
}}
read_saif -scope cmt {saif}
report_activity_annotation
puts "POWER design"
report_power -format json -digits 6
foreach slice [get_cells gen_slice*] {{
    puts "POWER instance [get_full_name $slice]"
    report_power -instances $slice -format json -digits 6
}}
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
puts "POWER srams [llength $srams]"
report_power -instances $srams -format json -digits 6 > {sram_json}
puts "POWER done"
"""


def json_blocks(text):
    """The JSON documents that follow each POWER marker line."""
    blocks = {}
    for match in re.finditer(r"^POWER (design|instance (\S+))\n", text, re.M):
        decoder = json.JSONDecoder()
        # OpenSTA writes bracketed instance names with backslashes, which JSON does not allow.
        body = re.sub(r"\\([\[\]])", r"\1", text[match.end():].lstrip())
        try:
            value, _ = decoder.raw_decode(body)
        except ValueError:
            raise Failure(f"report_power gave no JSON after {match.group(0).strip()}")
        blocks[match.group(2) or "design"] = value
    return blocks


def standard_cells(report):
    """Internal, switching and leakage of the standard cells in W, from a design report."""
    try:
        total, macro, pad = report["Total"], report["Macro"], report["Pad"]
        return {part: total[part] - macro[part] - pad[part] for part in ("internal", "switching", "leakage")}
    except (KeyError, TypeError):
        raise Failure("report_power JSON lacks its groups")


def instance_power(report):
    if isinstance(report, list):
        if len(report) != 1:
            raise Failure("expected one instance in report_power")
        report = report[0]
    try:
        return {part: report[part] for part in ("internal", "switching", "leakage")}
    except (KeyError, TypeError):
        raise Failure("report_power JSON lacks an instance's figures")


def power_session(args, run, saif, folder, written):
    inputs = level_inputs(args)
    propagate = args.stage == "final"
    script = folder / f"power_{run}.tcl"
    sram_json = folder / f"srams_{run}.json"
    script.write_text(POWER_SCRIPT.format(
        threads=args.threads, libs=" ".join(liberty_files("typ")),
        netlists=f"{inputs['cmt']['netlist']} {inputs['cmt_slice']['netlist']}", propagate=int(propagate),
        sdc=SDC, top_spef=inputs["cmt"]["spef"], slice_spef=inputs["cmt_slice"]["spef"], saif=saif,
        sram_json=sram_json))
    text, _ = run_tool(["sta", "-no_init", "-exit"], script, folder / f"power_{run}.log", args.timeout)
    if "POWER done" not in text:
        raise Failure(f"the power session of {run} stopped early")
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    if not annotated or int(annotated.group(1)) != written:
        raise Failure(f"{run}: the SAIF holds {written} pins and OpenSTA annotated "
                      f"{annotated.group(1) if annotated else 'none'}")
    blocks = json_blocks(text)
    if "design" not in blocks or len(blocks) != SLICES + 1:
        raise Failure(f"the power session of {run} reported {len(blocks)} of {SLICES + 1} blocks")
    srams = json.loads(re.sub(r"\\([\[\]])", r"\1", sram_json.read_text()))
    if len(srams) != sum(SRAM_COUNT.values()):
        raise Failure(f"{run}: power of {len(srams)} SRAMs, expected {sum(SRAM_COUNT.values())}")

    # Standard cells alone: the design's macro group, and each slice's own SRAMs, are taken out.
    slices = {}
    for name, value in blocks.items():
        if name == "design":
            continue
        own = [item for item in srams if item["name"].startswith(name + "/")]
        parts = instance_power(value)
        slices[name] = {part: parts[part] - sum(item[part] for item in own) for part in parts}
    engine = standard_cells(blocks["design"])
    slice_sum = {part: sum(item[part] for item in slices.values()) for part in engine}
    top = {part: engine[part] - slice_sum[part] for part in engine}
    return {"engine": engine, "top": top, "slices": slices, "slice_sum": slice_sum,
            "sram_liberty_w": sum(item["total"] for item in srams), "annotated_pins": written}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("final", "place"), default="final")
    parser.add_argument("--no-spef", action="store_true",
                        help="estimate parasitics from placement; the result is an estimate, never a pass")
    parser.add_argument("--top-results", type=Path,
                        help="results folder of the top's flow, default build/cmt/results")
    parser.add_argument("--out", type=Path, default=OUT)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--skip-sim", action="store_true", help="reuse the dumps of an earlier run")
    args = parser.parse_args()
    args.threads = min(args.threads, 4)
    args.out = args.out.resolve()
    args.top_netlist = args.slice_netlist = args.top_spef = args.slice_spef = None
    args.slice_results = None
    flat = BUILD / "figures" / "flat_timing"
    try:
        if args.stage == "place" and not args.no_spef:
            raise Failure("a placed database has no extracted SPEF: pass --no-spef for an estimate")
        # Netlists and estimated parasitics are shared with the flat timing run.
        args_flat = argparse.Namespace(**{**vars(args), "out": flat})
        prepare(args_flat)
        sim = args.out / "sim"
        cells = []
        inputs = level_inputs(args_flat)
        for level, files in inputs.items():
            for key in ("netlist", "spef"):
                if not files[key].is_file():
                    raise Failure(f"no {key} for {level}: {files[key]}")
        for path, cell, pin in netlist_cells(inputs["cmt"]["netlist"], "cmt"):
            cells.append((path, cell, pin))
        slice_cells = netlist_cells(inputs["cmt_slice"]["netlist"], "cmt_slice")
        for index in range(SLICES):
            for path, cell, pin in slice_cells:
                cells.append((f"gen_slice[{index}].u_slice/{path}", cell, pin))

        top_ports = module_ports(inputs["cmt"]["netlist"], "cmt")
        binary = None if args.skip_sim else build_bench(sim, args.threads)
        results = {}
        for run in RUNS:
            if args.skip_sim:
                window = json.loads((sim / f"{run}.window").read_text())
                dump = sim / f"{run}.vcd"
            else:
                dump, window = simulate(binary, run, sim)
                (sim / f"{run}.window").write_text(json.dumps(window))
            pins, ports, unmatched = map_activity(cells, top_ports, dump, window)
            saif = args.out / f"{run}.saif"
            write_saif(saif, pins, ports, window[1] - window[0])
            (args.out / f"{run}.unmatched").write_text("\n".join(unmatched) + "\n")
            figures = power_session(args_flat, run, saif, args.out, len(pins) + len(ports))
            figures.update({"window_ps": window, "annotated_register_pins": len(pins),
                            "unmatched_registers": len(unmatched), "port_bits": len(ports)})
            results[run] = figures
    except Failure as error:
        print(f"idle_power FAIL: {error}", file=sys.stderr)
        return 1
    return report(args, results, cells)


def milliwatts(parts):
    return 1e3 * sum(parts.values())


def report(args, results, cells):
    idle, full = results["idle"], results["workload"]
    rows = []
    misses = []
    problems = []
    for run, figures in results.items():
        share = figures["unmatched_registers"] / len(cells)
        if share > 0.05:
            problems.append(f"{run}: {figures['unmatched_registers']} of {len(cells)} registers without RTL activity")
    levels = {
        "cmt (own cells)": (milliwatts(idle["top"]), milliwatts(full["top"])),
        "cmt_slice (all 8)": (milliwatts(idle["slice_sum"]), milliwatts(full["slice_sum"])),
        "engine": (milliwatts(idle["engine"]), milliwatts(full["engine"])),
    }
    lines = ["Standard-cell power at the typical corner, SRAM macros excluded, mW", "",
             f"{'level':18} {'idle':>9} {'full':>9} {'ratio':>7}"]
    for name, (low, high) in levels.items():
        ratio = low / high if high > 0 else float("inf")
        rows.append({"level": name, "idle_mw": round(low, 3), "full_mw": round(high, 3), "ratio": round(ratio, 4)})
        lines.append(f"{name:18} {low:9.3f} {high:9.3f} {100 * ratio:6.1f}%")
        if ratio > MAX_RATIO:
            misses.append(f"{name}: idle is {100 * ratio:.1f}% of full load, limit {100 * MAX_RATIO:.0f}%")
    lines.append("")
    for name in sorted(full["slices"]):
        low, high = milliwatts(idle["slices"][name]), milliwatts(full["slices"][name])
        lines.append(f"{name:24} idle {low:8.3f}  full {high:8.3f}  {100 * low / high:6.1f}%")
    sram_mw = sum(SRAM_MW[name] * SRAM_COUNT[name] for name in SRAM_MW)
    lines += ["", f"SRAMs, fixed figures: {sram_mw:g} mW in both runs", ""]
    for run, figures in results.items():
        lines.append(f"{run}: window {figures['window_ps'][0]} to {figures['window_ps'][1]} ps, "
                     f"{figures['annotated_register_pins']} register and clock gate pins from RTL, "
                     f"{figures['unmatched_registers']} registers left to propagation, "
                     f"{figures['port_bits']} port bits")
    estimate = args.stage != "final" or args.no_spef
    verdict = "FAIL" if misses or problems else ("ESTIMATE" if estimate else "PASS")
    lines += [""] + [f"problem: {text}" for text in problems] + [f"miss: {text}" for text in misses]
    if estimate:
        lines.append("note: estimate, placed netlist with parasitics estimated from placement and no clock tree")
    lines.append(f"idle_power {verdict}")
    write_result(args.out, {"verdict": verdict, "limit": MAX_RATIO, "levels": rows, "runs": results,
                            "sram_fixed_mw": sram_mw, "problems": problems, "misses": misses}, lines)
    return {"PASS": 0, "ESTIMATE": 2}.get(verdict, 1)


if __name__ == "__main__":
    sys.exit(main())
