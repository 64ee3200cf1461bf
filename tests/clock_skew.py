#!/usr/bin/env python3
"""clk_core insertion delay and skew over every flop and SRAM clock pin of the flat design."""

import argparse
import json
import re
import sys
from pathlib import Path

from flat_timing import OUT as FLAT_OUT, SLICES, SRAMS, write_result

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "figures" / "clock_skew"
MAX_INSERTION_PS = 595.0
MAX_SKEW_PS = 100.0


class Failure(Exception):
    pass


def read_sinks(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["pin", "cell", "late_ps", "early_ps"]:
        raise Failure(f"{path} has no header line")
    sinks = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            pin, cell, late, early = fields
            sinks.append((pin, cell, float(late), float(early)))
        except ValueError:
            raise Failure(f"{path} line {number} is not understood: {line!r}")
    if not sinks:
        raise Failure(f"{path} lists no clock pin")
    return sinks


def level(pin):
    match = re.match(r"(gen_slice\[\d+\]\.u_slice)/", pin)
    return match.group(1) if match else "top"


def measure(sinks, session, slices_expected=SLICES, srams_expected=SRAMS):
    problems = []
    levels = {}
    for pin, cell, late, early in sinks:
        levels.setdefault(level(pin), []).append(late)
    slices = [name for name in levels if name != "top"]
    if "top" not in levels:
        problems.append("no clock pin at the top")
    if len(slices) != slices_expected:
        problems.append(f"clock pins in {len(slices)} slices, expected {slices_expected}")
    srams = sum(1 for _, cell, _, _ in sinks if cell.startswith("fakeram"))
    if srams != srams_expected:
        problems.append(f"{srams} SRAM clock pins, expected {srams_expected}")
    if session.get("clock_sinks") != len(sinks):
        problems.append(f"the session counted {session.get('clock_sinks')} sinks and the file holds {len(sinks)}")
    if session.get("clocks") != "propagated" and not session.get("estimate"):
        problems.append("the session timed ideal clocks")

    latest = max(sinks, key=lambda sink: sink[2])
    earliest = min(sinks, key=lambda sink: sink[2])
    figures = {
        "sinks": len(sinks),
        "sram_sinks": srams,
        "max_insertion_ps": round(latest[2], 2),
        "min_insertion_ps": round(earliest[2], 2),
        "skew_ps": round(latest[2] - earliest[2], 2),
        "worst_pair": [latest[0], earliest[0]],
        "levels": {name: {"sinks": len(values), "max_ps": round(max(values), 2), "min_ps": round(min(values), 2)}
                   for name, values in sorted(levels.items())},
    }
    return figures, problems


def judge(figures, problems, session):
    misses = []
    if figures["max_insertion_ps"] > MAX_INSERTION_PS:
        misses.append(f"insertion {figures['max_insertion_ps']} ps over {MAX_INSERTION_PS:g}")
    if figures["skew_ps"] > MAX_SKEW_PS:
        misses.append(f"skew {figures['skew_ps']} ps over {MAX_SKEW_PS:g}")
    estimate = session.get("estimate", True) or not session.get("tree", False)
    verdict = "FAIL" if problems or misses else ("ESTIMATE" if estimate else "PASS")
    return verdict, misses, estimate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", type=Path, default=FLAT_OUT / "func_slow",
                        help="folder of the flat timing session at the slow corner in func")
    parser.add_argument("--out", type=Path, default=OUT)
    args = parser.parse_args()

    try:
        session = json.loads((args.session / "summary.json").read_text())
    except (OSError, ValueError) as error:
        print(f"clock_skew FAIL: no flat timing session: {error}", file=sys.stderr)
        return 1
    try:
        sinks = read_sinks(args.session / "clock_pins.tsv")
        figures, problems = measure(sinks, session)
    except Failure as error:
        print(f"clock_skew FAIL: {error}", file=sys.stderr)
        return 1

    verdict, misses, estimate = judge(figures, problems, session)

    lines = ["clk_core at every flop and SRAM clock pin, slow corner, late arrival with 5% OCV, ps", "",
             f"sinks               {figures['sinks']} ({figures['sram_sinks']} SRAM)",
             f"max insertion       {figures['max_insertion_ps']:.2f}  (limit {MAX_INSERTION_PS:g})",
             f"min insertion       {figures['min_insertion_ps']:.2f}",
             f"skew                {figures['skew_ps']:.2f}  (limit {MAX_SKEW_PS:g})",
             f"latest pin          {figures['worst_pair'][0]}",
             f"earliest pin        {figures['worst_pair'][1]}", ""]
    for name, values in figures["levels"].items():
        lines.append(f"{name:22} {values['sinks']:6d} sinks  {values['min_ps']:9.2f} to {values['max_ps']:9.2f}")
    lines.append("")
    lines += [f"problem: {text}" for text in problems] + [f"miss: {text}" for text in misses]
    if estimate:
        lines.append(f"note: estimate, {session.get('stage')} stage with parasitics {session.get('parasitics')}"
                     + ("" if session.get("tree") else " and no clock tree"))
    lines.append(f"clock_skew {verdict}")
    write_result(args.out, {"verdict": verdict, "limits": {"max_insertion_ps": MAX_INSERTION_PS,
                                                            "max_skew_ps": MAX_SKEW_PS},
                            "figures": figures, "problems": problems, "misses": misses,
                            "session": str(args.session)}, lines)
    return {"PASS": 0, "ESTIMATE": 2}.get(verdict, 1)


if __name__ == "__main__":
    sys.exit(main())
