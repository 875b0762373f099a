#!/usr/bin/env python3
import argparse
import re
import sys

import layout

# OpenROAD's names for the DEF orientations
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MX90": "FW", "MY90": "FE"}
EDGES = ("west", "north", "east", "south")
BIT = re.compile(r"^(.+)\[(\d+)\]$")
SUPPLY_USES = ("POWER", "GROUND")


def edges_touched(box, size, reach):
    width, height = size
    touched = []
    if box[0] <= reach:
        touched.append("west")
    if box[3] >= height - reach:
        touched.append("north")
    if box[2] >= width - reach:
        touched.append("east")
    if box[1] <= reach:
        touched.append("south")
    return touched


def along(box, edge):
    return (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])


def bit_runs(bits):
    runs = []
    for bit in sorted(bits):
        if runs and bit == runs[-1][-1] + 1:
            runs[-1].append(bit)
        else:
            runs.append([bit])
    return runs


def signal_rows(macro, orient, size, reach):
    placed = {}
    for pin, shapes in macro.pins.items():
        if macro.uses.get(pin) in SUPPLY_USES:
            continue
        edges = set()
        spans = []
        layers = set()
        for layer, rect in shapes:
            box = layout.place_rect(rect, macro.size, (0.0, 0.0), orient)
            touched = edges_touched(box, size, reach)
            if touched:
                edges.update(touched)
                spans.append(box)
                layers.add(layer)
        if not edges:
            raise layout.LayoutError(f"pin {pin} reaches no edge of the outline")
        if len(edges) > 1:
            raise layout.LayoutError(f"pin {pin} reaches {len(edges)} edges ({' '.join(sorted(edges))})")
        edge = edges.pop()
        low = min(along(box, edge)[0] for box in spans)
        high = max(along(box, edge)[1] for box in spans)
        match = BIT.match(pin)
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        placed.setdefault((edge, bus), []).append((bit, low, high, layers))

    rows = []
    for (edge, bus), pins in placed.items():
        if pins[0][0] is None:
            bit, low, high, layers = pins[0]
            rows.append((edge, bus, 1, layers, low, high))
            continue
        by_bit = {pin[0]: pin for pin in pins}
        for run in bit_runs(by_bit):
            name = f"{bus}[{run[-1]}:{run[0]}]" if len(run) > 1 else f"{bus}[{run[0]}]"
            members = [by_bit[bit] for bit in run]
            layers = set().union(*(pin[3] for pin in members))
            rows.append((edge, name, len(run), layers, min(pin[1] for pin in members),
                         max(pin[2] for pin in members)))
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[4]))
    return rows


def supply_rows(macro, orient, size):
    width, height = size
    rows = []
    for pin, shapes in sorted(macro.pins.items()):
        if macro.uses.get(pin) not in SUPPLY_USES:
            continue
        for layer, rect in shapes:
            box = layout.place_rect(rect, macro.size, (0.0, 0.0), orient)
            if box[2] - box[0] >= box[3] - box[1]:
                edge, offset = ("south", box[1]) if box[1] < height - box[3] else ("north", height - box[3])
                rows.append((pin, layer, "east-west", edge, offset, box[3] - box[1], box[0], box[2]))
            else:
                edge, offset = ("west", box[0]) if box[0] < width - box[2] else ("east", width - box[2])
                rows.append((pin, layer, "north-south", edge, offset, box[2] - box[0], box[1], box[3]))
    rows.sort(key=lambda row: (row[1], EDGES.index(row[3]), row[4]))
    return rows


