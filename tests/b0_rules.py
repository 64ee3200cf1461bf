#!/usr/bin/env python3
"""Hold the B0 database to the ECO rules against A0's, and list what the ECO added, moved and resized."""

import argparse
import fnmatch
import json
import os
import sys

ITEMS = ["partitions", "pins", "moved_pins", "budget", "flops"]
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


class Layout:
    """What the rules compare, read once from a database."""

    def __init__(self, odb, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError("no block in %s" % path)
        self.block = chip.getBlock()
        self.units = self.block.getDbUnitsPerMicron()
        die = self.block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        self.instances = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getType() in PHYSICAL_TYPES or master.isFiller():
                continue
            self.instances[inst.getName()] = inst
        self.pins = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            shapes = []
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            self.pins[bterm.getName()] = sorted(shapes)

    def um(self, value):
        return value / float(self.units)

    def place(self, name):
        inst = self.instances[name]
        x, y = inst.getLocation()
        return (self.um(x), self.um(y), inst.getOrient())


def is_clocked(master):
    if master.isBlock():
        return False
    return any(mterm.getSigType() == "CLOCK" and mterm.getIoType() == "INPUT" for mterm in master.getMTerms())


def pin_net(inst, name):
    iterm = inst.findITerm(name)
    return iterm.getNet() if iterm is not None else None


def clock_leaves(layout):
    """Nets that reach the clock pin of a clocked cell."""
    leaves = set()
    for inst in layout.instances.values():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None and is_clocked(inst.getMaster()):
                leaves.add(iterm.getNet().getName())
    return leaves


def scan_enables(layout):
    enables = set()
    for inst in layout.instances.values():
        net = pin_net(inst, "SE")
        if net is not None and is_clocked(inst.getMaster()):
            enables.add(net.getName())
    return enables


def repeater_input(inst):
    """The input net of a buffer or inverter, or None for any other cell."""
    master = inst.getMaster()
    inputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
    outputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1 or is_clocked(master) or master.isBlock():
        return None
    return pin_net(inst, inputs[0].getName())


def chain_source(net, depth=0):
    """The flop or scan input port that drives a scan net, through buffers and inverters."""
    if net is None or depth > 16:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_clocked(inst.getMaster()):
            return ("flop", inst.getName())
        return chain_source(repeater_input(inst), depth + 1)
    return None


def chain_sinks(net, depth=0):
    """The scan inputs and scan output ports that a net reaches, through buffers and inverters."""
    found = []
    if net is None or depth > 16:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_clocked(inst.getMaster()):
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst.getName()))
        elif repeater_input(inst) is not None:
            for output in inst.getITerms():
                if output.isOutputSignal():
                    found += chain_sinks(output.getNet(), depth + 1)
    return found


def chain_members(layout):
    """Flops with their scan input connected, and the scan ports, of a layout."""
    members = set()
    for inst in layout.instances.values():
        if is_clocked(inst.getMaster()) and pin_net(inst, "SI") is not None:
            members.add(("flop", inst.getName()))
    for name in layout.pins:
        if name.startswith("scan_in") or name.startswith("scan_out"):
            members.add(("port", name))
    return members


def edge_of(layout, shape):
    _, x1, y1, x2, y2 = shape
    left, bottom, right, top = layout.die
    x, y = (x1 + x2) / 2.0, (y1 + y2) / 2.0
    return min((x - left, "west"), (right - x, "east"), (y - bottom, "south"), (top - y, "north"))[1], x


