#!/usr/bin/env python3
"""Four-state reset simulation of the RTL top: no control output may be X or Z."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CORE_HALF_PS = 444
CFG_HALF_PS = 2000
RESET_CFG_CYCLES = 6
RUN_CORE_CYCLES = 400
FIRST_CHECKED_EDGE = 4

# Outputs that must be 0 or 1 at every edge, by clock domain
CONTROL = {
    "host_req_ready": "core",
    "media_cmd_valid": "core",
    "repack_valid": "core",
    "axi_awvalid": "core",
    "axi_wvalid": "core",
    "axi_bready": "core",
    "axi_arvalid": "core",
    "axi_rready": "core",
    "scan_out": "core",
    "reg_ack": "cfg",
}

# Payloads and the valid that qualifies them
PAYLOAD = {}
for _name in ("tag", "write", "poison", "size", "addr0", "len0", "chunk1", "len1"):
    PAYLOAD["media_cmd_" + _name] = "media_cmd_valid"
for _name in ("page", "line", "old_size", "new_size", "chunk", "count"):
    PAYLOAD["repack_" + _name] = "repack_valid"
for _channel in ("aw", "ar"):
    for _name in ("id", "addr", "len", "size", "burst"):
        PAYLOAD["axi_%s%s" % (_channel, _name)] = "axi_%svalid" % _channel
for _name in ("wdata", "wstrb", "wlast"):
    PAYLOAD["axi_" + _name] = "axi_wvalid"
PAYLOAD["reg_rdata"] = "reg_ack"

# Idle inputs other than 0: the sinks are ready
IDLE_ONES = {"media_cmd_ready", "repack_ready", "axi_awready", "axi_wready", "axi_arready"}
CLOCKS = {"clk_core": CORE_HALF_PS, "clk_cfg": CFG_HALF_PS}
RESETS = {"rst_core_n", "rst_cfg_n"}


class CheckError(Exception):
    pass


def run_tool(command, work, log_name, timeout):
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s" % (command[0], timeout))
    log = os.path.join(work, log_name)
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError("%s failed, see %s:\n%s" % (command[0], log, (result.stdout + result.stderr)[-3000:]))
    return result.stdout


def elaborate(source_root, work, timeout):
    """Plain Verilog of the RTL for Icarus, which cannot read the SystemVerilog sources.

    Yosys elaborates the design without optimizing it, so every register
    keeps its own reset and each if/case becomes a mux, which is no more
    optimistic about X than the source. The hierarchy is kept because Icarus
    takes minutes over one flat module of this size and seconds over the tree.
    """
    design = os.path.join(source_root, "designs", "cmt.json")
    if not os.path.isfile(design):
        raise CheckError("%s is missing" % design)
    with open(design) as description:
        files = [os.path.join(source_root, path) for path in json.load(description)["files"]]
    models = sorted(os.path.join(source_root, "models", name) for name in os.listdir(os.path.join(source_root, "models"))
                    if name.endswith(".sv"))
    for path in files + models:
        if not os.path.isfile(path):
            raise CheckError("%s is missing" % path)
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError("%s is not on PATH" % tool)

    stub = os.path.join(work, "clock_gate_stub.v")
    with open(stub, "w") as output:
        output.write("(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
    flat = os.path.join(work, "cmt_rtl.v")
    script = "read_verilog -lib %s; read_slang --keep-hierarchy --top cmt %s; bwmuxmap; write_verilog -noattr %s" % (stub, " ".join(files + models), flat)
    run_tool(["yosys", "-q", "-p", script], work, "yosys.log", timeout)
    return flat


def read_ports(path):
    with open(path) as source:
        text = source.read()
    header = re.search(r"^module cmt\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise CheckError("no module cmt in %s" % path)
    names = {name.strip() for name in header.group(1).split(",")}
    ports = {}
    for match in re.finditer(r"^  (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", header.group(2), re.M):
        direction, high, low, name = match.groups()
        if name in names:
            ports[name] = (direction, abs(int(high) - int(low)) + 1 if high is not None else 1)
    if set(ports) != names:
        raise CheckError("ports of cmt not all declared in %s" % path)
    if not ports:
        raise CheckError("no ports read from %s" % path)
    return ports


def write_testbench(work, ports, outputs):
    release_ps = 2 * CFG_HALF_PS * RESET_CFG_CYCLES + 137
    run_ps = release_ps + 2 * CORE_HALF_PS * RUN_CORE_CYCLES
    lines = ["`timescale 1ps/1ps", "module xprop_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        lines.append("  %s %s%s;" % ("reg" if direction == "input" else "wire", vector, name))
    lines.append("  cmt dut (%s);" % ", ".join(".%s(%s)" % (name, name) for name in sorted(ports)))
    lines.append("  integer log;")
    lines.append("  integer core_edges = 0;")
    lines.append("  integer cfg_edges = 0;")
    lines.append("")

    # Idle inputs, resets asserted at time 0
    lines.append("  initial begin")
    lines.append("    log = $fopen(\"samples.txt\", \"w\");")
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            continue
        if name in CLOCKS or name in RESETS:
            value = "0"
        else:
            value = "{%d{1'b1}}" % width if name in IDLE_ONES else "%d'd0" % width
        lines.append("    %s = %s;" % (name, value))
    lines.append("    #%d;" % release_ps)
    lines.append("    rst_core_n = 1;")
    lines.append("    rst_cfg_n = 1;")
    lines.append("    #%d;" % (run_ps - release_ps))
    lines.append("    $fclose(log);")
    lines.append("    $display(\"XPROP DONE %0d %0d\", core_edges, cfg_edges);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    for clock, half in CLOCKS.items():
        lines.append("  always #%d %s = ~%s;" % (half, clock, clock))
    lines.append("")

    # Samples at each rising edge, before the edge's own updates
    sample = ", ".join(outputs)
    for clock, counter in (("clk_core", "core_edges"), ("clk_cfg", "cfg_edges")):
        lines += [
            "  always @(posedge %s) begin" % clock,
            "    %s = %s + 1;" % (counter, counter),
            "    $fdisplay(log, \"%s %%0d %%0d %%b %%b %%b\", core_edges, cfg_edges, rst_core_n, rst_cfg_n, {%s});" % (clock, sample),
            "  end",
        ]
    lines.append("endmodule")
    path = os.path.join(work, "xprop_tb.v")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return path


def classify(ports):
    failures = []
    outputs = sorted(name for name, (direction, _) in ports.items() if direction == "output")
    for name in outputs:
        if name not in CONTROL and name not in PAYLOAD:
            failures.append("output %s is neither control nor payload" % name)
    for name in list(CONTROL) + list(PAYLOAD) + sorted(set(PAYLOAD.values())):
        if name not in ports or ports[name][0] != "output":
            failures.append("output %s is missing from the RTL" % name)
    return outputs, failures


def judge(path, ports, outputs):
    if not os.path.isfile(path):
        raise CheckError("simulation wrote no %s" % path)
    widths = [ports[name][1] for name in outputs]
    failures = {}
    counts = {"clk_core": 0, "clk_cfg": 0}
    pattern = re.compile(r"^(clk_core|clk_cfg) (\d+) (\d+) ([01xz]) ([01xz]) ([01xz]+)$")
    with open(path) as samples:
        for number, line in enumerate(samples, 1):
            match = pattern.match(line.strip())
            if not match:
                raise CheckError("%s:%d: unreadable sample" % (path, number))
            clock, core_edges, cfg_edges, rst_core, rst_cfg, bits = match.groups()
            if len(bits) != sum(widths):
                raise CheckError("%s:%d: %d bits, expected %d" % (path, number, len(bits), sum(widths)))
            counts[clock] += 1
            values = {}
            position = 0
            for name, width in zip(outputs, widths):
                values[name] = bits[position:position + width]
                position += width
            edges = {"core": int(core_edges), "cfg": int(cfg_edges)}
            phase = "reset" if rst_core == "0" or rst_cfg == "0" else "run"
            for name, domain in CONTROL.items():
                if edges[domain] < FIRST_CHECKED_EDGE:
                    continue
                if re.search(r"[xz]", values[name]):
                    failures.setdefault(name, (clock, edges, phase, values[name]))
            for name, valid in PAYLOAD.items():
                if edges[CONTROL[valid]] < FIRST_CHECKED_EDGE or values[valid] != "1":
                    continue
                if re.search(r"[xz]", values[name]):
                    failures.setdefault(name, (clock, edges, phase, values[name]))
    messages = []
    for name, (clock, edges, phase, value) in sorted(failures.items(), key=lambda item: (item[1][1]["core"], item[0])):
        shown = value if len(value) <= 16 else value[:16] + "..."
        messages.append("%s is %s at %s edge (core edge %d, cfg edge %d, in %s)"
                        % (name, shown, clock, edges["core"], edges["cfg"], phase))
    return messages, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=ROOT, help="source tree holding designs/, rtl/ and models/")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "xprop"), help="work folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.out)
    os.makedirs(work, exist_ok=True)
    for stale in ("samples.txt", "result.txt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    summary = ["xprop cmt: %s" % os.path.abspath(arguments.root)]
    try:
        flat = elaborate(os.path.abspath(arguments.root), work, arguments.timeout)
        ports = read_ports(flat)
        outputs, failures = classify(ports)
        if not failures:
            bench = write_testbench(work, ports, outputs)
            clock_gate = os.path.join(work, "clock_gate.v")
            with open(clock_gate, "w") as model:
                # The latch is open while CLK is low, as in the cell.
                model.write("module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\n"
                            "  reg enable_latch;\n"
                            "  always @(CLK or ENA or SE)\n"
                            "    if (!CLK) enable_latch <= ENA | SE;\n"
                            "  assign GCLK = CLK & enable_latch;\n"
                            "endmodule\n")
            run_tool(["iverilog", "-g2012", "-o", "xprop.vvp", "-s", "xprop_tb", bench, flat, clock_gate],
                     work, "iverilog.log", arguments.timeout)
            output = run_tool(["vvp", "-n", "xprop.vvp"], work, "vvp.log", arguments.timeout)
            done = re.search(r"XPROP DONE (\d+) (\d+)", output)
            if not done:
                raise CheckError("simulation did not finish, see %s" % os.path.join(work, "vvp.log"))
            failures, counts = judge(os.path.join(work, "samples.txt"), ports, outputs)
            summary.append("%d clk_core and %d clk_cfg edges sampled, %d control and %d payload outputs"
                           % (counts["clk_core"], counts["clk_cfg"], len(CONTROL), len(PAYLOAD)))
    except (CheckError, OSError, ValueError, KeyError) as error:
        failures = ["cannot run: %s" % error]
    verdict = "FAIL" if failures else "PASS"
    lines = summary + failures + ["XPROP %s" % verdict]
    with open(os.path.join(work, "result.txt"), "w") as result:
        result.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
