#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import statistics
import subprocess
import sys
import types
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

import bus_repeaters
import layout
from check_hold_buffers import DELAY_CELL, HOLD_NAME
from flat_report import simple_table
from settings import SettingsError, lef_files, read_settings

LEVELS = ("trg_group", "marina_trg")
CORNER = "ss_100C_1v60"
SOURCES = (
    ("platform", "(a) placement, platform wires"),
    ("layer_mix", "(b) placement, routed layer mix"),
    ("placement", "(e) placement, the flow's wires"),
    ("global_route", "(c) global routes"),
    ("spef", "(d) sign-off extraction"),
)
ESTIMATES = [name for name, _ in SOURCES[:-1]]
STAGES = ("3_scan", "4_pdn", "5_place", "6_cts", "7_groute", "8_route", "8_trim", "9_final")
WORST_GROUP = "worst endpoints"

# A wire shorter than this under sign-off's extraction (ns) gives no useful ratio, and is only counted
SHORT_WIRE = 0.001
WITHIN = 0.10
# Lockup latches borrow time and end at exactly zero slack, so they are left out of the worst endpoints
LATCH = re.compile(r"__dl[xr]")
# The sign-off session lists this many worst endpoints, from which the first that are no latch are taken
WORST_LISTED = 400

failures = []


def fail(item, detail):
    print(f"FAIL {item}: {detail}")
    failures.append(item)


class MeasureError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LAYER MIX
def layer_directions(tech_lef):
    text = open(tech_lef).read()
    directions = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            match = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
            if not match:
                raise MeasureError(f"{tech_lef}: routing layer {name} has no direction")
            directions[name] = match.group(1).lower()
    return directions


def layer_mix(def_file, tech_lef, rc_script):
    """Routed length per layer of the signal nets, and the wire values weighted by it in each direction"""
    connections, statements, units = bus_repeaters.read_nets(def_file)
    lengths = Counter()
    for net, routing in statements.items():
        if re.search(r"\bUSE\s+(CLOCK|POWER|GROUND)\b", routing):
            continue
        lengths.update(bus_repeaters.routed_lengths(routing, units))
    lengths = Counter({layer: length for layer, length in lengths.items() if length > 0})
    if not lengths:
        raise MeasureError(f"{def_file} has no routed signal wires")
    directions = layer_directions(tech_lef)
    values = {}
    for direction in ("horizontal", "vertical"):
        layers = [layer for layer in lengths if directions.get(layer) == direction]
        total = sum(lengths[layer] for layer in layers)
        if total <= 0:
            raise MeasureError(f"{def_file} has no {direction} signal wires")
        resistance = capacitance = 0.0
        for layer in layers:
            layer_resistance, layer_capacitance = bus_repeaters.platform_rc(rc_script, layer)
            resistance += lengths[layer] * layer_resistance / 1000.0
            capacitance += lengths[layer] * layer_capacitance
        values[direction] = (resistance / total, capacitance / total)
    unknown = [layer for layer in lengths if layer not in directions]
    if unknown:
        raise MeasureError(f"{def_file} routes signal wires on {', '.join(unknown)}, which the LEF does not give")
    return lengths, directions, values


# BUSES
def bus_hops(build, level, def_file):
    """Each traced bit of a top's long buses: its load pin and the driver-to-load pin pairs along it"""
    data = bus_repeaters.load_design(types.SimpleNamespace(level=level, build=build, def_file=def_file))
    repeaters = {name: ends for name, macro in data["library"].macros.items()
                 if (ends := bus_repeaters.repeater_pins(macro)) is not None}
    buses = {}
    for bus in bus_repeaters.BUSES:
        bits, missing = bus_repeaters.trace_bus(data, bus, repeaters)
        if missing:
            raise MeasureError(f"{bus['name']} bus: {len(missing)} bits not traced, first {missing[0]}")
        entries = {}
        for bit, result in bits.items():
            pins = ["/".join(result["driver"])]
            for name in result["repeaters"]:
                entry, exit_pin = repeaters[data["components"][name].master]
                pins += [f"{name}/{entry}", f"{name}/{exit_pin}"]
            pins.append("/".join(result["load"]))
            entries[bit] = {"load": pins[-1], "hops": list(zip(pins[0::2], pins[1::2]))}
        buses[bus["name"]] = entries
    return buses


