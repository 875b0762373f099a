#!/usr/bin/env python3
import argparse
import itertools
import math
import multiprocessing
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

import layout
from settings import SettingsError, lef_files, read_settings, tcl_list

# BUSES
# Each end of a bus is an instance pattern, a pin pattern and the bit that a matching pin carries. A bit of None
# leaves the pin out of the bus.
REGISTER = r"(?:_reg)?\[(\d+)\](?:\$\w+)?"


def register_bit(instance, pin):
    return int(instance[1])


def stage_bit(instance, pin):
    # The last three tag bits (valid, mark, store-qualify) are gated by the deliverable flag on their way out
    bit = int(instance[1])
    return bit if bit < 285 else None


# From release 3.0 on each delay-line macro sits in a block that the line depth chooses
LINE_MACRO = r"(?:line_macro\.)?"
TAG_MACRO = r"(?:tag_macro\.)?"

# Repeaters stand in the logic column, the column gaps and the east region. The capture bus may also take one beside
# its west station in the west strip, where the built bus has its first. The row gaps are placement blockages.
CELL_REGIONS = {"logic column", "column gap 1", "column gap 2", "east region"}
CAPTURE_REGIONS = CELL_REGIONS | {"west strip"}

BUSES = [
    {"name": "capture", "title": "capture bus, west station to east station", "width": 320,
     "drivers": [(rf"u_capture_west\.bus_out{REGISTER}", r"Q", register_bit)],
     "loads": [(rf"u_capture_east\.bus_out{REGISTER}", r"D", register_bit)],
     "repeater_regions": CAPTURE_REGIONS, "built_in_margins": True},
    {"name": "sample", "title": "partition sample_out to the delay line's write registers", "width": 256,
     "drivers": [(r"u_group(\d)", r"sample_out\[(\d+)\]", lambda instance, pin: 64 * int(instance[1]) + int(pin[1]))],
     "loads": [(rf"u_delay_line\.sample_write_data{REGISTER}", r"D", register_bit)],
     "repeater_regions": CELL_REGIONS},
    {"name": "read", "title": "SRAM dout1 to the read-data stage", "width": 288,
     "drivers": [(rf"u_delay_line\.sample_bank\[(\d)\]\.{LINE_MACRO}u_sram\.u_macro", r"dout1\[(\d+)\]",
                  lambda instance, pin: 32 * int(instance[1]) + int(pin[1])),
                 (rf"u_delay_line\.{TAG_MACRO}u_tag_sram\.u_macro", r"dout1\[(\d+)\]",
                  lambda instance, pin: 256 + int(pin[1]))],
     "loads": [(rf"u_delay_line\.read_data_stage{REGISTER}", r"D", register_bit)],
     "repeater_regions": CELL_REGIONS},
    {"name": "trace", "title": "read-data stage to the trace output registers", "width": 285,
     "drivers": [(rf"u_delay_line\.read_data_stage{REGISTER}", r"Q", stage_bit)],
     "loads": [(rf"u_delay_line\.trace_data_out{REGISTER}", r"D", register_bit),
               (rf"u_delay_line\.trace_time_out{REGISTER}", r"D", lambda instance, pin: 256 + int(instance[1]))],
     "repeater_regions": CELL_REGIONS},
]

# CORNERS
# Setup is judged at the slow corner, hold at the fast one and power at the typical one
CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}

# ESTIMATE
# Candidate repeaters of a new plan, and the sizes that a driving register may take
PLAN_CELLS = ["sky130_fd_sc_hd__buf_2", "sky130_fd_sc_hd__buf_4", "sky130_fd_sc_hd__buf_6",
              "sky130_fd_sc_hd__buf_8", "sky130_fd_sc_hd__buf_12", "sky130_fd_sc_hd__buf_16"]
REGISTER_SIZES = ["1", "2", "4"]
# A repeater at a site's edge stands this far inside it (um)
SITE_EDGE = 5.0
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "VPWRIN", "LOWLVPWR", "KAPWR", "vccd1", "vssd1"}
# Far-end slew of a ramp through an RC line grows by ln(9) times its Elmore delay
SLEW_PER_ELMORE = math.log(9.0)

failures = []


def fail(item, detail):
    print(f"FAIL {item}: {detail}")
    failures.append(item)


def plain(name):
    return name.replace("\\", "")


def median(values):
    return statistics.median(values) if values else 0.0


# LIBERTY
class LibertyError(Exception):
    pass


class Group:
    __slots__ = ("kind", "args", "attrs", "tables", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.tables = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


SKIP = re.compile(r"(?:\s+|/\*.*?\*/|\\(?=\s))+", re.S)
WORD = re.compile(r"[A-Za-z_][\w.]*")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?|-?\.\d+(?:[eE][-+]?\d+)?")


def parse_body(text, position, group):
    while True:
        match = SKIP.match(text, position)
        if match:
            position = match.end()
        if position >= len(text) or text[position] == "}":
            return position + 1
        match = WORD.match(text, position)
        if not match:
            raise LibertyError(f"unparsed Liberty text: {text[position:position + 60]!r}")
        name = match.group()
        position = match.end()
        match = SKIP.match(text, position)
        if match:
            position = match.end()
        mark = text[position]
        if mark == ":":
            end = text.find(";", position)
            line_end = text.find("\n", position)
            if end < 0 or 0 <= line_end < end:
                end = line_end
            group.attrs[name] = text[position + 1:end].strip().strip('"')
            position = end + 1
        elif mark == "(":
            end = text.find(")", position)
            args = text[position + 1:end]
            position = end + 1
            match = SKIP.match(text, position)
            if match:
                position = match.end()
            if position < len(text) and text[position] == "{":
                child = Group(name, args.strip().strip('"'))
                position = parse_body(text, position + 1, child)
                group.groups.append(child)
            else:
                if position < len(text) and text[position] == ";":
                    position += 1
                rows = re.findall(r'"([^"]*)"', args) or [args]
                group.tables[name] = [[float(value) for value in NUMBER.findall(row)] for row in rows]
        else:
            raise LibertyError(f"unparsed Liberty text after {name}: {text[position:position + 60]!r}")


class Liberty:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", self.text, re.M)]
        if not starts:
            raise LibertyError(f"{path} has no cells")
        header = Group("library", "")
        body = self.text[self.text.index("{") + 1:starts[0].start()]
        parse_body(body, 0, header)
        self.units_check(header)
        self.templates = {group.args: group for group in header.children("lu_table_template")}
        self.templates.update({group.args: group for group in header.children("power_lut_template")})
        self.voltage = float(header.attrs.get("nom_voltage", "nan"))
        self.default_max_transition = float(header.attrs.get("default_max_transition", "inf"))
        self.starts = {match.group(1): match.end() for match in starts}
        self.cells = {}

    def units_check(self, header):
        time = header.attrs.get("time_unit", "").lower()
        load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*\"?(\w+)\"?\s*\)", self.text[:50000])
        if time != "1ns" or not load or float(load.group(1)) != 1.0 or load.group(2).lower() != "pf":
            raise LibertyError(f"{self.path} is not in ns and pF")

    def cell(self, name):
        if name not in self.cells:
            if name not in self.starts:
                raise LibertyError(f"{self.path} has no cell {name}")
            group = Group("cell", name)
            parse_body(self.text, self.starts[name], group)
            self.cells[name] = group
        return self.cells[name]

    def has(self, name):
        return name in self.starts

    def pin(self, cell, name):
        """A pin's group, with the attributes of its bus where the pin leaves them out"""
        group = self.cell(cell)
        base = name.split("[")[0]
        for pin in group.children("pin"):
            if pin.args == name:
                return pin
        for bus in group.children("bus"):
            if bus.args != base:
                continue
            for pin in bus.children("pin"):
                match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pin.args)
                bit = int(name[len(base) + 1:-1])
                if pin.args == name or match and min(int(match[2]), int(match[3])) <= bit <= \
                        max(int(match[2]), int(match[3])):
                    merged = Group("pin", name)
                    merged.attrs = {**bus.attrs, **pin.attrs}
                    merged.groups = pin.groups
                    return merged
        raise LibertyError(f"{self.path}: cell {cell} has no pin {name}")

    def value(self, cell, pin, attribute, default=None):
        found = self.pin(cell, pin).attrs.get(attribute)
        if found is None:
            if default is None:
                raise LibertyError(f"{self.path}: {cell}/{pin} has no {attribute}")
            return default
        return float(found)

    def capacitance(self, cell, pin):
        return self.value(cell, pin, "capacitance")

    def max_transition(self, cell, pin):
        return self.value(cell, pin, "max_transition", self.default_max_transition)

    def max_capacitance(self, cell, pin):
        return self.value(cell, pin, "max_capacitance", math.inf)

    def lookup(self, table_group, values):
        """Table value at the given variables, linear between and beyond the table's points"""
        template = self.templates.get(table_group.args)
        names = []
        indices = []
        for number in (1, 2):
            key = f"index_{number}"
            variable = template.attrs.get(f"variable_{number}") if template else None
            index = table_group.tables.get(key) or (template.tables.get(key) if template else None)
            if variable is None or index is None:
                break
            names.append(variable)
            indices.append(index[0])
        rows = table_group.tables["values"]
        if not names:
            return rows[0][0]
        points = [values[name] for name in names]
        if len(names) == 1:
            return interpolate(indices[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], points[0])
        column = [interpolate(indices[1], row, points[1]) for row in rows]
        return interpolate(indices[0], column, points[0])

    def arcs(self, cell, pin, related=None, kinds=None):
        found = []
        for timing in self.pin(cell, pin).children("timing"):
            if related is not None and timing.attrs.get("related_pin") != related:
                continue
            if kinds is not None and timing.attrs.get("timing_type", "combinational") not in kinds:
                continue
            found.append(timing)
        if not found:
            raise LibertyError(f"{self.path}: {cell}/{pin} has no timing arc from {related or 'any pin'}")
        return found

    def propagate(self, cell, pin, related, kinds, inputs, load, derate, early=False):
        """Arrival and transition of each output edge, from the input edges that each arc's sense takes: the
        latest and slowest, or the earliest and fastest"""
        pick = min if early else max
        values = {"total_output_net_capacitance": load}
        outputs = {}
        for timing in self.arcs(cell, pin, related, kinds):
            tables = {group.kind: group for group in timing.groups}
            sense = timing.attrs.get("timing_sense", "non_unate")
            clocked = timing.attrs.get("timing_type", "combinational") in ("rising_edge", "falling_edge")
            for edge, other in (("rise", "fall"), ("fall", "rise")):
                if f"cell_{edge}" not in tables:
                    continue
                if clocked or sense == "non_unate":
                    sources = (edge, other)
                else:
                    sources = (edge,) if sense == "positive_unate" else (other,)
                for source in sources:
                    arrival, slew = inputs[source]
                    values["input_net_transition"] = values["related_pin_transition"] = slew
                    delay = self.lookup(tables[f"cell_{edge}"], values) * derate
                    transition = self.lookup(tables[f"{edge}_transition"], values) \
                        if f"{edge}_transition" in tables else 0.0
                    if edge in outputs:
                        outputs[edge] = (pick(outputs[edge][0], arrival + delay), pick(outputs[edge][1], transition))
                    else:
                        outputs[edge] = (arrival + delay, transition)
        if set(outputs) != {"rise", "fall"}:
            raise LibertyError(f"{self.path}: {cell}/{pin} lacks a rise or fall table")
        return outputs

    def constraint(self, check, cell, pin, related, edge, data_slew, clock_slew):
        """Setup or hold time of a data edge, the largest over the pin's tables of that check"""
        values = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
        worst = None
        for timing in self.arcs(cell, pin, related, {f"{check}_rising", f"{check}_falling"}):
            for group in timing.groups:
                if group.kind == f"{edge}_constraint":
                    value = self.lookup(group, values)
                    worst = value if worst is None else max(worst, value)
        if worst is None:
            raise LibertyError(f"{self.path}: {cell}/{pin} has no {check} table for a {edge}")
        return worst

    def energy(self, cell, pin, related, slew, load):
        """Internal energy of one rising and one falling output transition, in pJ"""
        values = {"input_transition_time": slew, "input_net_transition": slew,
                  "total_output_net_capacitance": load}
        total = 0.0
        for power in self.pin(cell, pin).children("internal_power"):
            if power.attrs.get("related_pin", related) != related:
                continue
            for group in power.groups:
                if group.kind in ("rise_power", "fall_power"):
                    total += self.lookup(group, values)
        return total

    def pin_energy(self, cell, pin, slew):
        """Internal energy of one rise and one fall at an input pin, averaged over the pin's state conditions"""
        values = {"input_transition_time": slew, "input_net_transition": slew}
        energies = []
        for power in self.pin(cell, pin).children("internal_power"):
            energies.append(sum(self.lookup(group, values) for group in power.groups
                                if group.kind in ("rise_power", "fall_power")))
        return sum(energies) / len(energies) if energies else 0.0

    def leakage(self, cell):
        return float(self.cell(cell).attrs.get("cell_leakage_power", "0"))


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < point:
        upper += 1
    lower = upper - 1
    span = index[upper] - index[lower]
    if span == 0:
        return values[lower]
    return values[lower] + (values[upper] - values[lower]) * (point - index[lower]) / span


