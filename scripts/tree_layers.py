#!/usr/bin/env python3
import argparse
import re
import sys

import layout
from pending_rows import PendingRows
from settings import SettingsError, lef_files, read_settings

# A tree net's wire off its own layers counts as the way into a pin where it lies within this many global-route cells
# of the pin's shapes. The flow's guides give such a net the lower layers only in the cell of each pin.
PIN_REACH_CELLS = 1
# Away from the pins, a piece off the tree's layers no longer than this many global-route cells is a jog of a run
# round an obstruction, which adds no resistance that matters; a longer piece is a run on a lower layer
JOG_CELLS = 1
# A capture-bus wire may pass within the clearance of a tree wire for this long in x, as at a via stack. A tree
# net's met5 may leave its rows in pieces of at most this long too: such a piece is a jog of a north-south run,
# which can lie beside no bus bit for longer.
BUS_OVERLAP = 20.0

STATEMENT = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER)\b")


class TreeError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise TreeError(f"no {name} section")
    return match.group(1)


def connections(body):
    """Each net's pins as (component or PIN, pin name), and the text of its routes"""
    nets = {}
    for match in STATEMENT.finditer(body):
        name, rest = match.groups()
        wiring = WIRING.search(rest)
        pins = rest[:wiring.start()] if wiring else rest
        nets[name] = (CONNECTION.findall(pins), rest[wiring.start():] if wiring else "")
    return nets


def input_ports(body):
    return {name for name, rest in STATEMENT.findall(body) if re.search(r"\+\s*DIRECTION\s+INPUT\b", rest)}


def segments(routes, units):
    """Wire segments of a net's routes as (layer, x1, y1, x2, y2) in microns, vias and patches left out"""
    found = []
    for part in re.split(r"\bNEW\b|" + WIRING.pattern, routes):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        last = None
        i = 1
        while i < len(words):
            if words[i] == "RECT":
                i = words.index(")", i) + 1
                continue
            if words[i] != "(":
                i += 1
                continue
            end = words.index(")", i)
            values = words[i + 1:end]
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None and (x, y) != last:
                found.append((layer, last[0], last[1], x, y))
            last = (x, y)
            i = end + 1
    return found


def outside(segment, zones):
    """Length of an axis-parallel segment that lies outside every zone"""
    _, x1, y1, x2, y2 = segment
    horizontal = y1 == y2
    low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
    across = y1 if horizontal else x1
    covered = []
    for zx1, zy1, zx2, zy2 in zones:
        if horizontal and zy1 <= across <= zy2:
            covered.append((max(low, zx1), min(high, zx2)))
        elif not horizontal and zx1 <= across <= zx2:
            covered.append((max(low, zy1), min(high, zy2)))
    length = high - low
    reach = low
    for begin, finish in sorted(c for c in covered if c[0] < c[1]):
        if finish > reach:
            length -= finish - max(begin, reach)
            reach = finish
    return max(length, 0.0)


def fixed_runs(routes, units, layer):
    """East-west wires of a net's fixed routing statements on a layer as (y, low, high): the flow's laid runs"""
    found = []
    for part in re.split(r"\+\s*(?=(?:ROUTED|FIXED|COVER)\b)", routes):
        if part.startswith("FIXED"):
            for wire_layer, x1, y1, x2, y2 in segments(part[len("FIXED"):], units):
                if wire_layer == layer and y1 == y2 and x1 != x2:
                    found.append((y1, min(x1, x2), max(x1, x2)))
    return found


def net_spacings(text, body, names, units, layer):
    """Each named net's width and spacing on a layer from its non-default rule, for nets that have one"""
    rules = {}
    match = re.search(r"^\s*NONDEFAULTRULES\s+\d+\s*;(.*?)^\s*END\s+NONDEFAULTRULES\b", text, re.M | re.S)
    if match:
        for statement in match.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            for rule in re.finditer(rf"\+\s*LAYER\s+{re.escape(layer)}\s+WIDTH\s+(\d+)(?:\s+SPACING\s+(\d+))?",
                                    statement):
                width, spacing = rule.groups()
                rules[words[1]] = (int(width) / units, int(spacing) / units if spacing else None)
    found = {}
    for match in STATEMENT.finditer(body):
        name, rest = match.groups()
        if name not in names:
            continue
        wiring = WIRING.search(rest)
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", rest[:wiring.start()] if wiring else rest)
        if rule:
            if rule.group(1) not in rules:
                raise TreeError(f"net {name}'s non-default rule {rule.group(1)} gives {layer} no width")
            found[name] = rules[rule.group(1)]
    return found