def judge(a0, b0, ports, partition, limit_pct, pin_layer):
    results = {}
    listing = {}

    def matches(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in ports)

    # Partitions
    slices = [name for name, inst in a0.instances.items() if fnmatch.fnmatchcase(inst.getMaster().getName(), partition)]
    problems = []
    for name in sorted(slices):
        if name not in b0.instances:
            problems.append("%s removed" % name)
            continue
        was, now = a0.instances[name], b0.instances[name]
        if was.getMaster().getName() != now.getMaster().getName():
            problems.append("%s is %s, was %s" % (name, now.getMaster().getName(), was.getMaster().getName()))
        if a0.place(name) != b0.place(name):
            problems.append("%s at %.3f %.3f %s, was at %.3f %.3f %s" % ((name,) + b0.place(name) + a0.place(name)))
    added_slices = [name for name, inst in b0.instances.items()
                    if fnmatch.fnmatchcase(inst.getMaster().getName(), partition) and name not in a0.instances]
    problems += ["%s added" % name for name in added_slices]
    if not slices:
        problems.append("A0 holds no instance of %s" % partition)
    results["partitions"] = (not problems, "%d instances of %s compared" % (len(slices), partition), problems)

    # Pins other than the moved ones
    problems = []
    kept = [name for name in a0.pins if not matches(name)]
    for name in sorted(kept):
        if name not in b0.pins:
            problems.append("%s removed" % name)
        elif a0.pins[name] != b0.pins[name]:
            problems.append("%s has other shapes" % name)
    problems += ["%s added" % name for name in sorted(set(b0.pins) - set(a0.pins))]
    results["pins"] = (not problems, "%d pins kept of %d" % (len(kept) - len(problems), len(kept)), problems)

    # Moved pins, on the eastern half of the north edge
    problems = []
    moved = sorted(name for name in a0.pins if matches(name))
    middle = (b0.die[0] + b0.die[2]) / 2.0
    for name in moved:
        shapes = b0.pins.get(name)
        if not shapes:
            problems.append("%s has no pin" % name)
            continue
        for shape in shapes:
            edge, x = edge_of(b0, shape)
            if edge != "north" or x < middle or shape[0] != pin_layer:
                problems.append("%s on %s at x = %.3f um on %s" % (name, edge, b0.um(x), shape[0]))
    if not moved:
        problems.append("no pin matches %s" % " ".join(ports))
    results["moved_pins"] = (not problems, "%d pins on the north edge east of x = %.3f um on %s"
                             % (len(moved) - len(problems), b0.um(middle), pin_layer), problems)

    # Cells added, moved, removed and resized
    old, new = set(a0.instances), set(b0.instances)
    added = sorted(new - old)
    removed = sorted(old - new)
    common = sorted(old & new)
    moved_cells = [name for name in common if a0.place(name) != b0.place(name)]
    resized = [name for name in common if a0.instances[name].getMaster().getName() != b0.instances[name].getMaster().getName()]
    changes = len(added) + len(moved_cells) + len(removed)
    allowed = limit_pct / 100.0 * len(old)
    listing["added"] = ["%s %s %.3f %.3f %s" % ((name, b0.instances[name].getMaster().getName()) + b0.place(name)) for name in added]
    listing["moved"] = ["%s from %.3f %.3f %s to %.3f %.3f %s" % ((name,) + a0.place(name) + b0.place(name)) for name in moved_cells]
    listing["removed"] = ["%s %s" % (name, a0.instances[name].getMaster().getName()) for name in removed]
    listing["resized"] = ["%s %s to %s" % (name, a0.instances[name].getMaster().getName(), b0.instances[name].getMaster().getName())
                          for name in resized]
    figure = 100.0 * changes / len(old) if old else 100.0
    results["budget"] = (bool(old) and changes <= allowed,
                         "%d added, %d moved, %d removed of %d cells (%.2f%%, limit %.1f%%), %d resized"
                         % (len(added), len(moved_cells), len(removed), len(old), figure, limit_pct, len(resized)),
                         [] if changes <= allowed else ["%d changes against %d allowed" % (changes, int(allowed))])

    # New flops on existing clock leaves and in existing scan chains
    problems = []
    leaves = clock_leaves(a0)
    enables = scan_enables(a0)
    members = chain_members(a0)
    new_flops = [name for name in added if is_clocked(b0.instances[name].getMaster())]
    for name in new_flops:
        inst = b0.instances[name]
        clock = [iterm.getNet() for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "CLOCK"]
        if not clock or clock[0] is None or clock[0].getName() not in leaves:
            problems.append("%s is clocked by %s, no clock leaf of A0" % (name, clock[0].getName() if clock and clock[0] else "nothing"))
        enable = pin_net(inst, "SE")
        if enable is None or enable.getName() not in enables:
            problems.append("%s has no scan enable of A0" % name)
        source = chain_source(pin_net(inst, "SI"))
        if source is None or source not in members:
            problems.append("%s takes its scan input from %s, in no chain of A0" % (name, source[1] if source else "nothing"))
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
        sinks = [sink for net in outputs for sink in chain_sinks(net) if sink in members]
        if not sinks:
            problems.append("%s drives no scan input of a chain of A0" % name)
    results["flops"] = (not problems, "%d new clocked cells" % len(new_flops), problems)
    return results, listing


def write_out(folder, results, listing):
    os.makedirs(folder, exist_ok=True)
    data = {"passed": all(passed for passed, _, _ in results.values()),
            "items": {item: {"passed": passed, "figure": figure, "problems": problems}
                      for item, (passed, figure, problems) in results.items()},
            "cells": listing}
    with open(os.path.join(folder, "result.json"), "w") as handle:
        json.dump(data, handle, indent=2)
    with open(os.path.join(folder, "result.txt"), "w") as handle:
        for item, (passed, figure, problems) in results.items():
            handle.write("%s b0_rules/%s: %s\n" % ("PASS" if passed else "FAIL", item, figure))
            for problem in problems:
                handle.write("  %s\n" % problem)
        for kind, lines in listing.items():
            handle.write("%s %d\n" % (kind, len(lines)))
            for line in lines:
                handle.write("  %s\n" % line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a0", help="A0's routed database")
    parser.add_argument("b0", help="B0's database")
    parser.add_argument("--ports", nargs="+", default=["media_*"], help="ports that B0 moves")
    parser.add_argument("--partition", default="cmt_slice", help="master of the partitions")
    parser.add_argument("--limit-pct", type=float, default=4.0, help="cells added, moved or removed, in percent of A0's")
    parser.add_argument("--pin-layer", default="M7", help="layer of the moved pins")
    parser.add_argument("--out", default="build/checks/b0_rules")
    args = parser.parse_args()

    import odb
    failed = []
    for path in (args.a0, args.b0):
        if not os.path.isfile(path):
            failed.append("no database at %s" % path)
    if failed:
        results = {item: (False, "cannot run", failed) for item in ITEMS}
        listing = {}
    else:
        try:
            results, listing = judge(Layout(odb, args.a0), Layout(odb, args.b0),
                                     args.ports, args.partition, args.limit_pct, args.pin_layer)
        except Exception as error:
            results = {item: (False, "cannot run", ["%s: %s" % (type(error).__name__, error)]) for item in ITEMS}
            listing = {}
    write_out(args.out, results, listing)
    for item, (passed, figure, problems) in results.items():
        print("%s b0_rules/%s: %s" % ("PASS" if passed else "FAIL", item, figure))
        for problem in problems[:20]:
            print("  %s" % problem)
        if len(problems) > 20:
            print("  and %d more" % (len(problems) - 20))
    for kind, lines in listing.items():
        print("%s: %d" % (kind, len(lines)))
        for line in lines[:10]:
            print("  %s" % line)
    return 0 if all(passed for passed, _, _ in results.values()) else 1


# The databases are read by OpenROAD's Python, so start again under it when odb is missing here.
if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(main())
