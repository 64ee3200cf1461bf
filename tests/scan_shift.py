#!/usr/bin/env python3
"""Shift patterns through every scan chain of a level's gate netlist."""

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

CHAIN_MAX_FLOPS = 299
MARGIN = 16
SLICES = 8
SLICE_CHAINS = 32
SLICE_FIRST_CHAIN = 40

# Chain clocks from the interface contract
CHAIN_CLOCKS = {
    "cmt_slice": {index: "clk_core" for index in range(SLICE_CHAINS)},
    "cmt": {index: ("clk_cfg" if index in (38, 39) else "clk_core") for index in range(SLICE_FIRST_CHAIN)},
}
for _slice in range(SLICES):
    for _chain in range(SLICE_CHAINS):
        CHAIN_CLOCKS["cmt"][SLICE_FIRST_CHAIN + SLICE_CHAINS * _slice + _chain] = "clk_core"

# Periods in ps. The two differ, so a chain on the wrong clock shifts a different count.
CLOCK_PERIODS = {"clk_core": 10000, "clk_cfg": 13000}

LIBRARY_GROUPS = [("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                  ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", "")]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICGx\d+_ASAP7_75t_(R|L|SL)$")
SRAM_MODELS = {"fakeram_256x128": "models/fakeram_256x128.sv", "fakeram7_64x28": "models/fakeram7_64x28.sv"}

HEADER = re.compile(r"^chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] -> scan_out\[(\d+)\]$")


class CheckError(Exception):
    pass


class Chain:
    def __init__(self, index, clock, length, flops, netlist):
        self.index = index
        self.clock = clock
        self.length = length
        self.flops = flops
        self.netlist = netlist
        self.parity = 0
        self.stream = []


def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError("chain report %s is missing" % path)
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            match = HEADER.match(text)
            if match:
                index, clock, length, port_in, port_out = match.groups()
                if not (index == port_in == port_out):
                    raise CheckError("%s:%d: chain %s names ports %s and %s" % (path, number, index, port_in, port_out))
                if int(index) in chains:
                    raise CheckError("%s:%d: chain %s listed twice" % (path, number, index))
                current = (int(index), clock, int(length), [])
                chains[int(index)] = current
            elif text.startswith("  ") and current is not None and " " not in text.strip():
                current[3].append(text.strip().replace("\\", ""))
            else:
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, text))
    for index, (_, _, length, flops) in chains.items():
        if length != len(flops):
            raise CheckError("%s: chain %d gives length %d and lists %d flops" % (path, index, length, len(flops)))
    return chains


def check_contract(level, listed):
    """Chains that the contract expects, with the right clock and at most CHAIN_MAX_FLOPS flops."""
    failures = []
    kept = []
    expected = CHAIN_CLOCKS[level]
    for index in sorted(expected):
        if index not in listed:
            failures.append("chain %d: missing from the chain report" % index)
            continue
        _, clock, length, flops = listed[index]
        if clock != expected[index]:
            failures.append("chain %d: clocked by %s, expected %s" % (index, clock, expected[index]))
            continue
        if length == 0:
            failures.append("chain %d: holds no flop" % index)
            continue
        if length > CHAIN_MAX_FLOPS:
            failures.append("chain %d: %d flops, more than %d" % (index, length, CHAIN_MAX_FLOPS))
        kept.append((index, clock, length, flops))
    for index in sorted(set(listed) - set(expected)):
        failures.append("chain %d: not in the contract" % index)
    return failures, kept


# Netlist