# DEF NETS
def read_nets(path):
    """Each net's connections and its routed length per layer"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS\b", text, re.M | re.S)
    if not match:
        raise layout.LayoutError(f"{path}: no NETS section")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    connections = {}
    statements = {}
    for statement in match.group(1).split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        net = plain(words[1])
        head, _, routing = (words[2] if len(words) > 2 else "").partition("+")
        connections[net] = [(plain(instance), pin) for instance, pin in
                            re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        statements[net] = routing
    return connections, statements, units


def routed_lengths(routing, units):
    lengths = Counter()
    words = routing.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    last = None
    i = 0
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[i + 1]
            last = None
            i += 2
            continue
        if word == "(":
            end = words.index(")", i)
            values = words[i + 1:end]
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None and layer is not None:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            i = end + 1
            continue
        if word == "VIRTUAL":
            end = words.index(")", i)
            values = words[i + 2:end]
            last = (int(values[0]) / units, int(values[1]) / units)
            i = end + 1
            continue
        if word == "RECT":
            i = words.index(")", i) + 1
            continue
        if word in ("MASK", "STYLE", "SHAPE", "USE", "SOURCE", "WEIGHT", "TAPERRULE", "NONDEFAULTRULE"):
            i += 2
            continue
        i += 1
    return lengths


def first_stages(level_dir, names):
    """The earliest stage database whose DEF holds each named instance"""
    stages = []
    for path in os.listdir(level_dir):
        match = re.fullmatch(r"(\d+)_([a-z_]+)\.def", path)
        if match:
            stages.append((int(match.group(1)), path[:-4]))
    found = {}
    for number, stage in sorted(stages):
        with open(os.path.join(level_dir, stage + ".def")) as handle:
            text = handle.read()
        match = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
        if not match:
            raise layout.LayoutError(f"{stage}.def has no COMPONENTS section")
        for name in re.findall(r"^\s*-\s+(\S+)", match.group(1), re.M):
            name = plain(name)
            if name in names and name not in found:
                found[name] = stage
    return found, [stage for number, stage in sorted(stages)]


# SPEF
def read_spef(path, wanted):
    """Total capacitance (pF) and summed resistance (ohm) of the wanted nets"""
    found = {}
    names = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line:
                    index, _, name = line.strip().partition(" ")
                    name = plain(name)
                    if name in wanted:
                        names[index] = name
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1]) or (plain(words[1]) if plain(words[1]) in wanted else None)
                current = name
                if name is not None:
                    found[name] = [float(words[2]), 0.0]
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif line.startswith("*"):
                section = None
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    found[current][1] += float(words[3])
    return found


# INPUTS
def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        need = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header[:len(need)] != need:
            raise ValueError(f"{path} has columns {header}, not {need}")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            power[words[0]] = tuple(float(value) for value in words[2:6])
    return power


def read_signoff_slack(path, check):
    """Worst setup or hold slack of each endpoint pin in sign-off's timing facts"""
    slack = {}
    delay = "max" if check == "setup" else "min"
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) >= 7 and words[0] == "slack" and words[1] == delay and words[2] == check:
                value = float(words[4])
                slack[words[5]] = min(value, slack.get(words[5], value))
    return slack


SOURCED = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$", re.M)


def constraint_text(path):
    """The constraints with each file that they source from beside them (the derivative's take marina_trg's) in
    place"""
    text = open(path).read()
    return SOURCED.sub(lambda match: constraint_text(os.path.join(os.path.dirname(path), match.group(1))), text)


def read_derates(path):
    """Early and late derates, each general and per library cell, and the design's slew limit"""
    text = constraint_text(path)
    derates = {}
    for side in ("early", "late"):
        general = re.search(rf"set_timing_derate\s+-{side}\s+([\d.]+)\s*$", text, re.M)
        if not general:
            raise ValueError(f"{path} sets no {side} derate")
        cells = {name: float(value) for value, name in
                 re.findall(rf"set_timing_derate\s+-{side}\s+([\d.]+)\s+-cell_delay\s+\[get_lib_cells\s+\*/(\S+)\]",
                            text)}
        derates[side] = (float(general.group(1)), cells)
    limit = re.search(r"set_max_transition\s+([\d.]+)\s+\[current_design\]", text)
    return derates, float(limit.group(1)) if limit else math.inf


# STATIC TIMING
PATH_ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+"
                      r"(\S+)\s+\((\S+)\)")


def escaped(pin):
    return pin.replace("[", "\\[").replace("]", "\\]")


def run_sta(arguments, design, endpoints, corner, delay, pins=()):
    listing = os.path.join(arguments.work, "endpoints.txt")
    with open(listing, "w") as handle:
        for bus, pin in endpoints:
            handle.write(f"{bus}\t{escaped(pin)}\n")
    files = arguments.corner_files[corner]
    environment = dict(os.environ, LEFS=" ".join(lef_files(design["settings"])), LIBERTY=" ".join(files["liberty"]),
                       DEF=arguments.def_file, SPEF=files["spef"], SDC=files["sdc"], ENDPOINTS=listing, DELAY=delay)
    environment.pop("PINS", None)
    if pins:
        environment["PINS"] = os.path.join(arguments.work, "pins.txt")
        with open(environment["PINS"], "w") as handle:
            handle.writelines(f"{escaped(instance)}/{pin}\n" for instance, pin in pins)
    log = os.path.join(arguments.work, f"sta_{corner}.log")
    command = [arguments.openroad, "-no_splash", "-no_init", "-exit", "-threads", str(arguments.threads),
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "bus_repeaters.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.time_limit)
        except (OSError, subprocess.SubprocessError) as error:
            raise RuntimeError(f"the timing session did not run: {error}")
    if result.returncode:
        raise RuntimeError(f"the timing session ended with {result.returncode}, see {log}")
    return parse_sta(log, len(endpoints), len(pins))


def parse_sta(log, expected, expected_pins):
    paths = {}
    clocks = {}
    slews = {}
    current = None
    done = None
    slew_count = 0 if not expected_pins else None
    after_arrival = False
    for line in open(log):
        if line.startswith("bus_repeaters slew\t"):
            _, name, value = line.rstrip("\n").split("\t")
            slews[plain(name)] = float(value)
            continue
        if line.startswith("bus_repeaters slews\t"):
            slew_count = int(line.split("\t")[1])
            continue
        if line.startswith("bus_repeaters endpoint\t"):
            current = {"rows": [], "check": None, "slack": None, "required": None}
            paths[plain(line.rstrip("\n").split("\t")[2])] = current
            after_arrival = False
            continue
        if line.startswith("bus_repeaters clock\t"):
            _, name, period = line.rstrip("\n").split("\t")
            clocks[name] = float(period)
            continue
        if line.startswith("bus_repeaters missing\t"):
            raise RuntimeError(f"the timing session finds no pin {line.split(chr(9))[2].strip()}")
        if line.startswith("bus_repeaters done\t"):
            done = int(line.split("\t")[1])
            current = None
            continue
        if current is None:
            continue
        match = re.search(r"clock (\S+) \((?:rise|fall) edge\)", line)
        if match and "clock" not in current:
            current["clock"] = match.group(1)
            continue
        if "data arrival time" in line and not after_arrival:
            current["arrival"] = float(line.split()[0])
            after_arrival = True
            continue
        if re.search(r"library (setup|hold) time", line):
            current["check"] = float(line.split()[0])
            continue
        if "data required time" in line and current["required"] is None:
            current["required"] = float(line.split()[0])
            continue
        if "slack (" in line:
            current["slack"] = float(line.split()[0])
            continue
        match = PATH_ROW.match(line)
        if match and not after_arrival:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            current["rows"].append({"pin": pin, "cell": cell, "cap": float(cap) if cap else None,
                                    "slew": float(slew), "delay": float(delay), "time": float(time)})
    if done != expected:
        raise RuntimeError(f"the timing session reported {done} of {expected} endpoints, see {log}")
    if slew_count != expected_pins or len(slews) != expected_pins:
        raise RuntimeError(f"the timing session reported the slew of {slew_count} of {expected_pins} pins, see {log}")
    for name, path in paths.items():
        if path["slack"] is None or path["check"] is None or not path["rows"] or path.get("clock") not in clocks:
            raise RuntimeError(f"the timing session gave no path to {name}, see {log}")
        path["period"] = clocks[path["clock"]]
        path["launch"] = path["rows"][0]["time"]
        path["reference"] = path["required"] - path["check"]
    return paths, slews


# DESIGN
def load_design(arguments):
    settings = read_settings(arguments.level, arguments.build)
    library = layout.Library(lef_files(settings))
    design = layout.Design(arguments.def_file, library, routes=False)
    connections, statements, units = read_nets(arguments.def_file)
    components = {plain(component.name): component for component in design.components}
    pins_of = defaultdict(dict)
    for net, members in connections.items():
        for instance, pin in members:
            pins_of[instance][pin] = net
    return {"settings": settings, "library": library, "design": design, "components": components,
            "connections": connections, "statements": statements, "units": units, "pins_of": pins_of}


def repeater_pins(macro):
    """The input and output of a cell with one input A and one output X or Y, else None"""
    signals = {pin: direction for pin, direction in macro.directions.items() if pin not in SUPPLY_PINS}
    inputs = [pin for pin, direction in signals.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in signals.items() if direction == "OUTPUT"]
    if inputs == ["A"] and len(outputs) == 1 and outputs[0] in ("X", "Y") and len(signals) == 2:
        return "A", outputs[0]
    return None


def pin_position(data, instance, pin):
    component = data["components"][instance]
    shapes = data["design"].pin_shapes(component, pin)
    if not shapes:
        x1, y1, x2, y2 = data["design"].box(component)
    else:
        x1, y1, x2, y2 = shapes[0][1]
    return ((x1 + x2) / 2, (y1 + y2) / 2)


def regions(data):
    """Floorplan regions from the placed partitions and SRAMs"""
    blocks = defaultdict(list)
    for component in data["design"].components:
        macro = data["library"].macros.get(component.master)
        if macro is not None and macro.kind.startswith("BLOCK"):
            blocks[component.master].append(data["design"].box(component))
    srams = [box for name, boxes in blocks.items() if name.startswith("sky130_sram") for box in boxes]
    partitions = [box for name, boxes in blocks.items() if not name.startswith("sky130_sram") for box in boxes]
    if not partitions or not srams:
        raise layout.LayoutError("the layout has no partitions or no SRAM bank")
    columns = sorted({(box[0], box[2]) for box in srams})
    rows = sorted({(box[1], box[3]) for box in srams})
    return {
        "die": data["design"].die,
        "partition_boxes": partitions,
        "sram_boxes": srams,
        "west": min(box[0] for box in partitions),
        "partitions": max(box[2] for box in partitions),
        "bank": (columns[0][0], columns[-1][1], rows[0][0], rows[-1][1]),
        "column_gaps": [(columns[k][1], columns[k + 1][0]) for k in range(len(columns) - 1)],
        "row_gaps": [(rows[k][1], rows[k + 1][0]) for k in range(len(rows) - 1)],
    }


REGION_NAMES = ["west strip", "partition channels", "over partitions", "logic column", "column gap 1", "column gap 2",
                "row gaps", "bank edge", "over SRAM", "east region"]


def region_of(floorplan, point):
    x, y = point
    left, right, bottom, top = floorplan["bank"]
    if x < floorplan["west"]:
        return "west strip"
    if x < floorplan["partitions"]:
        inside = any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in floorplan["partition_boxes"])
        return "over partitions" if inside else "partition channels"
    if x < left:
        return "logic column"
    if x >= right:
        return "east region"
    for number, (begin, end) in enumerate(floorplan["column_gaps"], 1):
        if begin <= x < end:
            return f"column gap {number}"
    if any(begin <= y < end for begin, end in floorplan["row_gaps"]):
        return "row gaps"
    if y < bottom or y >= top:
        return "bank edge"
    if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in floorplan["sram_boxes"]):
        return "over SRAM"
    return "bank edge"


