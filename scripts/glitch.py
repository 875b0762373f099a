#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import time
from collections import Counter

from tree_coupling import CouplingError, plain, read_spef

# Supply at each corner of the sessions
SUPPLY = {"ss_100C_1v60": 1.60, "ff_n40C_1v95": 1.95}
# The extractor writes six significant digits, so a net's total may differ from its entries by their rounding
SUM_TOLERANCE = 2e-5
from pending_rows import PendingRows

FAILURES_SHOWN = 20
CLASS_ORDER = ("clock", "latch enable", "reset")


class GlitchError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')
CELL_START = re.compile(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
COMMENT = re.compile(r"/\*.*?\*/", re.S)
CONTINUATION = re.compile(r"\\\s*\n")
PIN_NAME = re.compile(r"[A-Za-z_][\w\[\]]*")


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' and word[-1] == '"' else word


def numbers(text, where):
    try:
        return [float(word) for word in unquote(text).replace(",", " ").split()]
    except ValueError:
        raise GlitchError(f"{where}: {text[:60]} is not a list of numbers")


def parse_group(tokens, index, where):
    """One Liberty group from its name: its arguments, simple and complex attributes, and subgroups"""
    name = tokens[index]
    if tokens[index + 1] != "(":
        raise GlitchError(f"{where}: group {name} has no arguments")
    index += 2
    arguments = []
    while tokens[index] != ")":
        if tokens[index] != ",":
            arguments.append(unquote(tokens[index]))
        index += 1
    index += 1
    if tokens[index] != "{":
        raise GlitchError(f"{where}: group {name} has no body")
    index += 1
    group = {"name": name, "arguments": arguments, "attributes": {}, "groups": []}
    while tokens[index] != "}":
        key = tokens[index]
        if tokens[index + 1] == ":":
            group["attributes"][key] = unquote(tokens[index + 2])
            index += 3
            if tokens[index] == ";":
                index += 1
        elif tokens[index + 1] == "(":
            close = tokens.index(")", index + 2)
            if tokens[close + 1] == "{":
                child, index = parse_group(tokens, index, where)
                group["groups"].append(child)
            else:
                group["attributes"][key] = [unquote(word) for word in tokens[index + 2:close] if word != ","]
                index = close + 1
                if tokens[index] == ";":
                    index += 1
        else:
            raise GlitchError(f"{where}: unparsed Liberty text at {' '.join(tokens[index:index + 4])}")
    return group, index + 1


class Liberty:
    """Cells of one or more Liberty files, each parsed when first asked for"""

    def __init__(self, paths):
        self.cells = {}
        self.places = {}
        self.templates = {}
        self.thresholds = {}
        for path in paths:
            try:
                with open(path) as handle:
                    text = handle.read()
            except OSError as error:
                raise GlitchError(f"cannot read {path}: {error}")
            starts = list(CELL_START.finditer(text))
            if not starts:
                raise GlitchError(f"{path} holds no cell")
            header = text[:starts[0].start()]
            for unit, expected in (("time_unit", '"1ns"'), ("capacitive_load_unit", None)):
                found = re.search(rf"\b{unit}\s*[:(]\s*([^;)]*)", header)
                if not found:
                    raise GlitchError(f"{path} gives no {unit}")
                value = found.group(1).replace(" ", "").lower()
                if unit == "time_unit" and value != expected:
                    raise GlitchError(f"{path}: time unit {value}, not 1ns")
                if unit == "capacitive_load_unit" and not re.fullmatch(r'1(\.0*)?,"?pf"?', value):
                    raise GlitchError(f"{path}: capacitance unit {value}, not 1 pF")
            for found in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', header):
                variables = dict(re.findall(r'(variable_\d)\s*:\s*"?(\w+)"?', found.group(2)))
                indexes = {key: numbers(value, path) for key, value in
                           re.findall(r'(index_\d)\s*\(\s*("[^"]*")\s*\)', found.group(2))}
                self.templates[(path, found.group(1))] = (variables, indexes)
            for found in re.finditer(r"\b(slew_(?:lower|upper)_threshold_pct_(?:rise|fall))\s*:\s*([\d.]+)", header):
                self.thresholds[found.group(1)] = float(found.group(2))
            for number, found in enumerate(starts):
                end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
                self.places.setdefault(found.group(1), (path, text, found.start(), end))

    def has(self, name):
        return name in self.places

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        if name not in self.places:
            raise GlitchError(f"no Liberty view of cell {name}")
        path, text, start, end = self.places[name]
        body = CONTINUATION.sub(" ", COMMENT.sub(" ", text[start:end]))
        tokens = LIBERTY_TOKEN.findall(body)
        group, _ = parse_group(tokens, 0, f"{path} cell {name}")
        pins = {}
        for child in group["groups"]:
            if child["name"] == "pin":
                for pin in child["arguments"]:
                    pins[pin] = child
            elif child["name"] == "bus":
                for grandchild in child["groups"]:
                    if grandchild["name"] == "pin":
                        for pin in grandchild["arguments"]:
                            pins[pin] = grandchild
        state = [child for child in group["groups"] if child["name"] in ("ff", "latch", "ff_bank", "latch_bank",
                                                                           "statetable")]
        resets = set()
        enables = set()
        for child in state:
            for key in ("clear", "preset"):
                resets.update(PIN_NAME.findall(child["attributes"].get(key, "")))
            if child["name"] in ("latch", "latch_bank"):
                enables.update(PIN_NAME.findall(child["attributes"].get("enable", "")))
        gate = "clock_gating_integrated_cell" in group["attributes"]
        for pin, pin_group in pins.items():
            if gate and pin_group["attributes"].get("clock_gate_clock_pin") == "true":
                enables.add(pin)
        cell = {"name": name, "path": path, "pins": pins, "sequential": bool(state) or gate,
                "resets": resets & set(pins), "enables": enables & set(pins)}
        self.cells[name] = cell
        return cell

    def holding_resistance(self, cell_name, pin):
        """The slope of output transition against load between the two smallest loads at the smallest input slew,
        the larger of rise and fall over every arc into the pin, in kOhm (ns/pF); None for a pin without arcs"""
        cell = self.cell(cell_name)
        if pin not in cell["pins"]:
            raise GlitchError(f"cell {cell_name} has no pin {pin}")
        slopes = []
        for timing in cell["pins"][pin]["groups"]:
            if timing["name"] != "timing" or timing["attributes"].get("timing_type", "").startswith("three_state"):
                continue
            for table in timing["groups"]:
                if table["name"] not in ("rise_transition", "fall_transition"):
                    continue
                where = f"{cell['path']} {cell_name}/{pin} {table['name']}"
                template = table["arguments"][0] if table["arguments"] else ""
                variables, indexes = self.templates.get((cell["path"], template), ({}, {}))
                axes = {}
                for axis in ("1", "2"):
                    variable = variables.get(f"variable_{axis}")
                    given = table["attributes"].get(f"index_{axis}")
                    values = numbers(" ".join(given), where) if given else indexes.get(f"index_{axis}")
                    if variable:
                        axes[variable] = (axis, values)
                if "total_output_net_capacitance" not in axes:
                    raise GlitchError(f"{where}: table template {template} has no load axis")
                rows = [numbers(row, where) for row in table["attributes"].get("values", [])]
                load_axis, loads = axes["total_output_net_capacitance"]
                if not loads or len(loads) < 2 or not rows:
                    raise GlitchError(f"{where}: fewer than two load points")
                # The first row or column is the smallest input slew
                line = rows[0] if len(axes) == 1 or load_axis == "2" else [row[0] for row in rows]
                if len(line) != len(loads):
                    raise GlitchError(f"{where}: {len(line)} values against {len(loads)} load points")
                slopes.append((line[1] - line[0]) / (loads[1] - loads[0]))
        return max(slopes) if slopes else None


# TIMING SESSION
def read_session(path):
    """Every net of a session with its pins and ports, the case values and the nets that the netlist ties"""
    nets = {}
    cases = []
    tied = {}
    header = None
    done = False
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise GlitchError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            where = f"{path} line {number}"
            if done:
                raise GlitchError(f"{where}: text after the done mark")
            if kind == "session" and len(words) == 4 and header is None:
                header = tuple(words[1:])
            elif header is None:
                raise GlitchError(f"{where}: no session line first")
            elif kind == "net" and len(words) == 2:
                if words[1] in nets:
                    raise GlitchError(f"{where}: net {words[1]} twice")
                net = {"name": words[1], "pins": [], "ports": []}
                nets[words[1]] = net
            elif kind == "pin" and len(words) == 12 and net and words[1] == net["name"]:
                _, _, pin, instance, cell, port, direction, capacitance, rise, fall, logic, clocks = words
                net["pins"].append({"pin": pin, "instance": instance, "cell": cell, "port": port,
                                    "direction": direction, "capacitance": optional(capacitance, where),
                                    "slew": slew(rise, fall, where), "logic": logic,
                                    "clocks": [] if clocks == "-" else clocks.split(",")})
            elif kind == "port" and len(words) == 8 and net and words[1] == net["name"]:
                _, _, port, direction, rise, fall, logic, clocks = words
                net["ports"].append({"port": port, "direction": direction, "slew": slew(rise, fall, where),
                                     "logic": logic, "clocks": [] if clocks == "-" else clocks.split(",")})
            elif kind == "case" and len(words) == 3:
                cases.append((words[1], words[2]))
            elif kind == "tied" and len(words) == 3:
                tied[words[1]] = words[2]
            elif kind == "done" and len(words) == 1:
                done = True
            else:
                raise GlitchError(f"{where}: unparsed line: {line.strip()[:80]}")
    if not done:
        raise GlitchError(f"{path} has no done mark, the session stopped early")
    if not nets:
        raise GlitchError(f"{path} holds no net")
    return {"level": header[0], "mode": header[1], "corner": header[2], "nets": nets, "cases": cases,
            "tied": tied}


def optional(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise GlitchError(f"{where}: {text} is not a number")


def slew(rise, fall, where):
    values = [value for value in (optional(rise, where), optional(fall, where)) if value is not None]
    return min(values) if values else None


def read_driving_cells(path):
    """The driving cell and pin of each port as the session wrote its constraints back"""
    cells = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise GlitchError(f"cannot read {path}: {error}")
    for line in text.split("\n"):
        if not line.startswith("set_driving_cell"):
            continue
        found = re.search(r"-lib_cell\s+\{?(\S+?)\}?\s.*-pin\s+\{?(\w+)\}?.*\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if not found:
            raise GlitchError(f"{path}: unparsed line: {line[:100]}")
        for port in found.group(3).split():
            cells[port] = (found.group(1).split("/")[-1], found.group(2))
    return cells


# VICTIMS
def driver_of(net):
    return [("pin", pin) for pin in net["pins"] if pin["direction"] in ("output", "bidirect")] + \
        [("port", port) for port in net["ports"] if port["direction"] in ("input", "bidirect")]


def loads_of(net):
    return [pin for pin in net["pins"] if pin["direction"] in ("input", "bidirect")]


def find_victims(session, liberty, partition, partition_cell, reset_ports=()):
    """Each victim net with its classes: the clock networks by source port, the latch and clock-gate enables, and
    the fan-in of every asynchronous clear and preset and of the named reset ports"""
    nets = session["nets"]
    instances = {}
    for net in nets.values():
        for pin in net["pins"]:
            instances.setdefault(pin["instance"], []).append((pin, net["name"]))

    # Clocks are named by the port that they are defined on
    source = {}
    for net in nets.values():
        for port in net["ports"]:
            if port["direction"] == "input":
                for clock in port["clocks"]:
                    source[clock] = port["port"]
    victims = {}

    def add(name, kind):
        victims.setdefault(name, set()).add(kind)

    sinks = []
    for net in nets.values():
        if any(port["port"] in reset_ports and port["direction"] == "input" for port in net["ports"]):
            sinks.append(net["name"])
        clocks = {clock for item in net["pins"] + net["ports"] for clock in item["clocks"]}
        for clock in clocks:
            add(net["name"], f"clock {source.get(clock, clock)}")
        for pin in loads_of(net):
            if pin["cell"] == partition_cell:
                inside = partition.get(pin["port"])
                if inside is None:
                    raise GlitchError(f"{pin['pin']}: the partition's session has no port {pin['port']}")
                if "reset" in inside["classes"]:
                    sinks.append(net["name"])
                if "latch enable" in inside["classes"]:
                    add(net["name"], "latch enable")
                continue
            if not liberty.has(pin["cell"]):
                raise GlitchError(f"{pin['pin']}: no Liberty view of cell {pin['cell']}")
            cell = liberty.cell(pin["cell"])
            if pin["port"] in cell["resets"]:
                sinks.append(net["name"])
            if pin["port"] in cell["enables"]:
                add(net["name"], "latch enable")

    # Reset fan-in through combinational cells back to ports, registers and ties
    seen = set()
    while sinks:
        name = sinks.pop()
        if name in seen:
            continue
        seen.add(name)
        add(name, "reset")
        drivers = driver_of(nets[name])
        if len(drivers) != 1:
            raise GlitchError(f"reset net {name} has {len(drivers)} drivers")
        kind, driver = drivers[0]
        if kind == "port" or driver["cell"] == partition_cell:
            continue
        cell = liberty.cell(driver["cell"])
        if cell["sequential"] or "function" not in cell["pins"][driver["port"]]["attributes"]:
            continue
        for pin, net_name in instances[driver["instance"]]:
            if pin["direction"] == "input":
                sinks.append(net_name)
    return victims


def partition_ports(session, victims):
    """Each input port of the partition with its classes and the cells and pins that it reaches inside"""
    ports = {}
    for net in session["nets"].values():
        for port in net["ports"]:
            if port["direction"] == "input":
                ports[port["port"]] = {"classes": {kind.split()[0] if kind.startswith("clock") else kind
                                                   for kind in victims.get(net["name"], ())},
                                       "receivers": sorted({(pin["cell"], pin["port"]) for pin in loads_of(net)})}
    return ports


def wire_resistance(path, keys):
    """The sum of every resistor in the *D_NET sections of the given nets, in kOhm"""
    resistance = {key: 0.0 for key in keys}
    scale = None
    net = None
    part = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*R_UNIT":
                units = {"OHM": 1e-3, "KOHM": 1.0}
                if len(words) != 3 or words[2].upper() not in units:
                    raise GlitchError(f"{path} line {number}: unparsed *R_UNIT line")
                scale = float(words[1]) * units[words[2].upper()]
            elif words[0] == "*D_NET":
                net = words[1] if words[1] in resistance else None
                part = None
            elif net is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                part = words[0]
            elif part == "*RES":
                if scale is None or len(words) != 4:
                    raise GlitchError(f"{path} line {number}: unparsed resistor of {net}")
                resistance[net] += float(words[3]) * scale
    return resistance


# THRESHOLDS
def read_thresholds(path):
    """Input thresholds by cell, pin, corner and direction, and the holding resistance of cells without arcs"""
    thresholds = {}
    holding = {}
    notes = []
    done = False
    try:
        handle = open(path)
    except OSError as error:
        raise GlitchError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path} line {number}"
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "threshold" and len(words) >= 8:
                thresholds[(words[1], words[2], words[3], words[4])] = {
                    "amplitude": optional(words[5], where), "criterion": words[6], "node": words[7]}
            elif words[0] == "hold" and len(words) == 5:
                holding[(words[1], words[2], words[3])] = optional(words[4], where)
            elif words[0] == "generator":
                pass
            elif words[0] == "stand-in":
                notes.append(line.strip())
            elif words[0] == "done" and len(words) == 1:
                done = True
            else:
                raise GlitchError(f"{where}: unparsed line: {line.strip()[:80]}")
    if not done:
        raise GlitchError(f"{path} has no done mark")
    return thresholds, holding, notes


# PEAK
def peak_bound(supply, holding, victim_capacitance, aggressors):
    """Each aggressor a ramp of its slew into the coupling capacitance against the victim's holding resistance and
    total capacitance, capped by charge sharing; capacitance in fF, resistance in kOhm, slew in ns"""
    total = 0.0
    for _, coupling, transition in aggressors:
        if transition is None or transition <= 0.0:
            total += supply * coupling / victim_capacitance
            continue
        tau = holding * victim_capacitance * 1e-3
        total += supply * (holding * coupling * 1e-3 / transition) * (1.0 - math.exp(-transition / tau))
    cap = supply * sum(coupling for _, coupling, _ in aggressors) / victim_capacitance
    return min(total, cap)


def judge_run(session, spef, spef_path, liberty, driving, thresholds, holding, partition, partition_cell, victims):
    corner = session["corner"]
    supply = SUPPLY[corner]
    nets = session["nets"]
    _, names, sections, owner, delimiter = spef
    key_of = {plain(name): key for key, name in names.items()}
    for key in sections:
        key_of.setdefault(plain(key), key)
    wires = wire_resistance(spef_path, {key_of[plain(name)] for name in victims if plain(name) in key_of})

    def display(key):
        return plain(names.get(key, key))

    def net_of(node):
        if node in owner:
            return owner[node]
        head, mark, _ = node.rpartition(delimiter)
        if mark and head in sections:
            return head
        return None

    # Nets that the mode's case values hold, which may stay quiet as aggressors
    case_held = set()
    for name, net in nets.items():
        drivers = driver_of(net)
        if drivers and all(driver["logic"] in ("0", "1") for _, driver in drivers) and name not in session["tied"]:
            case_held.add(name)

    def threshold(cell, pin, direction):
        if cell == partition_cell:
            inside = partition.get(pin)
            if inside is None or not inside["receivers"]:
                raise GlitchError(f"partition port {pin} reaches no cell inside the partition")
            found = [threshold(*receiver, direction) for receiver in inside["receivers"]]
            return min(found, key=lambda item: item[0])
        entry = thresholds.get((cell, pin, corner, direction))
        if entry is None or entry["amplitude"] is None:
            raise GlitchError(f"no {direction} threshold of {cell}/{pin} at {corner}")
        return entry["amplitude"], f"{cell}/{pin}"

    results = []
    left_out = {}
    for name in sorted(victims):
        net = nets[name]
        loads = loads_of(net)
        key = key_of.get(plain(name))
        if key not in sections:
            if loads:
                raise GlitchError(f"victim net {name} has loads but no *D_NET section in the extraction")
            continue
        section = sections[key]

        # Holding resistance of the victim's driver
        drivers = driver_of(net)
        if len(drivers) != 1:
            raise GlitchError(f"victim net {name} has {len(drivers)} drivers")
        kind, driver = drivers[0]
        if kind == "port":
            if driver["port"] not in driving:
                raise GlitchError(f"input port {driver['port']} has no driving cell in the constraints")
            cell, pin = driving[driver["port"]]
        else:
            cell, pin = driver["cell"], driver["port"]
        resistance = liberty.holding_resistance(cell, pin)
        if resistance is None:
            resistance = holding.get((cell, pin, corner))
            if resistance is None:
                raise GlitchError(f"driver {cell}/{pin} of {name} has no timing arc and no holding resistance")
        # The coupling can sit behind the whole wire, so the net's resistance adds to its driver's
        wire = wires[key]

        # Aggressors by their summed coupling
        coupled = {}
        coupling_sum = 0.0
        for first, second, value, line_number in section["couplings"]:
            owners = (net_of(first), net_of(second))
            if None in owners or owners.count(key) != 1:
                raise GlitchError(f"extraction line {line_number}: coupling of {first} and {second} does not join "
                                  f"{name} to another net")
            other = owners[1] if owners[0] == key else owners[0]
            coupled[other] = coupled.get(other, 0.0) + value
            coupling_sum += value
        if abs(section["ground"] + coupling_sum - section["total"]) > SUM_TOLERANCE * section["total"] + 1e-6:
            raise GlitchError(f"{name}: *D_NET total {section['total']:.4f} fF is not its grounded and coupling "
                              f"capacitance")
        aggressors = []
        for other, value in coupled.items():
            other_name = display(other)
            if other_name not in nets:
                raise GlitchError(f"aggressor {other_name} of {name} is not a net of the timing session")
            if other_name in case_held:
                left_out[other_name] = left_out.get(other_name, 0) + 1
                continue
            drivers = driver_of(nets[other_name])
            slews = [driver["slew"] for _, driver in drivers]
            transition = min((value for value in slews if value is not None), default=None)
            aggressors.append((other_name, value, transition))
        pin_capacitance = 0.0
        for load in loads:
            if load["capacitance"] is None:
                raise GlitchError(f"load {load['pin']} of {name} has no input capacitance")
            pin_capacitance += load["capacitance"] * 1e3
        capacitance = section["total"] + pin_capacitance
        peak = peak_bound(supply, resistance + wire, capacitance, aggressors) if aggressors else 0.0

        # Both held levels against every receiving pin
        judged = []
        for held, direction in (("low", "rise"), ("high", "fall")):
            found = [threshold(load["cell"], load["port"], direction) + (load["pin"],) for load in loads]
            if not found:
                continue
            level, receiver, where = min(found, key=lambda item: item[0])
            judged.append({"held": held, "threshold": level, "receiver": receiver, "pin": where,
                           "margin": level - peak})
        results.append({"net": name, "classes": victims[name], "peak": peak, "resistance": resistance, "wire": wire,
                        "driver": f"{cell}/{pin}", "capacitance": capacitance, "judged": judged,
                        "aggressors": sorted(aggressors, key=lambda item: -item[1])})
    return results, left_out


# REPORT
def class_counts(victims):
    counts = {}
    for kinds in victims.values():
        for kind in kinds:
            counts[kind] = counts.get(kind, 0) + 1
    return counts


def class_rank(kind):
    base = "clock" if kind.startswith("clock") else kind
    return (CLASS_ORDER.index(base) if base in CLASS_ORDER else len(CLASS_ORDER), kind)


def aggressor_text(name, value, transition, tied, slews=True):
    if not slews:
        return f"{name} {value:.2f} fF"
    if transition is None or transition <= 0.0:
        return f"{name} {value:.2f} fF {'tied, as a step' if name in tied else 'no slew, as a step'}"
    return f"{name} {value:.2f} fF {transition:.3f} ns"


# The row of signoff/pending that holds a failure open: one for the level and any class of its net
def held_by(pending, level, result):
    for kind in sorted(result["classes"]):
        reason = pending.reason(pending.key(f"{level} {kind}")) if pending else None
        if reason:
            return reason
    return None


def report_run(level, session, results, left_out, victims, lines, details, pending=None):
    """The run's victims by class, the worst of each class and the failures; the full list of the nets left out
    goes to the details only. A failure that a row of signoff/pending holds is reported as open."""
    mode, corner = session["mode"], session["corner"]
    counts = class_counts(victims)
    misses = sorted(((item["margin"], result, item) for result in results for item in result["judged"]
                     if item["margin"] < 0), key=lambda entry: entry[0])
    held = {id(result): held_by(pending, level, result) for margin, result, item in misses}
    failures = [entry for entry in misses if not held[id(entry[1])]]
    opened = [entry for entry in misses if held[id(entry[1])]]
    lines.append(f"{level} {mode} {corner}: {len(results)} victim nets, by class "
                 + ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts, key=class_rank))
                 + f"; {len(failures)} failures" + (f", {len(opened)} open" if opened else ""))
    if left_out:
        cases = " ".join(f"{name}={value}" for name, value in session["cases"])
        names = sorted(left_out)
        lines.append(f"  left out as aggressors: {len(names)} nets that the case values ({cases}) hold constant, "
                     f"such as {' '.join(names[:5])}")
        details.append(f"{level} {mode} {corner} left out: {' '.join(names)}")
    for kind in sorted(counts, key=class_rank):
        members = [result for result in results if kind in result["classes"] and result["judged"]]
        if not members:
            continue
        worst = min(members, key=lambda result: min(item["margin"] for item in result["judged"]))
        judged = min(worst["judged"], key=lambda item: item["margin"])
        largest = ", ".join(aggressor_text(*aggressor, session["tied"]) for aggressor in worst["aggressors"][:3])
        lines.append(f"  worst {kind}: {worst['net']} peak {worst['peak']:.3f} V, {judged['held']}-held threshold "
                     f"{judged['threshold']:.3f} V at {judged['pin']} ({judged['receiver']}), margin "
                     f"{judged['margin']:.3f} V; R {worst['resistance']:.2f} kOhm ({worst['driver']}) and "
                     f"{worst['wire']:.2f} kOhm of wire, "
                     f"C {worst['capacitance']:.1f} fF; aggressors {largest or 'none'}")
    for margin, result, item in failures[:FAILURES_SHOWN]:
        largest = ", ".join(aggressor_text(*aggressor, session["tied"], slews=False)
                            for aggressor in result["aggressors"][:3])
        lines.append(f"FAIL glitch {level} {mode} {corner} {result['net']}: peak {result['peak']:.3f} V over the "
                     f"{item['held']}-held threshold {item['threshold']:.3f} V of {item['pin']} ({item['receiver']}), "
                     f"margin {margin:.3f} V; {', '.join(sorted(result['classes']))}; aggressors {largest}")
    if len(failures) > FAILURES_SHOWN:
        lines.append(f"  and {len(failures) - FAILURES_SHOWN} more failures")
    for margin, result, item in opened[:FAILURES_SHOWN]:
        lines.append(f"OPEN glitch {level} {mode} {corner} {result['net']}: peak {result['peak']:.3f} V over the "
                     f"{item['held']}-held threshold {item['threshold']:.3f} V of {item['pin']} ({item['receiver']}), "
                     f"margin {margin:.3f} V; {', '.join(sorted(result['classes']))}; pending: "
                     f"{held[id(result)][:80]}")
    if len(opened) > FAILURES_SHOWN:
        lines.append(f"  and {len(opened) - FAILURES_SHOWN} more open")
    worst = min((item["margin"] for result in results for item in result["judged"]), default=None)
    return len(failures), worst, len(opened)


