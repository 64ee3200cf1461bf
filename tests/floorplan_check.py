#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of each level
SLICE_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX_UM = 12.0
CHAIN_MAX_FLOPS = 300
ENTRY_SRAM = "fakeram_256x128"
PARTITION = "cmt_slice"
PARTITIONS = 8

TARGETS = {
    "cmt_slice": {
        "max_layer": "M6",
        "aspect": (1.0, 0.10),
        "utilization": SLICE_UTILIZATION,
        "pin_edges": [("", "south")],
        "chains": {index: "clk_core" for index in range(32)},
    },
    "cmt": {
        "max_layer": "M7",
        "aspect": (2.0, 0.05),
        "utilization": None,
        "pin_edges": [
            ("host_", "west"),
            ("media_", "east"),
            ("axi_", "east"),
            ("repack_", "east"),
            ("reg_", "south"),
            ("scan_", "south"),
            ("clk_", "south"),
            ("rst_", "south"),
        ],
        "chains": {index: ("clk_cfg" if index in (38, 39) else "clk_core") for index in range(40)},
    },
}

# B0 moves the media command port to the eastern half of the north edge.
TARGETS["cmt_b0"] = dict(TARGETS["cmt"], pin_edges=[("media_", "north")] + TARGETS["cmt"]["pin_edges"])
TOP_LEVELS = ("cmt", "cmt_b0")

ITEMS = ["layers", "macros", "supplies", "halos", "shape", "utilization", "pins", "orientation", "partitions", "chains"]


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?=|:=|=)\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            line = line.split("#", 1)[0]
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pending(path, level):
    rows = {}
    if not os.path.exists(path):
        return rows
    prefix = "floorplan_check/%s/" % level
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if key.startswith(prefix):
                rows[key[len(prefix):]] = reason.strip()
    return rows


class Report:
    def __init__(self, level):
        self.level = level
        self.results = {}

    def add(self, item, ok, text):
        """Record one finding of an item; ok is None for a note that judges nothing."""
        self.results.setdefault(item, []).append((ok, text))


# Settings
def check_settings(report, target, settings):
    layer = settings.get("MAX_ROUTING_LAYER")
    if layer is None:
        report.add("layers", False, "MAX_ROUTING_LAYER is not set")
    else:
        report.add("layers", layer == target["max_layer"],
                   "MAX_ROUTING_LAYER is %s, target %s" % (layer, target["max_layer"]))

    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if name not in settings:
            report.add("halos", False, "%s is not set, so the keep-out around macros is undefined" % name)


# Database
def um(value, block):
    return value / block.getDbUnitsPerMicron()


