import argparse
import csv
import math
import re
import sys

# Holds the supply currents of sign-off's static IR drop run to the average current density limits of the
# technology LEF. Metal is judged per micrometre of the wire's width, a via per cut. A large via array is split
# by the drop analysis into several segments, and its cuts are shared out evenly between them.

NETS = ("VDD", "VSS")
BIN = 20.0


class CurrentError(Exception):
    pass


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um for routing layers, mA per cut for cut layers"""
    limits = {}
    kinds = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] or words[:2] == ["TYPE", "CUT"]:
                kinds[layer] = words[1]
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    if not limits:
        raise CurrentError(f"{path}: no DCCURRENTDENSITY")
    return limits, kinds


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    nets = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not vias or not nets:
        raise CurrentError(f"{path}: no UNITS, VIAS or SPECIALNETS")
    scale = float(units.group(1))

    # Via definitions: cut layer, cuts and the array's extent about its origin
    definitions = {}
    for line in vias.group(1).split(";"):
        name = re.search(r"- (\S+)", line)
        if not name:
            continue
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", line)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", line)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", line)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
        if not layers or not cut or not enclosure:
            raise CurrentError(f"{path}: via {name.group(1)} is not a generated via array")
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        gaps = [int(v) for v in spacing.groups()] if spacing else [0, 0]
        width = columns * int(cut.group(1)) + (columns - 1) * gaps[0]
        height = rows * int(cut.group(2)) + (rows - 1) * gaps[1]
        definitions[name.group(1)] = (layers.group(2), rows * columns, width / scale / 2, height / scale / 2)

    # Placed vias and the widths of each net's wires by layer
    placed = {}
    widths = {}
    for net in NETS:
        body = re.search(r"^\s*- " + net + r" .*?;\s*$", nets.group(1), re.M | re.S)
        if not body:
            raise CurrentError(f"{path}: no special net {net}")
        placed[net] = []
        widths[net] = {}
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \) (\S+)", body.group(0)):
            layer, width, x, y, via = match.groups()
            if via in definitions:
                cut, cuts, half_width, half_height = definitions[via]
                x, y = int(x) / scale, int(y) / scale
                placed[net].append((cut, cuts, (x - half_width, y - half_height, x + half_width, y + half_height)))
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( \d+ \d+ \) \(", body.group(0)):
            layer, width = match.group(1), int(match.group(2)) / scale
            if width > 0:
                widths[net][layer] = min(width, widths[net].get(layer, math.inf))
    return placed, widths


def read_sources(path):
    """Feed points of each net from the configuration's [power.sources] table"""
    points = {net: [] for net in NETS}
    net = None
    with open(path) as handle:
        for line in handle:
            head = re.match(r"^(\w+) = \[$", line.strip())
            if head:
                net = head.group(1)
                continue
            point = re.match(r'^\["(\w+)", ([-\d.]+), ([-\d.]+)\],$', line.strip())
            if point and net in points:
                points[net].append((point.group(1), float(point.group(2)), float(point.group(3))))
    for net in NETS:
        if not points[net]:
            raise CurrentError(f"{path}: no feed points of {net}")
    return points


def read_segments(path):
    segments = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise CurrentError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 abs(float(row[6]))))
            except (IndexError, ValueError):
                raise CurrentError(f"{path}: line {number} unreadable: {row}")
    if not segments:
        raise CurrentError(f"{path}: no segments")
    return segments


