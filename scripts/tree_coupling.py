#!/usr/bin/env python3
import argparse
import bisect
import glob
import re
import sys

import layout
import tree_layers
from settings import SettingsError, lef_files, read_settings

# A signal wire on a tree wire's layer counts toward the net's parallel length within this distance, centre to
# centre
PARALLEL_REACH = 12.0
# The extractor writes six significant digits, so a net's total may differ from the sum of its entries by the
# rounding of each of them
SUM_TOLERANCE = 2e-5

CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
ESCAPE = re.compile(r"\\(.)")


class CouplingError(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name)


# SPEF
def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise CouplingError(f"{where}: {word} is not a number")


def read_spef(path):
    """Name map, the nodes of each net's connections, and each *D_NET section's total and capacitances in fF"""
    with open(path) as handle:
        lines = handle.read().split("\n")
    header = {}
    names = {}
    nets = {}
    owner = {}
    part = "header"
    net = None
    scale = None
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        key = words[0]
        where = f"{path} line {line_number}"

        if net is None:
            if key == "*D_NET":
                if scale is None:
                    raise CouplingError(f"{where}: *D_NET before any *C_UNIT line")
                if len(words) != 3:
                    raise CouplingError(f"{where}: unparsed *D_NET line: {line.strip()[:80]}")
                if words[1] in nets:
                    raise CouplingError(f"{where}: a second *D_NET section for {words[1]}")
                net = {"total": number(words[2], where) * scale, "ground": 0.0, "couplings": [], "line": line_number}
                nets[words[1]] = net
                name = words[1]
                part = "net"
            elif key == "*NAME_MAP":
                part = "names"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                part = "ports"
            elif key == "*R_NET" or key == "*D_PNET" or key == "*R_PNET":
                raise CouplingError(f"{where}: {key} sections are not read by this report")
            elif part == "header" and key.startswith("*"):
                header[key] = words[1:]
                if key == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in CAPACITANCE_UNITS:
                        raise CouplingError(f"{where}: unparsed *C_UNIT line: {line.strip()}")
                    scale = number(words[1], where) * CAPACITANCE_UNITS[words[2].upper()]
            elif part == "names" and len(words) == 2 and key.startswith("*"):
                names[key] = words[1]
            elif part == "ports" and len(words) >= 2:
                pass
            else:
                raise CouplingError(f"{where}: unparsed line: {line.strip()[:80]}")
            continue

        # Inside a *D_NET section
        if key == "*END":
            net = None
            part = "after"
        elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
            part = key
        elif part == "*CONN" and key in ("*P", "*I") and len(words) >= 3:
            if words[1] in owner and owner[words[1]] != name:
                raise CouplingError(f"{where}: {words[1]} connects to both {owner[words[1]]} and {name}")
            owner[words[1]] = name
        elif part == "*CONN" and key in ("*N", "*C", "*L", "*S", "*D"):
            pass
        elif part == "*CAP" and key.isdigit() and len(words) == 3:
            net["ground"] += number(words[2], where) * scale
        elif part == "*CAP" and key.isdigit() and len(words) == 4:
            net["couplings"].append((words[1], words[2], number(words[3], where) * scale, line_number))
        elif part in ("*RES", "*INDUC") and key.isdigit() and len(words) == 4:
            number(words[3], where)
        else:
            raise CouplingError(f"{where}: unparsed line in the section of {name}: {line.strip()[:80]}")
    if net is not None:
        raise CouplingError(f"{path}: the *D_NET section at line {net['line']} has no *END")
    if scale is None:
        raise CouplingError(f"{path}: no *C_UNIT line")
    if not names:
        raise CouplingError(f"{path}: no *NAME_MAP section")
    if not nets:
        raise CouplingError(f"{path}: no *D_NET section")
    delimiter = header.get("*DELIMITER", [":"])[0]
    return header, names, nets, owner, delimiter


def coupling_pairs(nets):
    """Every coupling capacitance by its pair of nodes, as each of the two sections that hold it gives it"""
    pairs = {}
    for name, net in nets.items():
        for first, second, value, _ in net["couplings"]:
            pairs.setdefault(frozenset((first, second)), []).append((name, value))
    return pairs