def blockages(text, units, layer):
    """Routing blockages on a layer as (x1, y1, x2, y2); a DEF without a BLOCKAGES section has none"""
    match = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES\b", text, re.M | re.S)
    if not match:
        return []
    found = []
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[1] != "LAYER":
            continue
        if words[2] != layer:
            continue
        if "POLYGON" in words:
            raise TreeError(f"a blockage on {layer} is a polygon, which this report does not read")
        values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if len(values) % 4 or not values:
            raise TreeError(f"unparsed blockage on {layer}: {statement.strip()}")
        for i in range(0, len(values), 4):
            x1, y1, x2, y2 = (value / units for value in values[i:i + 4])
            found.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return found


def open_stretches(run, clearance, shapes):
    """Stretches in x of a laid run at (y, low, high) beside which a signal wire's middle could lie within the
    clearance of the run's: shapes are (x1, y1, x2, y2) boxes in which no such middle can lie, the blockages and the
    other nets' wires each widened by what keeps a wire off them. Returns (x1, x2, y1, y2) of each open stretch, with
    the heights that are left open."""
    y, low, high = run
    edges = {low, high}
    near = []
    for x1, y1, x2, y2 in shapes:
        if x2 <= low or x1 >= high or y2 <= y - clearance or y1 >= y + clearance:
            continue
        near.append((x1, y1, x2, y2))
        edges.update(edge for edge in (x1, x2) if low < edge < high)
    edges = sorted(edges)
    stretches = []
    for begin, end in zip(edges, edges[1:]):
        if end - begin < 1e-6:
            continue
        spans = sorted((y1, y2) for x1, y1, x2, y2 in near if x1 <= begin + 1e-6 and x2 >= end - 1e-6)
        reach = y - clearance
        gap = None
        for y1, y2 in spans:
            if y1 > reach + 1e-3:
                gap = (reach, y1)
                break
            reach = max(reach, y2)
            if reach >= y + clearance:
                break
        if gap is None and reach < y + clearance - 1e-3:
            gap = (reach, y + clearance)
        if gap is None:
            continue
        if stretches and abs(stretches[-1][1] - begin) < 1e-6:
            stretches[-1] = (stretches[-1][0], end, stretches[-1][2], stretches[-1][3])
        else:
            stretches.append((begin, end, gap[0], gap[1]))
    return stretches


def tree_nets(design, library, nets, ports):
    """The scripted tree's nets: from an input port through fixed buffers and inverters to more of them and to
    hardened blocks' pins, as the flow finds them (clock_tree_nets in flow/common.tcl)"""
    components = {component.name: component for component in design.components}
    driven = {}
    for name, (pins, _) in nets.items():
        for owner, pin in pins:
            if owner != "PIN":
                driven.setdefault(owner, set()).add(pin)

    def directions(owner):
        return library.master(components[owner].master).directions

    def tree_cell(owner):
        if owner not in components or components[owner].status != "FIXED":
            return False
        kinds = list(directions(owner).values())
        return kinds.count("INPUT") == 1 and kinds.count("OUTPUT") == 1

    def drives_nothing(owner):
        return not any(directions(owner).get(pin) == "OUTPUT" for pin in driven.get(owner, ()))

    def tree_loads(net):
        for owner, pin in nets[net][0]:
            if owner == "PIN" or directions(owner).get(pin) != "INPUT":
                continue
            if not (tree_cell(owner) or library.master(components[owner].master).kind.startswith("BLOCK")
                    or drives_nothing(owner)):
                return False
        return True

    net_of = {}
    for name, (pins, _) in nets.items():
        for owner, pin in pins:
            net_of[(owner, pin)] = name
    queue = [name for name, (pins, _) in nets.items() if any(owner == "PIN" and pin in ports for owner, pin in pins)]
    found = []
    while queue:
        net = queue.pop(0)
        for owner, pin in nets[net][0]:
            if owner == "PIN" or not tree_cell(owner) or directions(owner).get(pin) != "INPUT":
                continue
            for output, kind in directions(owner).items():
                following = net_of.get((owner, output))
                if kind == "OUTPUT" and following and following not in found and tree_loads(following):
                    found.append(following)
                    queue.append(following)
    return found, components