# SESSIONS
def signoff_folder(arguments, level):
    return arguments.runs.get(level, os.path.join(arguments.signoff, level))


def run_session(arguments, level, source, endpoints, worst, wire_rc=None):
    data = os.path.join(arguments.out, f"{level}_{source}.txt")
    log = os.path.join(arguments.out, f"{level}_{source}.log")
    if os.path.exists(data):
        os.remove(data)
    environment = dict(os.environ, LEVEL=level, BUILD_ROOT=arguments.build, THREADS=str(arguments.threads),
                       SOURCE=source, DATA=data, ENDPOINTS=endpoints, WORST=str(worst),
                       SPEF=os.path.join(signoff_folder(arguments, level), "parasitics", f"{CORNER}.spef"))
    if wire_rc is not None:
        environment["WIRE_RC"] = " ".join(f"{value:.6e}" for value in wire_rc)
    command = shlex.split(arguments.layout) + [os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                            "wire_estimate.tcl")]
    print(f"timing {level} with {source} parasitics, log in {log}", flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.time_limit)
        except (OSError, subprocess.SubprocessError) as error:
            raise MeasureError(f"the {level} session with {source} parasitics did not run: {error}")
    if result.returncode:
        tail = open(log).read().splitlines()[-3:]
        raise MeasureError(f"the {level} session with {source} parasitics ended with {result.returncode}: "
                           + " | ".join(tail))
    session = read_session(data)
    if session.get("source") != source:
        raise MeasureError(f"{data} holds {session.get('source')} parasitics, not {source}")
    if source == "global_route" and int(session.get("dropped_wires", "0")) == 0:
        raise MeasureError(f"the {level} session dropped no detailed wires ahead of the global route")
    return session


