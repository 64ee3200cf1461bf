#!/usr/bin/env python3
"""Static IR drop of the slice and the top added per rail, against the engine's 3% budget."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = {"cmt_slice": ROOT / "build" / "signoff" / "cmt_slice", "cmt": ROOT / "build" / "signoff" / "cmt"}
RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0


class Failure(Exception):
    pass


def rail_drops(folder):
    """Drop of each rail in percent of the supply, from the ir check of one sign-off run."""
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Failure(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise Failure(f"{path}: the ir check did not run to a result ({check.get('status')})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "").removeprefix("drop/")
        if name not in RAILS:
            continue
        found = re.search(r"(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if not found:
            raise Failure(f"{path}: no drop in percent in the ir item {name}: {item.get('text')!r}")
        drops[name] = float(found.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Failure(f"{path}: no ir item for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", type=Path, default=LEVELS["cmt_slice"], help="sign-off folder of the slice")
    parser.add_argument("--top", type=Path, default=LEVELS["cmt"], help="sign-off folder of the top")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "figures" / "ir_sum")
    args = parser.parse_args()

    try:
        slice_drops = rail_drops(args.slice)
        top_drops = rail_drops(args.top)
    except Failure as error:
        print(f"ir_sum: FAIL: {error}")
        return 1

    lines = ["rail  slice %  top %  sum %  limit %"]
    result = {"limit_pct": LIMIT_PCT, "rails": {}}
    misses = []
    for rail in RAILS:
        total = slice_drops[rail] + top_drops[rail]
        lines.append(f"{rail:4}  {slice_drops[rail]:7.2f}  {top_drops[rail]:5.2f}  {total:5.2f}  {LIMIT_PCT:7.1f}")
        result["rails"][rail] = {"slice_pct": slice_drops[rail], "top_pct": top_drops[rail], "sum_pct": total}
        if total > LIMIT_PCT:
            misses.append(f"{rail} {total:.2f}%")
    verdict = "FAIL" if misses else "PASS"
    lines.append(f"ir_sum: {verdict}" + (f": {', '.join(misses)} over {LIMIT_PCT}%" if misses else ""))
    result["verdict"] = verdict

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "result.json").write_text(json.dumps(result, indent=2) + "\n")
    (args.out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