def site_positions(floorplan):
    """The places where a plan may put repeaters, each with its middle and its bounds in x"""
    left, right = floorplan["bank"][:2]
    sites = [("logic column", (floorplan["partitions"] + left) / 2, (floorplan["partitions"], left))]
    for number, (begin, end) in enumerate(floorplan["column_gaps"], 1):
        sites.append((f"column gap {number}", (begin + end) / 2, (begin, end)))
    sites.append(("east region", (right + floorplan["die"][2]) / 2, (right, floorplan["die"][2])))
    return sites


# TRACING
def bus_ends(data, specs):
    found = {}
    for instance, pins in data["pins_of"].items():
        for instance_pattern, pin_pattern, bit_of in specs:
            instance_match = re.fullmatch(instance_pattern, instance)
            if not instance_match:
                continue
            for pin in pins:
                pin_match = re.fullmatch(pin_pattern, pin)
                if pin_match:
                    bit = bit_of(instance_match, pin_match)
                    if bit is not None:
                        if bit in found:
                            raise ValueError(f"bit {bit} has two ends, {found[bit]} and {(instance, pin)}")
                        found[bit] = (instance, pin)
    return found


def trace_bit(data, start, target, load_bits, repeaters):
    """Walks from a driver pin through repeaters to the target pin; returns the chain or an error"""
    frontier = [(start, [], [])]
    reached = []
    side = []
    seen = set()
    while frontier:
        (instance, pin), chain, nets = frontier.pop()
        net = data["pins_of"][instance].get(pin)
        if net is None or net in seen:
            continue
        seen.add(net)
        nets = nets + [net]
        for member in data["connections"][net]:
            if member == (instance, pin):
                continue
            if member == target:
                reached.append((chain, nets))
                continue
            if member in load_bits:
                return None, f"reaches the other bit's pin {member[0]}/{member[1]}"
            component = data["components"].get(member[0])
            ends = repeaters.get(component.master) if component is not None else None
            if ends is not None and member[1] == ends[0]:
                frontier.append(((member[0], ends[1]), chain + [member[0]], nets))
            else:
                side.append(member)
    if len(reached) != 1:
        return None, "does not reach its load pin through buffers and inverters" if not reached else \
            "reaches its load pin more than once"
    chain, nets = reached[0]
    return {"repeaters": chain, "nets": nets, "side": side, "side_repeaters": len(seen) - len(nets)}, None


def trace_bus(data, bus, repeaters):
    drivers = bus_ends(data, bus["drivers"])
    loads = bus_ends(data, bus["loads"])
    load_bits = {end: bit for bit, end in loads.items()}
    bits = {}
    missing = []
    for bit in range(bus["width"]):
        if bit not in drivers or bit not in loads:
            missing.append(f"bit {bit} has no {'driver' if bit not in drivers else 'load'} pin")
            continue
        others = {end: other for end, other in load_bits.items() if other != bit}
        result, error = trace_bit(data, drivers[bit], loads[bit], others, repeaters)
        if error:
            missing.append(f"bit {bit} ({drivers[bit][0]}/{drivers[bit][1]}) {error}")
            continue
        result["driver"] = drivers[bit]
        result["load"] = loads[bit]
        bits[bit] = result
    return bits, missing


# MEASURES
def measure_bus(data, bus, bits, floorplan, power, spef_slow):
    components = data["components"]
    cells = Counter()
    prefixes = Counter()
    placed = Counter()
    counts = []
    spacing = []
    stages = []
    direct = []
    routed = []
    layers = Counter()
    repeater_power = [0.0, 0.0, 0.0, 0.0]
    driver_power = [0.0, 0.0, 0.0, 0.0]
    missing_power = []
    block_drivers = set()
    inverting = []
    for bit, result in sorted(bits.items()):
        chain = result["repeaters"]
        counts.append(len(chain))
        points = [pin_position(data, *result["driver"])]
        for name in chain:
            component = components[name]
            cells[component.master.split("__")[-1]] += 1
            prefixes[re.sub(r"\d+$", "", name) or name] += 1
            box = data["design"].box(component)
            center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            placed[region_of(floorplan, center)] += 1
            points.append(center)
            if name not in power:
                missing_power.append(name)
            else:
                for k in range(4):
                    repeater_power[k] += power[name][k]
        points.append(pin_position(data, *result["load"]))
        hops = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
        stages.extend(hops)
        spacing.extend(hops[1:-1])
        direct.append(abs(points[0][0] - points[-1][0]) + abs(points[0][1] - points[-1][1]))
        length = 0.0
        for net in result["nets"]:
            net_layers = routed_lengths(data["statements"][net], data["units"])
            if not net_layers:
                fail(f"{bus['name']} bit {bit}", f"net {net} has no routing in the DEF")
            layers.update(net_layers)
            length += sum(net_layers.values())
            if net not in spef_slow:
                fail(f"{bus['name']} bit {bit}", f"net {net} is not in the slow corner's SPEF")
        routed.append(length)
        result["routed"] = length
        result["direct"] = direct[-1]
        result["points"] = points
        driver = result["driver"][0]
        master = data["library"].macros[components[driver].master]
        if master.kind.startswith("BLOCK"):
            block_drivers.add(driver)
        elif driver not in power:
            missing_power.append(driver)
        else:
            for k in range(4):
                driver_power[k] += power[driver][k]
        flips = sum(1 for name in chain if repeater_ends(data, name)[1] == "Y")
        if flips % 2:
            inverting.append(bit)
    for name in missing_power:
        fail(f"{bus['name']} power", f"{name} has no row in the power table")
    for bit in inverting:
        fail(f"{bus['name']} bit {bit}", "passes an odd number of inverters")
    return {"counts": counts, "cells": cells, "prefixes": prefixes, "placed": placed, "spacing": spacing,
            "stages": stages, "direct": direct, "routed": routed, "layers": layers,
            "repeater_power": repeater_power, "driver_power": driver_power, "block_drivers": sorted(block_drivers)}


def repeater_ends(data, name):
    return repeater_pins(data["library"].macros[data["components"][name].master])


# WIRE MODEL
def tech_rc(tech_lef, layer):
    """Resistance (ohm/um) and ground capacitance (pF/um) of a minimum-width wire from the technology LEF"""
    text = open(tech_lef).read()
    match = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"{tech_lef} has no layer {layer}")
    body = match.group(1)

    def number(key):
        found = re.search(rf"^\s*{key}\s+([\d.eE+-]+)\s*;", body, re.M)
        if not found:
            raise ValueError(f"{tech_lef}: layer {layer} has no {key}")
        return float(found.group(1))

    width = number("WIDTH")
    resistance = number(r"RESISTANCE\s+RPERSQ") / width
    capacitance = number(r"CAPACITANCE\s+CPERSQDIST") * width + 2 * number("EDGECAPACITANCE")
    return resistance, capacitance, width


def platform_rc(script, layer):
    text = open(script).read()
    match = re.search(rf"set_layer_rc\s+-layer\s+{layer}\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)", text)
    if not match:
        raise ValueError(f"{script} sets no RC for {layer}")
    return float(match.group(2)) * 1000.0, float(match.group(1))


class Stage:
    __slots__ = ("edges", "delay", "slew", "far_slew", "load", "wire_delay")


def evaluate_stage(lib, cell, out_pin, related, kinds, inputs, wire_r, wire_c, pin_c, derate, early=False):
    """One driver and its wire: output edges at the far end, with the wire as a lumped load and its Elmore delay"""
    stage = Stage()
    stage.load = wire_c + pin_c
    near = lib.propagate(cell, out_pin, related, kinds, inputs, stage.load, derate[0], early)
    elmore = wire_r * (wire_c / 2 + pin_c) * 1e-3
    stage.wire_delay = elmore * derate[1]
    stage.edges = {edge: (arrival + stage.wire_delay, math.hypot(slew, SLEW_PER_ELMORE * elmore))
                   for edge, (arrival, slew) in near.items()}
    stage.slew = max(slew for _, slew in near.values())
    stage.far_slew = max(slew for _, slew in stage.edges.values())
    stage.delay = max(arrival for arrival, _ in stage.edges.values()) - max(arrival for arrival, _ in inputs.values())
    return stage


def clock_edges(slew):
    return {"rise": (0.0, slew), "fall": (0.0, slew)}


def largest_slew(edges):
    return max(slew for _, slew in edges.values())


def required_shift(lib, cell, pin, edges, clock_slew):
    """Latest data arrival plus the setup time at its slew, over both data edges"""
    return max(arrival + lib.constraint("setup", cell, pin, "CLK", edge, slew, clock_slew)
               for edge, (arrival, slew) in edges.items())


def hold_shift(lib, cell, pin, edges, clock_slew):
    """Earliest data arrival less the hold time at its slew, over both data edges"""
    return min(arrival - lib.constraint("hold", cell, pin, "CLK", edge, slew, clock_slew)
               for edge, (arrival, slew) in edges.items())


# PRESENT CHAINS
def lib_for(context, cell, corner):
    libraries = context["libraries"]
    if cell in libraries["blocks"]:
        return libraries["blocks"][cell][corner]
    return libraries[corner]


def master_of(context, instance):
    return context["data"]["components"][instance].master