# DEF GEOMETRY
def wire_runs(name, routes, units):
    """A net's wires as (layer, direction, across, low, high) in microns"""
    runs = []
    for layer, x1, y1, x2, y2 in tree_layers.segments(routes, units):
        if y1 == y2:
            runs.append((layer, "H", y1, min(x1, x2), max(x1, x2)))
        elif x1 == x2:
            runs.append((layer, "V", x1, min(y1, y2), max(y1, y2)))
        else:
            raise CouplingError(f"net {name} has a wire that is neither horizontal nor vertical on {layer}")
    return runs


def nearest_beside(run, index):
    """The nearest signal wire on the run's layer and direction that overlaps it along its length"""
    layer, direction, across, low, high = run
    entries = index.get((layer, direction))
    if not entries:
        return None
    positions, wires = entries
    best = None
    start = bisect.bisect_left(positions, across)
    for step, stop in ((-1, -1), (1, len(wires))):
        i = start - 1 if step < 0 else start
        while i != stop:
            distance = abs(wires[i][0] - across)
            if best is not None and distance >= best[0]:
                break
            overlap = min(high, wires[i][2]) - max(low, wires[i][1])
            if overlap > 0:
                best = (distance, wires[i][3], layer, overlap)
                break
            i += step
    return best


def parallel_length(runs, index, reach):
    """Length of signal wire within reach of any of the runs on the same layer and direction, by layer and by net
    with the net's nearest distance"""
    covered = {}
    for layer, direction, across, low, high in runs:
        entries = index.get((layer, direction))
        if not entries:
            continue
        positions, wires = entries
        first = bisect.bisect_left(positions, across - reach)
        last = bisect.bisect_right(positions, across + reach)
        for i in range(first, last):
            begin, finish = max(low, wires[i][1]), min(high, wires[i][2])
            if finish > begin:
                covered.setdefault((layer, direction, i), []).append((begin, finish, abs(wires[i][0] - across)))
    by_layer = {}
    by_net = {}
    for (layer, direction, i), pieces in covered.items():
        reached = None
        length = 0.0
        for begin, finish, _ in sorted(pieces):
            if reached is None or begin > reached:
                length += finish - begin
                reached = finish
            elif finish > reached:
                length += finish - reached
                reached = finish
        by_layer[layer] = by_layer.get(layer, 0.0) + length
        net = index[(layer, direction)][1][i][3]
        distance = min(piece[2] for piece in pieces)
        known = by_net.get(net, (0.0, distance))
        by_net[net] = (known[0] + length, min(known[1], distance))
    return by_layer, by_net


