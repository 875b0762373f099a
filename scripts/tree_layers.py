#!/usr/bin/env python3
import argparse
import re
import sys

import layout
from settings import SettingsError, lef_files, read_settings

# A tree net's wire off its own layers counts as the way into a pin where it lies within this many global-route cells
# of the pin's shapes. The flow's guides give such a net the lower layers only in the cell of each pin.
PIN_REACH_CELLS = 1

STATEMENT = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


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
        head, _, routes = rest.partition("+ ROUTED")
        nets[name] = (CONNECTION.findall(head), routes)
    return nets


def input_ports(body):
    return {name for name, rest in STATEMENT.findall(body) if re.search(r"\+\s*DIRECTION\s+INPUT\b", rest)}


def segments(routes, units):
    """Wire segments of a net's routes as (layer, x1, y1, x2, y2) in microns, vias and patches left out"""
    found = []
    for part in re.split(r"\bNEW\b", routes):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="design", help="routed DEF, by default the level's final.def")
    parser.add_argument("--table", help="file for the table of lengths")
    arguments = parser.parse_args()
    path = arguments.design or f"{arguments.build}/{arguments.level}/final.def"
    level = arguments.level

    try:
        settings = read_settings(level, arguments.build)
        if not settings.get("clock_tree_layers") or not settings.get("global_route_cell"):
            raise TreeError(f"flow/{level}.tcl sets no clock_tree_layers or global_route_cell")
        library = layout.Library(lef_files(settings))
        order = [layer for layer in library.layers["order"] if library.layers["kind"][layer] == "ROUTING"]
        low, _, high = settings["clock_tree_layers"].partition("-")
        own = order[order.index(low):order.index(high or low) + 1]
        reach = PIN_REACH_CELLS * float(settings["global_route_cell"])
        design = layout.Design(path, library, routes=False)
        with open(path) as handle:
            text = handle.read()
        nets = connections(section(text, "NETS"))
        ports = input_ports(section(text, "PINS"))
        tree, components = tree_nets(design, library, nets, ports)
        if not tree:
            raise TreeError(f"{path} has no net of a scripted clock tree")
        rows = []
        for name in tree:
            pins, routes = nets[name]
            wires = segments(routes, design.units)
            if not wires:
                raise TreeError(f"tree net {name} has no routed wire")
            zones = pin_zones(design, components, pins, reach)
            lengths = {layer: 0.0 for layer in order}
            beyond = {}
            for wire in wires:
                layer, x1, y1, x2, y2 = wire
                lengths[layer] += abs(x2 - x1) + abs(y2 - y1)
                if layer not in own:
                    beyond[layer] = beyond.get(layer, 0.0) + outside(wire, zones)
            rows.append((name, lengths, beyond))
    except (OSError, SettingsError, layout.LayoutError, TreeError, ValueError) as error:
        print(f"FAIL tree-layers {level}: cannot report: {error}")
        return 1

    lines = [f"{level}: routed length of the clock tree's nets by layer in um, own layers "
             f"{settings['clock_tree_layers']}, off-layer wire beyond {reach:g} um of a pin",
             f"{'net':44s}" + "".join(f"{layer:>10s}" for layer in order) + f"{'off':>10s}{'beyond':>10s}"]
    totals = {layer: 0.0 for layer in order}
    failed = 0
    for name, lengths, beyond in rows:
        off = sum(length for layer, length in lengths.items() if layer not in own)
        lines.append(f"{name:44s}" + "".join(f"{lengths[layer]:10.1f}" for layer in order) +
                     f"{off:10.1f}{sum(beyond.values()):10.1f}")
        for layer in order:
            totals[layer] += lengths[layer]
    off_total = sum(length for layer, length in totals.items() if layer not in own)
    lines.append(f"{'all ' + str(len(rows)) + ' nets':44s}" + "".join(f"{totals[layer]:10.1f}" for layer in order) +
                 f"{off_total:10.1f}{sum(sum(b.values()) for _, _, b in rows):10.1f}")
    print("\n".join(lines))
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    for name, lengths, beyond in rows:
        for layer, length in sorted(beyond.items()):
            if length > 0.0:
                print(f"FAIL tree-layers {level} {name}: {length:.1f} um on {layer} beyond {reach:g} um of its pins")
                failed += 1
    if failed:
        print(f"tree-layers {level}: FAIL, {failed} layers of tree nets off {settings['clock_tree_layers']}")
        return 1
    print(f"tree-layers {level}: PASS, {len(rows)} nets, {off_total:.1f} um off {settings['clock_tree_layers']}, "
          f"all of it within {reach:g} um of a pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
