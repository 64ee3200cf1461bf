# Layout picture of a level: instance outlines filled by kind, no wires or straps
#
#   openroad -python -exit -no_splash layout_image.py --odb LEVEL.odb [--slice-odb SLICE.odb] --image FILE.png [--width 800]
#   klayout -zz -rd boxes=FILE -rd image=FILE.png -rd width=W -rd height=H -r layout_image.py
#
# Under OpenROAD the script writes a box file beside the image and calls
# KLayout on itself to draw it. Each line of a box file is: kind x0 y0 x1 y1 (um).
import os
import subprocess
import sys

# Kinds in drawing order, later ones on top
STYLES = {
    "die": ("#000000", False),
    "partition": ("#e4e8ee", True),
    "partition_cell": ("#c9d0da", True),
    "partition_macro": ("#e0a060", True),
    "cell": ("#7a8a9c", True),
    "flop": ("#2050c0", True),
    "clock": ("#10a050", True),
    "macro": ("#c86010", True),
    "pin": ("#e01010", True),
}


def orient_point(orient, x, y):
    return {
        "R0": (x, y),
        "R90": (-y, x),
        "R180": (-x, -y),
        "R270": (y, -x),
        "MY": (-x, y),
        "MX": (x, -y),
        "MXR90": (y, x),
        "MYR90": (-y, -x),
    }[orient]


def kind_of(inst):
    master = inst.getMaster()
    kind = master.getType()
    if kind == "BLOCK":
        return "macro"
    if kind != "CORE":
        return None
    name = master.getName()
    if name.startswith("ICG") or inst.getName().startswith(("clkbuf", "clkload", "cts_")):
        return "clock"
    return "flop" if master.isSequential() else "cell"


def write_boxes(odb_path, slice_odb_path, boxes_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    micron = float(block.getDbUnitsPerMicron())

    # The partition's own cells and SRAMs, in its own frame
    inner = []
    inner_frame = None
    partition_master = None
    if slice_odb_path:
        slice_database = odb.dbDatabase.create()
        odb.read_db(slice_database, slice_odb_path)
        slice_block = slice_database.getChip().getBlock()
        partition_master = slice_block.getName()
        inner_frame = slice_block.getDieArea()
        scale = micron / slice_block.getDbUnitsPerMicron()
        for inst in slice_block.getInsts():
            kind = kind_of(inst)
            if kind is None:
                continue
            kind = "partition_macro" if kind == "macro" else "partition_cell"
            box = inst.getBBox()
            inner.append((kind, [value * scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]))
        frame = [value * scale for value in (inner_frame.xMin(), inner_frame.yMin(), inner_frame.xMax(), inner_frame.yMax())]

    die = block.getDieArea()
    lines = [f"die {die.xMin() / micron:.3f} {die.yMin() / micron:.3f} {die.xMax() / micron:.3f} {die.yMax() / micron:.3f}"]

    def add(kind, x0, y0, x1, y1):
        lines.append(f"{kind} {x0 / micron:.3f} {y0 / micron:.3f} {x1 / micron:.3f} {y1 / micron:.3f}")

    for inst in block.getInsts():
        kind = kind_of(inst)
        if kind is None:
            continue
        box = inst.getBBox()
        if kind == "macro" and inst.getMaster().getName() == partition_master:
            add("partition", box.xMin(), box.yMin(), box.xMax(), box.yMax())
            orient = inst.getOrient()

            # Map the partition's frame onto the instance, then each shape alike
            corners = [orient_point(orient, x, y) for x, y in ((frame[0], frame[1]), (frame[2], frame[3]))]
            shift_x = box.xMin() - min(x for x, _ in corners)
            shift_y = box.yMin() - min(y for _, y in corners)
            for inner_kind, (x0, y0, x1, y1) in inner:
                points = [orient_point(orient, x, y) for x, y in ((x0, y0), (x1, y1))]
                xs = [x + shift_x for x, _ in points]
                ys = [y + shift_y for _, y in points]
                add(inner_kind, min(xs), min(ys), max(xs), max(ys))
            continue
        add(kind, box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Pins are drawn larger than life, or they would not show
    half = max(die.dx(), die.dy()) / 500
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        box = bterm.getBBox()
        if box.xMax() <= box.xMin():
            continue
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        add("pin", x - half, y - half, x + half, y + half)

    with open(boxes_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return die.dx() / die.dy()


def openroad_main():
    import argparse

    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--slice-odb")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()
    for path in (arguments.odb, arguments.slice_odb):
        if path and not os.path.exists(path):
            sys.exit(f"layout_image: no database {path}")

    boxes = os.path.splitext(arguments.image)[0] + "_boxes.txt"
    aspect = write_boxes(arguments.odb, arguments.slice_odb, boxes)
    height = round(arguments.width / aspect)
    subprocess.run(["klayout", "-zz", "-rd", f"boxes={boxes}", "-rd", f"image={arguments.image}",
                    "-rd", f"width={arguments.width}", "-rd", f"height={height}", "-r", os.path.abspath(__file__)],
                   check=True)
    if not os.path.exists(arguments.image):
        sys.exit(f"layout_image: {arguments.image} was not written")


def klayout_main():
    import pya

    order = list(STYLES)
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}

    with open(boxes) as text:
        for number, line in enumerate(text, 1):
            kind, *values = line.split()
            if kind not in layers or len(values) != 4:
                raise ValueError(f"{boxes}:{number}: cannot read '{line.strip()}'")
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in values)
            top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.add_missing_layers()
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current().dup()
        kind = order[properties.source_layer - 1]
        color, filled = STYLES[kind]
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        view.set_layer_properties(entry, properties)
        entry.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, int(width), int(height))


if "pya" in sys.modules or "boxes" in globals():
    klayout_main()
elif __name__ == "__main__":
    openroad_main()