def via_cuts(segments, placed, order):
    """Cuts behind each via segment: the cuts of the array that holds it over the segments that the array holds"""
    bins = {}
    for cut, cuts, box in placed:
        for column in range(int(box[0] // BIN) - 1, int(box[2] // BIN) + 2):
            for row in range(int(box[1] // BIN) - 1, int(box[3] // BIN) + 2):
                bins.setdefault((cut, column, row), []).append((box, cuts))
    found = {}
    for index, (layer_a, xa, ya, layer_b, xb, yb, current) in enumerate(segments):
        if layer_a == layer_b:
            continue
        lower, upper = sorted((layer_a, layer_b), key=order.index)
        cut = order[order.index(lower) + 1]
        # The two nodes of a via segment need not coincide, so the array is the one that the segment's extent meets
        low_x, high_x = min(xa, xb), max(xa, xb)
        low_y, high_y = min(ya, yb), max(ya, yb)
        holders = set()
        for column in range(int(low_x // BIN), int(high_x // BIN) + 1):
            for row in range(int(low_y // BIN), int(high_y // BIN) + 1):
                for box, cuts in bins.get((cut, column, row), []):
                    if box[0] - 1.0 <= high_x and low_x <= box[2] + 1.0 and box[1] - 1.0 <= high_y and low_y <= box[3] + 1.0:
                        holders.add((box, cuts))
        if not holders:
            raise CurrentError(f"{lower}-{upper} segment at ({xa:.2f}, {ya:.2f})-({xb:.2f}, {yb:.2f}) lies in no "
                               "via array of the DEF")
        middle = ((xa + xb) / 2, (ya + yb) / 2)
        box, cuts = min(holders, key=lambda held: abs((held[0][0] + held[0][2]) / 2 - middle[0])
                        + abs((held[0][1] + held[0][3]) / 2 - middle[1]))
        found[index] = (cut, box, cuts)
    shares = {}
    for index, (cut, box, cuts) in found.items():
        shares[box] = shares.get(box, 0) + 1
    return {index: (cut, cuts / shares[box]) for index, (cut, box, cuts) in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir", required=True, help="the IR drop run's folder with NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--sources", required=True, help="the configuration's feed points")
    parser.add_argument("--edges", action="store_true", help="sum the current fed at the west and east ends")
    args = parser.parse_args()

    failures = 0
    try:
        limits, kinds = read_limits(args.tlef)
        order = [layer for layer in kinds]
        placed, widths = read_def(args.def_file)
        sources = read_sources(args.sources)
        for net in NETS:
            segments = read_segments(f"{args.ir}/{net}.current.csv")
            cuts = via_cuts(segments, placed[net], order)
            worst = {}
            for index, (layer_a, xa, ya, layer_b, xb, yb, current) in enumerate(segments):
                milliamps = current * 1000
                if layer_a == layer_b:
                    layer = layer_a
                    if layer not in widths[net]:
                        raise CurrentError(f"{net}: no wire width of {layer} in the DEF")
                    density = milliamps / widths[net][layer]
                    unit = "mA/um"
                    where = f"({xa:.2f}, {ya:.2f})-({xb:.2f}, {yb:.2f}), {widths[net][layer]:.2f} um wide"
                else:
                    layer, share = cuts[index]
                    density = milliamps / share
                    unit = "mA/cut"
                    where = f"({xa:.2f}, {ya:.2f}), {milliamps:.3f} mA over {share:.1f} cuts"
                if layer not in limits:
                    raise CurrentError(f"{net}: no DCCURRENTDENSITY for {layer}")
                if layer not in worst or density > worst[layer][0]:
                    worst[layer] = (density, unit, where)
            for layer in sorted(worst, key=order.index):
                density, unit, where = worst[layer]
                verdict = "PASS" if density <= limits[layer] else "FAIL"
                failures += verdict == "FAIL"
                print(f"{verdict} {args.level} {net} {layer}: {density:.4f} {unit} (limit {limits[layer]}) at {where}")

            # Current that each strap end takes in, and each edge
            if args.edges:
                straps = {}
                for layer_a, xa, ya, layer_b, xb, yb, current in segments:
                    if layer_a == layer_b and abs(ya - yb) < 0.01:
                        straps.setdefault((layer_a, round(ya, 2)), []).append((xa, xb, current))
                fed = {}
                for layer, x, y in sources[net]:
                    pieces = straps.get((layer, round(y, 2)))
                    if not pieces:
                        raise CurrentError(f"{net}: no {layer} wire at the feed point ({x:.2f}, {y:.2f})")
                    nearest = min(pieces, key=lambda piece: min(abs(piece[0] - x), abs(piece[1] - x)))
                    if min(abs(nearest[0] - x), abs(nearest[1] - x)) > 20.0:
                        raise CurrentError(f"{net}: no segment ends near the feed point ({x:.2f}, {y:.2f})")
                    fed[(x, y)] = nearest[2] * 1000
                peak = max(fed, key=fed.get)
                width = widths[net][sources[net][0][0]]
                middle = sum(x for x, y in fed) / len(fed)
                west = sum(value for (x, y), value in fed.items() if x < middle)
                east = sum(value for (x, y), value in fed.items() if x >= middle)
                print(f"INFO {args.level} {net} strap ends: west edge {west:.2f} mA, east edge {east:.2f} mA, at most "
                      f"{fed[peak]:.3f} mA at ({peak[0]:.2f}, {peak[1]:.2f}), {fed[peak] / width:.4f} mA/um of "
                      f"{width:.2f} um")
    except (OSError, CurrentError) as error:
        print(f"FAIL {args.level} current density: {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