def read_session(path):
    session = {"unannotated": set(), "worst": [], "slack": {}, "path": {}, "wire_rc": None, "done": None}
    current = None
    if not os.path.isfile(path):
        raise MeasureError(f"the session wrote no {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "point" and len(fields) == 4 and current is not None:
                current.append((plain(fields[1]), float(fields[2]), fields[3]))
            elif kind == "worst" and len(fields) == 6:
                current = []
                session["worst"].append({"endpoint": plain(fields[1]), "slack": float(fields[2]), "cell": fields[3],
                                         "arrival": float(fields[4]), "required": float(fields[5]),
                                         "points": current})
            elif kind == "path" and len(fields) == 6:
                current = []
                session["path"][fields[1]] = {"endpoint": plain(fields[2]), "slack": float(fields[3]),
                                              "arrival": float(fields[4]), "required": float(fields[5]),
                                              "points": current}
            elif kind == "slack" and len(fields) == 4:
                session["slack"][fields[1]] = float(fields[3])
            elif kind == "unannotated" and len(fields) == 2:
                session["unannotated"].add(plain(fields[1]))
            elif kind == "wire_rc" and len(fields) == 5:
                session["wire_rc"] = [float(value) for value in fields[1:]]
            elif kind == "done" and len(fields) == 2:
                session["done"] = int(fields[1])
                current = None
            elif kind in ("source", "dropped_wires") and len(fields) == 2:
                session[kind] = fields[1]
            else:
                raise MeasureError(f"{path}:{number}: unparsed line")
    if session["done"] is None:
        raise MeasureError(f"{path} ends early")
    return session


def write_endpoints(path, lines):
    with open(path, "w") as handle:
        for fields in lines:
            handle.write("\t".join(fields) + "\n")
    return path


def wire_delays(points):
    """Delay of each wire hop of a path, from a driving pin or input port to the next input pin or output port"""
    delays = {}
    for (first, arrival, kind), (second, next_arrival, next_kind) in zip(points, points[1:]):
        if kind in ("output", "port_input") and next_kind in ("input", "port_output"):
            delays.setdefault((first, second), next_arrival - arrival)
    return delays


# COMPARISON
def reference_session(arguments, level, buses):
    """Sign-off's parasitics, with the worst endpoints and the paths to the bus loads"""
    bus_lines = []
    for bus, bits in (buses or {}).items():
        bus_lines += [(f"{bus}:{bit}", entry["load"]) for bit, entry in sorted(bits.items())]
    listing = write_endpoints(os.path.join(arguments.out, f"{level}_endpoints_spef.txt"), bus_lines)
    return run_session(arguments, level, "spef", listing, WORST_LISTED), bus_lines


def select_worst(level, reference, count):
    chosen = [entry for entry in reference["worst"] if not LATCH.search(entry["cell"])][:count]
    if len(chosen) < count:
        raise MeasureError(f"{level}: sign-off's parasitics give {len(chosen)} worst endpoints that are no latch, "
                           f"not {count}")
    return chosen


def hop_rows(level, group, hops, reference, reference_delays, estimates, label):
    """One row for each wire hop, with its delay under every source"""
    sessions = {source: (wire_delays(session["path"][label]["points"]), session["unannotated"])
                for source, session in estimates.items()}
    sessions["spef"] = (reference_delays, reference["unannotated"])
    rows = []
    for hop in hops:
        row = {"level": level, "group": group, "from": hop[0], "to": hop[1]}
        for source, (delays, unannotated) in sessions.items():
            if hop[0] in unannotated:
                raise MeasureError(f"{level} {group}: {hop[0]} has no parasitics from {source}")
            if hop not in delays:
                raise MeasureError(f"{level} {group}: the {source} path to {label} does not pass {hop[0]} -> {hop[1]}")
            row[source] = delays[hop]
        rows.append(row)
    return rows


def path_parts(reference_path, estimates, label):
    """Slack, data path delay and clock (required time less launch) of the same path under each source"""
    paths = {"spef": reference_path, **{source: session["path"][label] for source, session in estimates.items()}}
    parts = {}
    for source, path in paths.items():
        launch = path["points"][0][1]
        parts[source] = (path["required"] - path["arrival"], path["arrival"] - launch, path["required"] - launch)
    return parts


def compare(level, buses, reference, estimates, worst):
    """Net rows and slack rows of each group of one level"""
    net_rows = []
    slack_rows = []
    for source, session in [("spef", reference)] + list(estimates.items()):
        missing = [label for label in session["path"] if label not in session["slack"]]
        if missing:
            raise MeasureError(f"{level}: the {source} session gave no slack for {missing[0]}")
    for bus, bits in (buses or {}).items():
        for bit, entry in sorted(bits.items()):
            label = f"{bus}:{bit}"
            for source, session in [("spef", reference)] + list(estimates.items()):
                if label not in session["path"]:
                    raise MeasureError(f"{level}: the {source} session gave no path to {entry['load']}")
            reference_delays = wire_delays(reference["path"][label]["points"])
            net_rows += hop_rows(level, bus, entry["hops"], reference, reference_delays, estimates, label)
            slack_rows.append({"level": level, "group": bus, "endpoint": entry["load"],
                               "spef": reference["slack"][label],
                               **{source: session["slack"][label] for source, session in estimates.items()},
                               "parts": path_parts(reference["path"][label], estimates, label)})
    seen = set()
    for number, entry in enumerate(worst):
        label = f"worst:{number}"
        for source, session in estimates.items():
            if label not in session["path"]:
                raise MeasureError(f"{level}: the {source} session gave no path to {entry['endpoint']}")
        reference_delays = wire_delays(entry["points"])
        hops = [hop for hop in reference_delays if hop not in seen]
        seen.update(hops)
        net_rows += hop_rows(level, WORST_GROUP, hops, reference, reference_delays, estimates, label)
        slack_rows.append({"level": level, "group": WORST_GROUP, "endpoint": entry["endpoint"],
                           "spef": entry["slack"],
                           **{source: session["slack"][label] for source, session in estimates.items()},
                           "parts": path_parts(entry, estimates, label)})
    return net_rows, slack_rows


def ratio_text(value):
    return "inf" if math.isinf(value) else f"{value:.2f}"


def summary_rows(net_rows, slack_rows):
    groups = []
    for row in net_rows + slack_rows:
        key = (row["level"], row["group"])
        if key not in groups:
            groups.append(key)
    rows = []
    for level, group in groups:
        nets = [row for row in net_rows if (row["level"], row["group"]) == (level, group)]
        compared = [row for row in nets if row["spef"] >= SHORT_WIRE]
        ends = [row for row in slack_rows if (row["level"], row["group"]) == (level, group)]
        if not nets or not ends:
            raise MeasureError(f"{level} {group}: no net or no endpoint to compare")
        for source in ESTIMATES:
            ratio_columns = ["-", "-", "-"]
            if compared:
                ratios = [row[source] / row["spef"] for row in compared]
                worst_ratio = max(ratios, key=lambda ratio: abs(math.log(ratio)) if ratio > 0 else math.inf)
                within = sum(1 for ratio in ratios if abs(ratio - 1.0) <= WITHIN)
                ratio_columns = [f"{statistics.median(ratios):.2f}", ratio_text(worst_ratio),
                                 f"{within} ({100.0 * within / len(compared):.0f}%)"]
            total = sum(row[source] for row in nets) / sum(row["spef"] for row in nets)
            differences = [row[source] - row["spef"] for row in ends]
            worst_difference = max(differences, key=abs)
            rows.append([level, group, source, f"{len(compared)} ({len(nets) - len(compared)})", f"{total:.2f}"] +
                        ratio_columns +
                        [len(ends), f"{statistics.median(differences):+.3f}", f"{worst_difference:+.3f}"])
    return rows


# STAGES
def components(def_file):
    with open(def_file) as handle:
        text = handle.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not match:
        raise MeasureError(f"{def_file} has no COMPONENTS section")
    found = {plain(name): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)}
    if len(found) != int(match.group(1)):
        raise MeasureError(f"{def_file} lists {len(found)} components, not {match.group(1)}")
    return found


