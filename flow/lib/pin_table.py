#!/usr/bin/env python3
"""Pin order of a level from its database as CSV, or the difference of two such tables."""

import argparse
import csv
import os
import sys

COLUMNS = ["pin", "direction", "edge", "order", "layer", "x_um", "y_um"]
EDGES = ["west", "north", "east", "south"]


def read_pins(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit("pin_table: no block in %s" % path)
    block = db.getChip().getBlock()
    units = float(block.getDbUnitsPerMicron())
    die = block.getDieArea()
    left, bottom, right, top = die.xMin(), die.yMin(), die.xMax(), die.yMax()
    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            raise SystemExit("pin_table: %s has no pin shape in %s" % (bterm.getName(), path))
        for box in boxes:
            x = (box.xMin() + box.xMax()) / 2.0
            y = (box.yMin() + box.yMax()) / 2.0
            edge = min((x - left, "west"), (top - y, "north"), (right - x, "east"), (y - bottom, "south"))[1]
            rows.append({"pin": bterm.getName(), "direction": bterm.getIoType().lower(), "edge": edge,
                         "layer": box.getTechLayer().getName(), "x": x, "y": y})

    # West and east edges count from the south, north and south edges from the west.
    def along(row):
        return row["y"] if row["edge"] in ("west", "east") else row["x"]

    rows.sort(key=lambda row: (EDGES.index(row["edge"]), along(row), row["pin"]))
    counts = {}
    table = []
    for row in rows:
        counts[row["edge"]] = counts.get(row["edge"], 0) + 1
        table.append({"pin": row["pin"], "direction": row["direction"], "edge": row["edge"],
                      "order": counts[row["edge"]], "layer": row["layer"],
                      "x_um": "%.3f" % (row["x"] / units), "y_um": "%.3f" % (row["y"] / units)})
    return table


def write_table(table, path, columns):
    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(table)


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise SystemExit("pin_table: %s is no pin table (columns %s)" % (path, reader.fieldnames))
        return {row["pin"]: row for row in reader}


def difference(before, after):
    """Pins that are new, gone, or on another edge, layer or place. The order alone is not compared,
    since it shifts for every pin after one that moves."""
    rows = []
    for name in sorted(set(before) | set(after)):
        was, now = before.get(name), after.get(name)
        if was and now and all(was[key] == now[key] for key in ("edge", "layer", "x_um", "y_um")):
            continue
        change = "added" if not was else "removed" if not now else "moved"
        row = {"pin": name, "change": change}
        for prefix, side in (("before", was), ("after", now)):
            for key in ("edge", "layer", "x_um", "y_um"):
                row["%s_%s" % (prefix, key)] = side[key] if side else ""
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", help="database to read")
    parser.add_argument("--out", help="CSV to write (default: standard output)")
    parser.add_argument("--diff", nargs=2, metavar=("BEFORE", "AFTER"), help="two pin tables to compare")
    args = parser.parse_args()

    if args.diff:
        rows = difference(read_table(args.diff[0]), read_table(args.diff[1]))
        columns = ["pin", "change"] + ["%s_%s" % (prefix, key) for prefix in ("before", "after")
                                       for key in ("edge", "layer", "x_um", "y_um")]
        if args.out:
            write_table(rows, args.out, columns)
        else:
            writer = csv.DictWriter(sys.stdout, fieldnames=columns)
            writer.writeheader()
            writer.writerows(rows)
        print("pin_table: %d pins differ" % len(rows), file=sys.stderr)
        return 0
    if not args.database:
        parser.error("give a database, or --diff with two tables")
    if not os.path.isfile(args.database):
        raise SystemExit("pin_table: no database at %s" % args.database)
    table = read_pins(args.database)
    if args.out:
        write_table(table, args.out, COLUMNS)
    else:
        writer = csv.DictWriter(sys.stdout, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(table)
    print("pin_table: %d pins" % len(table), file=sys.stderr)
    return 0


# A database is read by OpenROAD's Python, so start again under it when odb is missing here.
if __name__ == "__main__":
    if "--diff" not in sys.argv:
        try:
            import odb  # noqa: F401
        except ImportError:
            os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(main())
