#!/usr/bin/env python3
"""Hit latency and throughput from the bench's printed figures, against the link's line rate."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "figures" / "perf_figures"
LOGS = ROOT / "build" / "figures" / "bench" / "bench"

MAX_LATENCY_CYCLES = 14
MIN_TRANSLATIONS_PER_CYCLE = 1.0
LINK_LINES_PER_S = 1.0e9


class Failure(Exception):
    pass


def run_log(folder, test):
    logs = sorted(folder.glob(f"run.test={test},*.log")) + sorted(folder.glob(f"run.test={test}.log"))
    if not logs:
        raise Failure(f"no log of the {test} run in {folder}")
    if len(logs) > 1:
        raise Failure(f"several logs of the {test} run in {folder}: {[path.name for path in logs]}")
    text = logs[0].read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M):
        reason = re.search(r"^BENCH FAIL.*$", text, re.M)
        raise Failure(f"{logs[0].name} did not pass: {reason.group(0) if reason else 'no BENCH PASS line'}")
    return logs[0], text


def figure(text, name, log):
    found = re.findall(rf"^FIGURE {name} (\S+)$", text, re.M)
    if len(found) != 1:
        raise Failure(f"{log.name} gives {len(found)} lines 'FIGURE {name}', expected one")
    try:
        return float(found[0])
    except ValueError:
        raise Failure(f"{log.name}: FIGURE {name} is not a number: {found[0]!r}")


def core_period_ns():
    spec = json.loads((ROOT / "designs" / "cmt.json").read_text())
    return next(clock["period_ns"] for clock in spec["clocks"] if clock["port"] == "clk_core")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", type=Path, default=LOGS, help="folder of the bench's run logs")
    parser.add_argument("--out", type=Path, default=OUT)
    args = parser.parse_args()

    try:
        period = core_period_ns()
        latency_log, text = run_log(args.logs, "latency")
        latency = figure(text, "hit_latency_cycles", latency_log)
        workload_log, text = run_log(args.logs, "workload")
        per_kcycle = figure(text, "hit_translations_per_kcycle", workload_log)
    except (Failure, OSError, ValueError, StopIteration) as error:
        print(f"perf_figures FAIL: {error}", file=sys.stderr)
        return 1

    per_cycle = per_kcycle / 1000
    rate = per_cycle / (period * 1e-9)
    misses = []
    if latency > MAX_LATENCY_CYCLES:
        misses.append(f"hit latency {latency:g} cycles, limit {MAX_LATENCY_CYCLES}")
    if per_cycle < MIN_TRANSLATIONS_PER_CYCLE:
        misses.append(f"{per_cycle:g} translations per cycle, limit {MIN_TRANSLATIONS_PER_CYCLE:g}")
    if rate < LINK_LINES_PER_S:
        misses.append(f"{rate / 1e9:.3f} G translations/s under the link's {LINK_LINES_PER_S / 1e9:g} G lines/s")
    verdict = "FAIL" if misses else "PASS"
    lines = ["Hit latency and throughput from the bench", "",
             f"hit latency      {latency:g} cycles, {latency * period:.2f} ns  (limit {MAX_LATENCY_CYCLES} cycles)",
             f"throughput       {per_cycle:g} per cycle, {rate / 1e9:.3f} G/s at {period:g} ns  "
             f"(limits {MIN_TRANSLATIONS_PER_CYCLE:g} per cycle, link {LINK_LINES_PER_S / 1e9:g} G lines/s)",
             f"link margin      {100 * (rate / LINK_LINES_PER_S - 1):.1f}%",
             f"logs             {latency_log.name}, {workload_log.name}", ""]
    lines += [f"miss: {text}" for text in misses] + [f"perf_figures {verdict}"]
    args.out.mkdir(parents=True, exist_ok=True)
    result = {"verdict": verdict, "hit_latency_cycles": latency, "hit_latency_ns": round(latency * period, 3),
              "translations_per_cycle": per_cycle, "translations_per_s": rate, "link_lines_per_s": LINK_LINES_PER_S,
              "logs": [str(latency_log), str(workload_log)], "misses": misses}
    (args.out / "result.json").write_text(json.dumps(result, indent=2) + "\n")
    (args.out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