def master_class(master):
    cell = master.split("__")[-1]
    if re.match(r"(fill|decap|tapvpwrvgnd|diode)_", cell):
        return "physical"
    if DELAY_CELL.search(master):
        return "delay cell"
    if re.match(r"(clkbuf|clkinv|clkinvlp|dlclkp|sdlclkp)_", cell):
        return "clock cell"
    if re.match(r"buf_", cell):
        return "buffer"
    if re.match(r"(inv|bufinv)_", cell):
        return "inverter"
    return "other"


CLASSES = ("buffer", "inverter", "delay cell", "clock cell", "other", "physical")
NET_CLASSES = ("capture", "sample", "read", "trace", "clock", "port", "other")


def net_classes(arguments, level, def_file, names):
    """The net class of each named repeater: the bus whose traced bits it sits on, a clock net, a port or other"""
    connections, statements, units = bus_repeaters.read_nets(def_file)
    nets_of = defaultdict(list)
    for net, members in connections.items():
        for instance, pin in members:
            if instance in names:
                nets_of[instance].append(net)
    on_bus = {}
    if level in arguments.tops:
        data = bus_repeaters.load_design(types.SimpleNamespace(level=level, build=arguments.build,
                                                               def_file=def_file))
        repeaters = {name: ends for name, macro in data["library"].macros.items()
                     if (ends := bus_repeaters.repeater_pins(macro)) is not None}
        for bus in bus_repeaters.BUSES:
            bits, missing = bus_repeaters.trace_bus(data, bus, repeaters)
            if missing:
                raise MeasureError(f"{def_file}: {bus['name']} bus has {len(missing)} bits not traced, first "
                                   f"{missing[0]}")
            for result in bits.values():
                for name in result["repeaters"]:
                    on_bus[name] = bus["name"]
    classes = {}
    for name in names:
        nets = nets_of.get(name, [])
        if name in on_bus:
            classes[name] = on_bus[name]
        elif any(re.search(r"\bUSE\s+CLOCK\b", statements[net]) for net in nets):
            classes[name] = "clock"
        elif any(instance == "PIN" for net in nets for instance, pin in connections[net]):
            classes[name] = "port"
        else:
            classes[name] = "other"
    return classes


RSZ = (
    ("inserted", re.compile(r"\[INFO RSZ-\d+\] Inserted (\d+) (?:\S+ )?(?:hold |input |output )?buffers\b")),
    ("removed", re.compile(r"\[INFO RSZ-\d+\] Removed (\d+) buffers\b")),
    ("resized", re.compile(r"\[INFO RSZ-\d+\] Resized (\d+) instances\b")),
)


def log_counts(path):
    counts = Counter()
    with open(path) as handle:
        for line in handle:
            for key, pattern in RSZ:
                match = pattern.search(line)
                if match:
                    counts[key] += int(match.group(1))
    return counts