def member_cap(context, member, corner):
    instance, pin = member
    if instance == "PIN":
        raise ValueError(f"port {pin} sits on a bus net")
    cell = master_of(context, instance)
    return lib_for(context, cell, corner).capacitance(cell, pin)


def driver_arc(context, cell, pin, corner):
    lib = lib_for(context, cell, corner)
    arcs = lib.arcs(cell, pin, kinds={"rising_edge", "falling_edge"})
    return lib, arcs[0].attrs.get("related_pin"), {"rising_edge", "falling_edge"}


def derates(context, cell, corner):
    if corner == "typical":
        return 1.0, 1.0
    general, cells = context["derates"]["early" if corner == "fast" else "late"]
    return cells.get(cell, general), general


def model_present(context, result, corner, clock_slew):
    """Stage by stage through the present chain, with each net's extracted wire and its pins"""
    data = context["data"]
    spef = context[f"spef_{corner}"]
    drivers = [result["driver"]] + [(name, repeater_ends(data, name)[1]) for name in result["repeaters"]]
    edges = clock_edges(clock_slew)
    stages = []
    for k, ((instance, out_pin), net) in enumerate(zip(drivers, result["nets"])):
        cell = master_of(context, instance)
        if k == 0:
            lib, related, kinds = driver_arc(context, cell, out_pin, corner)
        else:
            lib, related, kinds = lib_for(context, cell, corner), repeater_ends(data, instance)[0], None
        wire_c, wire_r = spef[net]
        pin_c = sum(member_cap(context, member, corner) for member in data["connections"][net]
                    if member != (instance, out_pin))
        stage = evaluate_stage(lib, cell, out_pin, related, kinds, edges, wire_r, wire_c, pin_c,
                               derates(context, cell, corner), corner == "fast")
        stages.append((instance, cell, out_pin, related, edges, stage))
        edges = stage.edges
    return edges, stages


def chain_pins(data, result):
    """Driver pin, each repeater's input and output, and load pin of one bit"""
    pins = [result["driver"]]
    for name in result["repeaters"]:
        ends = repeater_ends(data, name)
        pins += [(name, ends[0]), (name, ends[1])]
    return pins + [result["load"]]


def present_stages(context, result, stages):
    """The present chain's modelled stages in a plan's form, each with the pin it drives and its length"""
    pins = chain_pins(context["data"], result)
    points = result["points"]
    plan_form = []
    for k, (instance, cell, out_pin, related, inputs, stage) in enumerate(stages):
        next_instance, next_pin = pins[2 * k + 1]
        segment = (abs(points[k][0] - points[k + 1][0]), abs(points[k][1] - points[k + 1][1]))
        plan_form.append((cell, out_pin, related, inputs, stage, (master_of(context, next_instance), next_pin),
                          segment))
    return plan_form


