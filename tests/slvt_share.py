#!/usr/bin/env python3
"""Share of SLVT standard cells at each level, counted in the level's database."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
OUT = BUILD / "figures" / "slvt_share"
LEVELS = ("cmt_slice", "cmt")
SLICES = 8
MAX_SHARE = 0.35

# Fill, decap and tap cells carry no logic and are added to the free area after the netlist is fixed. They are
# left out of the judged share, because their count follows the free area and would dilute the logic's Vt mix.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

DUMP = """read_db {odb}
set file [open {table} w]
foreach inst [[ord::get_db_block] getInsts] {{
    set master [$inst getMaster]
    puts $file "[$master getName] [$master getType]"
}}
close $file
"""


class Failure(Exception):
    pass


def masters(odb, folder, timeout):
    if not odb.is_file():
        raise Failure(f"no database {odb}")
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "instances.txt"
    table.unlink(missing_ok=True)
    script = folder / "dump.tcl"
    script.write_text(DUMP.format(odb=odb, table=table))
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise Failure("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad timed out on {odb}")
    (folder / "dump.log").write_text(result.stdout + result.stderr)
    if result.returncode or not table.is_file():
        raise Failure(f"openroad could not read {odb}: {result.stderr.strip()[-300:]}")
    return [line.split() for line in table.read_text().splitlines()]


def count(rows):
    counts = {"logic": 0, "logic_slvt": 0, "physical": 0, "physical_slvt": 0, "macros": 0}
    for row in rows:
        if len(row) != 2:
            raise Failure(f"line not understood: {' '.join(row)!r}")
        name, kind = row
        if kind.startswith("BLOCK"):
            counts["macros"] += 1
            continue
        if not STANDARD_CELL.search(name):
            raise Failure(f"instance of {name} ({kind}) is neither a kit cell nor a macro")
        group = "physical" if PHYSICAL.match(name) else "logic"
        counts[group] += 1
        if name.endswith("_SL"):
            counts[f"{group}_slvt"] += 1
    if not counts["logic"]:
        raise Failure("no standard cells")
    return counts


def share(slvt, total):
    return slvt / total if total else 0.0


def judge(results, estimate):
    engine = {key: results["cmt"][key] + SLICES * results["cmt_slice"][key]
              for key in ("logic", "logic_slvt", "physical", "physical_slvt")}
    lines = ["SLVT share of standard cells (masters ending in _SL)", "",
             f"{'level':10} {'logic':>8} {'SLVT':>7} {'share':>7}   {'with fill, decap, tap':>22}"]
    misses = []
    for level, counts in list(results.items()) + [("engine", engine)]:
        logic = share(counts["logic_slvt"], counts["logic"])
        everything = share(counts["logic_slvt"] + counts["physical_slvt"], counts["logic"] + counts["physical"])
        counts["share"] = round(logic, 4)
        counts["share_with_physical"] = round(everything, 4)
        lines.append(f"{level:10} {counts['logic']:8d} {counts['logic_slvt']:7d} {100 * logic:6.1f}%   "
                     f"{counts['logic'] + counts['physical']:10d} cells {100 * everything:6.1f}%")
        if level != "engine" and logic > MAX_SHARE:
            misses.append(f"{level}: {100 * logic:.1f}% SLVT, limit {100 * MAX_SHARE:.0f}%")
    lines.append("")
    lines.append("The share is judged on logic cells. Fill, decap and tap cells are counted apart, "
                 "because they follow the free area.")
    verdict = "FAIL" if misses else ("ESTIMATE" if estimate else "PASS")
    lines += [f"miss: {text}" for text in misses]
    if estimate:
        lines.append("note: estimate, counted before the final database")
    lines.append(f"slvt_share {verdict}")

    return verdict, lines, misses, engine


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("final", "place"), default="final")
    parser.add_argument("--odb", nargs=2, metavar=("LEVEL", "ODB"), action="append", default=[],
                        help="another database for a level")
    parser.add_argument("--out", type=Path, default=OUT)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    databases = {level: BUILD / level / "results" / ("6_final.odb" if args.stage == "final" else "3_place.odb")
                 for level in LEVELS}
    for level, odb in args.odb:
        if level not in LEVELS:
            print(f"slvt_share FAIL: unknown level {level}", file=sys.stderr)
            return 1
        databases[level] = Path(odb)

    results = {}
    try:
        for level, odb in databases.items():
            results[level] = count(masters(odb.resolve(), args.out / level, args.timeout))
            results[level]["odb"] = str(odb)
    except Failure as error:
        print(f"slvt_share FAIL: {error}", file=sys.stderr)
        return 1

    estimate = args.stage != "final" or any("6_final" not in Path(odb).name for odb in databases.values())
    verdict, lines, misses, engine = judge(results, estimate)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "result.json").write_text(json.dumps({"verdict": verdict, "limit": MAX_SHARE, "levels": results,
                                                      "engine": engine, "misses": misses}, indent=2) + "\n")
    (args.out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return {"PASS": 0, "ESTIMATE": 2}.get(verdict, 1)


if __name__ == "__main__":
    sys.exit(main())