def stage_changes(arguments, level):
    level_dir = os.path.join(arguments.build, level)
    library = layout.Library(lef_files(read_settings(level, arguments.build)))
    repeater_masters = {name for name, macro in library.macros.items()
                        if bus_repeaters.repeater_pins(macro) is not None}
    previous = components(os.path.join(level_dir, STAGES[0] + ".def"))
    changes = []
    for number, stage in enumerate(STAGES[1:], 1):
        def_file = os.path.join(level_dir, stage + ".def")
        current = components(def_file)
        added = [name for name in current if name not in previous]
        removed = [name for name in previous if name not in current]
        resized = [name for name in current if name in previous and current[name] != previous[name]]

        def area(master):
            return library.master(master).area
        entry = {"stage": stage, "from": STAGES[number - 1], "added": defaultdict(lambda: [0, 0.0]),
                 "removed": [len(removed), 0.0], "resized": [len(resized), 0.0, 0.0],
                 "nets": defaultdict(lambda: [0, 0.0]), "hold": [0, 0.0]}
        for name in added:
            kind = master_class(current[name])
            entry["added"][kind][0] += 1
            entry["added"][kind][1] += area(current[name])
        for name in removed:
            entry["removed"][1] += area(previous[name])
        for name in resized:
            change = area(current[name]) - area(previous[name])
            entry["resized"][1 if change >= 0 else 2] += change

        # Added repeaters (one input, one output) by the nets they sit on
        repeaters = {name for name in added if current[name] in repeater_masters}
        classes = net_classes(arguments, level, def_file, repeaters) if repeaters else {}
        for name, kind in classes.items():
            entry["nets"][kind][0] += 1
            entry["nets"][kind][1] += area(current[name])
            if HOLD_NAME.match(name):
                entry["hold"][0] += 1
                entry["hold"][1] += area(current[name])
        entry["repeaters"] = sum(1 for kind in classes.values() if kind != "clock")
        entry["removed_repeaters"] = sum(1 for name in removed if previous[name] in repeater_masters)

        log = os.path.join(level_dir, "logs", stage + ".log")
        if not os.path.isfile(log):
            raise MeasureError(f"{log} is missing")
        entry["log"] = log_counts(log)
        changes.append(entry)
        previous = current
    return changes