def pin_zones(design, components, pins, reach):
    zones = []
    for owner, pin in pins:
        if owner == "PIN":
            shapes = design.pins.get(pin, {}).get("shapes", [])
        else:
            shapes = design.pin_shapes(components[owner], pin)
        if not shapes:
            raise TreeError(f"pin {owner}/{pin} has no shape")
        for _, (x1, y1, x2, y2) in shapes:
            zones.append((x1 - reach, y1 - reach, x2 + reach, y2 + reach))
    return zones


def read_rows(path):
    """The tree's rows as the bus plan wrote them: name, height, track and global-route row"""
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                rows.append((words[0], float(words[1]), float(words[2]), int(words[3])))
    if not rows:
        raise TreeError(f"{path} holds no tree row")
    return rows


def pin_places(design, components, library, pins, units, cell):
    """Driver and loads of a net as (column, row, height), each from the middle of its pin's shapes"""
    driver = None
    loads = []
    for owner, pin in pins:
        if owner == "PIN":
            continue
        shapes = design.pin_shapes(components[owner], pin)
        if not shapes:
            raise TreeError(f"pin {owner}/{pin} has no shape")
        x = (round(min(r[0] for _, r in shapes) * units) + round(max(r[2] for _, r in shapes) * units)) // 2
        y = (round(min(r[1] for _, r in shapes) * units) + round(max(r[3] for _, r in shapes) * units)) // 2
        place = (x // cell, y // cell, y / units)
        if library.master(components[owner].master).directions.get(pin) == "OUTPUT":
            driver = place
        else:
            loads.append(place)
    return driver, loads


def near_row(rows, y, reach):
    best = min(rows, key=lambda row: abs(row[1] - y))
    return best if abs(best[1] - y) <= reach else None


def run_rows(name, driver, loads, rows, reach, columns):
    """The tree rows of a net's east-west runs as the flow's guides give them (tree_guides in flow/common.tcl): the
    driver's row for a net that runs along it, else the rows of the loads more than a column off the driver's
    column, to which it turns from its north-south run, and whether it has that north-south run"""
    if driver is None or not loads:
        raise TreeError(f"tree net {name} has no driver or no load")
    if all(abs(column - driver[0]) <= columns for column, _, _ in loads):
        return [], True
    row = near_row(rows, driver[2], reach)
    if row is not None:
        return [row], False
    turns = []
    for column, _, y in loads:
        if abs(column - driver[0]) > columns:
            turn = near_row(rows, y, reach)
            if turn is None:
                raise TreeError(f"tree net {name}: neither its driver nor its load at {y:.1f} um lies on a tree row")
            turns.append(turn)
    return turns, True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="design", help="routed DEF, by default the level's final.def")
    parser.add_argument("--table", help="file for the table of lengths")
    parser.add_argument("--pending", default="signoff/pending", help="the open items")
    arguments = parser.parse_args()
    path = arguments.design or f"{arguments.build}/{arguments.level}/final.def"
    level = arguments.level

    try:
        settings = read_settings(level, arguments.build)
        for name in ("clock_tree_layers", "global_route_cell", "clock_row_reach", "clock_row_margin",
                     "clock_column_reach", "capture_layer", "capture_clock_clearance"):
            if not settings.get(name):
                raise TreeError(f"flow/{level}.tcl sets no {name}")
        library = layout.Library(lef_files(settings))
        order = [layer for layer in library.layers["order"] if library.layers["kind"][layer] == "ROUTING"]
        low, _, high = settings["clock_tree_layers"].partition("-")
        own = order[order.index(low):order.index(high or low) + 1]
        across = [layer for layer in own if library.layers["direction"].get(layer) == "HORIZONTAL"]
        if not across:
            raise TreeError(f"no horizontal layer in {settings['clock_tree_layers']}")
        horizontal = across[-1]
        bus_layer = settings["capture_layer"]
        clearance = float(settings["capture_clock_clearance"])
        reach = PIN_REACH_CELLS * float(settings["global_route_cell"])
        jog = JOG_CELLS * float(settings["global_route_cell"])
        margin = int(settings["clock_row_margin"])
        columns = int(settings["clock_column_reach"])
        tree_rows = read_rows(f"{arguments.build}/{level}/clock_rows.txt")
        design = layout.Design(path, library, routes=False)
        cell = round(float(settings["global_route_cell"]) * design.units)
        with open(path) as handle:
            text = handle.read()
        nets = connections(section(text, "NETS"))
        ports = input_ports(section(text, "PINS"))
        tree, components = tree_nets(design, library, nets, ports)
        if not tree:
            raise TreeError(f"{path} has no net of a scripted clock tree")

        # Each net's length by layer, its wire off its layers away from its pins, and its horizontal wire away from
        # its run's row, or for a straight net away from the cells round its pins
        records = []
        tree_runs = []
        for name in tree:
            pins, routes = nets[name]
            wires = segments(routes, design.units)
            if not wires:
                raise TreeError(f"tree net {name} has no routed wire")
            zones = pin_zones(design, components, pins, reach)
            driver, loads = pin_places(design, components, library, pins, design.units, cell)
            runs, climbs = run_rows(name, driver, loads, tree_rows, float(settings["clock_row_reach"]), columns)
            allowed = zones + [(-1e9, (row[3] - margin) * cell / design.units,
                                1e9, (row[3] + 1 + margin) * cell / design.units) for row in runs]
            if climbs:
                allowed.append(((driver[0] - columns) * cell / design.units, -1e9,
                                (driver[0] + 1 + columns) * cell / design.units, 1e9))
            lengths = {layer: 0.0 for layer in order}
            beyond = {}
            longest_beyond = {}
            off_row = 0.0
            longest_off = 0.0
            for wire in wires:
                layer, x1, y1, x2, y2 = wire
                lengths[layer] += abs(x2 - x1) + abs(y2 - y1)
                if layer not in own:
                    piece = outside(wire, zones)
                    beyond[layer] = beyond.get(layer, 0.0) + piece
                    longest_beyond[layer] = max(longest_beyond.get(layer, 0.0), piece)
                if layer == horizontal:
                    off = outside(wire, allowed)
                    off_row += off
                    longest_off = max(longest_off, off)
                    if y1 == y2 and x1 != x2:
                        tree_runs.append((name, y1, min(x1, x2), max(x1, x2)))
            records.append((name, lengths, beyond, runs, climbs, off_row, longest_off, longest_beyond))

        # Signal wires beside tree wires, the capture bus's among them
        bus_runs = []
        tree_set = set(tree)
        for name, (_, routes) in nets.items():
            if name in tree_set:
                continue
            for layer, x1, y1, x2, y2 in segments(routes, design.units):
                if layer == horizontal and y1 == y2 and x1 != x2:
                    bus_runs.append((name, y1, min(x1, x2), max(x1, x2)))
        if not any(name.startswith("capture_bus_") for name, _, _, _ in bus_runs):
            raise TreeError(f"{path} has no capture-bus wire on {bus_layer}")

        # Blockages beside each laid run: no signal wire that keeps off the blockages and its spacing to other
        # nets' wires can have its middle within the clearance of the run's
        width = library.layers["width"].get(horizontal)
        spacing = library.layers.get("spacing", {}).get(horizontal)
        if not width or not spacing:
            raise TreeError(f"the LEF gives {horizontal} no width or spacing")
        half = width / 2
        kept_off = [(x1, y1 - half, x2, y2 + half) for x1, y1, x2, y2 in blockages(text, design.units, horizontal)]
        # The router keeps only the layer's spacing to a fixed wire, whatever its net's rule
        rules = net_spacings(text, section(text, "NETS"), set(tree), design.units, horizontal)
        for name in tree:
            reach = rules.get(name, (width, spacing))[0] / 2 + spacing + half
            for layer, x1, y1, x2, y2 in segments(nets[name][1], design.units):
                if layer == horizontal:
                    kept_off.append((min(x1, x2) - half, min(y1, y2) - reach, max(x1, x2) + half, max(y1, y2) + reach))
        strap_design = layout.Design(path, library, routes=False)
        strap_design._routes(section(text, "SPECIALNETS"), True)
        for layer, (x1, y1, x2, y2), _, special in strap_design.wires:
            if special and layer == horizontal:
                kept_off.append((x1, y1 - half - spacing, x2, y2 + half + spacing))
        unguarded = []
        laid = 0
        for name in tree:
            for run in fixed_runs(nets[name][1], design.units, horizontal):
                laid += 1
                for x1, x2, y1, y2 in open_stretches(run, clearance, kept_off):
                    if x2 - x1 > BUS_OVERLAP:
                        unguarded.append((name, run[0], x1, x2, y1, y2))
        if not laid:
            raise TreeError(f"{path} has no laid run of the tree on {horizontal}")
        beside = {}
        signal_beside = {}
        nearest = None
        for tree_name, tree_y, tree_low, tree_high in tree_runs:
            for bus_name, bus_y, bus_low, bus_high in bus_runs:
                if abs(bus_y - tree_y) >= clearance and not bus_name.startswith("capture_bus_"):
                    continue
                overlap = min(tree_high, bus_high) - max(tree_low, bus_low)
                if overlap <= BUS_OVERLAP:
                    continue
                distance = abs(bus_y - tree_y)
                if nearest is None or distance < nearest[0]:
                    nearest = (distance, bus_name, tree_name)
                if not bus_name.startswith("capture_bus_"):
                    if distance < clearance:
                        key = (bus_name, tree_name)
                        if key not in signal_beside or overlap > signal_beside[key][1]:
                            signal_beside[key] = (distance, overlap)
                    continue
                if distance < clearance:
                    key = (bus_name, tree_name)
                    if key not in beside or overlap > beside[key][1]:
                        beside[key] = (distance, overlap)
    except (OSError, SettingsError, layout.LayoutError, TreeError, ValueError) as error:
        print(f"FAIL tree-layers {level}: cannot report: {error}")
        return 1

    lines = [f"{level}: routed length of the clock tree's nets by layer in um, own layers "
             f"{settings['clock_tree_layers']}, off-layer wire beyond {reach:g} um of a pin, {horizontal} wire more "
             f"than {margin} route row off the net's row",
             f"{'net':44s}" + "".join(f"{layer:>10s}" for layer in order) + f"{'off':>10s}{'beyond':>10s}"
             f"{'row':>10s}{'off row':>10s}"]
    totals = {layer: 0.0 for layer in order}
    failed = 0
    for name, lengths, beyond, runs, climbs, off_row, longest_off, longest_beyond in records:
        off = sum(length for layer, length in lengths.items() if layer not in own)
        track = f"{runs[0][2]:.1f}" if len(runs) == 1 and not climbs else "turns" if runs else "-"
        lines.append(f"{name:44s}" + "".join(f"{lengths[layer]:10.1f}" for layer in order) +
                     f"{off:10.1f}{sum(beyond.values()):10.1f}{track:>10s}{off_row:10.1f}")
        for layer in order:
            totals[layer] += lengths[layer]
    off_total = sum(length for layer, length in totals.items() if layer not in own)
    off_row_total = sum(record[5] for record in records)
    lines.append(f"{'all ' + str(len(records)) + ' nets':44s}" + "".join(f"{totals[layer]:10.1f}" for layer in order) +
                 f"{off_total:10.1f}{sum(sum(r[2].values()) for r in records):10.1f}{'':>10s}{off_row_total:10.1f}")
    lines.append("")
    lines.append(f"{'tree row':20s}{'height':>10s}{'track':>10s}{'route row':>10s}")
    for name, height, track, route_row in tree_rows:
        lines.append(f"{name:20s}{height:10.2f}{track:10.2f}{route_row:10d}")
    print("\n".join(lines))
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    for name, lengths, beyond, runs, climbs, off_row, longest_off, longest_beyond in records:
        for layer, length in sorted(beyond.items()):
            if longest_beyond[layer] > jog:
                print(f"FAIL tree-layers {level} {name}: {length:.1f} um on {layer} beyond {reach:g} um of its pins, "
                      f"{longest_beyond[layer]:.1f} um in one piece")
                failed += 1
        if longest_off > BUS_OVERLAP:
            if runs and not climbs:
                where = f"{margin} route row off its row {runs[0][0]} at {runs[0][2]:.1f} um"
            elif runs:
                where = f"{margin} route row off " + ", ".join(row[0] for row in runs) + \
                    f" and {columns} columns off its driver's column"
            else:
                where = f"{columns} route columns off its straight run"
            print(f"FAIL tree-layers {level} {name}: {longest_off:.1f} um on {horizontal} in one piece more than {where}")
            failed += 1
    for name, y, x1, x2, y1, y2 in unguarded:
        print(f"FAIL tree-layers {level} {name}: its laid run at {y:.2f} um has no blockage from {x1:.1f} to "
              f"{x2:.1f} um, where a signal wire's middle could lie {min(abs(y1 - y), abs(y2 - y)):.1f} to "
              f"{max(abs(y1 - y), abs(y2 - y)):.1f} um from the run's, against a clearance of {clearance:g} um")
        failed += 1
    for (signal_name, tree_name), (distance, overlap) in sorted(signal_beside.items()):
        print(f"FAIL tree-layers {level} {signal_name}: {overlap:.1f} um on {horizontal} within {distance:.1f} um of "
              f"{tree_name}, against a clearance of {clearance:g} um")
        failed += 1
    # A level's capture-bus wires beside the tree stay open where signoff/pending lists them as
    # tree_layers_bus_clearance_LEVEL, and such a row under which nothing fails is a fault itself
    pending = PendingRows(arguments.pending, "tree_layers_")
    pending_key = f"tree_layers_bus_clearance_{level}"
    held = 0
    for (bus_name, tree_name), (distance, overlap) in sorted(beside.items()):
        text = (f"{bus_name}: {overlap:.1f} um on {bus_layer} within {distance:.1f} um of {tree_name}, against a "
                f"clearance of {clearance:g} um")
        if pending.reason(pending_key) is not None:
            print(f"OPEN tree-layers {level} {text}; pending: {pending_key}")
            held += 1
        else:
            print(f"FAIL tree-layers {level} {text}")
            failed += 1
    if pending_key in pending.rows and not held:
        print(f"FAIL tree-layers {level} pending row {pending_key}: nothing fails under it, so it must be removed")
        failed += 1
    if failed:
        print(f"tree-layers {level}: FAIL, {failed} faults of the tree's layers, rows or clearance to the capture bus")
        return 1
    jogs = sum(sum(record[2].values()) for record in records)
    print(f"tree-layers {level}: PASS, {len(records)} nets, {off_total:.1f} um off {settings['clock_tree_layers']}, "
          f"of it {jogs:.1f} um beyond {reach:g} um of a pin in jogs of at most {jog:g} um")
    rows_line = (f"every {horizontal} wire within {margin} route row of its net's row but {off_row_total:.1f} um in jogs "
                 f"of at most {BUS_OVERLAP:g} um")
    print(f"tree-layers {level}: PASS, {laid} laid runs on {horizontal} with blockages out to {clearance:g} um on "
          f"either side")
    print(f"tree-layers {level}: PASS, {rows_line}, and the nearest signal wire {nearest[0]:.1f} um from a tree "
          f"wire beside it for over {BUS_OVERLAP:g} um ({nearest[1]}, {nearest[2]})" if nearest else
          f"tree-layers {level}: PASS, {rows_line}, and no capture-bus wire beside a tree wire for over "
          f"{BUS_OVERLAP:g} um")
    if held:
        print(f"tree-layers {level}: {held} capture-bus wires beside the tree open under {pending_key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
