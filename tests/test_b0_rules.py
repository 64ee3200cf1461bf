#!/usr/bin/env python3
"""The B0 rules must pass a good ECO copy of a database and fail each damaged one on its own item."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RULES = os.path.join(ROOT, "tests", "b0_rules.py")
DATABASE = os.environ.get("B0_RULES_DATABASE", os.path.join(ROOT, "build", "cmt_slice", "results", "3_place.odb"))

# The placed slice stands in for A0: its request pins play the media pins and
# its SRAMs the partitions.
PORTS = "req_*"
PARTITION = "fakeram*"
ITEMS = ["partitions", "pins", "moved_pins", "budget", "flops"]

# Runs under OpenROAD's Python: argv is the start database, the copy to write and the case
COPY = r'''
import sys
import odb

source, target, case = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
die = block.getDieArea()


def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit("no master " + name)
    return found


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


def logic():
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"), key=lambda inst: inst.getName())


def move_pins():
    # Requests to the eastern half of the north edge on M7, two tracks apart
    layer = tech.findLayer("M7")
    width = layer.getWidth()
    names = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("req_"))
    x = (die.xMin() + die.xMax()) // 2 + 1000
    for name in names:
        bterm = block.findBTerm(name)
        for bpin in list(bterm.getBPins()):
            odb.dbBPin.destroy(bpin)
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layer, x - width // 2, die.yMax() - 200, x + width // 2, die.yMax())
        bpin.setPlacementStatus("FIRM")
        x += 128


def add_buffers(count):
    cells = logic()
    for index in range(count):
        near = cells[index * 97]
        inst = odb.dbInst.create(block, master("BUFx2_ASAP7_75t_R"), "b0_test_buffer_%d" % index)
        x, y = near.getLocation()
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")


def resize_one():
    for inst in logic():
        name = inst.getMaster().getName()
        if name.startswith("BUFx2_ASAP7_75t_"):
            inst.swapMaster(master(name.replace("BUFx2", "BUFx3")))
            return
    raise SystemExit("no BUFx2 to resize")


def insert_flop(good):
    # A new scan flop between two neighbours of a chain, or one on a clock and
    # scan path of its own
    for first in logic():
        if not first.getMaster().getName().startswith("SDFH"):
            continue
        link = net_of(first, "QN")
        seconds = [iterm for iterm in link.getITerms() if iterm.getMTerm().getName() == "SI"] if link else []
        if seconds:
            break
    else:
        raise SystemExit("no two flops in a chain")
    flop = odb.dbInst.create(block, master("SDFHx1_ASAP7_75t_L"), "b0_test_flop")
    x, y = first.getLocation()
    flop.setLocation(x, y)
    flop.setPlacementStatus("PLACED")
    if good:
        flop.findITerm("CLK").connect(net_of(first, "CLK"))
        flop.findITerm("SE").connect(net_of(first, "SE"))
        flop.findITerm("D").connect(net_of(first, "D"))
        flop.findITerm("SI").connect(link)
        out = odb.dbNet.create(block, "b0_test_flop_out")
        flop.findITerm("QN").connect(out)
        seconds[0].disconnect()
        seconds[0].connect(out)
    else:
        clock = odb.dbNet.create(block, "b0_test_clock")
        flop.findITerm("CLK").connect(clock)
        flop.findITerm("D").connect(net_of(first, "D"))


if case != "unmoved":
    move_pins()
    resize_one()
    add_buffers(3)
    insert_flop(case != "bad_flop")

if case == "moved_partition":
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    status = macro.getPlacementStatus()
    macro.setPlacementStatus("PLACED")
    x, y = macro.getLocation()
    macro.setLocation(x + 2160, y)
    macro.setPlacementStatus(status)
elif case == "moved_pin":
    bterm = next(bterm for bterm in block.getBTerms() if bterm.getName().startswith("cmd_data"))
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer, x1, y1, x2, y2 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, x1 + 1000, y1, x2 + 1000, y2)
    bpin.setPlacementStatus("FIRM")
elif case == "many_moved":
    cells = logic()
    for inst in cells[: len(cells) // 20]:
        x, y = inst.getLocation()
        inst.setLocation(x + 54, y)

odb.write_db(db, target)
'''

# Case: the items that must fail, with every other item passing
CASES = {
    "good": [],
    "unmoved": ["moved_pins"],
    "moved_partition": ["partitions"],
    "moved_pin": ["pins"],
    "many_moved": ["budget"],
    "bad_flop": ["flops"],
    "missing": ITEMS,
}


def run_rules(a0, b0, out):
    result = subprocess.run([sys.executable, RULES, a0, b0, "--ports", PORTS, "--partition", PARTITION, "--out", out],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    verdicts = {}
    for line in result.stdout.splitlines():
        for word in ("PASS", "FAIL"):
            prefix = "%s b0_rules/" % word
            if line.startswith(prefix):
                verdicts[line[len(prefix):].split(":")[0]] = word
    return result, verdicts


def main():
    if not os.path.isfile(DATABASE):
        print("FAIL: no database at %s" % DATABASE)
        return 1
    folder = os.environ.get("B0_RULES_OUT") or tempfile.mkdtemp(prefix="b0_rules_")
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "copy.py")
    with open(script, "w") as handle:
        handle.write(COPY)

    failed = 0
    for case, failing in CASES.items():
        copy = os.path.join(folder, "%s.odb" % case)
        if case == "unmoved":
            copy = DATABASE
        elif case == "missing":
            copy = os.path.join(folder, "absent.odb")
        else:
            made = subprocess.run(["openroad", "-no_splash", "-python", "-exit", script, DATABASE, copy, case],
                                  capture_output=True, text=True, timeout=900)
            if made.returncode != 0 or not os.path.isfile(copy):
                print("FAIL %s: the copy was not written\n%s" % (case, (made.stdout + made.stderr)[-1500:]))
                failed += 1
                continue
        result, verdicts = run_rules(DATABASE, copy, os.path.join(folder, case))
        expected = {item: "FAIL" if item in failing else "PASS" for item in ITEMS}
        status = 1 if failing else 0
        listed = True
        if case == "good":
            # Three buffers and a flop added, one buffer resized
            with open(os.path.join(folder, case, "result.txt")) as handle:
                text = handle.read()
            listed = "\nadded 4\n" in text and "\nresized 1\n" in text and "\nmoved 0\n" in text
        if verdicts == expected and result.returncode == status and listed:
            print("ok %s: %s" % (case, ", ".join("%s %s" % (item, word) for item, word in verdicts.items())))
        else:
            failed += 1
            print("FAIL %s: exit %d, %s, expected %s%s" % (case, result.returncode, verdicts, expected,
                                                         "" if listed else ", and a wrong list of cells"))
            print(result.stdout[-3000:] + result.stderr[-1500:])
    print("%d of %d cases as expected" % (len(CASES) - failed, len(CASES)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
