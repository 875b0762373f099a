#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db

# The abstract's coordinates are written to 0.01 um, so a label may lie that far outside its pin's rectangle
TOLERANCE_UM = 0.01

# GDS layers of the layout stream: drawing, pin and label datatypes of each routing layer
LAYERS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
DRAWING_DATATYPE = 20
PIN_DATATYPE = 16
LABEL_DATATYPE = 5

failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS " if passed else "FAIL ") + text)


def read_lef(path):
    """Name, size and pins ({name: [(layer, box)]}) of the first macro in a LEF file."""
    name = size = None
    pins = collections.defaultdict(list)
    pin = layer = None
    in_port = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and name is None:
            name = words[1]
        elif name is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin]
        elif words[0] == "PORT" and pin is not None:
            in_port = True
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            values = [float(word) for word in words[1:5]]
            pins[pin].append((layer, db.DBox(*values)))
        elif words[0] == "END" and len(words) == 1 and in_port:
            in_port = False
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            break
        elif in_port:
            raise ValueError(f"{path}:{number}: cannot read pin geometry {line.strip()!r}")
    if name is None or size is None:
        raise ValueError(f"{path} has no macro with a size")
    return name, size, dict(pins)


def has_drawing(layout, cell):
    """True where the cell or a cell below it holds a shape on a routing layer's drawing datatype."""
    for number in LAYERS:
        index = layout.find_layer(number, DRAWING_DATATYPE)
        if index is not None and not cell.begin_shapes_rec(index).at_end():
            return True
    return False


def check_macro(layout, top, label, macro, count, lef_path, gds_path):
    found = sum(instance.size() for instance in top.each_inst() if instance.cell.name == macro)
    report(found == count, f"{label} instances of {macro}: {found} (expected {count})")
    cell = layout.cell(macro)
    if cell is None:
        report(False, f"{label} {macro}: no such cell in the GDS")
        return
    lef_name, size, _ = read_lef(lef_path)
    box = cell.dbbox()
    covers = not box.empty() and box.width() >= size[0] - TOLERANCE_UM and box.height() >= size[1] - TOLERANCE_UM
    drawn = has_drawing(layout, cell)
    outline = "empty" if box.empty() else f"{box.width():.2f} x {box.height():.2f} um"
    report(lef_name == macro and covers and drawn,
           f"{label} {macro} cell: {outline} against {lef_name} "
           f"{size[0]:.2f} x {size[1]:.2f} um in {lef_path}, {'with' if drawn else 'without'} drawn metal")
    if gds_path is None:
        return

    # The cell in the assembled layout is the level's own hand-off layout
    own = db.Layout()
    own.read(gds_path)
    reference = own.cell(macro)
    if reference is None:
        report(False, f"{label} {macro}: {gds_path} has no such cell")
        return

    def content(layout, cell):
        shapes = {str(layout.get_info(index)): cell.shapes(index).size() for index in layout.layer_indexes()
                  if cell.shapes(index).size()}
        children = collections.Counter(instance.cell.name for instance in cell.each_inst())
        return cell.dbbox(), shapes, children

    mine, theirs = content(layout, cell), content(own, reference)
    report(mine == theirs, f"{label} {macro} cell against {gds_path}: " +
           ("same outline, shapes per layer and child cells" if mine == theirs else
            f"outline {mine[0]} and {theirs[0]}, {sum(mine[1].values())} and {sum(theirs[1].values())} shapes, "
            f"{sum(mine[2].values())} and {sum(theirs[2].values())} child instances"))


def check_pins(layout, top, label, lef_path):
    name, size, pins = read_lef(lef_path)
    report(name == top.name, f"{label} top cell {top.name}, LEF macro {name}")
    box = top.dbbox()
    report(abs(box.left) <= TOLERANCE_UM and abs(box.bottom) <= TOLERANCE_UM and
           abs(box.right - size[0]) <= TOLERANCE_UM and abs(box.top - size[1]) <= TOLERANCE_UM,
           f"{label} outline: GDS {box}, LEF {size[0]} x {size[1]} um")

    labels = collections.defaultdict(list)
    pin_shapes = {}
    for number, layer in LAYERS.items():
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.dtext
                labels[text.string].append((layer, db.DPoint(text.x, text.y)))
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is not None:
            pin_shapes[layer] = db.Region(top.shapes(index))

    missing = sorted(set(pins) - set(labels))
    extra = sorted(set(labels) - set(pins))
    report(not missing and not extra,
           f"{label} pin names: {len(pins)} in the LEF, {len(labels)} labelled in the GDS" +
           (f", no label for {len(missing)} ({', '.join(missing[:5])})" if missing else "") +
           (f", no LEF pin for {len(extra)} ({', '.join(extra[:5])})" if extra else ""))

    # Each label lies on a rectangle of its own pin on its own layer in the LEF, and on a pin shape in the GDS
    grow = round(TOLERANCE_UM / layout.dbu)
    misplaced = []
    for pin in sorted(set(pins) & set(labels)):
        for layer, point in labels[pin]:
            boxes = [box.enlarged(TOLERANCE_UM, TOLERANCE_UM) for shape_layer, box in pins[pin] if shape_layer == layer]
            probe = db.Region(db.Box(point.to_itype(layout.dbu), point.to_itype(layout.dbu)).enlarged(grow, grow))
            on_shape = layer in pin_shapes and not (pin_shapes[layer] & probe).is_empty()
            if not any(box.contains(point) for box in boxes) or not on_shape:
                where = ", ".join(f"{shape_layer} {box}" for shape_layer, box in pins[pin][:2]) or "no rectangle"
                misplaced.append(f"{pin} at {point} on {layer} (LEF {where}"
                                 f"{'' if on_shape else ', no GDS pin shape there'})")
    report(not misplaced, f"{label} pin positions and layers: {len(misplaced)} labels off their LEF pin"
           + (f", first {misplaced[0]}" if misplaced else f" (tolerance {TOLERANCE_UM} um)"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--instances", action="append", default=[], metavar="CELL=COUNT:LEF[:GDS]",
                        help="cell placed COUNT times in the top cell, with its LEF and optionally its own GDS")
    parser.add_argument("--level", help="the level that the lines name, by default the GDS top cell's name")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        report(False, f"cannot read {arguments.gds}: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        report(False, f"{arguments.gds}: {len(tops)} top cells ({', '.join(cell.name for cell in tops)})")
        return 1
    top = tops[0]
    # Every top's cell is marina_trg, so a top other than marina_trg is named by its level
    label = arguments.level or top.name

    try:
        check_pins(layout, top, label, arguments.lef)
        for item in arguments.instances:
            match = re.fullmatch(r"([^=]+)=(\d+):([^:]+)(?::(.+))?", item)
            if not match:
                raise ValueError(f"cannot read --instances {item}")
            macro, count, lef_path, gds_path = match.groups()
            check_macro(layout, top, label, macro, int(count), lef_path, gds_path)
    except (OSError, ValueError, RuntimeError) as error:
        report(False, f"{label}: {error}")

    print(f"handoff-check layout {label}: " + (f"FAIL, {failures} failures" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