# REPORT
def report(arguments, mixes, net_rows, slack_rows, changes):
    lines = [f"Wire estimates against sign-off's extraction at {CORNER}, build {os.path.realpath(arguments.build)}",
             ""]
    rows = []
    for level, (lengths, directions, used) in mixes.items():
        total = sum(lengths.values())
        for layer in sorted(lengths):
            rows.append([level, layer, directions[layer], f"{lengths[layer]:.0f}",
                         f"{100.0 * lengths[layer] / total:.1f}"])
    lines += [".. table:: Routed length of the signal nets by layer in 9_final (um)", ""]
    lines += simple_table(["Level", "Layer", "Direction", "Length", "Share (%)"], rows) + [""]
    rows = []
    for level, (lengths, directions, used) in mixes.items():
        met1 = bus_repeaters.platform_rc(arguments.rc_script, "met1")
        rows.append([level, "(a) platform (met1)", f"{met1[0] / 1000:.3e}", f"{met1[1]:.3e}",
                     f"{met1[0] / 1000:.3e}", f"{met1[1]:.3e}"])
        rows.append([level, "(b) routed layer mix"] + [f"{value:.3e}" for value in used])
    lines += [".. table:: Signal wire values of the placement estimates (kohm/um and pF/um)", ""]
    lines += simple_table(["Level", "Values", "R horizontal", "C horizontal", "R vertical", "C vertical"], rows)
    lines += [""]
    names = dict(SOURCES)
    rows = [[level, group, names[source]] + rest for level, group, source, *rest in summary_rows(net_rows, slack_rows)]
    lines += [f".. table:: Wire delay of each net against (d) and setup slack of each endpoint less that of (d), at "
              f"{CORNER}. The sum ratio takes every net, the others leave out wires under "
              f"{SHORT_WIRE * 1000:.0f} ps in (d), counted in brackets.", ""]
    lines += simple_table(["Level", "Group", "Source", "Nets (short)", "Sum ratio", "Median ratio", "Worst ratio",
                           f"Within {WITHIN * 100:.0f}%", "Endpoints", "Median slack diff (ns)",
                           "Worst slack diff (ns)"], rows) + [""]
    rows = []
    groups = []
    for row in slack_rows:
        if (row["level"], row["group"]) not in groups:
            groups.append((row["level"], row["group"]))
    for level, group in groups:
        ends = [row for row in slack_rows if (row["level"], row["group"]) == (level, group)]
        for source in ESTIMATES:
            differences = [[row["parts"][source][k] - row["parts"]["spef"][k] for row in ends] for k in range(3)]
            rows.append([level, group, names[source]] + [f"{statistics.median(values):+.3f}" for values in differences])
    lines += [".. table:: Median change against (d) on the paths that are worst under (d): slack, data path delay "
              "after the launching pin, and the required time less the arrival at that pin, which holds the clock "
              "and the launching cell's delay (ns)", ""]
    lines += simple_table(["Level", "Group", "Source", "Slack", "Data path", "Clock and launch"], rows) + [""]
    rows = []
    for level, stages in changes.items():
        for entry in stages:
            added = entry["added"]
            rows.append([level, f"{entry['from']} to {entry['stage']}"] +
                        [f"{added[kind][0]} / {added[kind][1]:.0f}" if added[kind][0] else "" for kind in CLASSES] +
                        [f"{entry['removed'][0]} / {entry['removed'][1]:.0f}" if entry["removed"][0] else "",
                         f"{entry['resized'][0]} / {entry['resized'][1]:+.0f} {entry['resized'][2]:+.0f}"
                         if entry["resized"][0] else ""])
    lines += [".. table:: Cells added by each stage by class, cells removed, and cells resized (count / um2; resized: "
              "area gained and lost)", ""]
    lines += simple_table(["Level", "Stage"] + [kind.capitalize() for kind in CLASSES] + ["Removed", "Resized"],
                          rows) + [""]
    rows = []
    for level, stages in changes.items():
        for entry in stages:
            if entry["nets"]:
                rows.append([level, entry["stage"]] +
                            [f"{entry['nets'][kind][0]} / {entry['nets'][kind][1]:.0f}" if entry["nets"][kind][0]
                             else "" for kind in NET_CLASSES] +
                            [f"{entry['hold'][0]} / {entry['hold'][1]:.0f}" if entry["hold"][0] else ""])
    lines += [".. table:: Buffers, inverters, delay and clock buffers added by each stage, by the nets they sit on, "
              "and those of them that hold repair named (count / um2)", ""]
    lines += simple_table(["Level", "Stage"] + [kind.capitalize() for kind in NET_CLASSES] + ["Hold cells"], rows)
    lines += [""]
    rows = []
    for level, stages in changes.items():
        for entry in stages:
            log = entry["log"]
            rows.append([level, entry["stage"], log["inserted"], entry["repeaters"], log["removed"],
                         entry["removed_repeaters"], log["resized"], entry["resized"][0]])
    lines += [".. table:: Repairs in each stage's log against the layout (added: repeaters off clock nets)", ""]
    lines += simple_table(["Level", "Stage", "Log inserted", "Layout added", "Log removed", "Layout removed",
                           "Log resized", "Layout resized"], rows) + [""]
    return lines