def box_um(box, block):
    return tuple(um(value, block) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def is_physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP"))


def check_layers(report, target, block, tech):
    limit = tech.findLayer(target["max_layer"]).getRoutingLevel()
    high = set()
    for term in signal_terms(block):
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > limit:
                    high.add("%s on %s" % (term.getName(), layer.getName()))
    report.add("layers", not high, "signal pins above %s: %s"
               % (target["max_layer"], ", ".join(sorted(high)[:5]) if high else "none"))


def check_halos(report, block, macros, settings):
    if "MACRO_ROWS_HALO_X" not in settings or "MACRO_ROWS_HALO_Y" not in settings:
        return
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    tolerance = 0.001
    keepouts = [(box[0] - halo_x + tolerance, box[1] - halo_y + tolerance,
                 box[2] + halo_x - tolerance, box[3] + halo_y - tolerance)
                for _, _, _, box in macros]

    rows = [box_um(row.getBBox(), block) for row in block.getRows()]
    bad_rows = sum(1 for row in rows if any(overlaps(row, keepout) for keepout in keepouts))
    report.add("halos", bad_rows == 0, "%d of %d rows enter a %.2f x %.2f um keep-out around %d macros"
               % (bad_rows, len(rows), halo_x, halo_y, len(macros)))

    # Cells are judged only once legalized, since global placement may leave them between rows.
    row_origins = {row[1] for row in rows}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legal = all(um(inst.getBBox().yMin(), block) in row_origins for inst in cells)
    if not legal:
        report.add("halos", None, "cells are not legalized yet, so only rows are judged")
        return
    inside = [inst.getName() for inst in cells
              if any(overlaps(box_um(inst.getBBox(), block), keepout) for keepout in keepouts)]
    report.add("halos", not inside, "%d cells inside a keep-out%s" % (len(inside), (": " + ", ".join(inside[:5])) if inside else ""))


def check_shape(report, target, die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect, tolerance = target["aspect"]
    ratio = width / height
    report.add("shape", abs(ratio - aspect) <= tolerance * aspect,
               "die %.2f x %.2f um, width over height %.3f, target %.2f within %d%%"
               % (width, height, ratio, aspect, round(tolerance * 100)))


def check_utilization(report, target, block, core):
    if target["utilization"] is None:
        return
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_physical_only(master):
            area += um(master.getWidth(), block) * um(master.getHeight(), block)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * area / core_area
    report.add("utilization", abs(percent - target["utilization"]) <= UTILIZATION_TOLERANCE,
               "%.1f%% of %.0f um2 (cells, taps and macros), target %.0f%% within %.0f points"
               % (percent, core_area, target["utilization"], UTILIZATION_TOLERANCE))


def pin_edges(term, block, die):
    edges = set()
    for pin in term.getBPins():
        for box in pin.getBoxes():
            x0, y0, x1, y1 = box_um(box, block)
            if x0 <= die[0]:
                edges.add("west")
            if x1 >= die[2]:
                edges.add("east")
            if y0 <= die[1]:
                edges.add("south")
            if y1 >= die[3]:
                edges.add("north")
    return edges


def signal_terms(block):
    return [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]


def check_pins(report, level, target, block, die, partitions):
    wrong = []
    unplaced = []
    for term in signal_terms(block):
        name = term.getName()
        expected = next((edge for prefix, edge in target["pin_edges"] if name.startswith(prefix)), None)
        edges = pin_edges(term, block, die)
        if not term.getBPins() or not edges:
            unplaced.append(name)
        elif expected is None or edges != {expected}:
            wrong.append("%s on %s" % (name, "/".join(sorted(edges))))
    report.add("pins", not wrong and not unplaced,
               "%d pins off their edge%s, %d not on the die edge%s"
               % (len(wrong), (": " + ", ".join(wrong[:5])) if wrong else "",
                  len(unplaced), (": " + ", ".join(unplaced[:5])) if unplaced else ""))

    if level == "cmt_b0":
        middle = (die[0] + die[2]) / 2
        west = [term.getName() for term in block.getBTerms() if term.getName().startswith("media_")
                and any(um(box.xMin(), block) < middle for pin in term.getBPins() for box in pin.getBoxes())]
        report.add("pins", not west, "%d media pins in the western half of the north edge%s"
                   % (len(west), (": " + ", ".join(west[:5])) if west else ""))

    if level not in TOP_LEVELS:
        return

    # Clock and reset pins belong in the south row's centre channel.
    south = sorted(box for _, orient, box in partitions if orient == "MX")
    if len(south) != PARTITIONS // 2:
        report.add("pins", False, "no centre channel: %d partitions in the south row" % len(south))
        return
    middle = len(south) // 2
    channel = (south[middle - 1][2], south[middle][0])
    outside = []
    for term in signal_terms(block):
        if term.getName().startswith(("clk_", "rst_")):
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    x0, _, x1, _ = box_um(box, block)
                    if x0 < channel[0] or x1 > channel[1]:
                        outside.append(term.getName())
    report.add("pins", not outside, "clock and reset pins outside the centre channel %.2f to %.2f um: %s"
               % (channel[0], channel[1], ", ".join(sorted(set(outside))) or "none"))


def check_macros(report, block, macros, die):
    """Every macro placed and fixed inside the die, on the manufacturing grid, and clear of the others."""
    grid = block.getDataBase().getTech().getManufacturingGrid() or 1
    problems = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append("%s is %s, not fixed" % (name, inst.getPlacementStatus()))
        if box.xMin() % grid or box.yMin() % grid:
            problems.append("%s is off the %d nm grid" % (name, grid))
    for name, master, orient, box in macros:
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append("%s lies outside the die" % name)
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(first[3], second[3]):
                problems.append("%s overlaps %s" % (first[0], second[0]))
    report.add("macros", not problems, "%d macros, %d problems%s"
               % (len(macros), len(problems), (": " + "; ".join(problems[:5])) if problems else ""))


def check_supplies(report, block):
    """Every supply pin of every instance sits on a net of its own kind."""
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose.append("%s/%s" % (inst.getName(), iterm.getMTerm().getName()))
    report.add("supplies", not loose, "%d supply pins unconnected or on the wrong net%s"
               % (len(loose), (": " + ", ".join(loose[:5])) if loose else ""))


def check_orientation(report, level, macros, die):
    if level == "cmt_slice":
        entries = [(name, orient) for name, master, orient, _ in macros if master == ENTRY_SRAM]
        wrong = ["%s %s" % item for item in entries if item[1] not in ("R0", "MY")]
        report.add("orientation", entries and not wrong, "%d entry SRAMs, %d not R0 or MY%s"
                   % (len(entries), len(wrong), (": " + ", ".join(wrong)) if wrong else ""))
        return
    middle = (die[1] + die[3]) / 2
    wrong = []
    for name, master, orient, box in macros:
        if master != PARTITION:
            continue
        expected = "R0" if (box[1] + box[3]) / 2 > middle else "MX"
        if orient != expected:
            wrong.append("%s %s, expected %s" % (name, orient, expected))
    report.add("orientation", not wrong, "%d partitions in the wrong orientation%s"
               % (len(wrong), (": " + ", ".join(wrong)) if wrong else ""))


def check_partitions(report, partitions, die):
    north = sorted(box for _, orient, box in partitions if orient == "R0")
    south = sorted(box for _, orient, box in partitions if orient == "MX")
    ok = len(north) == PARTITIONS // 2 and len(south) == PARTITIONS // 2
    report.add("partitions", ok, "%d partitions in the north row and %d in the south row, target %d each"
               % (len(north), len(south), PARTITIONS // 2))
    if not ok:
        return
    channels = [right[0] - left[2] for row in (north, south) for left, right in zip(row, row[1:])]
    report.add("partitions", max(channels) <= CHANNEL_MAX_UM + 0.001,
               "widest channel %.2f um, limit %.0f um" % (max(channels), CHANNEL_MAX_UM))
    flush = all(box[3] >= die[3] - 0.001 for box in north) and all(box[1] <= die[1] + 0.001 for box in south)
    report.add("partitions", flush, "rows %s flush with the north and south die edges" % ("are" if flush else "are not"))


# Scan chains
def is_scan_flop(master):
    names = {term.getName() for term in master.getMTerms()}
    return master.isSequential() and {"SI", "SE"} <= names


def is_repeater(master):
    return master.getName().startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")) and not master.isSequential()


def is_lockup(master):
    return master.getName().startswith(("DLL", "DHL"))


def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal() and term.getNet() is not None:
            return term.getNet()
    return None


def next_hops(net, depth=0):
    """The scan flops, partition pins and scan_out ports that a chain net reaches through repeaters."""
    hops = []
    if net is None or depth > 32:
        return hops
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster()
        pin = term.getMTerm().getName()
        if is_scan_flop(master) and pin == "SI":
            hops.append(("flop", inst))
        elif master.getName() == PARTITION and pin.startswith("scan_in"):
            hops.append(("partition", (inst, pin)))
        elif is_repeater(master) or (is_lockup(master) and pin == "D"):
            hops.extend(next_hops(output_net(inst), depth + 1))
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
            hops.append(("port", term.getName()))
    return hops


def clock_root(inst, cache):
    net = next((term.getNet() for term in inst.getITerms() if term.getMTerm().getName() == "CLK"), None)
    for _ in range(64):
        if net is None:
            return "none"
        key = net.getName()
        if key in cache:
            return cache[key]
        ports = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if ports:
            cache[key] = ports[0]
            return ports[0]
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return "undriven"
        source = driver.getInst()
        inputs = [term for term in source.getITerms()
                  if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return "cell %s" % source.getName()
        net = inputs[0].getNet()
    return "too deep"


def trace_chain(block, index):
    start = block.findBTerm("scan_in[%d]" % index)
    if start is None:
        return None, "no port scan_in[%d]" % index
    flops = []
    seen = set()
    net = start.getNet()
    where = "scan_in[%d]" % index
    while True:
        hops = next_hops(net)
        if not hops:
            return flops, "%s reaches no scan flop or scan_out port" % where
        if len(hops) > 1:
            return flops, "%s forks into %d loads" % (where, len(hops))
        kind, item = hops[0]
        if kind == "port":
            return flops, item
        if kind == "partition":
            return flops, "enters partition %s at %s" % (item[0].getName(), item[1])
        if item.getName() in seen:
            return flops, "loops at %s" % item.getName()
        seen.add(item.getName())
        flops.append(item)
        net = output_net(item)
        where = item.getName()


def check_chains(report, target, block):
    cache = {}
    lengths = []
    for index, domain in sorted(target["chains"].items()):
        flops, end = trace_chain(block, index)
        if flops is None:
            report.add("chains", False, end)
            continue
        name = "chain %d" % index
        expected_end = "scan_out[%d]" % index
        if end != expected_end:
            report.add("chains", False, "%s: %d flops, then %s" % (name, len(flops), end))
            continue
        domains = {clock_root(flop, cache) for flop in flops}
        lengths.append(len(flops))
        if not flops:
            report.add("chains", False, "%s: scan_in goes straight to scan_out" % name)
        elif len(flops) >= CHAIN_MAX_FLOPS:
            report.add("chains", False, "%s: %d flops, limit under %d" % (name, len(flops), CHAIN_MAX_FLOPS))
        elif domains != {domain}:
            report.add("chains", False, "%s: clocks %s, target %s only" % (name, ", ".join(sorted(domains)), domain))
    if lengths:
        report.add("chains", True, "%d chains traced, %d to %d flops" % (len(lengths), min(lengths), max(lengths)))

    scan_flops = sum(1 for inst in block.getInsts() if is_scan_flop(inst.getMaster()))
    report.add("chains", None, "%d scan flops in the level, %d on the traced chains" % (scan_flops, sum(lengths)))


def check_partition_scan(report, block):
    """Top scan ports 40 and up pass straight to the partitions, 32 to each."""
    owners = {}
    wrong = []
    index = 40
    while block.findBTerm("scan_in[%d]" % index) is not None:
        hops = next_hops(block.findBTerm("scan_in[%d]" % index).getNet())
        expected = "scan_in[%d]" % ((index - 40) % 32)
        if len(hops) != 1 or hops[0][0] != "partition" or hops[0][1][1] != expected:
            wrong.append("scan_in[%d]" % index)
        else:
            owners.setdefault((index - 40) // 32, set()).add(hops[0][1][0].getName())
        index += 1
    shared = [group for group, names in owners.items() if len(names) != 1]
    report.add("chains", not wrong and not shared and index > 40,
               "%d partition scan inputs, %d misrouted%s, %d groups split over partitions"
               % (index - 40, len(wrong), (": " + ", ".join(wrong[:5])) if wrong else "", len(shared)))


def check_database(report, level, target, path, settings):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    die = box_um(block.getDieArea(), block)
    core = box_um(block.getCoreArea(), block)
    macros = [(inst.getName(), inst.getMaster().getName(), inst.getOrient(), box_um(inst.getBBox(), block))
              for inst in block.getInsts() if inst.getMaster().isBlock()]
    partitions = [(name, orient, box) for name, master, orient, box in macros if master == PARTITION]

    check_layers(report, target, block, tech)
    check_macros(report, block, macros, die)
    check_supplies(report, block)
    check_halos(report, block, macros, settings)
    check_shape(report, target, die)
    check_utilization(report, target, block, core)
    check_pins(report, level, target, block, die, partitions)
    check_orientation(report, level, macros, die)
    if level in TOP_LEVELS:
        check_partitions(report, partitions, die)
        check_partition_scan(report, block)
    check_chains(report, target, block)


# Verdict
def finish(report, pending):
    failed = []
    opened = []
    for item in ITEMS:
        if item not in report.results:
            continue
        findings = report.results[item]
        passed = all(ok is not False for ok, _ in findings)
        for ok, text in findings:
            if ok is None:
                verdict = "note"
            elif ok:
                verdict = "PASS"
            else:
                verdict = "OPEN" if item in pending else "FAIL"
            print("%-4s %s/%s: %s" % (verdict, report.level, item, text))
        if passed and item in pending:
            print("FAIL %s/%s: listed as pending, but passes: remove the row" % (report.level, item))
            failed.append(item)
        elif not passed and item in pending:
            print("OPEN %s/%s: pending, %s" % (report.level, item, pending[item]))
            opened.append(item)
        elif not passed:
            failed.append(item)
    for item in sorted(set(pending) - set(report.results)):
        print("FAIL %s/%s: listed as pending, but no such item was judged" % (report.level, item))
        failed.append(item)
    verdict = "FAIL" if failed else ("OPEN" if opened else "PASS")
    print("FLOORPLAN CHECK %s %s" % (report.level, verdict))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--odb", help="placed database (default: the level's 3_place.odb)")
    parser.add_argument("--config", help="flow settings (default: flow/LEVEL/config.mk)")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    args = parser.parse_args()

    odb_path = args.odb or os.path.join(ROOT, "build", args.level, "results", "3_place.odb")
    config_path = args.config or os.path.join(ROOT, "flow", "cmt" if args.level == "cmt_b0" else args.level, "config.mk")
    target = TARGETS[args.level]
    report = Report(args.level)

    if os.path.exists(config_path):
        settings = read_config(config_path)
        check_settings(report, target, settings)
    else:
        settings = {}
        report.add("layers", False, "no flow settings at %s" % config_path)

    if not os.path.exists(odb_path):
        items = ["macros", "supplies", "halos", "shape", "pins", "orientation", "chains"]
        items += ["utilization"] if args.level == "cmt_slice" else ["partitions"]
        for item in items:
            report.add(item, False, "no database at %s" % odb_path)
    else:
        check_database(report, args.level, target, odb_path, settings)

    return finish(report, read_pending(args.pending, args.level))


# The database is read by OpenROAD's Python, so start again under it when odb is missing here.
if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(main())