def session_worst(context, result):
    """Worst slew and load of the present chain in the timing session against the limits of the model's stages:
    each stage's slew is the larger of those at its driver and at the pin it drives, each over rise and fall"""
    pins = chain_pins(context["data"], result)
    rows = {row["pin"]: row for row in result["path"]["rows"]}
    slews = context["slews"]
    worst_slew = worst_cap = None
    for k in range(len(pins) // 2):
        driver, driven = pins[2 * k], pins[2 * k + 1]
        cell = master_of(context, driver[0])
        limit, cap_limit = stage_limits(context, cell, driver[1], (master_of(context, driven[0]), driven[1]))
        slew = max(slews["/".join(driver)], slews["/".join(driven)])
        if worse(worst_slew, slew, limit):
            worst_slew = (slew, limit, "/".join(driven if slews["/".join(driven)] > slews["/".join(driver)]
                                                else driver))
        row = rows.get("/".join(driver))
        if row is None or row["cap"] is None:
            raise RuntimeError(f"the timing session's path to {'/'.join(result['load'])} gives no load at "
                               f"{'/'.join(driver)}")
        if worse(worst_cap, row["cap"], cap_limit):
            worst_cap = (row["cap"], cap_limit, "/".join(driver))
    return worst_slew, worst_cap


# PLANS
def bit_segments(result, chosen):
    """The x and y extent of each stage of a bit with repeaters at the chosen places, each a name and an x"""
    start = result["points"][0]
    end = result["points"][-1]
    points = [start]
    for name, x in sorted(chosen, key=lambda place: abs(place[1] - start[0])):
        points.append((x, start[1]))
    points.append(end)
    return [(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(points, points[1:])]


def bit_places(context, result, sites, plan, regions_allowed):
    """Where a plan may put a bit's repeaters: beside the driver, and at the west edge, middle or east edge of each
    allowed site, where that lies between driver and load"""
    start, end = result["points"][0][0], result["points"][-1][0]
    low, high = min(start, end) + 2 * SITE_EDGE, max(start, end) - 2 * SITE_EDGE
    places = {}
    if plan["anywhere"] or region_of(context["floorplan"], beside_point(result)) in regions_allowed:
        places["beside the driver"] = [("beside the driver", beside_point(result)[0])]
    for name, middle, (begin, finish) in sites:
        if name not in regions_allowed:
            continue
        choices = [(f"{name}, west edge", begin + SITE_EDGE), (f"{name}, middle", middle),
                   (f"{name}, east edge", finish - SITE_EDGE)]
        choices = [(label, x) for label, x in choices if low < x < high]
        if choices:
            places[name] = choices
    return places


def beside_point(result):
    start = result["points"][0]
    return (start[0] + (2.0 if result["points"][-1][0] >= start[0] else -2.0), start[1])


def wire_rc(wire, result, corner, segment):
    """Resistance (ohm) and capacitance (pF) of one stage's wire"""
    across, along = segment
    if wire["detour"]:
        detour = max(1.0, result["routed"] / result["direct"]) if result["direct"] > 0 else 1.0
        length = (across + along) * detour
        return wire["horizontal"][corner] * length, wire["capacitance"][corner] * length
    return (wire["horizontal"][corner] * across + wire["vertical"][corner] * along,
            wire["capacitance"][corner] * (across + along))


def evaluate_plan(context, wire, result, plan, segments, corner, clock_slew):
    """Stages of one bit: its driver, then the plan's repeaters, each with its wire"""
    driver_instance, driver_pin = result["driver"]
    driver_cell = plan["driver"] or master_of(context, driver_instance)
    load_cell = master_of(context, result["load"][0])
    std = context["libraries"][corner]
    edges = clock_edges(clock_slew)
    stages = []
    for k, segment in enumerate(segments):
        if k == 0:
            lib, related, kinds = driver_arc(context, driver_cell, driver_pin, corner)
            cell, out_pin = driver_cell, driver_pin
        else:
            lib, related, kinds, cell, out_pin = std, "A", None, plan["cell"], "X"
        if k == len(segments) - 1:
            pin_c = lib_for(context, load_cell, corner).capacitance(load_cell, result["load"][1])
            next_pin = (load_cell, result["load"][1])
        else:
            pin_c = std.capacitance(plan["cell"], "A")
            next_pin = (plan["cell"], "A")
        if k == 0:
            pin_c += result["side_c"][corner]
        resistance, capacitance = wire_rc(wire, result, corner, segment)
        stage = evaluate_stage(lib, cell, out_pin, related, kinds, edges, resistance, capacitance, pin_c,
                               derates(context, cell, corner), corner == "fast")
        stages.append((cell, out_pin, related, edges, stage, next_pin, segment))
        edges = stage.edges
    return stages


def stage_limits(context, cell, out_pin, next_pin):
    """Slew limit of a stage, at its driver and at the pin it drives, and its driver's load limit"""
    lib = lib_for(context, cell, "slow")
    slew_limit = min(context["slew_limit_sdc"], lib.max_transition(cell, out_pin),
                     lib_for(context, next_pin[0], "slow").max_transition(*next_pin))
    return slew_limit, lib.max_capacitance(cell, out_pin)


def worse(worst, value, limit):
    return worst is None or value / limit > worst[0] / worst[1]


def judge_stages(context, stages):
    """Worst slew against its limit and worst load against its driver's limit"""
    worst_slew = None
    worst_cap = None
    for cell, out_pin, related, inputs, stage, next_pin, segment in stages:
        limit, cap_limit = stage_limits(context, cell, out_pin, next_pin)
        slew = max(stage.slew, stage.far_slew)
        if worse(worst_slew, slew, limit):
            worst_slew = (slew, limit, cell.split("__")[-1])
        if worse(worst_cap, stage.load, cap_limit):
            worst_cap = (stage.load, cap_limit, cell.split("__")[-1])
    return worst_slew, worst_cap


def anchored(worst, offset, present_cell):
    """A modelled worst slew or load moved by the bit's offset, a share of its limit. An offset that lowers the
    figure is taken only where the worst stage has the same driving cell as the present chain's worst, since the
    model's error on one kind of stage says little about another."""
    value, limit, cell = worst
    if not math.isfinite(limit) or offset < 0 and cell != present_cell:
        return worst
    return (value + offset * limit, limit, cell)


def ratio(worst):
    return worst[0] / worst[1] if math.isfinite(worst[1]) else 0.0


def plan_options(context, bits, wires, regions_allowed):
    """Every plan of one repeater cell on each wire, with the driver as built or upsized, and with a repeater
    beside the driver kept to the allowed regions or let anywhere"""
    first = next(iter(bits.values()))
    driver_cell = master_of(context, first["driver"][0])
    drivers = [None]
    match = re.fullmatch(r"(sky130_fd_sc_hd__\w+?_)(\d+)", driver_cell)
    if match:
        for size in REGISTER_SIZES:
            name = match.group(1) + size
            if int(size) > int(match.group(2)) and context["libraries"]["slow"].has(name):
                drivers.append(name)
    outside = any(region_of(context["floorplan"], beside_point(result)) not in regions_allowed
                  for result in bits.values())
    options = [{"wire": "as built", "cell": None, "driver": None, "anywhere": False, "built": True}]
    options += [{"wire": wire, "cell": None, "driver": driver, "anywhere": False} for wire in wires
                for driver in drivers]
    for wire in wires:
        for cell in PLAN_CELLS:
            for driver in drivers:
                for anywhere in (False, True) if outside else (False,):
                    options.append({"wire": wire, "cell": cell, "driver": driver, "anywhere": anywhere})
    return options


def plan_name(item):
    plan = item["plan"]
    if plan.get("built"):
        places = ", ".join(f"{place} {count}" for place, count in item["places"].most_common())
        return f"as built: {places or 'no repeater'}; extracted wire"
    if plan["cell"] and item["count"]:
        places = ", ".join(f"{place} {count}" for place, count in item["places"].most_common())
        text = f"{plan['cell'].split('__')[-1]}: {places}"
    else:
        text = "no repeater"
    if plan["driver"]:
        text = f"driver {plan['driver'].split('__')[-1]}, {text}"
    return f"{text}; {plan['wire']} wire"


def try_places(context, wire, result, plan, chosen, arguments, bar=None):
    """One bit's outcome with repeaters at the chosen places. Where the slow corner alone already misses a limit
    and falls short of the bar, the fast corner is left out and None returned."""
    slow = context["libraries"]["slow"]
    load = result["load"]
    if plan.get("built"):
        chosen = result["built_places"]
        stages = result["present_stages"]
        segments = [stage[6] for stage in stages]
        shift = result["model_shift"]
    else:
        segments = bit_segments(result, chosen)
        stages = evaluate_plan(context, wire, result, plan, segments, "slow", result["clock_slew"])
        shift = required_shift(slow, master_of(context, load[0]), load[1], stages[-1][4].edges,
                               result["clock_slew"])
    edges = stages[-1][4].edges
    slew, cap = judge_stages(context, stages)
    slew = anchored(slew, result["slew_offset"], result["model_slew"][2])
    cap = anchored(cap, result["cap_offset"], result["model_cap"][2])
    slack = min(result["path"]["slack"] - (shift - result["model_shift"]),
                result["path"]["reference"] - result["path"]["launch"] - shift)
    misses = set()
    if slew[0] > (1 - arguments.slew_margin) * slew[1]:
        misses.add("slew")
    if cap[0] > (1 - arguments.cap_margin) * cap[1]:
        misses.add("capacitance")
    if slack < arguments.setup_margin:
        misses.add("setup")
    if misses and bar is not None and (len(misses), max(ratio(slew), ratio(cap))) >= bar:
        return None

    # Hold at the fast corner
    if plan.get("built"):
        early = result["model_hold"]
    else:
        fast = evaluate_plan(context, wire, result, plan, segments, "fast", result["clock_slew_fast"])
        early = hold_shift(context["libraries"]["fast"], master_of(context, load[0]), load[1], fast[-1][4].edges,
                           result["clock_slew_fast"])
    hold = min(result["path_min"]["slack"] + (early - result["model_hold"]),
               result["path_min"]["launch"] + early - result["path_min"]["reference"])
    if hold < arguments.hold_margin:
        misses.add("hold")
    return {"chosen": chosen, "slew": slew, "cap": cap, "slack": slack, "hold": hold, "misses": misses,
            "delay": max(arrival for arrival, _ in edges.values()), "d_slew": largest_slew(edges),
            "stage": max(sum(segment) for segment in segments)}


def shortfall(outcome):
    return len(outcome["misses"]), max(ratio(outcome["slew"]), ratio(outcome["cap"]))


def assess_bit(context, wire, result, plan, sites, regions_allowed, arguments):
    """The fewest of a plan's places that keep one bit inside every limit, or else the nearest miss"""
    if plan.get("built"):
        return try_places(context, wire, result, plan, (), arguments)
    places = bit_places(context, result, sites, plan, regions_allowed) if plan["cell"] else {}
    # A plan let anywhere has the same places as its kept twin on most bits
    key = (id(result), plan["wire"], plan["cell"], plan["driver"],
           tuple((name, tuple(choices)) for name, choices in places.items()))
    if key not in ASSESSED:
        ASSESSED[key] = nearest_places(context, wire, result, plan, places, arguments)
    return ASSESSED[key]


def nearest_places(context, wire, result, plan, places, arguments):
    fallback = None
    for count in range(len(places) + 1):
        passing = []
        for names in itertools.combinations(places, count):
            for chosen in itertools.product(*[places[name] for name in names]):
                # A combination that cannot pass, or beat the nearest miss, needs no hold estimate
                bar = (0, -math.inf) if passing else shortfall(fallback) if fallback else None
                outcome = try_places(context, wire, result, plan, chosen, arguments, bar)
                if outcome is None:
                    continue
                if not outcome["misses"]:
                    passing.append(outcome)
                elif fallback is None or shortfall(outcome) < shortfall(fallback):
                    fallback = outcome
        if passing:
            return min(passing, key=lambda outcome: outcome["slew"][0] / outcome["slew"][1])
    return fallback


# The plans are assessed in forked workers, which find the design and the jobs here. The plans that differ only
# in where a repeater beside the driver may stand go to the same worker, which keeps their bits' outcomes.
SHARED = {}
ASSESSED = {}


def assess_group(indices):
    ASSESSED.clear()
    return [assess_plan(SHARED["context"], *SHARED["jobs"][index]) for index in indices]


def assess_all(context, jobs, threads):
    SHARED["context"] = context
    SHARED["jobs"] = jobs
    groups = defaultdict(list)
    for index, job in enumerate(jobs):
        plan = job[2]
        groups[(plan["wire"], plan["cell"], plan["driver"])].append(index)
    groups = list(groups.values())
    if threads <= 1:
        assessed = [assess_group(group) for group in groups]
    else:
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            assessed = pool.map(assess_group, groups, chunksize=1)
    by_index = {index: item for group, items in zip(groups, assessed) for index, item in zip(group, items)}
    return [by_index[index] for index in range(len(jobs))]


def assess_plan(context, wire, bits, plan, sites, regions_allowed, arguments):
    worst = {"slew": (0.0, 1.0, ""), "cap": (0.0, 1.0, ""), "slack": math.inf, "delay": 0.0, "d_slew": 0.0,
             "stage": 0.0, "hold": math.inf}
    binding = Counter()
    places = Counter()
    count = 0
    outside = False
    chosen = {}
    for bit, result in bits.items():
        outcome = assess_bit(context, wire, result, plan, sites, regions_allowed, arguments)
        chosen[bit] = outcome["chosen"]
        count += len(outcome["chosen"])
        places.update(name for name, x in outcome["chosen"])
        if "beside the driver" in dict(outcome["chosen"]) and \
                region_of(context["floorplan"], beside_point(result)) not in regions_allowed:
            outside = True
        if plan.get("built") and any(name not in regions_allowed for name, x in outcome["chosen"]):
            outside = True
        if outcome["slew"][0] / outcome["slew"][1] > worst["slew"][0] / worst["slew"][1]:
            worst["slew"] = outcome["slew"]
        if outcome["cap"][0] / outcome["cap"][1] > worst["cap"][0] / worst["cap"][1]:
            worst["cap"] = outcome["cap"]
        if outcome["slack"] < worst["slack"]:
            worst.update(slack=outcome["slack"], delay=outcome["delay"], d_slew=outcome["d_slew"])
        worst["stage"] = max(worst["stage"], outcome["stage"])
        worst["hold"] = min(worst["hold"], outcome["hold"])
        binding.update(outcome["misses"])
    slow = context["libraries"]["slow"]
    if plan.get("built"):
        area = sum(float(slow.cell(master_of(context, name)).attrs["area"]) for result in bits.values()
                   for name in result["repeaters"])
    else:
        area = count * float(slow.cell(plan["cell"]).attrs["area"]) if plan["cell"] else 0.0
    return {"plan": plan, "count": count, "area": area, "worst": worst, "binding": binding, "places": places,
            "chosen": chosen, "in_floorplan": not outside, "ok": not binding}


def plan_power(context, wire, bits, item, sites):
    """Internal, input-pin switching and leakage power of a plan's repeaters at the typical corner, in W, and the
    change of internal power and leakage of an upsized driver"""
    plan = item["plan"]
    if plan.get("built"):
        return present_power(context, bits)[:3] + (0.0,)
    typical = context["libraries"]["typical"]
    voltage = typical.voltage
    internal = switching = leakage = driver = 0.0
    for bit, result in bits.items():
        rate = result.get("toggle_rate")
        if rate is None:
            continue
        segments = bit_segments(result, item["chosen"][bit])
        stages = evaluate_plan(context, wire, result, plan, segments, "typical", result["clock_slew"])
        for cell, out_pin, related, inputs, stage, next_pin, segment in stages[1:]:
            internal += typical.energy(cell, out_pin, related, largest_slew(inputs), stage.load) * 1e-12 * rate / 2
            switching += 0.5 * typical.capacitance(cell, "A") * 1e-12 * voltage ** 2 * rate
            leakage += typical.leakage(cell) * 1e-9
        if plan["driver"]:
            present = master_of(context, result["driver"][0])
            frequency = 1.0 / (result["path"]["period"] * 1e-9)
            old_load = result["typical_stages"][0][5].load if result.get("typical_stages") else stages[0][4].load
            pin = result["driver"][1]
            for cell, load, sign in ((plan["driver"], stages[0][4].load, 1.0), (present, old_load, -1.0)):
                driver += sign * typical.energy(cell, pin, "CLK", result["clock_slew"], load) * 1e-12 * rate / 2
                driver += sign * typical.pin_energy(cell, "CLK", result["clock_slew"]) * 1e-12 * frequency
                driver += sign * typical.leakage(cell) * 1e-9
    return internal, switching, leakage, driver


def present_power(context, bits):
    """The present repeaters' internal power and leakage from sign-off, and their input pins' share of switching"""
    typical = context["libraries"]["typical"]
    voltage = typical.voltage
    power = context["power"]
    internal = switching = leakage = modelled = 0.0
    for bit, result in bits.items():
        rate = result.get("toggle_rate")
        for name in result["repeaters"]:
            row = power.get(name)
            if row is None:
                continue
            internal += row[0]
            leakage += row[2]
            if rate is not None:
                cell = master_of(context, name)
                switching += 0.5 * typical.capacitance(cell, repeater_ends(context["data"], name)[0]) * 1e-12 * \
                    voltage ** 2 * rate
        for instance, cell, out_pin, related, inputs, stage in result.get("typical_stages", [])[1:]:
            if rate is not None:
                modelled += typical.energy(cell, out_pin, related, largest_slew(inputs), stage.load) * 1e-12 * rate / 2
    return internal, switching, leakage, modelled


def toggle_rate(context, result):
    """Transitions per second of one bit, from the switching power of a net of its chain at the typical corner"""
    data = context["data"]
    typical = context["libraries"]["typical"]
    drivers = [result["driver"]] + [(name, repeater_ends(data, name)[1]) for name in result["repeaters"]]
    for (instance, out_pin), net in zip(drivers, result["nets"]):
        row = context["power"].get(instance)
        if row is None or master_of(context, instance).split("__")[0] != "sky130_fd_sc_hd":
            continue
        if net not in context["spef_typical"]:
            continue
        load = context["spef_typical"][net][0] + sum(member_cap(context, member, "typical")
                                                    for member in data["connections"][net]
                                                    if member != (instance, out_pin))
        return 2 * row[1] / (load * 1e-12 * typical.voltage ** 2)
    return None


# REPORT
def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    lines.extend("| " + " | ".join(str(cell) for cell in row) + " |" for row in rows)
    return lines


def micro(value):
    return f"{value * 1e6:.1f}" if abs(value) >= 1e-7 or value == 0 else f"{value * 1e6:.4f}"


def write_report(context, traced, measures):
    data = context["data"]
    arguments = context["arguments"]
    floorplan = context["floorplan"]
    slow = context["libraries"]["slow"]
    sites = site_positions(floorplan)
    lines = [f"# Repeaters of the long buses of {arguments.level}", "",
             f"Layout {arguments.def_file} with its extracted parasitics at {', '.join(CORNERS.values())}, "
             f"sign-off's power per instance ({arguments.power}) and timing ({arguments.timing}), and own timing "
             "sessions on the same layout with the hand-off SDC of each corner.", ""]

    # Floorplan
    left, right, bottom, top = floorplan["bank"]
    rows = [["west strip", f"x < {floorplan['west']:.1f}"],
            ["partition channels", f"{floorplan['west']:.1f} <= x < {floorplan['partitions']:.1f}, outside the "
                                   "partitions"],
            ["logic column", f"{floorplan['partitions']:.1f} <= x < {left:.1f}"]]
    for number, (begin, end) in enumerate(floorplan["column_gaps"], 1):
        rows.append([f"column gap {number}", f"{begin:.1f} <= x < {end:.1f}"])
    rows.append(["row gaps", ", ".join(f"{begin:.1f} <= y < {end:.1f}" for begin, end in floorplan["row_gaps"]) +
                 " inside the bank, outside the column gaps"])
    rows.append(["bank edge", f"y < {bottom:.1f} or y >= {top:.1f} inside the bank"])
    rows.append(["east region", f"x >= {right:.1f}"])
    lines += ["## Regions", "", "Taken from the placed partitions and SRAMs (um).", ""]
    lines += table(["region", "bounds"], rows) + [""]

    # Present chains, their clock slews and the model against the timing session
    for bus in BUSES:
        for bit, result in traced[bus["name"]].items():
            path = result["path"]
            fast_path = result["path_min"]
            result["clock_slew"] = path["rows"][0]["slew"]
            result["clock_slew_fast"] = fast_path["rows"][0]["slew"]
            load_cell = master_of(context, result["load"][0])
            edges, stages = model_present(context, result, "slow", result["clock_slew"])
            result["present_stages"] = present_stages(context, result, stages)
            result["built_places"] = [(region_of(floorplan, point), point[0]) for point in result["points"][1:-1]]
            model_slew, model_cap = judge_stages(context, result["present_stages"])
            result["session_slew"], result["session_cap"] = session_worst(context, result)
            result["model_slew"], result["model_cap"] = model_slew, model_cap
            result["slew_offset"] = ratio(result["session_slew"]) - ratio(model_slew)
            result["cap_offset"] = ratio(result["session_cap"]) - ratio(model_cap)
            result["model_delay"] = max(arrival for arrival, _ in edges.values())
            result["sta_delay"] = path["arrival"] - path["launch"]
            result["model_shift"] = required_shift(slow, load_cell, result["load"][1], edges, result["clock_slew"])
            edges, _ = model_present(context, result, "fast", result["clock_slew_fast"])
            result["model_delay_fast"] = min(arrival for arrival, _ in edges.values())
            result["sta_delay_fast"] = fast_path["arrival"] - fast_path["launch"]
            result["model_hold"] = hold_shift(context["libraries"]["fast"], load_cell, result["load"][1], edges,
                                              result["clock_slew_fast"])
            first_net = result["nets"][0]
            result["side_c"] = {}
            for corner in CORNERS:
                side = [member for member in data["connections"][first_net] if member != result["driver"] and
                        repeater_ends_or_none(data, member) is None and
                        not master_of(context, member[0]).startswith("sky130_fd_sc_hd__diode") and
                        member != result["load"]]
                result["side_c"][corner] = sum(member_cap(context, member, corner) for member in side)
            result["toggle_rate"] = toggle_rate(context, result)
            if result["repeaters"]:
                _, result["typical_stages"] = model_present(context, result, "typical", result["clock_slew"])

    # Summary
    rows = []
    for bus in BUSES:
        bits = traced[bus["name"]]
        measure = measures[bus["name"]]
        counts = measure["counts"]
        rows.append([bus["name"], bus["title"], f"{len(bits)} of {bus['width']}",
                     min(counts, default=0), f"{median(counts):g}", max(counts, default=0), sum(counts),
                     sum(result["side_repeaters"] for result in bits.values())])
    lines += ["## Buses", ""]
    lines += table(["bus", "from, to", "bits traced", "repeaters per bit, min", "median", "max", "total",
                    "repeaters off the path"], rows)
    lines += ["", "Repeaters off the path drive only other loads of a bit's nets, such as the next scan flop.", ""]

    # Cells and names
    lines += ["## Repeater cells", ""]
    kinds = sorted({kind for measure in measures.values() for kind in measure["cells"]},
                   key=lambda kind: (re.sub(r"_\d+$", "", kind), int(re.search(r"(\d+)$", kind).group(1))))
    lines += table(["cell"] + [bus["name"] for bus in BUSES],
                   [[kind] + [measures[bus["name"]]["cells"].get(kind, 0) for bus in BUSES] for kind in kinds])
    lines += ["", "## Repeater names", "", "Each repair names the buffers that it inserts with its own prefix. "
              "The second table gives the earliest stage database of the flow that holds each repeater.", ""]
    prefixes = sorted({prefix for measure in measures.values() for prefix in measure["prefixes"]})
    lines += table(["prefix"] + [bus["name"] for bus in BUSES],
                   [[prefix] + [measures[bus["name"]]["prefixes"].get(prefix, 0) for bus in BUSES]
                    for prefix in prefixes])
    names = {name for bits in traced.values() for result in bits.values() for name in result["repeaters"]}
    first, stages = first_stages(os.path.dirname(arguments.def_file), names)
    for name in sorted(names - set(first))[:5]:
        fail("repeater stages", f"{name} is in no stage database")
    appearing = Counter((re.sub(r"\d+$", "", name), first.get(name, "none")) for name in names)
    lines.append("")
    used = [stage for stage in stages if any(key[1] == stage for key in appearing)]
    lines += table(["prefix"] + used, [[prefix] + [appearing.get((prefix, stage), 0) for stage in used]
                                       for prefix in prefixes])

    # Placement
    lines += ["", "## Where the repeaters sit", ""]
    lines += table(["region"] + [bus["name"] for bus in BUSES],
                   [[region] + [measures[bus["name"]]["placed"].get(region, 0) for bus in BUSES]
                    for region in REGION_NAMES])
    lines += ["", "## Spacing", "", "Manhattan distances (um) from the placement: a stage runs from the driver pin "
              "or a repeater to the next repeater or the load pin. The routed length is that of all nets of a bit.",
              ""]
    rows = []
    for bus in BUSES:
        measure = measures[bus["name"]]
        rows.append([bus["name"], f"{median(measure['direct']):.0f}", f"{max(measure['direct'], default=0):.0f}",
                     f"{median(measure['routed']):.0f}", f"{max(measure['routed'], default=0):.0f}",
                     f"{median(measure['stages']):.0f}", f"{max(measure['stages'], default=0):.0f}",
                     f"{median(measure['spacing']):.0f}" if measure["spacing"] else "-",
                     f"{max(measure['spacing']):.0f}" if measure["spacing"] else "-"])
    lines += table(["bus", "driver to load, median", "max", "routed per bit, median", "max", "stage, median",
                    "max", "repeater to repeater, median", "max"], rows)

    # Layers
    layer_names = sorted({layer for measure in measures.values() for layer in measure["layers"]},
                         key=lambda layer: data["library"].level(layer))
    lines += ["", "## Routed layers", "", "Wire length (um) per layer, summed over every net of each bus.", ""]
    rows = []
    for bus in BUSES:
        layers = measures[bus["name"]]["layers"]
        total = sum(layers.values())
        rows.append([bus["name"]] + [f"{layers.get(layer, 0):.0f} ({100 * layers.get(layer, 0) / total:.0f}%)"
                                     if total else "0" for layer in layer_names] + [f"{total:.0f}"])
    lines += table(["bus"] + layer_names + ["total"], rows)

    # Power
    lines += ["", "## Power", "", "Sign-off's power per instance at the typical corner with the workload's "
              "activity (uW). A repeater's switching power is that of the net it drives. The drivers of the "
              "sample and read buses are the partitions and the SRAMs, whose rows cover every pin of the block, "
              "so they are left out.", ""]
    rows = []
    for bus in BUSES:
        measure = measures[bus["name"]]
        internal, switching, leakage, total = measure["repeater_power"]
        driver = measure["driver_power"]
        rows.append([bus["name"], micro(internal), micro(switching), micro(leakage), micro(total),
                     "-" if measure["block_drivers"] else micro(driver[0]),
                     "-" if measure["block_drivers"] else micro(driver[1]),
                     "-" if measure["block_drivers"] else micro(driver[3])])
    lines += table(["bus", "repeaters, internal", "switching", "leakage", "total", "drivers, internal",
                    "switching", "total"], rows)

    # Timing
    hold_rows = []
    lines += ["", "## Timing at the slow corner in func", "",
              "Setup slack (ns) of the bus's load registers: sign-off's figure, and that of the own timing session "
              "on the same layout with the hand-off SDC. Slew is the worst in the own session at any pin of a "
              "bit's chain, driver, repeater or load, the larger of rise and fall, against the SDC's "
              f"{context['slew_limit_sdc']} ns. Load is the worst along each bit's worst path against each driver "
              "pin's Liberty limit.", ""]
    rows = []
    for bus in BUSES:
        bits = traced[bus["name"]]
        if not bits:
            continue
        signoff = [result["signoff_slack"] for result in bits.values() if result["signoff_slack"] is not None]
        own = [result["path"]["slack"] for result in bits.values()]
        gap = max(abs(result["path"]["slack"] - result["signoff_slack"]) for result in bits.values()
                  if result["signoff_slack"] is not None)
        worst_slew = max((result["session_slew"][0], result["session_slew"][2]) for result in bits.values())
        slew_error = [result["model_slew"][0] - result["session_slew"][0] for result in bits.values()]
        worst_cap = (0.0, 1.0, "")
        for result in bits.values():
            for row in result["path"]["rows"][1:]:
                if row["cap"] is None:
                    continue
                instance, _, pin = row["pin"].rpartition("/")
                limit = lib_for(context, row["cell"], "slow").max_capacitance(row["cell"], pin)
                if row["cap"] / limit > worst_cap[0] / worst_cap[1]:
                    worst_cap = (row["cap"], limit, row["pin"])
        model_error = [result["model_delay"] - result["sta_delay"] for result in bits.values()]
        fast_error = [result["model_delay_fast"] - result["sta_delay_fast"] for result in bits.values()]
        hold_signoff = [result["signoff_hold"] for result in bits.values() if result["signoff_hold"] is not None]
        hold_rows.append([bus["name"], f"{min(hold_signoff):.3f}" if hold_signoff else "-",
                          f"{min(result['path_min']['slack'] for result in bits.values()):.3f}",
                          f"{median(fast_error):+.3f} ({min(fast_error):+.3f} to {max(fast_error):+.3f})"])
        rows.append([bus["name"], f"{min(signoff):.3f}", f"{min(own):.3f}", f"{gap:.3f}",
                     f"{worst_slew[0]:.3f} at {worst_slew[1]}",
                     f"{1000 * worst_cap[0]:.1f} of {1000 * worst_cap[1]:.1f} fF at {worst_cap[2]}",
                     f"{median(model_error):+.3f} ({min(model_error):+.3f} to {max(model_error):+.3f})",
                     f"{median(slew_error):+.3f} ({min(slew_error):+.3f} to {max(slew_error):+.3f})"])
    lines += table(["bus", "sign-off WNS", "own WNS", "largest difference", "worst slew (ns)", "worst load",
                    "stage model minus the session's data delay", "stage model minus the session's worst slew"],
                   rows)
    lines += ["", "Hold slack (ns) of the same registers at the fast corner in func, from sign-off and from the own "
              "session with the hand-off SDC of that corner:", ""]
    lines += table(["bus", "sign-off", "own", "stage model minus the session's data delay"], hold_rows)
    lines += ["", "The stage model (Liberty tables at the total load of each net, Elmore delay of its extracted "
              "wire, the SDC's derates) is the one the plans below are estimated with. It is applied to the "
              "change of each bit's path only, for its slack, slew and load, so its offset against the timing "
              "session cancels.", ""]
    for bus in BUSES:
        bits = traced[bus["name"]]
        if not bits:
            continue
        bit, result = min(bits.items(), key=lambda item: item[1]["path"]["slack"])
        path = result["path"]
        lines += [f"Worst {bus['name']} path, bit {bit}: slack {path['slack']:.3f} ns, "
                  f"setup {-path['check']:.3f} ns.", ""]
        lines += table(["pin", "cell", "load (fF)", "slew (ns)", "delay (ns)", "arrival (ns)"],
                       [[row["pin"], row["cell"].split("__")[-1],
                         f"{1000 * row['cap']:.1f}" if row["cap"] is not None else "",
                         f"{row['slew']:.3f}", f"{row['delay']:.3f}", f"{row['time']:.3f}"] for row in path["rows"]])
        lines.append("")

    # Wires
    tech_lef = data["settings"]["tech_lef"]
    rc_script = os.path.join(data["settings"]["platform_dir"], "setRC.tcl")
    met5_r, met5_c, met5_width = tech_rc(tech_lef, "met5")
    met4_r, met4_c, _ = tech_rc(tech_lef, "met4")
    platform_r, platform_c = platform_rc(rc_script, "met5")
    rows = [["met5, technology LEF (ground only)", f"{met5_r:.4f}", f"{1000 * met5_c:.4f}"],
            ["met4, technology LEF (ground only)", f"{met4_r:.4f}", f"{1000 * met4_c:.4f}"],
            ["met5, platform RC estimate", f"{platform_r:.4f}", f"{1000 * platform_c:.4f}"]]
    wires = {}
    for bus in BUSES:
        bits = traced[bus["name"]]
        nets = {net for result in bits.values() for net in result["nets"]}
        length = sum(sum(routed_lengths(data["statements"][net], data["units"]).values()) for net in nets)
        routed = {"detour": True, "horizontal": {}, "vertical": {}, "capacitance": {}}
        for corner in CORNERS:
            spef = context[f"spef_{corner}"]
            routed["capacitance"][corner] = sum(spef[net][0] for net in nets) / length if length else 0.0
            routed["horizontal"][corner] = routed["vertical"][corner] = \
                sum(spef[net][1] for net in nets) / length if length else 0.0
        # A met5 wire keeps the bus's extracted capacitance per um where that is above the platform's met5 figure
        met5 = {"detour": False, "horizontal": {corner: met5_r for corner in CORNERS},
                "vertical": {corner: met4_r for corner in CORNERS},
                "capacitance": {corner: max(platform_c, routed["capacitance"][corner]) for corner in CORNERS}}
        wires[bus["name"]] = {"as routed": routed, "met5": met5}
        rows.append([f"{bus['name']} nets, extracted at the slow corner", f"{routed['horizontal']['slow']:.4f}",
                     f"{1000 * routed['capacitance']['slow']:.4f}"])
    lines += ["## Wire", "", "Resistance and capacitance per um. The extracted figures divide each bus's total "
              "over its routed length, vias and coupling included.", ""]
    lines += table(["wire", "ohm/um", "fF/um"], rows)

    # Unrepeated capture bus
    bits = traced["capture"]
    if bits:
        length = median([result["direct"] for result in bits.values()])
        result = min(bits.values(), key=lambda item: abs(item["direct"] - length))
        driver_cell = master_of(context, result["driver"][0])
        upsized = re.sub(r"_\d+$", "_4", driver_cell)
        choices = [(None, None), (upsized, None), (None, "sky130_fd_sc_hd__buf_16")]
        rows = []
        for label, capacitance in (("technology LEF", met5_c), ("extracted", wires["capture"]["as routed"]
                                                                ["capacitance"]["slow"])):
            wire = {"detour": False, "horizontal": {"slow": met5_r}, "vertical": {"slow": met4_r},
                    "capacitance": {"slow": capacitance}}
            for driver, cell in choices:
                plan = {"driver": driver, "cell": cell, "sites": (), "beside": bool(cell), "wire": "met5"}
                segments = [(2.0, 0.0), (length, 0.0)] if cell else [(length, 0.0)]
                stages = evaluate_plan(context, wire, result, plan, segments, "slow", result["clock_slew"])
                last_cell, out_pin, _, _, stage, _, _ = stages[-1]
                shift = required_shift(slow, master_of(context, result["load"][0]), result["load"][1], stage.edges,
                                       result["clock_slew"])
                delay = max(arrival for arrival, _ in stage.edges.values())
                slack = min(result["path"]["slack"] - (shift - result["model_shift"]),
                            result["path"]["reference"] - result["path"]["launch"] - shift)
                cap_limit = slow.max_capacitance(last_cell, out_pin)
                name = (driver or driver_cell).split("__")[-1] + (f" and {cell.split('__')[-1]} beside it"
                                                                  if cell else "")
                rows.append([label, name, f"{met5_r * length:.1f}", f"{1000 * capacitance * length:.0f}",
                             f"{1000 * stage.load:.0f}",
                             f"{1000 * cap_limit:.0f}" if cap_limit < 1 else f"{cap_limit:.1f} pF",
                             f"{stage.slew:.3f}", f"{stage.far_slew:.3f}", f"{stage.wire_delay * 1000:.1f}",
                             f"{delay:.3f}", f"{slack:.3f}"])
        lines += ["", "## Capture bus without repeaters", "",
                  f"One straight met5 wire of {length:.0f} um (the median driver-to-load distance), {met5_width} um "
                  "wide, driven from the west station's register, with the capacitance per um of the technology LEF "
                  "or of the extracted bus. Slack is that of the bit of this length with its chain replaced. The "
                  "slews are the stage model's own, without the session's offset. Loads beyond a Liberty table's "
                  "last point are extrapolated from its last two points.", ""]
        lines += table(["capacitance", "driver", "wire R (ohm)", "wire C (fF)", "load (fF)", "driver's limit",
                        "slew at driver (ns)", "slew at load (ns)", "wire delay (ps)", "clock to D (ns)",
                        "slack (ns)"], rows)

    # Plans
    sites = site_positions(floorplan)
    lines += ["", "## Smallest repeater plans", "",
              "A plan is either the chains as built, on their extracted wires, or one repeater cell on one kind of "
              "wire, with the driving register as built or upsized. For "
              "each bit it takes the fewest repeaters that keep the limits, placed beside the driver or at the west "
              "edge, middle or east edge of a site between the bit's driver and load, where the floorplan allows "
              "them: the logic column, the column gaps and the east region, and for the capture bus also beside "
              "its west station in the west strip. The wire is either as "
              "routed now (each bit's routed-to-direct ratio, the bus's extracted R and C per um) or straight on "
              "met5 across and met4 along (technology LEF resistance, the larger of the platform's met5 capacitance "
              "and the bus's extracted one). A plan must keep "
              f"{100 * arguments.slew_margin:.0f}% of the slew limit, {100 * arguments.cap_margin:.0f}% of each "
              f"driver's load limit, {arguments.setup_margin} ns of setup slack at the slow corner and "
              f"{arguments.hold_margin} ns of hold slack at the fast one on every bit, and put its repeaters where "
              "the floorplan allows them. Each slack is the lower of the own session's slack changed by the "
              "model's difference between plan and present chain, and the model's own slack. Each bit's worst "
              "slew and load are anchored the same way, on the session's figures for the present chain (the "
              "table above), moved by the model's difference between plan and present chain as a share of the "
              "limit. Where the model reads the present chain high, the plan's figure is lowered only if its "
              "worst stage has the same driving cell as the present chain's. Sign-off's slew report lists only "
              "the pins over their limits, so the session's slew at every pin of the chain stands in for it. The "
              "chains as built thus keep the session's figures, and the capture bus as built must keep the margins "
              "itself. The search does not estimate the antenna rule, which a long met5 stage must meet at the "
              "input it ends on (plan, Release 2.2, Capture bus), so a new plan must still be checked against "
              "it.", ""]
    rows = []
    for bus in BUSES:
        bits = traced[bus["name"]]
        if not bits:
            continue
        bus_wires = wires[bus["name"]]
        allowed = bus["repeater_regions"]
        jobs = [(bus_wires.get(plan["wire"]), bits, plan, sites, allowed, arguments)
                for plan in plan_options(context, bits, list(bus_wires), allowed)]
        assessed = assess_all(context, jobs, arguments.threads)
        order = (lambda item: (item["count"], bool(item["plan"]["driver"]), item["area"],
                               item["plan"]["wire"] != "as routed"))
        good = distinct(sorted([item for item in assessed if item["ok"] and item["in_floorplan"]], key=order))
        present_count = sum(measures[bus["name"]]["counts"])
        bus["assessed"] = assessed
        bus["good"] = good
        bus["wires"] = list(bus_wires)
        built = next(item for item in assessed if item["plan"].get("built"))
        bus["built"] = built
        # The capture bus as built must keep the margins itself, not only leave room for a plan that would
        if bus.get("built_in_margins") and not (built["ok"] and built["in_floorplan"]):
            fail(f"{bus['name']} as built", "the chains as built miss " + (", ".join(
                f"{limit} on {count} bits" for limit, count in sorted(built["binding"].items())) or "the floorplan"))
        if not good:
            fail(f"{bus['name']} plan", "no plan meets the limits with their margins inside the floorplan")
            bus["near"] = distinct(sorted(assessed, key=lambda item: (not item["in_floorplan"],
                                                                      sum(item["binding"].values()),
                                                                      item["count"])))[:5]
            continue
        best = good[0]
        bus["best"] = best
        # The three smallest, the smallest for each wire and driver size, and the one of each wire that saves most
        present = sum(present_power(context, bits)[:3])
        for item in good:
            item["saved"] = present - sum(plan_power(context, bus_wires.get(item["plan"]["wire"]), bits, item, sites))
        chosen = good[:3]
        for wire in bus_wires:
            on_wire = [item for item in good if item["plan"]["wire"] == wire]
            for driver in {item["plan"]["driver"] for item in on_wire}:
                chosen.append(next(item for item in on_wire if item["plan"]["driver"] == driver))
            chosen += sorted(on_wire, key=lambda item: -item["saved"])[:1]
        chosen += [item for item in good if item["plan"].get("built")]
        bus["ranked"] = distinct(sorted(chosen, key=order))
        smaller = [item for item in assessed if not item["ok"] and item["count"] < best["count"]]
        bus["smaller"] = distinct(sorted(smaller, key=lambda item: (sum(item["binding"].values()),
                                                                    -item["count"])))[:3]
        bus["as_built_misses"] = distinct(sorted([item for item in assessed if not item["ok"] and
                                                  not item["plan"]["driver"] and not item["plan"]["anywhere"]],
                                                 key=lambda item: (sum(item["binding"].values()),
                                                                   item["worst"]["cap"][0] / item["worst"]["cap"][1],
                                                                   item["count"])))[:2]
        bus["outside"] = distinct(sorted([item for item in assessed if item["ok"] and not item["in_floorplan"] and
                                          item["count"] < best["count"]], key=order))[:2]
        bus["power"] = (present_power(context, bits),
                        plan_power(context, bus_wires.get(best["plan"]["wire"]), bits, best, sites))
        worst = best["worst"]
        rows.append([bus["name"], plan_name(best), f"{best['count']} ({present_count})",
                     f"{worst['slew'][0]:.3f} of {worst['slew'][1]:.2f} at {worst['slew'][2]}",
                     f"{1000 * worst['cap'][0]:.0f} of {limit_text(worst['cap'][1])} at {worst['cap'][2]}",
                     f"{worst['stage']:.0f}", f"{worst['delay']:.3f}", f"{worst['slack']:.3f}",
                     f"{worst['hold']:.3f}"])
    lines += table(["bus", "plan (repeaters per place)", "repeaters (now)", "worst slew (ns)", "worst load (fF)",
                    "longest stage (um)", "clock to D on the worst bit (ns)", "worst setup slack (ns)",
                    "worst hold slack (ns)"], rows)
    for bus in BUSES:
        if "assessed" not in bus:
            continue
        lines += ["", f"### {bus['name']}", ""]
        if "best" not in bus:
            lines += ["No plan meets every limit inside the floorplan. The nearest ones:", ""]
            lines += plan_table(bus["near"])
            if not any(item is bus["built"] for item in bus["near"]):
                lines += ["", "The chains as built, with the limits they miss:", ""]
                lines += plan_table([bus["built"]])
            continue
        lines += ["Plans that meet every limit inside the floorplan, smallest first: the three smallest, the "
                  "smallest for each wire and driver size, and the one on each wire that saves the most power.", ""]
        lines += plan_table(bus["ranked"])
        notes = []
        if bus["best"]["plan"]["driver"]:
            as_built = [item for item in bus["good"] if not item["plan"]["driver"]]
            notes.append(f"With the drivers as built the smallest plan is {plan_name(as_built[0])}, "
                         f"{as_built[0]['count']} repeaters." if as_built else
                         "No plan meets every limit inside the floorplan with the drivers as built.")
        for wire in bus["wires"]:
            if not any(item["plan"]["wire"] == wire for item in bus["good"]):
                notes.append(f"No plan on the {wire} wire meets every limit inside the floorplan.")
        if notes:
            lines += [""] + [" ".join(notes)]
        if bus["smaller"]:
            lines += ["", "The nearest of the smaller plans, with the limits they miss:", ""]
            lines += plan_table(bus["smaller"])
        if bus["best"]["plan"]["driver"] and not any(not item["plan"]["driver"] for item in bus["good"]):
            lines += ["", "The nearest plans with the drivers as built:", ""]
            lines += plan_table(bus["as_built_misses"])
        if bus["outside"]:
            lines += ["", "Smaller plans that meet the limits only with a repeater outside the floorplan's places:",
                      ""]
            lines += plan_table(bus["outside"])
        if not any(item is bus["built"] for item in bus["good"]):
            lines += ["", "The chains as built, with the limits they miss:", ""]
            lines += plan_table([bus["built"]])
        (internal, switching, leakage, modelled), (new_internal, new_switching, new_leakage, driver) = bus["power"]
        saved = internal + switching + leakage - new_internal - new_switching - new_leakage - driver
        lines += ["", "Power of the repeaters at the typical corner with the workload's activity (uW), without the "
                  "wires' own switching:", ""]
        rows = [["present (sign-off)", micro(internal), micro(switching), micro(leakage), "",
                 micro(internal + switching + leakage)],
                ["plan (estimate)", micro(new_internal), micro(new_switching), micro(new_leakage), micro(driver),
                 micro(new_internal + new_switching + new_leakage + driver)],
                ["saved", micro(internal - new_internal), micro(switching - new_switching),
                 micro(leakage - new_leakage), micro(-driver), micro(saved)]]
        lines += table(["", "internal", "input pins' switching", "leakage", "upsized driver", "total"], rows)
        if modelled:
            lines += ["", f"The internal-power model gives {micro(modelled)} uW for the present repeaters against "
                      f"sign-off's {micro(internal)} uW."]
    return lines


def distinct(items):
    """Assessed plans with the same outcome are shown once"""
    seen = set()
    kept = []
    for item in items:
        key = plan_name(item)
        if key not in seen:
            seen.add(key)
            kept.append(item)
    return kept


def limit_text(limit):
    return f"{limit:.1f} pF" if limit >= 1 else f"{1000 * limit:.0f}"


def plan_table(items):
    rows = []
    saved = all("saved" in item for item in items)
    for item in items:
        worst = item["worst"]
        misses = ", ".join(f"{limit} on {count} bits" for limit, count in sorted(item["binding"].items()))
        rows.append([plan_name(item), item["count"], f"{item['area']:.0f}",
                     f"{worst['slew'][0]:.3f} of {worst['slew'][1]:.2f}",
                     f"{1000 * worst['cap'][0]:.0f} of {limit_text(worst['cap'][1])}",
                     f"{worst['slack']:.3f}", f"{worst['hold']:.3f}"] +
                    ([micro(item["saved"])] if saved else [misses or "none"]))
    return table(["plan", "repeaters", "area (um2)", "worst slew (ns)", "worst load (fF)", "worst setup slack (ns)",
                  "worst hold slack (ns)"] + (["power saved (uW)"] if saved else ["misses"]), rows)


def repeater_ends_or_none(data, member):
    component = data["components"].get(member[0])
    if component is None:
        return None
    ends = repeater_pins(data["library"].macros[component.master])
    return ends if ends is not None and member[1] == ends[0] else None


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", default="marina_trg")
    parser.add_argument("--def", dest="def_file", help="routed layout, by default BUILD/LEVEL/9_final.def")
    parser.add_argument("--power", help="sign-off's power per instance, by default "
                                        "BUILD/signoff/LEVEL/power/instances.tsv")
    parser.add_argument("--timing", help="sign-off's timing in func, by default BUILD/signoff/LEVEL/timing/func")
    parser.add_argument("--sdc", help="the project's func constraints, by default constraints/LEVEL_func.sdc")
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=1200)
    parser.add_argument("--work", help="scratch folder, by default BUILD/checks/bus_repeaters")
    parser.add_argument("--report", help="Markdown report to write besides the standard output")
    parser.add_argument("--slew-margin", type=float, default=0.2, help="share of the slew limit kept free")
    parser.add_argument("--cap-margin", type=float, default=0.2, help="share of each driver's load limit kept free")
    parser.add_argument("--setup-margin", type=float, default=1.0, help="setup slack (ns) that a plan must keep")
    parser.add_argument("--hold-margin", type=float, default=0.1, help="hold slack (ns) that a plan must keep")
    arguments = parser.parse_args()
    level_dir = os.path.join(arguments.build, arguments.level)
    signoff_dir = os.path.join(arguments.build, "signoff", arguments.level)
    arguments.def_file = arguments.def_file or os.path.join(level_dir, "9_final.def")
    arguments.power = arguments.power or os.path.join(signoff_dir, "power", "instances.tsv")
    arguments.timing = arguments.timing or os.path.join(signoff_dir, "timing", "func")
    arguments.sdc = arguments.sdc or os.path.join("constraints", f"{arguments.level}_func.sdc")
    arguments.work = arguments.work or os.path.join(arguments.build, "checks", "bus_repeaters")
    arguments.corner_files = {}
    needed = [arguments.def_file, arguments.power, arguments.sdc]
    for corner, name in CORNERS.items():
        files = {"spef": os.path.join(level_dir, f"final_{name}.spef"),
                 "cells": os.path.join(arguments.pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib",
                                       f"sky130_fd_sc_hd__{name}.lib"),
                 "sdc": os.path.join(arguments.build, "handoff", arguments.level, f"{arguments.level}_func_{name}.sdc"),
                 "signoff": os.path.join(arguments.timing, name, "sta.tsv")}
        arguments.corner_files[corner] = files
        needed += [files["spef"], files["cells"]] + ([files["sdc"], files["signoff"]] if corner != "typical" else [])
    for path in needed:
        if not os.path.isfile(path):
            fail("inputs", f"{path} is missing")
    if failures:
        return finish(None, arguments)
    os.makedirs(arguments.work, exist_ok=True)
    try:
        report = measure(arguments)
    except (layout.LayoutError, SettingsError, LibertyError, RuntimeError, ValueError, OSError, KeyError) as error:
        fail("bus-repeaters", f"cannot measure: {error}")
        report = None
    return finish(report, arguments)


def block_libraries(settings):
    """Each block's Liberty per corner: one file for all corners beside its LEF, or one per corner"""
    blocks = {}
    for lef in tcl_list(settings["macro_lefs"]):
        folder, name = os.path.split(lef[:-len(".lef")])
        single = os.path.join(folder, f"{name}.lib")
        per_corner = {corner: os.path.join(folder, f"{name}_{CORNERS[corner]}.lib") for corner in CORNERS}
        if os.path.isfile(single):
            blocks[name] = {corner: single for corner in CORNERS}
        elif all(os.path.isfile(path) for path in per_corner.values()):
            blocks[name] = per_corner
        else:
            raise ValueError(f"block {name} has no Liberty beside {lef}")
    return blocks


def finish(report, arguments):
    if report is not None:
        text = "\n".join(report) + "\n"
        print(text)
        if arguments.report:
            with open(arguments.report, "w") as handle:
                handle.write(text)
    print(f"bus-repeaters: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


def measure(arguments):
    data = load_design(arguments)
    floorplan = regions(data)
    repeaters = {}
    for name, macro in data["library"].macros.items():
        ends = repeater_pins(macro)
        if ends is not None:
            repeaters[name] = ends
    power = read_power(arguments.power)
    derates, slew_limit_sdc = read_derates(arguments.sdc)

    # Libraries
    libraries = {corner: Liberty(files["cells"]) for corner, files in arguments.corner_files.items()}
    libraries["blocks"] = {}
    for name, paths in block_libraries(data["settings"]).items():
        loaded = {path: Liberty(path) for path in set(paths.values())}
        libraries["blocks"][name] = {corner: loaded[path] for corner, path in paths.items()}
    for corner, files in arguments.corner_files.items():
        files["liberty"] = [files["cells"]] + sorted({libraries["blocks"][name][corner].path
                                                      for name in libraries["blocks"]})

    # Tracing
    traced = {}
    for bus in BUSES:
        bits, missing = trace_bus(data, bus, repeaters)
        for line in missing[:20]:
            fail(f"{bus['name']} tracing", line)
        if len(missing) > 20:
            fail(f"{bus['name']} tracing", f"{len(missing) - 20} more bits not traced")
        traced[bus["name"]] = bits

    # Parasitics of every traced net at each corner
    wanted = {net for bits in traced.values() for result in bits.values() for net in result["nets"]}
    spefs = {corner: read_spef(files["spef"], wanted) for corner, files in arguments.corner_files.items()}
    measures = {bus["name"]: measure_bus(data, bus, traced[bus["name"]], floorplan, power, spefs["slow"])
                for bus in BUSES}

    # Timing: sign-off's slack and the own sessions' paths, setup at the slow corner and hold at the fast one
    endpoints = []
    pins = []
    for bus in BUSES:
        for bit, result in sorted(traced[bus["name"]].items()):
            endpoints.append((bus["name"], "/".join(result["load"])))
            pins.extend(chain_pins(data, result))
    paths, slews = run_sta(arguments, data, endpoints, "slow", "max", list(dict.fromkeys(pins)))
    fast_paths, _ = run_sta(arguments, data, endpoints, "fast", "min")
    setup = read_signoff_slack(arguments.corner_files["slow"]["signoff"], "setup")
    hold = read_signoff_slack(arguments.corner_files["fast"]["signoff"], "hold")
    for bus in BUSES:
        for bit, result in traced[bus["name"]].items():
            pin = "/".join(result["load"])
            if pin not in setup or pin not in hold:
                fail(f"{bus['name']} bit {bit}", f"sign-off's timing holds no setup or no hold slack for {pin}")
            result["signoff_slack"] = setup.get(pin)
            result["signoff_hold"] = hold.get(pin)
            result["path"] = paths[pin]
            result["path_min"] = fast_paths[pin]

    context = {"data": data, "floorplan": floorplan, "libraries": libraries, "derates": derates,
               "slew_limit_sdc": slew_limit_sdc, "power": power, "arguments": arguments, "slews": slews,
               "spef_slow": spefs["slow"], "spef_typical": spefs["typical"], "spef_fast": spefs["fast"]}
    return write_report(context, traced, measures)


if __name__ == "__main__":
    sys.exit(main())