def write_nets(path, net_rows, slack_rows):
    with open(path, "w") as handle:
        handle.write("\t".join(["level", "group", "from", "to"] + [name for name, _ in SOURCES]) + "\n")
        for row in net_rows:
            handle.write("\t".join([row["level"], row["group"], row["from"], row["to"]] +
                                   [f"{row[name]:.6f}" for name, _ in SOURCES]) + "\n")
    with open(path.replace("nets", "endpoints"), "w") as handle:
        handle.write("\t".join(["level", "group", "endpoint"] + [name for name, _ in SOURCES]) + "\n")
        for row in slack_rows:
            handle.write("\t".join([row["level"], row["group"], row["endpoint"]] +
                                   [f"{row[name]:.6f}" for name, _ in SOURCES]) + "\n")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", help="sign-off's run folder, by default BUILD/signoff")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's sign-off run in a folder of its own, in place of SIGNOFF/LEVEL")
    parser.add_argument("--tops", default="marina_trg", help="the levels that are tops, whose long buses are traced")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rc-script", required=True, help="the platform's wire values")
    parser.add_argument("--levels", default=" ".join(LEVELS))
    parser.add_argument("--worst", type=int, default=100, help="worst setup endpoints of each level")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    parser.add_argument("--sessions", type=int, default=2, help="sessions at once")
    parser.add_argument("--time-limit", type=int, default=1200)
    arguments = parser.parse_args()
    arguments.signoff = arguments.signoff or os.path.join(arguments.build, "signoff")
    arguments.layout = os.environ.get("LAYOUT", "")
    arguments.runs = dict(item.split("=", 1) for item in arguments.run)
    arguments.tops = arguments.tops.split()
    levels = arguments.levels.split()
    report_file = os.path.join(arguments.out, "report.rst")
    os.makedirs(arguments.out, exist_ok=True)
    for path in (report_file, os.path.join(arguments.out, "nets.tsv"), os.path.join(arguments.out, "endpoints.tsv")):
        if os.path.exists(path):
            os.remove(path)
    if not arguments.layout:
        fail("inputs", "LAYOUT names no layout tool command")
    if not os.path.isfile(arguments.rc_script):
        fail("inputs", f"{arguments.rc_script} is missing")
    for level in levels:
        needed = [os.path.join(arguments.build, level, f"{stage}.{kind}") for stage in ("9_final",)
                  for kind in ("odb", "def")]
        needed += [os.path.join(signoff_folder(arguments, level), "parasitics", f"{CORNER}.spef")]
        needed += [os.path.join(arguments.build, level, f"{stage}.def") for stage in STAGES]
        for path in needed:
            if not os.path.isfile(path):
                fail("inputs", f"{path} is missing")
    if failures:
        return finish()
    try:
        mixes = {}
        for level in levels:
            settings = read_settings(level, arguments.build)
            lengths, directions, values = layer_mix(os.path.join(arguments.build, level, "9_final.def"),
                                                    settings["tech_lef"], arguments.rc_script)
            used = values["horizontal"] + values["vertical"]
            mixes[level] = (lengths, directions, used)
            print(f"{level} layer mix: horizontal {used[0]:.4e} kohm/um {used[1]:.4e} pF/um, vertical "
                  f"{used[2]:.4e} kohm/um {used[3]:.4e} pF/um")
        buses = {level: bus_hops(arguments.build, level, os.path.join(arguments.build, level, "9_final.def"))
                 if level in arguments.tops else None for level in levels}

        # Sign-off's parasitics first, which choose the worst endpoints
        with ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
            references = dict(zip(levels, pool.map(lambda level: reference_session(arguments, level, buses[level]),
                                                   levels)))
        worst = {}
        jobs = []
        for level in levels:
            reference, bus_lines = references[level]
            worst[level] = select_worst(level, reference, arguments.worst)
            drivers = {hop[0] for bits in (buses[level] or {}).values() for entry in bits.values()
                       for hop in entry["hops"]}
            drivers.update(hop[0] for entry in worst[level] for hop in wire_delays(entry["points"]))
            missing = sorted(drivers & reference["unannotated"])
            if missing:
                raise MeasureError(f"{level}: {len(missing)} measured nets have no parasitics from spef, the first "
                                   f"driven by {missing[0]}")
            lines = bus_lines + [(f"worst:{number}", entry["endpoint"]) +
                                 tuple(pin for pin, arrival, kind in entry["points"][:-1])
                                 for number, entry in enumerate(worst[level])]
            listing = write_endpoints(os.path.join(arguments.out, f"{level}_endpoints.txt"), lines)
            for source in ESTIMATES:
                jobs.append((level, source, listing, mixes[level][2] if source == "layer_mix" else None))
        with ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
            results = list(pool.map(lambda job: run_session(arguments, job[0], job[1], job[2], 0, job[3]), jobs))
        estimates = defaultdict(dict)
        for (level, source, listing, wire_rc), session in zip(jobs, results):
            estimates[level][source] = session
            if source == "layer_mix":
                if session["wire_rc"] is None or any(abs(a - b) > 1e-6 * abs(b) for a, b in
                                                     zip(session["wire_rc"], wire_rc)):
                    raise MeasureError(f"the {level} layer mix session set {session['wire_rc']}, not {wire_rc}")

        net_rows = []
        slack_rows = []
        for level in levels:
            nets, ends = compare(level, buses[level], references[level][0], estimates[level], worst[level])
            net_rows += nets
            slack_rows += ends
        changes = {level: stage_changes(arguments, level) for level in levels}
        lines = report(arguments, mixes, net_rows, slack_rows, changes)
    except (MeasureError, layout.LayoutError, SettingsError, OSError, ValueError, KeyError) as error:
        fail("wire-estimate", f"cannot measure: {error}")
        return finish()
    write_nets(os.path.join(arguments.out, "nets.tsv"), net_rows, slack_rows)
    with open(report_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return finish()


def finish():
    print(f"wire-estimate: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
