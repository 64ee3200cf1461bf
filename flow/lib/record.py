#!/usr/bin/env python3
"""Write a level's main sign-off figures into runs/signoff.csv from its report.json."""

import csv
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RECORD = ROOT / "runs" / "signoff.csv"
FIGURES = ("bench_hit_latency_cycles", "bench_hit_translations_per_kcycle", "cell_area_um2", "core_area_um2",
           "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
           "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: record.py NAME REPORT_JSON")
    name, report_path = sys.argv[1], Path(sys.argv[2])
    report = json.loads(report_path.read_text())
    if report.get("name") != name:
        sys.exit(f"record: {report_path} is the report of {report.get('name')}, not {name}")
    figures = report["figures"]
    rows = [row for row in csv.DictReader(RECORD.open()) if row["name"] != name]
    for figure in FIGURES:
        if figure in figures:
            value = figures[figure]
            rows.append({"name": name, "figure": figure, "value": f"{value:.6g}" if isinstance(value, float) else str(value)})
    rows.sort(key=lambda row: (row["name"], row["figure"]))
    with RECORD.open("w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"record: {sum(row['name'] == name for row in rows)} figures of {name}")


if __name__ == "__main__":
    main()