def spef_path(build, level, corner):
    folder = f"{build}/signoff/{level}/parasitics"
    exact = f"{folder}/{corner}.spef"
    found = glob.glob(exact) or glob.glob(f"{folder}/{glob.escape(corner)}_*.spef")
    if len(found) != 1:
        raise CouplingError(f"{exact} is missing" if not found else
                            f"corner {corner} names {len(found)} extractions in {folder}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True, help="extraction corner, such as ss_100C_1v60 or ss")
    parser.add_argument("--def", dest="design", help="routed DEF, by default the level's final.def")
    parser.add_argument("--spef", help="extraction, by default sign-off's of the level at the corner")
    parser.add_argument("--table", help="file for the table")
    arguments = parser.parse_args()
    level = arguments.level
    path = arguments.design or f"{arguments.build}/{level}/final.def"

    try:
        settings = read_settings(level, arguments.build)
        for name in ("clock_tree_layers", "design_top"):
            if not settings.get(name):
                raise CouplingError(f"flow/{level}.tcl sets no {name}")
        spef = arguments.spef or spef_path(arguments.build, level, arguments.corner)

        # TREE NETS
        library = layout.Library(lef_files(settings))
        order = [layer for layer in library.layers["order"] if library.layers["kind"][layer] == "ROUTING"]
        low, _, high = settings["clock_tree_layers"].partition("-")
        if low not in order or (high or low) not in order:
            raise CouplingError(f"clock_tree_layers {settings['clock_tree_layers']} are not routing layers")
        own = order[order.index(low):order.index(high or low) + 1]
        design = layout.Design(path, library, routes=False)
        with open(path) as handle:
            text = handle.read()
        nets = tree_layers.connections(tree_layers.section(text, "NETS"))
        ports = tree_layers.input_ports(tree_layers.section(text, "PINS"))
        tree, _ = tree_layers.tree_nets(design, library, nets, ports)
        if not tree:
            raise CouplingError(f"{path} has no net of a scripted clock tree")
        del text

        # EXTRACTION
        header, names, sections, owner, delimiter = read_spef(spef)
        written = [word.strip('"') for word in header.get("*DESIGN", [])]
        if written != [settings["design_top"]]:
            raise CouplingError(f"{spef} is an extraction of {' '.join(written) or 'no design'}, "
                                f"not of {settings['design_top']}")
        pairs = coupling_pairs(sections)
        if not any(value > 0 for entries in pairs.values() for _, value in entries):
            raise CouplingError(f"{spef} holds no coupling capacitance at all (no *CAP entry between two nodes above "
                                f"zero), so the tree's coupling cannot be told from its grounded capacitance")
        key_of = {plain(name): key for key, name in names.items()}
        for key in sections:
            key_of.setdefault(plain(key), key)

        def display(key):
            return plain(names.get(key, key))

        def net_of(node):
            if node in owner:
                return owner[node]
            head, mark, _ = node.rpartition(delimiter)
            if mark and head in sections:
                return head
            return None

        tree_keys = {}
        for name in tree:
            key = key_of.get(plain(name))
            if key not in sections:
                raise CouplingError(f"tree net {name} has no *D_NET section in {spef}")
            tree_keys[key] = name

        # COUPLING BY NET
        records = {}
        for key, name in tree_keys.items():
            section = sections[key]
            signal = {}
            other_tree = 0.0
            coupled = 0.0
            for first, second, value, line_number in section["couplings"]:
                nets_of = (net_of(first), net_of(second))
                if None in nets_of:
                    node = first if nets_of[0] is None else second
                    raise CouplingError(f"{spef} line {line_number}: node {node} of {name}'s coupling lies on no net's "
                                        f"connections or internal nodes")
                if nets_of.count(key) != 1:
                    raise CouplingError(f"{spef} line {line_number}: {name}'s coupling joins {display(nets_of[0])} and "
                                        f"{display(nets_of[1])}")
                aggressor = nets_of[1] if nets_of[0] == key else nets_of[0]
                entries = pairs[frozenset((first, second))]
                if sorted(net for net, _ in entries) != sorted((key, aggressor)) or \
                        any(abs(value - other) > SUM_TOLERANCE * max(value, other) for _, other in entries):
                    raise CouplingError(f"{spef} line {line_number}: the coupling of {first} and {second} is not written "
                                        f"once alike in the sections of {name} and {display(aggressor)}")
                coupled += value
                if aggressor in tree_keys:
                    other_tree += value
                else:
                    signal[aggressor] = signal.get(aggressor, 0.0) + value
            total = section["total"]
            signal_sum = sum(signal.values())
            if abs(section["ground"] + coupled - total) > SUM_TOLERANCE * total + 1e-6:
                raise CouplingError(f"{spef}: {name}'s *D_NET total {total:.4f} fF is not its grounded "
                                    f"{section['ground']:.4f} fF and coupling {coupled:.4f} fF")
            if abs(section["ground"] + signal_sum + other_tree - total) > SUM_TOLERANCE * total + 1e-6:
                raise CouplingError(f"{name}: grounded, signal and tree coupling do not add up to {total:.4f} fF")
            largest = max(signal.items(), key=lambda item: item[1]) if signal else (None, 0.0)
            records[name] = {"total": total, "ground": section["ground"], "signal": signal_sum, "tree": other_tree,
                             "aggressor": display(largest[0]) if largest[0] else "-", "largest": largest[1],
                             "aggressors": len(signal)}

        # WIRES BESIDE THE TREE
        index = {}
        tree_runs = {}
        for name, (_, routes) in nets.items():
            runs = wire_runs(name, routes, design.units)
            if name in records:
                if not runs:
                    raise CouplingError(f"tree net {name} has no routed wire in {path}")
                tree_runs[name] = runs
                continue
            for layer, direction, across, begin, finish in runs:
                index.setdefault((layer, direction), []).append((across, begin, finish, plain(name)))
        if not index:
            raise CouplingError(f"{path} has no routed signal wire")
        for place, wires in index.items():
            wires.sort()
            index[place] = ([wire[0] for wire in wires], wires)
        # The lower layers carry only the way into the pins, where a neighbour at the routing pitch is normal, so
        # the nearest wire on the tree's own layers is given as well
        for name, runs in tree_runs.items():
            best = None
            best_own = None
            for run in runs:
                found = nearest_beside(run, index)
                if found and (best is None or found[0] < best[0]):
                    best = found
                if found and run[0] in own and (best_own is None or found[0] < best_own[0]):
                    best_own = found
            lengths, beside = parallel_length(runs, index, PARALLEL_REACH)
            records[name].update(nearest=best, nearest_own=best_own, parallel=sum(lengths.values()),
                                 parallel_own=sum(length for layer, length in lengths.items() if layer in own),
                                 aggressor_beside=beside.get(records[name]["aggressor"]))
    except (OSError, SettingsError, layout.LayoutError, tree_layers.TreeError, CouplingError, ValueError,
            IndexError) as error:
        print(f"FAIL tree-coupling {level}: cannot report: {error}")
        return 1

    # TABLE
    def near(found):
        return f"{found[0]:7.2f}{found[2]:>6s}{found[3]:9.1f}" if found else f"{'-':>7s}{'-':>6s}{'-':>9s}"

    couplings = len(pairs)
    zero = sum(1 for entries in pairs.values() if all(value == 0 for _, value in entries))
    lines = [f"{level}: capacitance of the clock tree's nets in fF from {spef}, {couplings} coupling capacitances "
             f"in it ({zero} of zero value), and the signal wire beside each net's wire on its layer in the final "
             f"DEF, distances centre to centre in um, own layers {settings['clock_tree_layers']}",
             f"{'net':46s}{'total':>9s}{'ground':>9s}{'signal':>9s}{'tree':>8s}{'largest':>9s}"
             f"{'near':>7s}{'layer':>6s}{'overlap':>9s}{'own':>7s}{'layer':>6s}{'overlap':>9s}"
             f"{'par ' + format(PARALLEL_REACH, 'g'):>9s}{'on own':>9s}{'agg par':>9s}{'agg near':>9s}  "
             f"{'largest aggressor':44s}  "
             f"{'nearest signal wire':44s}  nearest on own layers"]
    for name in sorted(records, key=lambda name: -records[name]["signal"]):
        record = records[name]
        beside = record["aggressor_beside"]
        lines.append(f"{name:46s}{record['total']:9.2f}{record['ground']:9.2f}{record['signal']:9.2f}"
                     f"{record['tree']:8.2f}{record['largest']:9.2f}{near(record['nearest'])}"
                     f"{near(record['nearest_own'])}{record['parallel']:9.1f}{record['parallel_own']:9.1f}"
                     + (f"{beside[0]:9.1f}{beside[1]:9.2f}" if beside else f"{'-':>9s}{'-':>9s}")
                     + f"  {record['aggressor']:44s}  {record['nearest'][1] if record['nearest'] else '-':44s}  "
                     f"{record['nearest_own'][1] if record['nearest_own'] else '-'}")

    def least(key):
        found = [(record[key], name) for name, record in records.items() if record[key]]
        return min(found) if found else (None, None)

    total = sum(record["total"] for record in records.values())
    ground = sum(record["ground"] for record in records.values())
    signal = sum(record["signal"] for record in records.values())
    other_tree = sum(record["tree"] for record in records.values())
    worst = max(records.items(), key=lambda item: item[1]["largest"])
    closest, closest_name = least("nearest")
    closest_own, closest_own_name = least("nearest_own")
    lines.append(f"{'all ' + str(len(records)) + ' nets':46s}{total:9.2f}{ground:9.2f}{signal:9.2f}{other_tree:8.2f}"
                 f"{worst[1]['largest']:9.2f}{near(closest)}{near(closest_own)}"
                 f"{sum(record['parallel'] for record in records.values()):9.1f}"
                 f"{sum(record['parallel_own'] for record in records.values()):9.1f}")
    lines.append("")
    lines.append(f"tree-coupling {level}: {len(records)} tree nets, {total:.2f} fF in all, {ground:.2f} fF grounded "
                 f"({100 * ground / total:.1f}%), {signal:.2f} fF to signal nets ({100 * signal / total:.1f}%), "
                 f"{other_tree:.2f} fF to other tree nets, counted once at each of the two")
    lines.append(f"tree-coupling {level}: largest aggressor {worst[1]['aggressor']} with {worst[1]['largest']:.2f} fF "
                 f"on {worst[0]}")
    for found, name, where in ((closest, closest_name, "any layer"), (closest_own, closest_own_name, "own layers")):
        lines.append(f"tree-coupling {level}: nearest signal wire on {where} {found[1]}, {found[0]:.2f} um from "
                     f"{name} on {found[2]} for {found[3]:.1f} um" if found else
                     f"tree-coupling {level}: no signal wire beside a tree wire on {where}")
    print("\n".join(lines))
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