def open_regions(macro, orient, size, layer, smallest):
    width, height = size
    blocked = [layout.place_rect(rect, macro.size, (0.0, 0.0), orient)
               for name, rect in macro.obstructions if name == layer]
    if not blocked:
        raise layout.LayoutError(f"no obstruction on {layer}")
    xs = sorted({0.0, width} | {x for box in blocked for x in (box[0], box[2]) if 0.0 < x < width})

    # Free spans of each column between two obstruction edges, each span grown east while it stays free
    growing = {}
    found = []
    covered = 0.0
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        spans = sorted((box[1], box[3]) for box in blocked if box[0] < middle < box[2])
        free = []
        top = 0.0
        for low, high in spans:
            if low > top:
                free.append((top, low))
            top = max(top, high)
        if top < height:
            free.append((top, height))
        covered += (right - left) * (height - sum(high - low for low, high in free))
        for span in list(growing):
            if span not in free:
                found.append((growing.pop(span), span[0], left, span[1]))
        for span in free:
            growing.setdefault(span, left)
    found += [(start, span[0], width, span[1]) for span, start in growing.items()]

    regions = []
    for region in sorted(found, key=lambda box: (box[1], box[0])):
        if region[2] - region[0] < smallest or region[3] - region[1] < smallest:
            continue
        inside = sorted({pin for pin, shapes in macro.pins.items() if macro.uses.get(pin) in SUPPLY_USES
                         for name, rect in shapes if name == layer and
                         layout.inside(layout.place_rect(rect, macro.size, (0.0, 0.0), orient), region)})
        regions.append((region, inside))
    return covered / (width * height), regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", help="the LEF's only macro if not given")
    parser.add_argument("--orient", default="R270", help="R0, R90, R180, R270, MX, MY, MX90, MY90 or a DEF name")
    parser.add_argument("--reach", type=float, default=0.1, help="largest distance of a pin shape from its edge")
    parser.add_argument("--layer", default="met4", help="layer whose open regions are listed")
    parser.add_argument("--smallest", type=float, default=2.0, help="smallest open region listed, each way")
    arguments = parser.parse_args()
    orient = ORIENTATIONS.get(arguments.orient, arguments.orient)

    try:
        if orient not in layout.TRANSFORMS:
            raise layout.LayoutError(f"unknown orientation {arguments.orient}")
        layers = {"order": [], "kind": {}, "width": {}, "sites": {}}
        macros = {}
        layout.read_lef(arguments.lef, layers, macros, {})
        name = arguments.macro or (next(iter(macros)) if len(macros) == 1 else None)
        if name not in macros or macros[name].size is None:
            raise layout.LayoutError(f"no macro {name or '(the LEF holds ' + str(len(macros)) + ')'} with a size")
        macro = macros[name]
        size = layout.placed_size(macro.size, orient)
        signals = signal_rows(macro, orient, size, arguments.reach)
        supplies = supply_rows(macro, orient, size)
        coverage, regions = open_regions(macro, orient, size, arguments.layer, arguments.smallest)
    except (OSError, layout.LayoutError) as error:
        print(f"macro-pin-sides: FAIL, {error}")
        return 1

    print(f"{name} at {arguments.orient} (DEF {orient}): {size[0]:.2f} x {size[1]:.2f} um, "
          f"{macro.size[0]:.2f} x {macro.size[1]:.2f} um in its own frame")
    print("Spans along an edge count from the lower left corner of the placed outline.")
    print()
    print(f"{'edge':6s} {'pins':14s} {'bits':>4s}  {'layer':9s} {'from':>8s} {'to':>8s}")
    for edge, pins, bits, pin_layers, low, high in signals:
        print(f"{edge:6s} {pins:14s} {bits:4d}  {'+'.join(sorted(pin_layers)):9s} {low:8.2f} {high:8.2f}")
    print()
    print(f"{'supply':6s} {'layer':5s} {'runs':11s} {'along':5s} {'offset':>7s} {'width':>6s} "
          f"{'from':>8s} {'to':>8s}")
    for pin, layer, direction, edge, offset, thickness, low, high in supplies:
        print(f"{pin:6s} {layer:5s} {direction:11s} {edge:5s} {offset:7.2f} {thickness:6.2f} {low:8.2f} {high:8.2f}")
    print()
    print(f"{arguments.layer} obstructions cover {100 * coverage:.1f}% of the outline; "
          f"open regions of at least {arguments.smallest:g} um each way:")
    for (left, bottom, right, top), inside in regions:
        print(f"  x {left:7.2f} to {right:7.2f}, y {bottom:7.2f} to {top:7.2f}  {' '.join(inside) or 'empty'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
