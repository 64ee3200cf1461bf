#!/usr/bin/env python3
"""The floorplan check must fail on a placed database with a macro moved onto another and a supply pin left loose."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "tests", "floorplan_check.py")

# Runs under OpenROAD's Python: argv is the good database and the damaged one to write
DAMAGE = r'''
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
moved, target = macros[0], macros[1]
x, y = target.getLocation()
moved.setPlacementStatus("PLACED")
moved.setLocation(x, y)
moved.setPlacementStatus("FIRM")

for inst in block.getInsts():
    supplies = [iterm for iterm in inst.getITerms() if iterm.getSigType() == "POWER"]
    if supplies and not inst.getMaster().isBlock():
        supplies[0].disconnect()
        print("loose supply: %s" % inst.getName())
        break

odb.write_db(db, sys.argv[2])
'''


def main():
    good = sys.argv[1]
    level = sys.argv[2] if len(sys.argv) > 2 else "cmt_slice"
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "damage.py")
        damaged = os.path.join(folder, "damaged.odb")
        with open(script, "w") as handle:
            handle.write(DAMAGE)
        subprocess.run(["openroad", "-no_splash", "-python", "-exit", script, good, damaged],
                       check=True, timeout=600)
        result = subprocess.run([sys.executable, CHECK, level, "--odb", damaged, "--pending", os.devnull],
                                cwd=ROOT, capture_output=True, text=True, timeout=900)
    print(result.stdout)
    cases = {
        "macro moved onto another": "FAIL %s/macros" % level,
        "supply pin left loose": "FAIL %s/supplies" % level,
    }
    passed = 0
    for case, line in cases.items():
        if result.returncode != 0 and line in result.stdout:
            passed += 1
            print("caught: %s" % case)
        else:
            print("missed: %s" % case)
    print("%d passed, %d failed" % (passed, len(cases) - passed))
    return 0 if passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