METHOD = """Method of the glitch check: the peak that coupled aggressors can put on a victim net while its driver holds
it, against the input threshold of every cell pin that the net reaches, low-held and high-held, at {supplies}
  victims: every net that carries a clock (named by the port that the clock is defined on), every latch and
    clock-gate enable, and every net in the fan-in of an asynchronous clear or preset{resets},
    back through combinational cells to a port, a register or a tie
  aggressors: every net coupled to the victim in the extraction, all switching together at the least slew at their
    drivers in the session (Liberty slew thresholds {slew}, as is); a net without a slew (a tie) counts as a step;
    only nets that the mode's case values hold constant are left out
  peak: sum over aggressors of Vdd * (R * Cc / t) * (1 - exp(-t / (R * C))), at most Vdd * sum(Cc) / C, with Cc the
    coupling to the aggressor, C the victim's grounded, coupling and pin capacitance, t the aggressor's slew, and R
    the slope of the driver's output transition against load between its two smallest loads at its smallest input
    slew, the larger of rise and fall (for a port, that of its driving cell), plus every resistor of the net's wire
  thresholds: DC sweep of the receiving cell's netlist at the corner's models, temperature and supply, every other
    input tied to each value that lets the pin through; the glitch at which the pin's first stage output moves by
    10% of Vdd or reaches unity gain, whichever comes first ({criteria}){stand_ins}"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("receivers", "judge"))
    parser.add_argument("--sessions", required=True, help="folder of the timing sessions' records")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--partition", default="trg_group", help="level whose cell the tops place")
    parser.add_argument("--runs", nargs="+", default=["func_ss_100C_1v60", "func_ff_n40C_1v95",
                                                      "shift_ss_100C_1v60", "shift_ff_n40C_1v95"])
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILES",
                        help="Liberty files of a corner, separated by spaces")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL:CORNER=FILE",
                        help="extraction of a level at a corner")
    parser.add_argument("--reset-ports", nargs="*", default=[],
                        help="input ports judged as resets though no clear or preset pin lies in their fan-out")
    parser.add_argument("--thresholds", help="threshold table")
    parser.add_argument("--out", help="file for the receivers, or for the report with its details")
    parser.add_argument("--pending", default="signoff/pending", help="the open items")
    arguments = parser.parse_args()
    pending = PendingRows(arguments.pending, "glitch_")

    libraries = {}
    for item in arguments.liberty:
        corner, _, files = item.partition("=")
        libraries[corner] = files.split()
    spefs = dict(item.split("=", 1) for item in arguments.spef)
    levels = arguments.levels
    if arguments.partition in levels:
        levels = [arguments.partition] + [level for level in levels if level != arguments.partition]
    cache = {}

    def liberty(corner):
        if corner not in cache:
            if corner not in libraries:
                raise GlitchError(f"no Liberty files given for {corner}")
            cache[corner] = Liberty(libraries[corner])
        return cache[corner]

    lines = []
    details = []
    try:
        if not libraries:
            raise GlitchError("no Liberty files given")
        for run in arguments.runs:
            if run.partition("_")[2] not in SUPPLY:
                raise GlitchError(f"run {run} is at a corner without a supply")
        if arguments.command == "judge":
            if not arguments.thresholds:
                raise GlitchError("no threshold table given")
            thresholds, holding, notes = read_thresholds(arguments.thresholds)
            first = liberty(sorted(libraries)[0])
            slew = "/".join(f"{first.thresholds[key]:g}%" for key in ("slew_lower_threshold_pct_rise",
                                                                      "slew_upper_threshold_pct_rise")
                            if key in first.thresholds) or "not given"
            corners = list(dict.fromkeys(run.partition("_")[2] for run in arguments.runs))
            lines.append(METHOD.format(
                supplies=" and ".join(f"{corner} ({SUPPLY[corner]:.2f} V)" for corner in corners), slew=slew,
                resets=(f" and of the port{'s' if len(arguments.reset_ports) > 1 else ''} "
                        f"{', '.join(arguments.reset_ports)}" if arguments.reset_ports else ""),
                criteria=", ".join(f"{criterion} for {count}" for criterion, count in sorted(
                    Counter(entry["criterion"] for entry in thresholds.values()).items())),
                stand_ins="".join(f"\n    {note}" for note in notes)))
    except (GlitchError, OSError) as error:
        print(f"FAIL glitch: cannot run: {error}")
        print("glitch: FAIL")
        return 1

    partitions = {}
    summary = []
    needed = set()
    failed = False
    for level in levels:
        started = time.time()
        level_lines = []
        level_failed = False
        worst_margin = None
        failures = 0
        opened = 0
        try:
            for run in arguments.runs:
                mode, _, corner = run.partition("_")
                path = os.path.join(arguments.sessions, f"{level}_{run}.txt")
                session = read_session(path)
                if (session["level"], session["mode"], session["corner"]) != (level, mode, corner):
                    raise GlitchError(f"{path} holds the session of {session['level']} in {session['mode']} at "
                                      f"{session['corner']}")
                library = liberty(corner)
                if level == arguments.partition:
                    partition = {}
                else:
                    partition = partitions.get((mode, corner))
                    if not partition:
                        raise GlitchError(f"the partition {arguments.partition} has no session in {mode} at {corner}, "
                                          f"which its pins in the top need")
                victims = find_victims(session, library, partition, arguments.partition, arguments.reset_ports)
                if level == arguments.partition:
                    partition = partitions[(mode, corner)] = partition_ports(session, victims)

                if arguments.command == "receivers":
                    for name in victims:
                        net = session["nets"][name]
                        for load in loads_of(net):
                            if load["cell"] == arguments.partition:
                                inside = partition[load["port"]]["receivers"]
                                needed.update(("input",) + receiver for receiver in inside)
                            else:
                                needed.add(("input", load["cell"], load["port"]))
                        for kind, driver in driver_of(net):
                            if kind == "pin" and library.holding_resistance(driver["cell"], driver["port"]) is None:
                                needed.add(("hold", driver["cell"], driver["port"]))
                    continue

                spef_path = spefs.get(f"{level}:{corner}")
                if not spef_path:
                    raise GlitchError(f"no extraction given for {level} at {corner}")
                spef = read_spef(spef_path)
                driving = read_driving_cells(path + ".sdc")
                results, left_out = judge_run(session, spef, spef_path, library, driving, thresholds, holding,
                                              partition, arguments.partition, victims)
                count, worst, held = report_run(level, session, results, left_out, victims, level_lines, details,
                                                pending)
                failures += count
                opened += held
                if worst is not None:
                    worst_margin = worst if worst_margin is None else min(worst_margin, worst)
        except (GlitchError, CouplingError, OSError) as error:
            level_lines.append(f"FAIL glitch {level}: cannot judge: {error}")
            level_failed = True
        lines.extend(level_lines)
        failed = failed or level_failed or failures > 0
        if arguments.command == "judge":
            if level_failed:
                detail = "could not be judged"
            elif worst_margin is None:
                detail = "no victim judged"
            else:
                detail = f"{failures} failures, {opened} open, worst margin {worst_margin:.3f} V"
            runs = len(arguments.runs)
            summary.append(f"glitch {level}: {'FAIL' if level_failed or failures else 'PASS'}, {detail}, "
                           f"{runs} run{'s' if runs != 1 else ''} judged in {time.time() - started:.1f} s")

    if arguments.command == "receivers":
        if failed:
            print("\n".join(lines))
            print("glitch: FAIL")
            return 1
        text = "".join(" ".join(item) + "\n" for item in sorted(needed))
        if arguments.out:
            with open(arguments.out, "w") as handle:
                handle.write(text)
        else:
            sys.stdout.write(text)
        return 0
    # A row of a judged level under which nothing failed must go
    judged = [pending.key(level) + "_" for level in levels]
    for key in pending.unused():
        if any(key.startswith(prefix) for prefix in judged):
            summary.append(f"FAIL pending row {key}: nothing fails under it, so it must be removed")
            failed = True
    lines.extend(summary)
    lines.append(f"glitch: {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines + ["", "DETAILS"] + details) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # A fault of the script itself is a failure to judge, never a pass
        print(f"FAIL glitch: the judge stopped: {type(error).__name__}: {error}")
        print("glitch: FAIL")
        sys.exit(1)
