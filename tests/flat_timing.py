#!/usr/bin/env python3
"""Flat timing of cmt across the slice boundary, in OpenSTA, one mode and corner a session."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BUILD = ROOT / "build"
OUT = BUILD / "figures" / "flat_timing"
SDC = ROOT / "constraints" / "cmt.sdc"
TEMPLATE = Path(__file__).resolve().parent / "flat_timing.tcl"

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SLICES = 8
SRAMS = 64
SESSION_TIMEOUT = 1800

# Cells without Liberty that may stay black boxes in the netlist
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Failure(Exception):
    pass


def liberty_files(corner):
    """Liberty of one corner as the flow lists it: every Vt of the kit's cells and both SRAM views."""
    name = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES", "typ": "TYP_LIB_FILES"}[corner]
    command = ["make", "-s", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/cmt_slice/config.mk",
               f"WORK_HOME={BUILD}/figures/orfs", f"FLOW_HOME={FLOW_HOME}", f"print-{name}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"cannot ask the flow for {name}: {error}")
    match = re.search(rf"^{name}:(.*)$", result.stdout, re.M)
    if result.returncode or not match:
        raise Failure(f"the flow gives no {name}: {result.stderr.strip()[-300:]}")
    files = match.group(1).split()
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        raise Failure(f"Liberty missing: {' '.join(missing)}")
    for sram in ("fakeram_256x128.lib", "fakeram7_64x28.lib"):
        if not any(path.endswith(sram) for path in files):
            raise Failure(f"{name} has no {sram}")
    return files


def write_result(folder, result, lines):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "result.json").write_text(json.dumps(result, indent=2) + "\n")
    (folder / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def run_tool(command, script, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command + [str(script)], cwd=ROOT, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    text = Path(log).read_text(errors="replace")
    if status:
        raise Failure(f"{command[0]} ended with status {status}, see {log}")
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if errors:
        raise Failure(f"{command[0]}: {errors[0]} (see {log})")
    return text, time.time() - start


# Inputs

def level_inputs(args):
    """Netlists, SPEF files and databases of both levels for the stage asked for."""
    stage = args.stage
    found = {}
    for level in ("cmt", "cmt_slice"):
        results = getattr(args, "top_results" if level == "cmt" else "slice_results") or BUILD / level / "results"
        odb = results / ("6_final.odb" if stage == "final" else "3_place.odb")
        if stage == "final":
            netlist = results / "6_final.v"
            spef = results / "6_final.spef"
        else:
            netlist = args.out / "inputs" / f"{level}.v"
            spef = None
        override = getattr(args, "top_netlist" if level == "cmt" else "slice_netlist")
        if override:
            netlist = Path(override)
        override = getattr(args, "top_spef" if level == "cmt" else "slice_spef")
        if override:
            spef = Path(override)
        if args.no_spef:
            spef = args.out / "inputs" / f"{level}_estimate.spef"
        found[level] = {"odb": odb, "netlist": netlist, "spef": spef, "results": results}
    return found


def slice_view(results):
    """The slice's slow view that the top was built on: the routed one, or the early one from placement."""
    for view in (results / "cmt_slice_slow.lib", results / "early" / "cmt_slice_slow.lib"):
        if view.is_file():
            return view
    raise Failure(f"no slice view cmt_slice_slow.lib in {results} or its early/ folder")


def prepare(args):
    """Netlists from the placed databases and, with --no-spef, parasitics estimated from placement."""
    inputs = level_inputs(args)
    folder = args.out / "inputs"
    folder.mkdir(parents=True, exist_ok=True)
    libs = liberty_files("slow")
    for level, files in inputs.items():
        odb = files["odb"]
        need_netlist = args.stage == "place" and not (args.top_netlist if level == "cmt" else args.slice_netlist)
        need_spef = args.no_spef
        if not (need_netlist or need_spef):
            continue
        if not odb.is_file():
            raise Failure(f"no database {odb}")
        stale = [path for path, needed in ((files["netlist"], need_netlist), (files["spef"], need_spef))
                 if needed and (not path.is_file() or path.stat().st_mtime < odb.stat().st_mtime)]
        if not stale:
            continue
        lines = ["set_thread_count %d" % args.threads]
        lines += [f"read_liberty {lib}" for lib in libs]
        if level == "cmt":
            lines.append(f"read_liberty {slice_view(inputs['cmt_slice']['results'])}")
        lines.append(f"read_db {odb}")
        if need_netlist:
            lines.append(f"write_verilog {files['netlist']}")
        if need_spef:
            lines.append(f"source {FLOW_HOME}/platforms/asap7/setRC.tcl")
            lines.append(f"estimate_parasitics -placement -spef_file {files['spef']}")
        script = folder / f"{level}.tcl"
        script.write_text("\n".join(lines) + "\n")
        run_tool(["openroad", "-no_init", "-exit"], script, folder / f"{level}.log", SESSION_TIMEOUT)
        for path in stale:
            if not path.is_file():
                raise Failure(f"openroad wrote no {path}")


# One session

def parse_session(text, folder):
    summary = {}
    for kind, delay, value in re.findall(r"^(worst slack|tns) (max|min) (\S+)$", text, re.M):
        kind = "wns" if kind == "worst slack" else kind
        summary[f"{kind}_{'setup' if delay == 'max' else 'hold'}_ps"] = float(value)
    for key in ("wns_setup_ps", "tns_setup_ps", "wns_hold_ps", "tns_hold_ps"):
        if key not in summary:
            raise Failure(f"the session log has no {key.split('_')[0]} for {key.split('_')[1]}")
    if "FLAT done" not in text:
        raise Failure("the session stopped before its end")

    slices = re.findall(r"^FLAT slice (\S+) (\S+)$", text, re.M)
    if len(slices) != SLICES or any(cell != "cmt_slice" for _, cell in slices):
        raise Failure(f"expected {SLICES} instances of cmt_slice, found {len(slices)}: {slices}")
    srams = int(re.search(r"^FLAT srams (\d+)$", text, re.M).group(1))
    if srams != SRAMS:
        raise Failure(f"expected {SRAMS} SRAMs in the linked design, found {srams}")
    black = [name for name in re.findall(r"module (\S+) not found", text) if not PHYSICAL_CELLS.match(name)]
    if black:
        raise Failure(f"cells without a model: {sorted(set(black))[:5]}")
    summary["instances"] = [name for name, _ in slices]
    summary["cells"] = int(re.search(r"^FLAT cells (\d+)$", text, re.M).group(1))

    annotation = re.search(r"Found (\d+) unannotated drivers", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not annotation or not partial:
        raise Failure("no parasitic annotation report in the session log")
    summary["unannotated_drivers"] = int(annotation.group(1))
    summary["partially_unannotated_drivers"] = int(partial.group(1))
    unannotated, partly = annotation_lists(folder / "annotation.rpt")
    if (len(unannotated), len(partly)) != (summary["unannotated_drivers"], summary["partially_unannotated_drivers"]):
        raise Failure(f"the annotation report lists {len(unannotated)} and {len(partly)} drivers, "
                      f"the log counts {summary['unannotated_drivers']} and {summary['partially_unannotated_drivers']}")

    # Outputs that drive no net, such as the tree's dummy loads, have no wire to annotate.
    floating = floating_drivers(text, folder / "floating.rpt", unannotated)
    unannotated = [pin for pin in unannotated if pin not in floating]
    summary["floating_drivers"] = len(floating)
    summary["floating_by_level"] = count_levels(floating)
    summary["floating_examples"] = sorted(floating)[:5]
    summary["unannotated_drivers"] = len(unannotated)
    summary["unannotated_by_level"] = count_levels(unannotated)
    summary["partially_unannotated_by_level"] = count_levels(partly)
    summary["unannotated_examples"] = unannotated[:10]
    summary["partially_unannotated_examples"] = [f"{driver} (no {', '.join(loads[:3])})"
                                                 for driver, loads in list(partly.items())[:10]]
    spef_warnings = re.findall(r"^Warning \d+: .*\.spef.*$", text, re.M)
    summary["spef_warnings"] = len(spef_warnings)
    summary["spef_warning_examples"] = spef_warnings[:5]

    for delay, check in (("max", "setup"), ("min", "hold")):
        summary[f"crossing_{check}"] = crossing_paths(folder / f"crossing_{delay}.json")
    return summary


def require_annotation(summary, folder):
    if summary["unannotated_drivers"] or summary["partially_unannotated_drivers"]:
        examples = (summary["unannotated_examples"] + summary["partially_unannotated_examples"])[:3]
        raise Failure(f"{summary['unannotated_drivers']} drivers without parasitics "
                      f"{summary['unannotated_by_level']} and {summary['partially_unannotated_drivers']} in part "
                      f"{summary['partially_unannotated_by_level']}, such as {'; '.join(examples)}; "
                      f"see {folder / 'annotation.rpt'}")


def annotation_lists(path):
    """Drivers without parasitics, and partly annotated drivers with the loads that their network lacks."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    unannotated, partly = [], {}
    section = None
    for number, line in enumerate(lines, start=1):
        if re.match(r"Found \d+ unannotated drivers", line):
            section = "none"
        elif re.match(r"Found \d+ partially unannotated drivers", line):
            section = "part"
        elif section == "none" and re.match(r" \S+$", line):
            unannotated.append(line.strip())
        elif section == "part" and re.match(r" \S+$", line):
            driver = line.strip()
            partly[driver] = []
        elif section == "part" and partly and re.match(r"  \S+$", line):
            partly[driver].append(line.strip())
        elif line.strip():
            raise Failure(f"{path} line {number} is not understood: {line!r}")
    if section != "part":
        raise Failure(f"{path} holds no complete annotation report")
    return unannotated, partly


def floating_drivers(text, path, unannotated):
    count = re.search(r"^FLAT floating_drivers (\d+)$", text, re.M)
    if not count:
        raise Failure("the session log has no count of drivers without a net")
    try:
        floating = set(path.read_text().split())
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if len(floating) != int(count.group(1)):
        raise Failure(f"{path} lists {len(floating)} drivers without a net, the log counts {count.group(1)}")
    stray = floating.difference(unannotated)
    if stray:
        raise Failure(f"{path} lists drivers that the annotation report does not: {sorted(stray)[:3]}")
    return floating


def count_levels(pins):
    levels = {}
    for pin in pins:
        level = "slice" if side(pin.replace("\\", "")) != "top" else "top"
        levels[level] = levels.get(level, 0) + 1
    return levels


def side(name):
    match = re.match(r"(gen_slice\[\d+\]\.u_slice)/", name)
    return match.group(1) if match else "top"


def boundary_pin(steps):
    """First slice port on the data path and the arrival at the cell pin on its port net."""
    for step in steps:
        for pin in step.get("hier_pins", []):
            if side(pin) != "top" and "/" not in pin.split("/", 1)[1]:
                return {"boundary": pin, "boundary_arrival_ps": round(float(step["arrival"]) * 1e12, 2)}
    return {}


def crossing_paths(path):
    """Worst paths through a slice pin, each with its start and end level."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    # sta writes its warnings into the same file ahead of the report; each
    # such line must be a warning, and anything else is an unread line.
    lines = text.splitlines()
    while lines and not lines[0].startswith("{"):
        if not re.match(r"Warning \d+: ", lines[0]):
            raise Failure(f"cannot read {path}: unexpected line {lines[0]!r}")
        lines.pop(0)
    try:
        report = json.loads("\n".join(lines))
    except ValueError as error:
        raise Failure(f"cannot read {path}: {error}")
    checks = report.get("checks")
    if not checks:
        raise Failure(f"{path} lists no path across a slice boundary")
    paths = []
    for check in checks:
        try:
            start, end, slack = check["startpoint"], check["endpoint"], check["slack"]
        except KeyError as error:
            raise Failure(f"{path}: a path without {error}")
        begin, finish = side(start), side(end)
        if begin == "top":
            kind = "top to slice" if finish != "top" else "top to top through a slice"
        elif finish == "top":
            kind = "slice to top"
        else:
            kind = "slice to slice" if begin != finish else "within a slice through the top"
        item = {"slack_ps": round(float(slack) * 1e12, 2), "start": start, "end": end, "kind": kind}
        item.update(boundary_pin(check.get("source_path", [])))
        paths.append(item)
    paths.sort(key=lambda item: item["slack_ps"])
    return paths


def session(args):
    if args.mode not in MODES or args.corner not in CORNERS:
        raise Failure(f"mode must be one of {MODES} and corner one of {CORNERS}")
    name = f"{args.mode}_{args.corner}"
    folder = args.out / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in list(folder.glob("*")) + [args.out / f"{name}.error"]:
        stale.unlink(missing_ok=True)
    if args.stage == "place" and not args.no_spef and not (args.top_spef and args.slice_spef):
        raise Failure("a placed database has no extracted SPEF: pass --no-spef to time with parasitics "
                      "estimated from placement, which gives an estimate and never a pass")
    prepare(args)
    inputs = level_inputs(args)
    for level, files in inputs.items():
        for key in ("netlist", "spef"):
            if files[key] is not None and not files[key].is_file():
                raise Failure(f"no {key} for {level}: {files[key]}")
    if not SDC.is_file():
        raise Failure(f"no constraints {SDC}")

    propagate = args.clocks == "propagated" if args.clocks else args.stage == "final"
    clock_pins = folder / "clock_pins.tsv" if (args.mode, args.corner) == ("func", "slow") else ""
    header = {
        "libs": " ".join(liberty_files(args.corner)),
        "netlists": f"{inputs['cmt']['netlist']} {inputs['cmt_slice']['netlist']}",
        "sdc": str(SDC),
        "mode": args.mode,
        "propagate": int(propagate),
        "top_spef": str(inputs["cmt"]["spef"]),
        "slice_spef": str(inputs["cmt_slice"]["spef"]),
        "out_dir": str(folder),
        "threads": args.threads,
        "clock_pins": str(clock_pins),
    }
    script = folder / "session.tcl"
    script.write_text("".join(f"set {key} {{{value}}}\n" for key, value in header.items()) + "\n"
                      + TEMPLATE.read_text())
    text, seconds = run_tool([args.sta, "-no_init", "-exit"], script, folder / "session.log", args.timeout)
    summary = parse_session(text, folder)
    require_annotation(summary, folder)
    if clock_pins:
        sinks = re.search(r"^FLAT clock_sinks (\d+)$", text, re.M)
        if not sinks or not Path(clock_pins).is_file():
            raise Failure("the session wrote no clock arrivals")
        summary["clock_sinks"] = int(sinks.group(1))
    summary.update({
        "mode": args.mode,
        "corner": args.corner,
        "stage": args.stage,
        "parasitics": "estimated from placement" if args.no_spef else "extracted",
        "estimate": bool(args.no_spef or args.stage != "final"),
        "clocks": "propagated" if propagate else "ideal",
        "tree": args.stage == "final",
        "netlists": [header["netlists"].split()[0], header["netlists"].split()[1]],
        "spef": [header["top_spef"], header["slice_spef"]],
        "seconds": round(seconds),
    })
    (folder / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    worst = {check: summary[f"crossing_{check}"][0] for check in ("setup", "hold")}
    if summary["floating_drivers"]:
        print(f"{name}: {summary['floating_drivers']} drivers without a net {summary['floating_by_level']}, "
              f"such as {summary['floating_examples'][0]}, need no parasitics")
    print(f"{name}: setup WNS {summary['wns_setup_ps']} ps TNS {summary['tns_setup_ps']} ps, "
          f"hold WNS {summary['wns_hold_ps']} ps TNS {summary['tns_hold_ps']} ps; across the boundary "
          f"setup {worst['setup']['slack_ps']} ps ({worst['setup']['kind']}), "
          f"hold {worst['hold']['slack_ps']} ps ({worst['hold']['kind']}); {seconds:.0f} s")


# Verdict over all sessions

def judge(args):
    summaries = {}
    problems = []
    for mode in MODES:
        for corner in CORNERS:
            path = args.out / f"{mode}_{corner}" / "summary.json"
            try:
                summaries[f"{mode}_{corner}"] = json.loads(path.read_text())
            except (OSError, ValueError) as error:
                problems.append(f"no result for {mode} at {corner}: {error}")
    stages = {(item["stage"], item["parasitics"]) for item in summaries.values()}
    if len(stages) > 1:
        problems.append(f"sessions from different inputs: {sorted(stages)}")

    lines = ["Flat timing of cmt with eight cmt_slice instances, 5% OCV, ps",
             "",
             f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} "
             f"{'cross setup':>12} {'cross hold':>11}"]
    misses = []
    for key, item in summaries.items():
        setup, hold = item["crossing_setup"][0], item["crossing_hold"][0]
        lines.append(f"{item['mode']:6} {item['corner']:6} {item['wns_setup_ps']:10.2f} "
                     f"{item['tns_setup_ps']:10.2f} {item['wns_hold_ps']:9.2f} {item['tns_hold_ps']:9.2f} "
                     f"{setup['slack_ps']:12.2f} {hold['slack_ps']:11.2f}")
        for check in ("setup", "hold"):
            if item[f"wns_{check}_ps"] < 0:
                misses.append(f"{check} at {key}: WNS {item[f'wns_{check}_ps']} ps")
    lines.append("")
    for key, item in summaries.items():
        for check in ("setup", "hold"):
            worst = item[f"crossing_{check}"][0]
            through = f" through {worst['boundary']}" if worst.get("boundary") else ""
            lines.append(f"worst {check} across the boundary, {key}: {worst['slack_ps']} ps, {worst['kind']}, "
                         f"{worst['start']} -> {worst['end']}{through}")

    estimate = any(item["estimate"] for item in summaries.values())
    if problems:
        verdict = "FAIL"
    elif misses:
        verdict = "FAIL"
    elif estimate:
        verdict = "ESTIMATE"
    else:
        verdict = "PASS"
    notes = []
    if estimate and summaries:
        item = next(iter(summaries.values()))
        notes.append(f"estimate: {item['stage']} stage, parasitics {item['parasitics']}, clocks {item['clocks']}")
    lines += [""] + [f"problem: {text}" for text in problems] + [f"miss: {text}" for text in misses] \
        + [f"note: {text}" for text in notes] + [f"flat_timing {verdict}"]
    write_result(args.out, {"verdict": verdict, "sessions": summaries, "problems": problems,
                            "misses": misses, "notes": notes}, lines)
    return {"PASS": 0, "ESTIMATE": 2}.get(verdict, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("run", "judge"))
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--stage", choices=("final", "place"), default="final")
    parser.add_argument("--no-spef", action="store_true",
                        help="estimate parasitics from placement; the result is an estimate, never a pass")
    parser.add_argument("--clocks", choices=("ideal", "propagated"),
                        help="default: propagated at the final stage, ideal at placement, which has no tree")
    parser.add_argument("--top-results", type=Path,
                        help="results folder of the top's flow, default build/cmt/results")
    parser.add_argument("--slice-results", type=Path,
                        help="results folder of the slice's flow, default build/cmt_slice/results")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--slice-spef")
    parser.add_argument("--out", type=Path, default=OUT)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=SESSION_TIMEOUT)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()
    args.threads = min(args.threads, 4)
    args.out = args.out.resolve()
    try:
        if args.action == "run":
            session(args)
            return 0
        return judge(args)
    except Failure as error:
        print(f"flat_timing FAIL: {error}", file=sys.stderr)
        if args.action == "run":
            args.out.mkdir(parents=True, exist_ok=True)
            (args.out / f"{args.mode}_{args.corner}.error").write_text(f"{error}\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
