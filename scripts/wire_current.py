#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import shlex
import subprocess
import sys
import time

import layout
import tree_layers
from pending_rows import PendingRows
from tree_coupling import CAPACITANCE_UNITS, CouplingError, plain, read_spef

# Supply and junction temperature of each corner
CORNERS = {
    "ss_100C_1v60": {"supply": 1.60, "temperature": 100.0},
    "ff_n40C_1v95": {"supply": 1.95, "temperature": -40.0},
}
# The technology LEF gives its limits at this junction temperature
LIMIT_TEMPERATURE = 90.0
# Black's equation for the slow corner's limits: activation energy in eV and current exponent
ACTIVATION_ENERGY = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN = 8.617333e-5
KELVIN = 273.15
# Each mode's clock on the clk port, which paces a net that no clock launches
MODES = {"func": "clk", "shift": "scan_clk"}
VIEWS = [(mode, corner) for mode in MODES for corner in CORNERS]
CLASSES = ("tree", "clock leaves", "capture bus", "scan", "reset", "data")
RESET_PORTS = {"rst_n", "ring_rst_n", "cfg_rst_n"}
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_PINS = {"SCD", "SCE"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
CAPTURE_CELLS = re.compile(r"^(u_capture_(west|east)\.|capture_repeater_)")
CAPTURE_PORTS = re.compile(r"^capture_(in|out)\[")
SCAN_PORTS = re.compile(r"^scan_")
SHOWN = 20
# A route point counts as on a pin's shape within this distance in um
PIN_REACH = 0.0005


class WireError(Exception):
    pass


# LIMITS
def read_limits(path):
    """Each routing and cut layer's RMS and average limits, in mA per um of width or mA per cut"""
    limits = {}
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = {"name": words[1], "kind": None}
            elif layer is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == layer["name"]:
                if layer["kind"] in ("ROUTING", "CUT"):
                    limits[layer["name"]] = layer
                layer = None
            elif words[0] == "TYPE":
                layer["kind"] = words[1].rstrip(";")
            elif words[0] in ("ACCURRENTDENSITY", "DCCURRENTDENSITY"):
                if len(words) != 4 or words[3] != ";":
                    raise WireError(f"{path} line {number}: {words[0]} of {layer['name']} is a table, which this "
                                    f"check does not read")
                key = {"ACCURRENTDENSITY": "rms", "DCCURRENTDENSITY": "average"}[words[0]]
                if (key, words[1]) not in (("rms", "RMS"), ("average", "AVERAGE")):
                    raise WireError(f"{path} line {number}: unparsed current limit: {line.strip()}")
                layer[key] = float(words[2])
    if not limits:
        raise WireError(f"{path} has no routing or cut layer")
    return limits


def black_factor(temperature):
    hot = temperature + KELVIN
    reference = LIMIT_TEMPERATURE + KELVIN
    return math.exp(-(ACTIVATION_ENERGY / (CURRENT_EXPONENT * BOLTZMANN)) * (1 / reference - 1 / hot))


# LIBERTY
def slew_thresholds(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*cell\s*\(", line):
                break
            match = re.match(r"\s*(slew_(?:lower|upper)_threshold_pct_(?:rise|fall)|slew_derate_from_library)\s*:"
                             r"\s*([\d.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    names = [f"slew_{edge}_threshold_pct_{kind}" for edge in ("lower", "upper") for kind in ("rise", "fall")]
    if any(name not in found for name in names):
        raise WireError(f"{path} gives no slew thresholds")
    lower = {found[f"slew_lower_threshold_pct_{kind}"] for kind in ("rise", "fall")}
    upper = {found[f"slew_upper_threshold_pct_{kind}"] for kind in ("rise", "fall")}
    if len(lower) != 1 or len(upper) != 1:
        raise WireError(f"{path} measures rise and fall slews between different thresholds")
    return lower.pop(), upper.pop(), found.get("slew_derate_from_library", 1.0)


# TIMING SESSIONS
def run_session(arguments, view, data, extra=None):
    """The record of one timing session: view names the level, mode, corner and files, extra any boundary file"""
    log = data[:-len(".txt")] + ".log"
    if os.path.exists(data):
        os.remove(data)
    environment = dict(os.environ, LEVEL=view["level"], MODE=view["mode"], CORNER=view["corner"],
                       THREADS=str(arguments.threads), BUILD_ROOT=arguments.build, NETLIST=view["netlist"],
                       SPEF=view["spef"], CONSTRAINTS=arguments.constraints, DATA=data)
    for name in ("BOUNDARY_SPEF", "PORT_LOADS", "SRAM_LIB", "GROUP_LIB"):
        environment.pop(name, None)
    if view["level"] != "trg_group":
        environment.update(SRAM_LIB=view["sram_lib"], GROUP_LIB=view["group_lib"])
    environment.update(extra or {})
    command = shlex.split(arguments.layout) + [os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                            "wire_current.tcl")]
    where = f"the timing session of {view['level']} in {view['mode']} at {view['corner']}"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.time_limit)
        except subprocess.TimeoutExpired:
            raise WireError(f"{where} ran past {arguments.time_limit} s, log in {log}")
        except (OSError, subprocess.SubprocessError) as error:
            raise WireError(f"{where} did not run: {error}")
    if result.returncode:
        raise WireError(f"{where} ended with {result.returncode}, log in {log}")
    return read_record(data, view)


def read_record(path, view):
    """Each net's driver, its cell, fastest transition, logic value, clocks and loads from a session's record"""
    record = {"nets": {}, "clocks": {}, "libraries": {}, "drivers": {}}
    if not os.path.isfile(path):
        raise WireError(f"the session wrote no {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "done":
        raise WireError(f"{path} ends early, without its done line")
    header = lines[0].split("\t")
    if len(header) != 10 or header[:6] != ["level", view["level"], "mode", view["mode"], "corner", view["corner"]]:
        raise WireError(f"{path} is not the record of {view['level']} in {view['mode']} at {view['corner']}")
    time_scale, capacitance_scale = float(header[7]), float(header[9])
    if abs(time_scale / 1e-9 - 1) > 1e-6:
        raise WireError(f"{path}: times in units of {time_scale} s, not ns")
    to_femtofarads = capacitance_scale / 1e-15
    net = None
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        kind = fields[0]
        where = f"{path} line {number}"
        try:
            if kind == "library" and len(fields) == 3:
                record["libraries"][fields[1]] = fields[2]
            elif kind == "clock" and len(fields) == 3:
                record["clocks"][fields[1]] = float(fields[2])
            elif kind == "drivers" and len(fields) == 4:
                record["drivers"][plain(fields[1])] = (int(fields[2]), int(fields[3]))
            elif kind == "net" and len(fields) == 10:
                if net is not None and len(net["loads"]) != net["count"]:
                    raise WireError(f"{where}: the net before it lists {len(net['loads'])} of its "
                                    f"{net['count']} loads")
                name = plain(fields[1])
                net = {"driver": plain(fields[2]), "cell": fields[3], "slew": float(fields[4]), "logic": fields[5],
                       "clock_load": fields[6] == "1", "clocks": [c for c in fields[7].split(",") if c],
                       "domains": [c for c in fields[8].split(",") if c], "count": int(fields[9]), "loads": {},
                       "cells": {}}
                record["nets"][name] = net
            elif kind == "load" and len(fields) == 4 and net is not None:
                net["loads"][plain(fields[1])] = float(fields[2]) * to_femtofarads
                net["cells"][plain(fields[1])] = fields[3]
            else:
                raise WireError(f"{where}: unparsed line: {line[:80]}")
        except ValueError:
            raise WireError(f"{where}: unparsed line: {line[:80]}")
    if net is not None and len(net["loads"]) != net["count"]:
        raise WireError(f"{path}: the last net lists {len(net['loads'])} of its {net['count']} loads")
    if MODES[view["mode"]] not in record["clocks"]:
        raise WireError(f"{path}: the {view['mode']} constraints define no clock {MODES[view['mode']]}")
    if not record["nets"]:
        raise WireError(f"{path} holds no net")
    return record


# BOUNDARY
def wire_totals(sections, names):
    """Each net's wire capacitance in fF, grounded plus twice its coupling"""
    return {plain(names.get(key, key)): section["ground"] + 2 * sum(value for _, _, value, _ in section["couplings"])
            for key, section in sections.items()}


def input_coupling(path, inputs):
    """The coupling total in fF of the net behind each of the partition's input ports, from its own extraction"""
    _, names, sections, owner, delimiter = read_spef(path)
    found = {}
    for node, key in owner.items():
        if delimiter in node:
            continue
        port = plain(names.get(node, node))
        if port in inputs:
            found[port] = sum(value for _, _, value, _ in sections[key]["couplings"])
    if not found:
        raise WireError(f"{path} has no net on an input port of the partition")
    return found


def boundary_spef(path, parsed, spef, instances, coupling, copy):
    """A copy of a top's extraction (path, as read_spef gives it) with its head and only the nets on partition
    input pins, each pin given the partition's own coupling there (from spef) as a grounded capacitance. Returns
    that capacitance in fF by pin."""
    header, names, sections, owner, delimiter = parsed
    scale = float(header["*C_UNIT"][0]) * CAPACITANCE_UNITS[header["*C_UNIT"][1].upper()]
    extras = {}
    by_net = {}
    for node, key in owner.items():
        if delimiter not in node:
            continue
        instance, pin = node.rsplit(delimiter, 1)
        instance, pin = plain(names.get(instance, instance)), plain(pin)
        if instance in instances and pin in instances[instance]:
            if pin not in coupling:
                raise WireError(f"{spef} has no net behind input port {pin} of the partition, which {path} "
                                f"reaches at {instance}/{pin}")
            extras[f"{instance}/{pin}"] = coupling[pin]
            by_net.setdefault(key, []).append((node, coupling[pin]))
    if not extras:
        raise WireError(f"{path} has no net on an input pin of a partition")

    with open(path) as handle:
        lines = handle.read().split("\n")
    first = min(section["line"] for section in sections.values()) - 1
    text = lines[:first]
    for key, added in sorted(by_net.items(), key=lambda item: sections[item[0]]["line"]):
        start = sections[key]["line"] - 1
        end = start
        while lines[end].strip() != "*END":
            end += 1
        section = lines[start:end + 1]
        words = section[0].split()
        total = float(words[2]) + sum(value for _, value in added) / scale
        section[0] = f"*D_NET {words[1]} {total:.6g}"
        if "*CAP" not in section:
            section.insert(section.index("*RES") if "*RES" in section else len(section) - 1, "*CAP")
        head = section.index("*CAP")
        tail = head + 1
        while tail < len(section) and section[tail].split() and section[tail].split()[0].isdigit():
            tail += 1
        section[tail:tail] = [f"{tail - head + number} {node} {value / scale:.6g}"
                              for number, (node, value) in enumerate(added)]
        text += section + [""]
    with open(copy, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return extras


def top_loads(record, totals, outputs, coupling):
    """The largest top net on each partition output port at one corner, with the instance that has it: wire
    capacitance plus the top's load pins, a partition input pin with the partition's coupling there once more"""
    largest = {}
    for name, net in record["nets"].items():
        if net["cell"] != "trg_group":
            continue
        instance, pin = net["driver"].rsplit("/", 1)
        if pin not in outputs or not net["count"]:
            continue
        if name not in totals:
            raise WireError(f"net {name} on {net['driver']} has no *D_NET section in the top's extraction")
        load = totals[name]
        for full, capacitance in net["loads"].items():
            load += capacitance
            if net["cells"][full] == "trg_group":
                port = full.rsplit("/", 1)[1]
                if port not in coupling:
                    raise WireError(f"the partition's extraction has no net behind input port {port}, which "
                                    f"net {name} reaches at {full}")
                load += coupling[port]
        if pin not in largest or largest[pin][0] < load:
            largest[pin] = (load, instance, name)
    return largest


# DEF
def def_vias(text, design, library):
    """Each via's cut layer, number of cuts and the routing layers below and above it"""
    kinds = library.layers["kind"]
    vias = {}
    body = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS\b", text, re.M | re.S)
    generated = {}
    if body:
        for statement in body.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            if "VIARULE" in words:
                layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
                rows, columns = 1, 1
                if "ROWCOL" in words:
                    at = words.index("ROWCOL")
                    rows, columns = int(words[at + 1]), int(words[at + 2])
                generated[words[1]] = (layers[1], rows * columns, layers[0], layers[2])
    for name in set(library.vias) | set(design.vias):
        if name in generated:
            vias[name] = generated[name]
            continue
        shapes = design.vias[name] if name in design.vias else library.vias[name]
        cuts = [layer for layer, _ in shapes if kinds.get(layer) == "CUT"]
        metals = sorted({layer for layer, _ in shapes if kinds.get(layer) == "ROUTING"}, key=library.level)
        if len(set(cuts)) != 1 or len(metals) != 2:
            vias[name] = None
            continue
        vias[name] = (cuts[0], len(cuts), metals[0], metals[1])
    return vias


def via_pads(text, design, library, vias):
    """Each via's metal shapes as (layer, rect) in um about its place, None for a generated via that ORIGIN or
    OFFSET moves"""
    kinds = library.layers["kind"]
    moved = set()
    body = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS\b", text, re.M | re.S)
    if body:
        for statement in body.group(1).split(";"):
            words = statement.split()
            if len(words) > 1 and words[0] == "-" and "VIARULE" in words and {"ORIGIN", "OFFSET"} & set(words):
                moved.add(words[1])
    pads = {}
    for name in vias:
        if name in moved:
            pads[name] = None
            continue
        shapes = design.vias[name] if name in design.vias else library.vias[name]
        pads[name] = [(layer, rect) for layer, rect in shapes if kinds.get(layer) == "ROUTING"]
    return pads


def pad_width(start, end, rects):
    """The narrowest width across a wire piece of the union of the pads that cover it, each pad crossing its centre
    line, or 0 where part of its length is bare"""
    if start[1] == end[1]:
        along, across, line = 0, 1, start[1]
    else:
        along, across, line = 1, 0, start[0]
    low, high = sorted((start[along], end[along]))
    spans = [(rect[along], rect[along + 2], rect[across], rect[across + 2]) for rect in rects
             if rect[across] <= line <= rect[across + 2] and rect[along] < high and rect[along + 2] > low]
    if not spans:
        return 0
    marks = sorted({low, high} | {value for span in spans for value in span[:2] if low < value < high})
    narrowest = math.inf
    for a, b in zip(marks, marks[1:]):
        covering = [span for span in spans if span[0] <= a and span[1] >= b]
        if not covering:
            return 0
        narrowest = min(narrowest, max(span[3] for span in covering) - min(span[2] for span in covering))
    return narrowest


def rule_widths(text, units):
    rules = {}
    body = re.search(r"^\s*NONDEFAULTRULES\s+\d+\s*;(.*?)^\s*END\s+NONDEFAULTRULES\b", text, re.M | re.S)
    if body:
        for statement in body.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            rules[words[1]] = {layer: int(width) / units
                               for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement)}
    return rules


def net_routes(name, routes, rule, defaults, vias, rules):
    """A net's wires as (layer, (x1, y1), (x2, y2), width), vias as (name, x, y) in database units, and the
    number of patches"""
    words = routes.replace("(", " ( ").replace(")", " ) ").split()
    wires = []
    placed = []
    patches = 0
    layer = None
    width = None
    last = None
    i = 0
    while i < len(words):
        word = words[i]
        if word == "+" and i + 1 < len(words) and words[i + 1] in ("ROUTED", "FIXED", "COVER"):
            word = "NEW"
            i += 1
        if word == "NEW":
            layer = words[i + 1]
            i += 2
            if layer not in defaults:
                raise WireError(f"net {name} is routed on {layer}, which the technology LEF does not give")
            width = defaults[layer] if rule is None else rule.get(layer, defaults[layer])
            if i < len(words) and words[i] == "TAPER":
                width = defaults[layer]
                i += 1
            elif i < len(words) and words[i] == "TAPERRULE":
                taper = rules.get(words[i + 1], {})
                if layer not in taper:
                    raise WireError(f"net {name}'s taper rule {words[i + 1]} gives {layer} no width")
                width = taper[layer]
                i += 2
            if i < len(words) and words[i] == "STYLE":
                raise WireError(f"net {name} has {words[i]} in its routes, which this check does not read")
            last = None
            continue
        if layer is None:
            raise WireError(f"net {name}: unparsed routes at {' '.join(words[i:i + 6])}")
        if word == "(":
            end = words.index(")", i)
            values = words[i + 1:end]
            if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                raise WireError(f"net {name}: unparsed point ( {' '.join(values)} )")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                if x != last[0] and y != last[1]:
                    raise WireError(f"net {name} has a diagonal wire on {layer}")
                wires.append((layer, last, (x, y), width))
            last = (x, y)
            i = end + 1
            continue
        if word == "RECT":
            end = words.index(")", i + 1)
            if len(words[i + 2:end]) != 4 or last is None:
                raise WireError(f"net {name} has an unparsed RECT")
            patches += 1
            i = end + 1
            continue
        if word == "MASK":
            i += 2
            continue
        if word in vias and last is not None:
            if vias[word] is None:
                raise WireError(f"net {name}: the cut count of via {word} cannot be found")
            placed.append((word, last[0], last[1]))
            _, _, bottom, top = vias[word]
            if layer == bottom:
                layer = top
            elif layer == top:
                layer = bottom
            else:
                raise WireError(f"net {name}: via {word} joins {bottom} and {top}, not {layer}")
            width = defaults[layer] if rule is None else rule.get(layer, defaults[layer])
            i += 1
            continue
        if last is not None and re.fullmatch(r"[A-Za-z_][\w\[\]$.]*", word):
            raise WireError(f"net {name}: via {word} is defined in neither the DEF nor the LEFs")
        raise WireError(f"net {name}: unparsed routes at {' '.join(words[i:i + 6])}")
    return wires, placed, patches


# GRAPH
def split_at_points(wires, points):
    """Wires cut where another wire or via of the net meets them part way along"""
    lines = {}
    for layer, x, y in points:
        lines.setdefault((layer, "y", y), []).append(x)
        lines.setdefault((layer, "x", x), []).append(y)
    for key in lines:
        lines[key] = sorted(set(lines[key]))
    pieces = []
    for layer, start, finish, width in wires:
        if start[1] == finish[1]:
            key, low, high, fixed = (layer, "y", start[1]), min(start[0], finish[0]), max(start[0], finish[0]), 1
        else:
            key, low, high, fixed = (layer, "x", start[0]), min(start[1], finish[1]), max(start[1], finish[1]), 0
        found = lines.get(key, [])
        cuts = [low] + found[bisect.bisect_right(found, low):bisect.bisect_left(found, high)] + [high]
        for a, b in zip(cuts, cuts[1:]):
            if fixed:
                pieces.append((layer, (a, start[1]), (b, start[1]), width))
            else:
                pieces.append((layer, (start[0], a), (start[0], b), width))
    return pieces


def bridges(count, edges, adjacency, root):
    """Edges whose removal cuts the graph, found by an iterative depth-first search from the root"""
    order = [-1] * count
    low = [0] * count
    found = set()
    counter = 0
    order[root] = low[root] = counter
    stack = [(root, -1, iter(adjacency[root]))]
    while stack:
        node, through, pending = stack[-1]
        advanced = False
        for edge in pending:
            if edge == through:
                continue
            a, b = edges[edge][0], edges[edge][1]
            other = b if a == node else a
            if order[other] < 0:
                counter += 1
                order[other] = low[other] = counter
                stack.append((other, edge, iter(adjacency[other])))
                advanced = True
                break
            low[node] = min(low[node], order[other])
        if advanced:
            continue
        stack.pop()
        if stack:
            parent = stack[-1][0]
            low[parent] = min(low[parent], low[node])
            if low[node] > order[parent]:
                found.add(through)
    return found, order


def downstream(count, edges, node_load, root):
    """Wire length and load downstream of each edge seen from the root. An edge on a loop takes everything
    beyond the point where the loop is entered, which bounds its share."""
    adjacency = [[] for _ in range(count)]
    for index, edge in enumerate(edges):
        adjacency[edge[0]].append(index)
        adjacency[edge[1]].append(index)
    cut, order = bridges(count, edges, adjacency, root)

    # Loops contracted
    group = [-1] * count
    groups = 0
    for start in range(count):
        if group[start] >= 0 or order[start] < 0:
            continue
        group[start] = groups
        stack = [start]
        while stack:
            node = stack.pop()
            for index in adjacency[node]:
                if index in cut:
                    continue
                a, b = edges[index][0], edges[index][1]
                other = b if a == node else a
                if group[other] < 0:
                    group[other] = groups
                    stack.append(other)
        groups += 1
    width = len(node_load[root])
    own_length = [0.0] * groups
    own_load = [[0.0] * width for _ in range(groups)]
    for node in range(count):
        if group[node] >= 0:
            for k in range(width):
                own_load[group[node]][k] += node_load[node][k]
    for index, edge in enumerate(edges):
        if index not in cut and group[edge[0]] >= 0:
            own_length[group[edge[0]]] += edge[2]

    # Groups as a tree from the root's
    children = [[] for _ in range(groups)]
    parent_edge = [None] * groups
    seen = [False] * groups
    top = group[root]
    seen[top] = True
    visit = [top]
    stack = [top]
    tree_edges = {}
    for index in cut:
        a, b = group[edges[index][0]], group[edges[index][1]]
        tree_edges.setdefault(a, []).append((index, b))
        tree_edges.setdefault(b, []).append((index, a))
    while stack:
        current = stack.pop()
        for index, other in tree_edges.get(current, ()):
            if not seen[other]:
                seen[other] = True
                parent_edge[other] = index
                children[current].append(other)
                visit.append(other)
                stack.append(other)
    length = own_length[:]
    load = [row[:] for row in own_load]
    for current in reversed(visit):
        for child in children[current]:
            length[current] += length[child] + edges[parent_edge[child]][2]
            for k in range(width):
                load[current][k] += load[child][k]

    result = []
    for index, edge in enumerate(edges):
        a, b = group[edge[0]], group[edge[1]]
        if a < 0:
            result.append(None)
        elif index in cut:
            child = b if parent_edge[b] == index else a
            result.append((length[child] + edge[2], load[child]))
        else:
            result.append((length[a], load[a]))
    return result, order, cut


def net_graph(name, pins, wires, placed, vias, pads, design, components):
    """A net's wire pieces, vias and pins as edges between numbered nodes: (node, node, length, kind, layer, width
    or cuts, place, drawn width). Each pin is a node of its own, joined to every point of the routing that lies on
    its shapes."""
    points = [(layer, *start) for layer, start, _, _ in wires] + [(layer, *end) for layer, _, end, _ in wires]
    for via, x, y in placed:
        _, _, bottom, top = vias[via]
        points += [(bottom, x, y), (top, x, y)]
    pieces = split_at_points(wires, points)

    # Via pads in database units
    pad_rects = {}
    for via, x, y in placed:
        if pads[via] is None:
            raise WireError(f"net {name}: via {via} is moved by ORIGIN or OFFSET, which this check does not read")
        for layer, rect in pads[via]:
            pad_rects.setdefault(layer, []).append((x + round(rect[0] * design.units),
                                                    y + round(rect[1] * design.units),
                                                    x + round(rect[2] * design.units),
                                                    y + round(rect[3] * design.units)))
    index = {}

    def node(key):
        if key not in index:
            index[key] = len(index)
        return index[key]

    edges = []
    for layer, start, end, width in pieces:
        length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / design.units
        covered = pad_width(start, end, pad_rects.get(layer, ())) / design.units
        edges.append((node((layer, *start)), node((layer, *end)), length, "wire", layer, max(width, covered), start,
                      width))
    for via, x, y in placed:
        cut, cuts, bottom, top = vias[via]
        edges.append((node((bottom, x, y)), node((top, x, y)), 0.0, "via", cut, cuts, (x, y), None))
    on_layer = {}
    for layer, x, y in list(index):
        on_layer.setdefault(layer, []).append((x / design.units, y / design.units, index[(layer, x, y)]))

    pin_nodes = {}
    for owner, pin in pins:
        full = pin if owner == "PIN" else f"{plain(owner)}/{plain(pin)}"
        shapes = design.pins.get(pin, {}).get("shapes", []) if owner == "PIN" else \
            design.pin_shapes(components[owner], pin)
        if not shapes:
            raise WireError(f"pin {full} of net {name} has no shape")
        pin_node = node(("pin", owner, pin))
        pin_nodes[full] = pin_node
        touched = False
        for layer, (x1, y1, x2, y2) in shapes:
            for x, y, other in on_layer.get(layer, ()):
                if x1 - PIN_REACH <= x <= x2 + PIN_REACH and y1 - PIN_REACH <= y <= y2 + PIN_REACH:
                    edges.append((pin_node, other, 0.0, "pin", layer, 0, None, None))
                    touched = True
        if touched:
            continue
        # A wire that runs over the pin without a point on it joins it at its nearer end
        for layer, start, end, width in pieces:
            half = width / 2
            box = (min(start[0], end[0]) / design.units - half, min(start[1], end[1]) / design.units - half,
                   max(start[0], end[0]) / design.units + half, max(start[1], end[1]) / design.units + half)
            for shape_layer, rect in shapes:
                if shape_layer == layer and layout.overlap(box, rect):
                    middle = ((rect[0] + rect[2]) / 2 * design.units, (rect[1] + rect[3]) / 2 * design.units)
                    near = min((start, end), key=lambda point: abs(point[0] - middle[0]) + abs(point[1] - middle[1]))
                    edges.append((pin_node, index[(layer, *near)], 0.0, "pin", layer, 0, None, None))
                    touched = True
        if not touched:
            raise WireError(f"pin {full} of net {name} meets none of the net's routing")
    return len(index), edges, pin_nodes


# CLASSES
def net_classes(design, library, nets, tree, records, latch_cells):
    """Each net's class, with the first class that fits taken"""
    components = {component.name: component for component in design.components}

    def direction(owner, pin):
        """A port that takes a signal in drives its net, as an output pin does"""
        if owner == "PIN":
            return "OUTPUT" if design.pins.get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return library.master(components[owner].master).directions.get(pin, "")

    driver_of = {}
    loads_of = {}
    net_of = {}
    for name, (pins, _) in nets.items():
        loads_of[name] = []
        for owner, pin in pins:
            net_of[(owner, pin)] = name
            if direction(owner, pin) == "OUTPUT":
                driver_of[name] = (owner, pin)
            else:
                loads_of[name].append((owner, pin))

    def outputs(owner):
        return [pin for pin, kind in library.master(components[owner].master).directions.items()
                if kind == "OUTPUT" and (owner, pin) in net_of]

    def inputs(owner):
        return [pin for pin, kind in library.master(components[owner].master).directions.items()
                if kind == "INPUT" and (owner, pin) in net_of]

    # Reset: the combinational fanin of asynchronous reset pins, and the reset ports' nets
    reset = set()
    queue = [name for name, loads in loads_of.items() if any(pin in RESET_PINS for _, pin in loads)]
    queue += [name for name, (pins, _) in nets.items() if any(owner == "PIN" and pin in RESET_PORTS
                                                            for owner, pin in pins)]
    while queue:
        name = queue.pop()
        if name in reset:
            continue
        reset.add(name)
        owner, _ = driver_of.get(name, ("PIN", None))
        if owner == "PIN":
            continue
        master = library.master(components[owner].master)
        if master.kind.startswith("BLOCK") or CLOCK_PINS & set(master.directions):
            continue
        queue.extend(net_of[(owner, pin)] for pin in inputs(owner))

    # Scan: loads only on scan pins, scan ports and lockup latches, also through buffers and inverters
    def scan_load(owner, pin):
        if pin in SCAN_PINS or (owner == "PIN" and SCAN_PORTS.match(pin)):
            return True
        if owner != "PIN" and (owner in latch_cells or
                               (library.master(components[owner].master).kind.startswith("BLOCK")
                                and SCAN_PORTS.match(pin))):
            return True
        return False

    scan = {name for name, (pins, _) in nets.items() if any(owner == "PIN" and SCAN_PORTS.match(pin)
                                                           and design.pins[pin].get("direction") == "INPUT"
                                                           for owner, pin in pins)}
    changed = True
    while changed:
        changed = False
        for name, loads in loads_of.items():
            if name in scan or not loads:
                continue
            fits = True
            for owner, pin in loads:
                if scan_load(owner, pin):
                    continue
                if owner != "PIN" and len(inputs(owner)) == 1 and outputs(owner) and \
                        all(net_of[(owner, out)] in scan for out in outputs(owner)):
                    continue
                fits = False
                break
            if fits:
                scan.add(name)
                changed = True

    classes = {}
    for name, (pins, _) in nets.items():
        record = records.get(plain(name))
        clock = record is not None and (record["clock_load"] or record["clocks"])
        if name in tree:
            classes[name] = "tree"
        elif clock:
            classes[name] = "clock leaves"
        elif name in scan:
            classes[name] = "scan"
        elif name in reset:
            classes[name] = "reset"
        elif any((owner == "PIN" and CAPTURE_PORTS.match(pin)) or (owner != "PIN" and CAPTURE_CELLS.match(plain(owner)))
                 for owner, pin in pins):
            classes[name] = "capture bus"
        else:
            classes[name] = "data"
    return classes


# REPORT
def shape(item):
    if item["kind"] == "via":
        return f"{item['layer']} {item['size']} cut{'s' if item['size'] > 1 else ''}"
    if item["size"] > item["drawn"]:
        return f"{item['layer']} {item['size']:.3f} um of via pads"
    return f"{item['layer']} {item['size']:.3f} um"


def describe(item):
    return f"{item['net']} {item['kind']} {shape(item)} at ({item['x']:.3f}, {item['y']:.3f})"


def cause(item):
    return f"driver {item['cell']}, slew {item['slew']:.3f} ns, {item['charge']:.1f} fF beyond"


def tally(values, shown=3):
    counted = {}
    for value in values:
        counted[value] = counted.get(value, 0) + 1
    ranked = sorted(counted.items(), key=lambda pair: (-pair[1], pair[0]))
    return ", ".join(f"{value} {count}" for value, count in ranked[:shown]) + \
        (f" and {len(ranked) - shown} more" if len(ranked) > shown else "")


def pairs(values):
    return dict(item.split("=", 1) for item in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF that the level was routed with")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--sram-lib", help="the top's delay-line macro's Liberty")
    parser.add_argument("--group-lib", action="append", default=[], help="CORNER=FILE, the partition's timing view")
    parser.add_argument("--group-spef", action="append", default=[],
                        help="CORNER=FILE, the partition's extraction, for a top")
    parser.add_argument("--top", action="append", default=[], help="a top that places the partition, for the partition")
    parser.add_argument("--top-netlist", action="append", default=[], help="TOP=FILE")
    parser.add_argument("--top-sram-lib", action="append", default=[], help="TOP=FILE")
    parser.add_argument("--top-spef", action="append", default=[], help="TOP:CORNER=FILE")
    parser.add_argument("--tree", action="store_true", help="the level has a scripted clock tree")
    parser.add_argument("--work", required=True, help="folder of the sessions' records and logs")
    parser.add_argument("--table", help="file for the summary table")
    parser.add_argument("--over", help="file for every item over its limit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=600)
    parser.add_argument("--pending", default="signoff/pending", help="the open items")
    arguments = parser.parse_args()
    arguments.layout = os.environ.get("LAYOUT", "")
    arguments.spef = pairs(arguments.spef)
    arguments.group_lib = pairs(arguments.group_lib)
    arguments.group_spef = pairs(arguments.group_spef)
    top_netlist = pairs(arguments.top_netlist)
    top_sram_lib = pairs(arguments.top_sram_lib)
    top_spef = {tuple(key.split(":", 1)): path for key, path in pairs(arguments.top_spef).items()}
    level = arguments.level
    partition = level == "trg_group"
    started = time.time()
    failures = []
    failing_over = []
    opened = []

    # Items over their limits of one level and class stay open where signoff/pending lists them as
    # wire_current_LEVEL_CLASS (wire_current_marina_trg_capture_bus). A row of this level under which nothing is
    # over, or one that names no level and class, is a failure itself.
    pending = PendingRows(arguments.pending, "wire_current_")
    own_rows = {pending.key(f"{level} {net_class}") for net_class in CLASSES}
    endings = ["_" + pending.key(net_class)[len(pending.prefix):] for net_class in CLASSES]
    unknown_rows = sorted(key for key in pending.rows
                          if not any(key.endswith(ending) and len(key) > len(pending.prefix) + len(ending)
                                     for ending in endings))

    def report(lines):
        not_judged = len(failures) - len(failing_over)
        for key in sorted(own_rows & set(pending.rows) - pending.used):
            if not_judged:
                failures.append(f"FAIL wire-current {level} pending row {key}: cannot tell whether anything fails "
                                f"under it, {not_judged} net(s) or input(s) not judged")
            else:
                failures.append(f"FAIL wire-current {level} pending row {key}: nothing fails under it, so it must "
                                f"be removed")
        for key in unknown_rows:
            failures.append(f"FAIL wire-current {level} pending row {key}: names no level and class of "
                            f"{', '.join(CLASSES)}")
        shown = lines + failures[:SHOWN] + ([f"... and {len(failures) - SHOWN} more"] if len(failures) > SHOWN else [])
        shown += opened[:SHOWN] + ([f"... and {len(opened) - SHOWN} more open"] if len(opened) > SHOWN else [])
        shown.append(f"wire-current {level}: {'FAIL' if failures else 'PASS'}, {len(failures)} failure(s), "
                     + (f"{len(opened)} item(s) open in {arguments.pending}, " if opened else "")
                     + f"{time.time() - started:.0f} s")
        print("\n".join(shown))
        if arguments.table:
            with open(arguments.table, "w") as handle:
                handle.write("\n".join(shown) + "\n")
        if arguments.over:
            with open(arguments.over, "w") as handle:
                handle.write("".join(line + "\n" for line in failures + opened))
        return 1 if failures else 0

    factor = black_factor(CORNERS["ss_100C_1v60"]["temperature"])
    clocks_used = "; ".join(f"{mode}: {clock} where none launches a net" for mode, clock in MODES.items())
    lines = [f"wire-current {level}: signal and clock wires and vias of {arguments.design} against the current "
             f"limits of {arguments.tech_lef}",
             "method: each net's routing taken as a tree from its driver's pin, a loop bounded by all that lies "
             "beyond its entry",
             "method: charge through a piece = (load pins beyond it + the net's wire capacitance spread evenly "
             "over its routed length, by the length beyond it) x supply",
             "method: wire capacitance = grounded + 2 x coupling from the corner's extraction; load pins from "
             "the corner's timing session",
             "method: a triangular pulse as long as the fastest transition at the driver, timed with the coupling "
             "grounded twice; I_rms = Q sqrt(4 n / (3 t T)), I_avg = Q n / T",
             "method: a port's net takes the slew of its driving cell in the constraints, which must not be 0",
             "method: clock nets switch twice a period of their clock, other nets once a period of the fastest "
             f"clock that launches them ({clocks_used}); no workload activity is read",
             f"method: modes {' and '.join(MODES)}, each with its own constraints, the scan enable free in shift; "
             "a net that the constraints hold constant is not judged in that mode",
             "method: each output port of the partition also drives the largest top net on it over the tops and "
             "instances (grounded + 2 x coupling + the top's load pins); each partition input pin of a top also "
             "carries the partition's own coupling on the net behind it, in charge and slew",
             "method: a wire piece that the via pads of its own net cover over its whole length takes the "
             "narrowest width of their union across it where that is wider than drawn; patches (RECT) are metal "
             "beside the path and carry no current of their own; pins are not judged",
             f"method: limits at {LIMIT_TEMPERATURE:g} C, scaled to ss_100C_1v60 by Black's equation "
             f"(Ea {ACTIVATION_ENERGY} eV, n {CURRENT_EXPONENT:g}), factor {factor:.3f}; ff_n40C_1v95 takes them "
             f"unscaled"]

    # INPUTS
    try:
        for corner in CORNERS:
            if corner not in arguments.spef:
                raise WireError(f"no extraction given for {corner}")
            if corner not in arguments.group_lib:
                raise WireError(f"no partition timing view given for {corner}")
            if not partition and corner not in arguments.group_spef:
                raise WireError(f"no partition extraction given for {corner}")
        needed = [arguments.design, arguments.tech_lef, arguments.netlist] + arguments.lef + \
            list(arguments.spef.values())
        if partition:
            if not arguments.top:
                raise WireError("no top given, so the partition's output ports have no top net")
            for top in arguments.top:
                given = [top_netlist.get(top), top_sram_lib.get(top)] + [top_spef.get((top, corner))
                                                                         for corner in CORNERS]
                if not all(given):
                    raise WireError(f"the top {top} is given without all of its netlist, macro Liberty and "
                                    f"extractions")
                needed += given
            needed += list(arguments.group_lib.values())
        else:
            needed += [arguments.sram_lib or ""] + list(arguments.group_lib.values()) + \
                list(arguments.group_spef.values())
        for path in needed:
            if not os.path.isfile(path):
                raise WireError(f"{path or 'the macro Liberty'} is missing")
        if not arguments.layout:
            raise WireError("LAYOUT names no layout tool command")
        limits = read_limits(arguments.tech_lef)
        library = layout.Library([arguments.tech_lef] + arguments.lef)
        design = layout.Design(arguments.design, library, routes=False)
        with open(arguments.design) as handle:
            text = handle.read()
        net_section = tree_layers.section(text, "NETS")
        nets = tree_layers.connections(net_section)
        for statement in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", tree_layers.section(text, "PINS"), re.S | re.M):
            found = re.search(r"\+\s*DIRECTION\s+(\S+)", statement.group(2))
            if statement.group(1) in design.pins:
                design.pins[statement.group(1)]["direction"] = found.group(1) if found else ""
        ports = tree_layers.input_ports(tree_layers.section(text, "PINS"))
        tree = set(tree_layers.tree_nets(design, library, nets, ports)[0]) if arguments.tree else set()
        if arguments.tree and not tree:
            raise WireError(f"{arguments.design} has no net of a scripted clock tree")
        vias = def_vias(text, design, library)
        pads = via_pads(text, design, library, vias)
        rules = rule_widths(text, design.units)
        rule_of = {}
        for match in re.finditer(r"^\s*-\s+(\S+)[^;]*?\+\s*NONDEFAULTRULE\s+(\S+)", net_section, re.M):
            rule_of[match.group(1)] = match.group(2)
        del text, net_section
        defaults = {layer: width for layer, width in library.layers["width"].items()
                    if library.layers["kind"].get(layer) == "ROUTING"}
        os.makedirs(arguments.work, exist_ok=True)
        spefs = {corner: read_spef(arguments.spef[corner]) for corner in CORNERS}

        # Boundary
        extra = {corner: {} for corner in CORNERS}
        pin_extra = {corner: {} for corner in CORNERS}
        if partition:
            inputs = {pin for pin, info in design.pins.items() if info.get("direction") == "INPUT"}
            outputs = {pin for pin, info in design.pins.items() if info.get("direction") == "OUTPUT"}
            for corner in CORNERS:
                coupling = input_coupling(arguments.spef[corner], inputs)
                largest = {}
                for top in arguments.top:
                    view = {"level": top, "mode": "func", "corner": corner, "netlist": top_netlist[top],
                            "spef": top_spef[(top, corner)], "sram_lib": top_sram_lib[top],
                            "group_lib": arguments.group_lib[corner]}
                    record = run_session(arguments, view, os.path.join(arguments.work, f"{level}_{top}_{corner}.txt"))
                    _, names, sections, _, _ = read_spef(top_spef[(top, corner)])
                    for port, (load, instance, net) in top_loads(record, wire_totals(sections, names), outputs,
                                                                 coupling).items():
                        if port not in largest or largest[port][0] < load:
                            largest[port] = (load, top, instance, net)
                if not largest:
                    raise WireError(f"no top net meets an output port of the partition at {corner}")
                path = os.path.join(arguments.work, f"{level}_{corner}_port_loads.txt")
                with open(path, "w") as handle:
                    for port, (load, *_) in sorted(largest.items()):
                        handle.write(f"{port}\t{load / 1000:.6g}\n")
                extra[corner] = {"PORT_LOADS": path}
                port, (load, top, instance, net) = max(largest.items(), key=lambda pair: pair[1][0])
                lines.append(f"boundary at {corner}: {len(largest)} of {len(outputs)} output ports drive a top net, "
                             f"mean {sum(found[0] for found in largest.values()) / len(largest):.1f} fF, largest "
                             f"{load:.1f} fF at {port} ({net} of {instance} in {top})")
        else:
            group = library.master("trg_group")
            inputs = {pin for pin, kind in group.directions.items() if kind == "INPUT"}
            instances = {component.name: inputs for component in design.components if component.master == "trg_group"}
            if not instances:
                raise WireError(f"{arguments.design} places no partition")
            for corner in CORNERS:
                coupling = input_coupling(arguments.group_spef[corner], inputs)
                path = os.path.join(arguments.work, f"{level}_{corner}_boundary.spef")
                pin_extra[corner] = boundary_spef(arguments.spef[corner], spefs[corner], arguments.group_spef[corner],
                                                  instances, coupling, path)
                extra[corner] = {"BOUNDARY_SPEF": path}
                pin, added = max(pin_extra[corner].items(), key=lambda pair: pair[1])
                lines.append(f"boundary at {corner}: {len(pin_extra[corner])} partition input pins of "
                             f"{len(instances)} instances with the partition's own coupling once more, mean "
                             f"{sum(pin_extra[corner].values()) / len(pin_extra[corner]):.1f} fF, largest "
                             f"{added:.1f} fF at {pin}")

        # Sessions
        records = {}
        thresholds = {}
        for view in VIEWS:
            mode, corner = view
            data = os.path.join(arguments.work, f"{level}_{mode}_{corner}.txt")
            begun = time.time()
            records[view] = run_session(arguments, {"level": level, "mode": mode, "corner": corner,
                                                    "netlist": arguments.netlist, "spef": arguments.spef[corner],
                                                    "sram_lib": arguments.sram_lib,
                                                    "group_lib": arguments.group_lib[corner]}, data, extra[corner])
            clocks = ", ".join(f"{name} {period:g} ns" for name, period in sorted(records[view]["clocks"].items()))
            port_slews = [net["slew"] for net in records[view]["nets"].values()
                          if net["cell"] == "port" and net["count"] and net["logic"] not in ("0", "1")]
            lines.append(f"timing session in {mode} at {corner}: {time.time() - begun:.1f} s, "
                         f"{len(records[view]['nets'])} nets, clocks {clocks}, {len(port_slews)} nets from ports "
                         f"with driving-cell slews of {min(port_slews, default=0):.3f} to "
                         f"{max(port_slews, default=0):.3f} ns")
            for library_name, path in sorted(records[view]["libraries"].items()):
                thresholds[library_name] = slew_thresholds(path)
            partition_pins = {full for net in records[view]["nets"].values()
                              for full, cell in net["cells"].items() if cell == "trg_group"}
            differ = sorted(partition_pins ^ set(pin_extra[corner]))
            if not partition and differ:
                raise WireError(f"{len(differ)} partition input pins differ between the timing session and the "
                                f"extraction at {corner}, such as {differ[0]}")
        for library_name, (lower, upper, derate) in sorted(thresholds.items()):
            lines.append(f"slews of {library_name}: {lower:g}-{upper:g}% of the supply, derate {derate:g}, "
                         f"taken as the pulse's length as they are")
        spefs = {corner: wire_totals(spefs[corner][2], spefs[corner][1]) for corner in CORNERS}
    except (OSError, WireError, CouplingError, layout.LayoutError, tree_layers.TreeError, ValueError,
            KeyError, IndexError) as error:
        failures.append(f"FAIL wire-current {level}: cannot judge: {error}")
        return report(lines)

    for layer in limits.values():
        if layer["kind"] == "ROUTING" and "rms" not in layer:
            layer.setdefault("missing", []).append("RMS")
        if "average" not in layer:
            layer.setdefault("missing", []).append("average")

    # NETS
    components = {component.name: component for component in design.components}
    classes = net_classes(design, library, nets, tree, records[VIEWS[0]]["nets"],
                          {component.name for component in design.components
                           if "GATE_N" in library.master(component.master).directions})
    worst = {}
    over = []
    looped = 0
    constant = {}
    counts = {(mode, corner, name): {"nets": 0, "wires": 0, "vias": 0, "constant": 0} for mode, corner in VIEWS
              for name in CLASSES}
    unjudged_layers = {}
    patches = 0
    padded = {}
    for name, (pins, routes) in nets.items():
        key = plain(name)
        # A net's own check stops at its first fault, and the others go on
        try:
            net_records = [records[view]["nets"].get(key) for view in VIEWS]
            drivers = records[VIEWS[0]]["drivers"].get(key)
            if drivers:
                if drivers[1]:
                    raise WireError(f"net {name} has {drivers[0]} drivers and {drivers[1]} loads in the netlist")
                continue
            if any(record is None for record in net_records):
                if len(pins) > 1:
                    raise WireError(f"net {name} has loads in the DEF but no timing record")
                continue
            if not net_records[0]["count"]:
                if len(pins) > 1:
                    raise WireError(f"net {name} has loads in the DEF but none in the timing record")
                continue
            if not routes.strip():
                raise WireError(f"net {name} has loads but no routed wire")
            missing = [corner for corner in CORNERS if key not in spefs[corner]]
            if missing:
                raise WireError(f"net {name} has loads but no *D_NET section in the {missing[0]} extraction")
            rule = None
            if name in rule_of:
                if rule_of[name] not in rules:
                    raise WireError(f"net {name}'s non-default rule {rule_of[name]} is not in the DEF")
                rule = rules[rule_of[name]]
            wires, placed, patch_count = net_routes(name, routes, rule, defaults, vias, rules)
            patches += patch_count
            for layer in {wire[0] for wire in wires} | {vias[via][0] for via, _, _ in placed}:
                if layer not in limits or limits[layer].get("missing"):
                    unjudged_layers.setdefault(layer, set()).add(name)

            node_count, edges, pin_nodes = net_graph(name, pins, wires, placed, vias, pads, design, components)
            load_caps = [record["loads"] for record in net_records]
            driver = net_records[0]["driver"]
            if driver not in pin_nodes:
                raise WireError(f"the driver {driver} of net {name} is not among its DEF pins")
            root = pin_nodes[driver]
            for full in pin_nodes:
                if full != driver and full not in load_caps[0]:
                    raise WireError(f"pin {full} of net {name} has no load in the timing record")
            extra_load = set(load_caps[0]) - set(pin_nodes)
            if extra_load:
                raise WireError(f"net {name}'s load {sorted(extra_load)[0]} in the timing record is not in the DEF")

            node_load = [[0.0] * len(VIEWS) for _ in range(node_count)]
            for full, pin_node in pin_nodes.items():
                if full != driver:
                    for k, (_, corner) in enumerate(VIEWS):
                        node_load[pin_node][k] = load_caps[k][full] + pin_extra[corner].get(full, 0.0)
            routed_length = sum(edge[2] for edge in edges)
            if routed_length == 0:
                for full, pin_node in pin_nodes.items():
                    if full != driver:
                        for k, (_, corner) in enumerate(VIEWS):
                            node_load[pin_node][k] += spefs[corner][key] / max(len(pin_nodes) - 1, 1)
            beyond, order, cut = downstream(node_count, edges, node_load, root)
            looped += sum(1 for number, edge in enumerate(edges) if edge[3] != "pin" and number not in cut
                          and order[edge[0]] >= 0)
            lost = [full for full, pin_node in pin_nodes.items() if order[pin_node] < 0]
            if lost:
                raise WireError(f"pin {lost[0]} of net {name} is not reached from its driver by the routing")
            unreached = [edge for edge, found in zip(edges, beyond) if edge[3] != "pin" and found is None]
            if unreached:
                x, y = (value / design.units for value in unreached[0][6])
                raise WireError(f"net {name} has {len(unreached)} wire(s) or via(s) that its driver does not reach, "
                                f"such as one on {unreached[0][4]} at ({x:.3f}, {y:.3f})")
        except (WireError, layout.LayoutError, KeyError, ValueError) as error:
            failures.append(f"FAIL wire-current {level}: cannot judge: {error}")
            continue

        for edge in edges:
            if edge[3] == "wire" and edge[5] > edge[7]:
                padded[edge[4]] = padded.get(edge[4], 0) + 1

        # Currents
        net_class = classes[name]
        for k, (mode, corner) in enumerate(VIEWS):
            record = net_records[k]
            scale = factor if corner == "ss_100C_1v60" else 1.0
            count = counts[(mode, corner, net_class)]
            count["nets"] += 1
            if record["logic"] in ("0", "1"):
                count["constant"] += 1
                constant.setdefault(name, set()).add((mode, corner))
                continue
            if record["slew"] <= 0:
                if record["cell"] == "port":
                    failures.append(f"FAIL wire-current {level}: cannot judge: port {driver} gives net {name} no "
                                    f"slew in {mode} at {corner}, so the constraints give it no driving cell")
                else:
                    failures.append(f"FAIL wire-current {level}: cannot judge: net {name} has no transition at "
                                    f"{driver} in {mode} at {corner}")
                continue
            periods = records[(mode, corner)]["clocks"]
            if net_class in ("tree", "clock leaves"):
                known = [periods[clock] for clock in record["clocks"] if clock in periods]
                transitions = 2
            else:
                known = [periods[clock] for clock in record["domains"] if clock in periods]
                transitions = 1
            period = min(known) if known else periods[MODES[mode]]
            wire_per_um = spefs[corner][key] / routed_length if routed_length else 0.0
            rms_factor = math.sqrt(4 * transitions / (3 * record["slew"] * period))
            for edge, found in zip(edges, beyond):
                if edge[3] == "pin":
                    continue
                layer = edge[4]
                limit = limits.get(layer)
                if limit is None or limit.get("missing"):
                    continue
                length, load = found
                capacitance = load[k] + wire_per_um * length
                charge = capacitance * CORNERS[corner]["supply"]
                # fC over ns gives uA
                currents = {"average": charge * transitions / period / 1000}
                if edge[3] == "via":
                    bounds = {"average": limit["average"] * edge[5] * scale}
                    count["vias"] += 1
                else:
                    currents["rms"] = charge * rms_factor / 1000
                    bounds = {"average": limit["average"] * edge[5] * scale, "rms": limit["rms"] * edge[5] * scale}
                    count["wires"] += 1
                for measure, current in currents.items():
                    margin = bounds[measure] / current if current > 0 else math.inf
                    place = (mode, corner, net_class, edge[3], measure)
                    if margin >= 1 and place in worst and worst[place]["margin"] <= margin:
                        continue
                    item = {"net": name, "kind": edge[3], "layer": layer, "size": edge[5], "drawn": edge[7],
                            "x": edge[6][0] / design.units, "y": edge[6][1] / design.units,
                            "current": current, "limit": bounds[measure], "margin": margin, "cell": record["cell"],
                            "slew": record["slew"], "charge": capacitance}
                    if place not in worst or worst[place]["margin"] > margin:
                        worst[place] = item
                    if margin < 1:
                        item.update(mode=mode, corner=corner, net_class=net_class, measure=measure)
                        over.append((margin, item, f"FAIL wire-current {level} {mode} {corner} {net_class}: "
                                                   f"{describe(item)} {measure} {current:.4f} mA over its limit "
                                                   f"{bounds[measure]:.4f} mA (margin {margin:.3f}); {cause(item)}"))

    for layer, names in sorted(unjudged_layers.items()):
        failures.append(f"FAIL wire-current {level}: {layer} has no current limit in {arguments.tech_lef}, so "
                        f"{len(names)} net(s) routed on it are not judged, such as {sorted(names)[0]}")

    # REPORT
    lines.append(f"{sum(padded.values())} wire pieces judged at the width of the via pads that cover them "
                 f"({', '.join(f'{layer} {count}' for layer, count in sorted(padded.items())) or 'none'})")
    lines.append(f"{sum(1 for c in classes.values() if c == 'tree')} tree nets; {patches} patches left out; "
                 f"{looped} wires and vias on loops, each judged with all that lies beyond its loop")
    lines.append("")
    lines.append(f"{'mode':6s}{'corner':14s}{'class':14s}{'nets':>6s}{'const':>6s}{'wires':>8s}{'vias':>8s}  "
                 f"worst item: current / limit in mA, margin")
    for mode, corner in VIEWS:
        for net_class in CLASSES:
            count = counts[(mode, corner, net_class)]
            head = (f"{mode:6s}{corner:14s}{net_class:14s}{count['nets']:6d}{count['constant']:6d}"
                    f"{count['wires']:8d}{count['vias']:8d}")
            picks = []
            for kind, measure in (("wire", "rms"), ("wire", "average"), ("via", "average")):
                item = worst.get((mode, corner, net_class, kind, measure))
                if item:
                    picks.append(f"{kind} {measure}: {describe(item)} {item['current']:.4f} / {item['limit']:.4f}, "
                                 f"{item['margin']:.3f}")
            lines.append(f"{head}  {picks[0] if picks else '-'}")
            for pick in picks[1:]:
                lines.append(f"{'':62s}  {pick}")
    lines.append("")

    # Nets held constant
    held = {}
    uneven = []
    for name, views in constant.items():
        modes = tuple(mode for mode in MODES if all((mode, corner) in views for corner in CORNERS))
        if len(views) != len(modes) * len(CORNERS):
            uneven.append(name)
        held.setdefault(modes, []).append(name)
    for modes, text in ((tuple(MODES), "constant in both modes, not judged"),
                        (("func",), "constant in func, judged in shift only"),
                        (("shift",), "constant in shift, judged in func only")):
        for net_class in CLASSES:
            names = sorted(name for name in held.get(modes, []) if classes[name] == net_class)
            if names:
                lines.append(f"{text}: {len(names)} {net_class} net(s) such as {', '.join(names[:4])}")
    if uneven:
        uneven.sort()
        lines.append(f"constant at one corner only: {len(uneven)} net(s) such as {', '.join(uneven[:4])}")

    # Items over, by class
    groups = {}
    for margin, item, _ in over:
        groups.setdefault((item["mode"], item["corner"], item["net_class"]), []).append(item)
    for mode, corner in VIEWS:
        for net_class in CLASSES:
            items = groups.get((mode, corner, net_class))
            if not items:
                continue
            drivers = {}
            for item in items:
                drivers[item["net"]] = item["cell"]
            lines.append(f"over in {mode} at {corner}, {net_class}: {len(items)} item(s) on {len(drivers)} net(s), "
                         f"{tally(item['measure'] for item in items)}; drivers {tally(drivers.values())}; "
                         f"on {tally(shape(item) for item in items)}; "
                         f"margins {min(item['margin'] for item in items):.3f} to "
                         f"{max(item['margin'] for item in items):.3f}, slews "
                         f"{min(item['slew'] for item in items):.3f} to {max(item['slew'] for item in items):.3f} ns")
    judged = len(failures)
    for _, item, line in sorted(over, key=lambda entry: entry[0]):
        reason = pending.reason(pending.key(f"{level} {item['net_class']}"))
        if reason:
            opened.append(f"OPEN{line[len('FAIL'):]}; pending: {reason}")
        else:
            failing_over.append(line)
    failures[:0] = failing_over
    lines.append(f"wire-current {level}: {len(over)} item(s) over their limits, {len(opened)} of them open, "
                 f"{judged} net(s) or input(s) not judged")
    return report(lines)


if __name__ == "__main__":
    sys.exit(main())