def netlist_from(path, work, name):
    if path.endswith(".v"):
        if not os.path.isfile(path):
            raise CheckError("netlist %s is missing" % path)
        return path
    if not os.path.isfile(path):
        raise CheckError("database %s is missing" % path)
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not on PATH")
    script = os.path.join(work, "write_%s.tcl" % name)
    netlist = os.path.join(work, "%s.v" % name)
    with open(script, "w") as tcl:
        tcl.write("read_db {%s}\nwrite_verilog {%s}\nexit\n" % (os.path.abspath(path), netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError("openroad could not write the netlist of %s:\n%s" % (path, result.stdout[-2000:] + result.stderr[-2000:]))
    return netlist


def read_netlist(path):
    """Module name, ports with widths, and instance types by instance name."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        for port in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
            direction, high, low, port_name = port.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports[port_name] = (direction, width)
        instances = {}
        for instance in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);", body, re.M | re.S):
            cell, instance_name, connections = instance.groups()
            if cell in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            instance_name = instance_name.lstrip("\\")
            instances[instance_name] = (cell, bool(connections.strip()))
        modules[name] = (ports, instances)
    if not modules:
        raise CheckError("no module in %s" % path)
    return modules


# Cell models

def library_files():
    files = []
    for group, version, suffix in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            path = os.path.join(LIBRARY_DIR, "asap7sc7p5t_%s_%s_SS_nldm_%s.lib%s" % (group, threshold, version, suffix))
            if not os.path.isfile(path):
                raise CheckError("Liberty file %s is missing" % path)
            files.append(path)
    return files


def cell_models(work):
    """Cell modules from the kit's Liberty, made once in the work folder."""
    models = os.path.join(work, "cells.v")
    if os.path.isfile(models):
        return models
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not on PATH")
    library = os.path.join(work, "liberty")
    os.makedirs(library, exist_ok=True)
    script = []
    for path in library_files():
        copy = os.path.join(library, os.path.basename(path).replace(".gz", ""))
        if path.endswith(".gz"):
            with gzip.open(path, "rb") as packed, open(copy, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        else:
            shutil.copyfile(path, copy)
        script.append("read_liberty -ignore_miss_func %s" % copy)
    script.append("write_verilog -noattr %s.part" % models)
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise CheckError("yosys read_liberty failed:\n%s" % (result.stdout[-2000:] + result.stderr[-2000:]))
    os.rename(models + ".part", models)
    return models


def defined_modules(path):
    with open(path) as source:
        return set(re.findall(r"^module\s+(\S+?)\s*\(", source.read(), re.M))


def extra_models(work, needed, defined, netlists):
    """Own models of the clock gate, and empty modules for cells with no logic."""
    lines = []
    for cell in sorted(needed - defined):
        if CLOCK_GATE.match(cell):
            # The latch is open while CLK is low, as in the cell.
            lines += ["module %s (input CLK, input ENA, input SE, output GCLK);" % cell,
                      "  reg enable_latch;",
                      "  always @(CLK or ENA or SE)",
                      "    if (!CLK) enable_latch <= ENA | SE;",
                      "  assign GCLK = CLK & enable_latch;",
                      "endmodule", ""]
        elif PHYSICAL_ONLY.match(cell):
            connected = any(kind == cell and wired for instances in netlists for kind, wired in instances.values())
            if connected:
                raise CheckError("physical cell %s has connected pins" % cell)
            lines += ["module %s;" % cell, "endmodule", ""]
        else:
            raise CheckError("no model for cell %s" % cell)
    path = os.path.join(work, "own_cells.v")
    with open(path, "w") as models:
        models.write("\n".join(lines))
    return path


# Patterns

def patterns(chain, cycles):
    """Walking one, alternating bits and a random block, each longer than the chain."""
    block = CHAIN_MAX_FLOPS + MARGIN
    generator = random.Random(chain.index * 7919 + 1)
    walking = [1 if cycle == chain.index % MARGIN else 0 for cycle in range(block)]
    alternating = [(cycle + chain.index) % 2 for cycle in range(block)]
    scattered = [generator.getrandbits(1) for _ in range(block)]
    stream = walking + alternating + scattered
    return (stream + [0] * cycles)[:cycles]


def cycles_for(chains, clock):
    longest = max([chain.length for chain in chains if chain.clock == clock] or [0])
    return 3 * (CHAIN_MAX_FLOPS + MARGIN) + longest + MARGIN


# Testbench

def write_testbench(work, top, ports, chains, width):
    clocks = sorted({chain.clock for chain in chains})
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;"]
    for name, (direction, port_width) in sorted(ports.items()):
        vector = "[%d:0] " % (port_width - 1) if port_width > 1 else ""
        if direction == "input":
            lines.append("  logic %s%s;" % (vector, name))
        else:
            lines.append("  wire %s%s;" % (vector, name))
    for clock in clocks:
        lines.append("  logic [%d:0] %s_in;" % (width - 1, clock))
    lines.append("  %s dut (%s);" % (top, ", ".join(".%s(%s)" % (name, name) for name in sorted(ports))))
    lines.append("")

    # idle inputs
    lines.append("  initial begin")
    for name, (direction, port_width) in sorted(ports.items()):
        if direction != "input" or name in clocks or name == "scan_in":
            continue
        active = name in ("scan_en", "scan_mode") or name.endswith("_n")
        lines.append("    %s = %s;" % (name, "'1" if active else "'0"))
    lines.append("  end")
    lines.append("")

    masks = {clock: 0 for clock in clocks}
    for chain in chains:
        masks[chain.clock] |= 1 << chain.index
    lines.append("  assign scan_in = %s;" % " | ".join("(%s_in & %d'h%x)" % (clock, width, masks[clock]) for clock in clocks))
    lines.append("")

    # Each clock samples scan_out and applies the next input a quarter period
    # before its rising edge.
    for clock in clocks:
        period = CLOCK_PERIODS[clock]
        count = cycles_for(chains, clock)
        lines += [
            "  logic [%d:0] %s_vectors [0:%d];" % (width - 1, clock, count - 1),
            "  logic %s_done = 0;" % clock,
            "  initial begin",
            "    integer file;",
            "    %s = 0;" % clock,
            "    %s_in = '0;" % clock,
            "    $readmemh(\"%s_in.hex\", %s_vectors);" % (clock, clock),
            "    file = $fopen(\"%s_out.hex\", \"w\");" % clock,
            "    for (int cycle = 0; cycle < %d; cycle++) begin" % count,
            "      #%d;" % (period // 4),
            "      $fwrite(file, \"%%h\\n\", scan_out & %d'h%x);" % (width, masks[clock]),
            "      %s_in = %s_vectors[cycle];" % (clock, clock),
            "      #%d %s = 1;" % (period // 4, clock),
            "      #%d %s = 0;" % (period // 2, clock),
            "    end",
            "    #%d;" % (period // 4),
            "    $fwrite(file, \"%%h\\n\", scan_out & %d'h%x);" % (width, masks[clock]),
            "    $fclose(file);",
            "    %s_done = 1;" % clock,
            "  end",
            "",
        ]
    lines += [
        "  initial begin",
        "    wait (%s);" % " && ".join("%s_done" % clock for clock in clocks),
        "    $display(\"SCAN SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as bench:
        bench.write("\n".join(lines))
    return path


def write_vectors(work, chains, width):
    for clock in sorted({chain.clock for chain in chains}):
        count = cycles_for(chains, clock)
        words = [0] * count
        for chain in chains:
            if chain.clock != clock:
                continue
            chain.stream = patterns(chain, count)
            for cycle, bit in enumerate(chain.stream):
                words[cycle] |= bit << chain.index
        with open(os.path.join(work, "%s_in.hex" % clock), "w") as vectors:
            for word in words:
                vectors.write("%0*x\n" % ((width + 3) // 4, word))


def simulate(work, sources, timeout):
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")
    # The C++ is compiled without optimization, because the run takes seconds
    # either way and -O1 took the top's build from 240 s to 700 s.
    objects = os.path.join(work, "obj")
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "-Mdir", objects,
               "-j", "2", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-IMPLICITSTATIC", "--timescale", "1ps/1ps",
               "-CFLAGS", "-O0", "-o", "scan_shift_sim"] + sources
    started = time.time()
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("verilator build timed out after %d s" % timeout)
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError("verilator build failed, see %s:\n%s" % (os.path.join(work, "build.log"), result.stderr[-3000:]))
    built = time.time() - started
    try:
        result = subprocess.run([os.path.join(objects, "scan_shift_sim"), "+verilator+rand+reset+2", "+verilator+seed+5"],
                                cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("simulation timed out after %d s" % timeout)
    with open(os.path.join(work, "sim.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or "SCAN SHIFT DONE" not in result.stdout:
        raise CheckError("simulation did not finish, see %s" % os.path.join(work, "sim.log"))
    return built, time.time() - started - built


def read_samples(path, count):
    if not os.path.isfile(path):
        raise CheckError("simulation wrote no %s" % path)
    samples = []
    with open(path) as samples_file:
        for line in samples_file:
            line = line.strip()
            if not re.fullmatch(r"[0-9a-fA-F]+", line):
                raise CheckError("%s: unreadable sample %r" % (path, line))
            samples.append(int(line, 16))
    if len(samples) != count + 1:
        raise CheckError("%s holds %d samples, expected %d" % (path, len(samples), count + 1))
    return samples


def judge(chain, samples):
    """Exact length and parity, or the delay and parity that the chain does show."""
    outputs = [(sample >> chain.index) & 1 for sample in samples]
    stream = chain.stream

    def matches(delay, parity):
        return all(outputs[cycle] == stream[cycle - delay] ^ parity
                   for cycle in range(delay, len(stream)))

    if matches(chain.length, chain.parity):
        return None
    for delay in range(0, len(stream) - 2 * (CHAIN_MAX_FLOPS + MARGIN)):
        for parity in (0, 1):
            if matches(delay, parity):
                inverted = " inverted" if parity != chain.parity else ""
                return "shifts%s after %d cycles, expected %d" % (inverted, delay, chain.length)
    first = next(cycle for cycle in range(chain.length, len(stream))
                 if outputs[cycle] != stream[cycle - chain.length] ^ chain.parity)
    return "does not flush (first wrong bit in cycle %d)" % first


def run(arguments):
    level = arguments.level
    if level not in CHAIN_CLOCKS:
        raise CheckError("unknown level %s" % level)
    work = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "checks", "scan_shift", level))
    os.makedirs(work, exist_ok=True)
    for stale in ("clk_core_out.hex", "clk_cfg_out.hex", "result.txt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    netlist = netlist_from(arguments.database, work, level)
    modules = read_netlist(netlist)
    if level not in modules:
        raise CheckError("%s has no module %s" % (netlist, level))
    ports, instances = modules[level]
    sources = [netlist]
    netlists = [instances]
    report = arguments.chains or os.path.join(ROOT, "build", level, "reports", "scan_chains.txt")
    listed = read_chains(report)
    chain_netlists = {index: instances for index in listed}

    if level == "cmt":
        slice_netlist = netlist_from(arguments.slice, work, "cmt_slice")
        slice_modules = read_netlist(slice_netlist)
        if "cmt_slice" not in slice_modules:
            raise CheckError("%s has no module cmt_slice" % slice_netlist)
        slice_instances = slice_modules["cmt_slice"][1]
        sources.append(slice_netlist)
        netlists.append(slice_instances)
        slice_report = arguments.slice_chains or os.path.join(ROOT, "build", "cmt_slice", "reports", "scan_chains.txt")
        slice_listed = read_chains(slice_report)
        for slice_index in range(SLICES):
            for index, (_, clock, length, flops) in slice_listed.items():
                top_index = SLICE_FIRST_CHAIN + SLICE_CHAINS * slice_index + index
                if index >= SLICE_CHAINS or top_index in listed:
                    raise CheckError("slice chain %d does not fit the top's numbering" % index)
                listed[top_index] = (top_index, clock, length, flops)
                chain_netlists[top_index] = slice_instances

    failures, kept = check_contract(level, listed)
    chains = []
    expected = CHAIN_CLOCKS[level]
    width = ports.get("scan_in", (None, 0))[1]
    if width != len(expected) or ports.get("scan_out", (None, 0))[1] != width:
        raise CheckError("scan_in and scan_out of %s are not %d wide" % (level, len(expected)))
    for index, clock, length, flops in kept:
        chain = Chain(index, clock, length, flops, chain_netlists[index])
        # Each flop with only QN inverts the bit it passes on.
        for flop in flops:
            if flop not in chain.netlist:
                raise CheckError("chain %d: flop %s is not in the netlist" % (index, flop))
            cell = chain.netlist[flop][0]
            if cell.startswith("SDFH"):
                chain.parity ^= 1
            elif not cell.startswith("SDF"):
                raise CheckError("chain %d: %s is a %s, not a scan flop" % (index, flop, cell))
        chains.append(chain)

    # Models
    models = cell_models(os.path.join(ROOT, "build", "checks", "scan_shift"))
    defined = defined_modules(models) | set(SRAM_MODELS) | set(modules)
    if level == "cmt":
        defined |= set(slice_modules)
    needed = {cell for instances_of in netlists for cell, _ in instances_of.values()}
    sources += [models, extra_models(work, needed, defined, netlists)]
    sources += [os.path.join(ROOT, path) for path in SRAM_MODELS.values()]
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError("%s is missing" % path)

    write_vectors(work, chains, width)
    bench = write_testbench(work, level, ports, chains, width)
    built, ran = simulate(work, [bench] + sources, arguments.timeout)

    samples = {}
    for clock in sorted({chain.clock for chain in chains}):
        samples[clock] = read_samples(os.path.join(work, "%s_out.hex" % clock), cycles_for(chains, clock))
    for chain in chains:
        verdict = judge(chain, samples[chain.clock])
        if verdict:
            failures.append("chain %d (%s, %d flops): %s" % (chain.index, chain.clock, chain.length, verdict))

    lengths = [chain.length for chain in chains]
    summary = ["scan_shift %s: %s" % (level, os.path.abspath(arguments.database)),
               "netlist %s" % netlist,
               "chains %d of %d, %d to %d flops" % (len(chains), len(expected), min(lengths or [0]), max(lengths or [0])),
               "build %.0f s, simulation %.0f s" % (built, ran)]
    return failures, summary, work


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CHAIN_CLOCKS))
    parser.add_argument("database", help="placed or routed .odb, or a gate netlist (.v)")
    parser.add_argument("--chains", help="the level's scan_chains.txt")
    parser.add_argument("--slice", help="cmt_slice .odb or netlist (top only)")
    parser.add_argument("--slice-chains", help="cmt_slice scan_chains.txt (top only)")
    parser.add_argument("--out", help="work folder")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each of build and run")
    arguments = parser.parse_args()
    if arguments.level == "cmt" and not arguments.slice:
        parser.error("the top needs --slice")

    work = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "checks", "scan_shift", arguments.level))
    try:
        failures, summary, work = run(arguments)
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        failures, summary = ["cannot run: %s" % error], ["scan_shift %s: %s" % (arguments.level, arguments.database)]
    verdict = "FAIL" if failures else "PASS"
    lines = summary + failures + ["SCAN SHIFT %s %s" % (arguments.level, verdict)]
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "result.txt"), "w") as result:
        result.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
