#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

from timing_data import GROUPS, DataError

# Late and early factors on a coupling capacitance, grounded on its victim's side. An early factor of -1 cannot be
# written, so the early file leaves the coupling out and takes it off the victim's grounded capacitance instead.
IN_WINDOW = (3.0, 0.0)
ONCE = (1.0, 1.0)
# The whole ramp from a 20 to 80% slew
RAMP_SPAN = 0.6
ESCAPE = re.compile(r"\\(.)")
AGGRESSOR_COUNT = 3


def unescape(name):
    return ESCAPE.sub(r"\1", name)


def infinite(text):
    return text in ("INF", "-INF")


class Net:
    __slots__ = ("token", "conn", "caps", "res")

    def __init__(self, token):
        self.token = token
        self.conn = []
        self.caps = []
        self.res = []


class Spef:
    """One level's parasitics: the header as it stands and each net's sections, with every node traced to its net"""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = []
        self.net_of_node = {}
        self.net_of_token = {}
        self.pins = {}
        self.ports = {}
        self.drivers = {}
        try:
            with open(path) as handle:
                self.read(handle)
        except OSError as error:
            raise DataError(f"{path} unreadable: {error}")
        if not self.nets:
            raise DataError(f"{path} holds no net")

    def fail(self, number, line):
        raise DataError(f"{self.path}:{number}: unparsed SPEF line: {line.strip()[:100]}")

    def read(self, handle):
        section = "header"
        net = None
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                if section == "header":
                    self.header.append(line)
                continue
            first = words[0]
            if section == "header":
                if first == "*D_NET":
                    section = "net"
                elif first in ("*NAME_MAP", "*PORTS"):
                    self.header.append(line)
                    section = first
                    continue
                elif first.startswith("*") and first[1:2].isalpha():
                    self.header.append(line)
                    continue
                else:
                    self.fail(number, line)
            elif section == "*NAME_MAP":
                if first == "*D_NET":
                    section = "net"
                elif first == "*PORTS":
                    self.header.append(line)
                    section = first
                    continue
                elif len(words) == 2 and first.startswith("*"):
                    self.names[first] = unescape(words[1])
                    self.header.append(line)
                    continue
                else:
                    self.fail(number, line)
            elif section == "*PORTS":
                if first == "*D_NET":
                    section = "net"
                elif len(words) >= 2 and words[1] in ("I", "O", "B"):
                    self.header.append(line)
                    continue
                else:
                    self.fail(number, line)

            if first == "*D_NET":
                if net is not None or len(words) != 3:
                    self.fail(number, line)
                net = Net(words[1])
                index = len(self.nets)
                self.nets.append(net)
                self.net_of_token[words[1]] = index
                part = "head"
            elif net is None:
                self.fail(number, line)
            elif first in ("*CONN", "*CAP", "*RES") and len(words) == 1:
                part = first
                if first == "*RES":
                    net.res.append(line)
            elif first == "*END" and len(words) == 1:
                net.res.append(line)
                net = None
            elif part == "*CONN" and first in ("*P", "*I") and len(words) >= 3:
                net.conn.append(line)
                node = words[1]
                self.net_of_node[node] = index
                if first == "*P":
                    self.ports[self.name_of(node)] = index
                    if words[2] == "I":
                        self.drivers.setdefault(index, []).append(("port", self.name_of(node)))
                else:
                    instance, _, pin = node.rpartition(":")
                    if not instance:
                        self.fail(number, line)
                    self.pins.setdefault(index, []).append((self.name_of(instance), pin))
                    if words[2] == "O":
                        master = words[words.index("*D") + 1] if "*D" in words[:-1] else ""
                        self.drivers.setdefault(index, []).append((master, self.name_of(instance) + "/" + pin))
            elif part == "*CAP" and len(words) in (3, 4) and first.isdigit():
                try:
                    value = float(words[-1])
                except ValueError:
                    self.fail(number, line)
                net.caps.append((words[1], words[2] if len(words) == 4 else None, value))
            elif part == "*RES" and len(words) == 4 and first.isdigit():
                net.res.append(line)
            else:
                self.fail(number, line)
        if net is not None:
            raise DataError(f"{self.path} ends inside net {net.token}")

    def name_of(self, token):
        return self.names.get(token, unescape(token))

    def net_name(self, index):
        return self.name_of(self.nets[index].token)

    def node_net(self, node):
        """The net that a node of a capacitance belongs to: a port or pin of its connections, or an inner node"""
        index = self.net_of_node.get(node)
        if index is not None:
            return index
        token, _, inner = node.rpartition(":")
        if inner.isdigit():
            index = self.net_of_token.get(token)
            if index is not None:
                return index
        index = self.net_of_token.get(node)
        if index is not None:
            return index
        raise DataError(f"{self.path}: node {node} belongs to no net of the file")


class Pieces:
    """Disjoint sets of nets, one set for each electrical net across the levels"""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        parent = self.parent.setdefault(key, key)
        if parent == key:
            return key
        root = self.find(parent)
        self.parent[key] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


class Session:
    """What a session's crosstalk records hold: clocks, libraries, endpoints, constant pins, pin arrivals, the stages
    of the worst paths and clock arrivals"""

    def __init__(self, path, pins=True):
        self.path = path
        self.periods = {}
        self.libraries = {}
        self.constants = {}
        self.pins = {}
        self.counts = {}
        self.ends = {"max": [], "min": []}
        self.class_ends = {}
        self.paths = {}
        self.examined = {}
        self.start_paths = {}
        self.restored = None
        self.unannotated = []
        self.unannotated_count = None
        self.clock_pins = []
        self.taps = {}
        self.roots = {}
        complete = False
        if not os.path.exists(path):
            raise DataError(f"{path} is missing: the timing session did not run")
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                try:
                    if complete:
                        raise ValueError
                    if kind == "pin" and len(fields) == 11:
                        if pins:
                            values = [None if infinite(text) else float(text) for text in fields[2:8]]
                            domains = [name for name in fields[8].split(",") if name]
                            clocks = [name for name in fields[10].split(",") if name]
                            self.pins[fields[1]] = (values, domains, fields[9] == "1", clocks)
                    elif kind == "constant" and len(fields) == 3 and fields[2] in ("0", "1"):
                        self.constants[fields[1]] = fields[2]
                    elif kind == "end" and len(fields) == 7 and fields[1] in self.counts:
                        self.ends[fields[1]].append((float(fields[2]), fields[3], fields[4], fields[5], fields[6]))
                    elif kind == "class_end" and len(fields) == 5:
                        self.class_ends.setdefault(fields[1], []).append((float(fields[2]), fields[3], fields[4]))
                    elif kind == "count" and len(fields) == 3 and fields[1] in self.ends \
                            and fields[1] not in self.counts:
                        self.counts[fields[1]] = int(fields[2])
                    elif kind == "clock" and len(fields) == 3:
                        self.periods[fields[1]] = float(fields[2])
                    elif kind == "library" and len(fields) == 3:
                        self.libraries[fields[1]] = fields[2]
                    elif kind == "unannotated" and len(fields) == 2:
                        self.unannotated.append(fields[1])
                    elif kind == "unannotated_count" and len(fields) == 2:
                        self.unannotated_count = int(fields[1])
                    elif kind == "path" and len(fields) == 8 and fields[1] in ("max", "min") \
                            and fields[1] not in self.paths:
                        self.paths[fields[1]] = {"slack": float(fields[2]),
                                                 "nominal": None if fields[3] == "-" else float(fields[3]),
                                                 "start": fields[4], "end": fields[5], "count": int(fields[6]),
                                                 "matched": int(fields[7]), "stages": []}
                    elif kind == "stage" and len(fields) == 7 and fields[1] in self.paths \
                            and fields[3] in ("driver", "load"):
                        self.paths[fields[1]]["stages"].append(
                            (fields[2], fields[3], float(fields[4]), None if fields[5] == "-" else float(fields[5]),
                             fields[6]))
                    elif kind == "start_path" and len(fields) == 4 and fields[1] not in self.examined:
                        self.start_paths.setdefault(fields[1], []).append((fields[2], float(fields[3])))
                    elif kind == "examined" and len(fields) == 4 and fields[1] not in self.examined:
                        if int(fields[2]) != len(self.start_paths.get(fields[1], [])) or int(fields[2]) == 0:
                            raise ValueError
                        self.examined[fields[1]] = None if fields[3] == "-" else float(fields[3])
                    elif kind == "restored" and len(fields) == 5:
                        self.restored = [float(field) for field in fields[1:]]
                    elif kind == "clock_pin" and len(fields) == 7:
                        self.clock_pins.append((fields[1], fields[2], [c for c in fields[3].split(",") if c],
                                                float(fields[4]), float(fields[5]), fields[6]))
                    elif kind == "tap" and len(fields) == 5:
                        self.taps.setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]))
                    elif kind == "root" and len(fields) == 8:
                        self.roots[fields[1]] = (fields[2], int(fields[3])) + tuple(float(f) for f in fields[4:8])
                    elif kind == "done" and len(fields) == 1:
                        complete = True
                    else:
                        raise ValueError
                except (ValueError, IndexError):
                    raise DataError(f"{path}: unparsed line: {line.strip()[:100]}")
        if not complete:
            raise DataError(f"{path} ends early: the timing session stopped")
        if not self.periods:
            raise DataError(f"{path} names no clock")
        if not self.libraries:
            raise DataError(f"{path} names no library")
        listed = {delay: len(ends) for delay, ends in self.ends.items()}
        if self.counts != listed:
            raise DataError(f"{path}: endpoint counts {self.counts} do not match the {listed} paths listed")
        if self.unannotated_count is None:
            raise DataError(f"{path} has no count of drivers without parasitics")
        for delay, entry in self.paths.items():
            if len(entry["stages"]) != entry["count"]:
                raise DataError(f"{path}: the worst {delay} path lists {len(entry['stages'])} of its "
                                f"{entry['count']} pins")


LIBERTY_ATTRIBUTE = re.compile(r"^\s*(slew_lower_threshold_pct_rise|slew_lower_threshold_pct_fall|"
                               r"slew_upper_threshold_pct_rise|slew_upper_threshold_pct_fall|"
                               r"slew_derate_from_library)\s*:\s*([0-9.eE+-]+)\s*;")


def slew_thresholds(path):
    """A Liberty file's slew thresholds and slew derate, from the library group's attributes ahead of its cells"""
    found = {}
    try:
        with open(path) as handle:
            for line in handle:
                if re.match(r"^\s*cell\s*\(", line):
                    break
                match = LIBERTY_ATTRIBUTE.match(line)
                if match:
                    found[match.group(1)] = float(match.group(2))
    except OSError as error:
        raise DataError(f"library {path} unreadable: {error}")
    # Liberty's defaults
    lower = min(found.get("slew_lower_threshold_pct_rise", 20.0), found.get("slew_lower_threshold_pct_fall", 20.0))
    upper = max(found.get("slew_upper_threshold_pct_rise", 80.0), found.get("slew_upper_threshold_pct_fall", 80.0))
    narrow = min(found.get("slew_upper_threshold_pct_rise", 80.0) - found.get("slew_lower_threshold_pct_rise", 20.0),
                 found.get("slew_upper_threshold_pct_fall", 80.0) - found.get("slew_lower_threshold_pct_fall", 20.0))
    return lower, upper, narrow / 100, found.get("slew_derate_from_library", 1.0)


def check_libraries(session):
    """Each library's slews must span at least the 20 to 80% that the whole ramp assumes. A wider span (the SRAM's
    10 to 90%) makes slew / 0.6 longer than the real ramp, which only widens the windows."""
    lines = []
    for name, path in sorted(session.libraries.items()):
        lower, upper, span, derate = slew_thresholds(path)
        lines.append(f"library\t{name}\t{lower:g}\t{upper:g}\t{derate:g}")
        if span < RAMP_SPAN - 1e-9 or abs(derate - 1.0) > 1e-9:
            raise DataError(f"library {name} ({path}) measures slews from {lower:g} to {upper:g}% with a slew derate "
                            f"of {derate:g}, so slew / {RAMP_SPAN} does not cover the whole ramp")
    return lines


class Window:
    """When an electrical net can switch: never (constant), at any time, or within intervals of one clock's period"""

    def __init__(self, kind, clock=None, intervals=(), reason=""):
        self.kind = kind
        self.clock = clock
        self.intervals = intervals
        self.reason = reason


def edge_window(drivers, records, edges):
    """From the earliest arrival at the driver less its whole ramp to the latest arrival plus the whole ramp at any
    pin of the net, over the given edges (0 rise, 1 fall)"""
    early = [values[edge] - values[4 + edge] / RAMP_SPAN for values, *_ in drivers for edge in edges
             if values[edge] is not None and values[4 + edge] is not None]
    late = [values[2 + edge] + values[4 + edge] / RAMP_SPAN for values, *_ in records for edge in edges
            if values[2 + edge] is not None and values[4 + edge] is not None]
    return [(min(early), max(late))] if early and late else []


def window_of(drivers, records, periods):
    """A pin record holds (arrivals early rise and fall, late rise and fall, slews), domains, is_clock, clocks. A net
    whose driver has no record opens at the earliest arrival at any of its pins."""
    drivers = drivers or records
    clock_records = [record for record in records if record[2]]
    if clock_records:
        clocks = {clock for record in clock_records for clock in record[3]}
        if len(clocks) != 1:
            return Window("always", reason="clock net of " + (",".join(sorted(clocks)) or "no clock"))
        kind = "clock"
        intervals = edge_window(drivers, clock_records, (0,)) + edge_window(drivers, clock_records, (1,))
    else:
        clocks = {domain for record in records for domain in record[1]}
        if len(clocks) != 1:
            return Window("always", reason="arrivals from " + (",".join(sorted(clocks)) or "no clock"))
        kind = "data"
        intervals = edge_window(drivers, records, (0, 1))
    clock = clocks.pop()
    if clock not in periods:
        return Window("always", reason=f"clock {clock} without a period")
    if not intervals:
        return Window("always", reason="no arrival")
    if any(end - start >= periods[clock] for start, end in intervals):
        return Window("always", reason="window of a whole period")
    return Window(kind, clock, tuple(intervals))


def overlap(first, second, period):
    """Whether two intervals meet once either is shifted by whole periods"""
    (start1, end1), (start2, end2) = first, second
    return math.floor((end1 - start2) / period) >= math.ceil((start1 - end2) / period)


def can_meet(victim, aggressor, periods):
    if victim.kind == "always" or aggressor.kind == "always":
        return True
    if victim.clock != aggressor.clock:
        return True
    period = periods[victim.clock]
    return any(overlap(a, b, period) for a in victim.intervals for b in aggressor.intervals)


class Level:
    """One level's parasitics as a run reads them: the level itself or one partition instance"""

    def __init__(self, name, prefix, path, spef):
        self.name = name
        self.prefix = prefix
        self.path = path
        self.spef = spef

    def couplings(self, index):
        """Each coupling of a net as (the victim's node, the aggressor's net, value)"""
        spef = self.spef
        for node, other, value in spef.nets[index].caps:
            if other is None:
                continue
            # A coupling names its two nodes in the same order in both nets' sections
            first, second = spef.node_net(node), spef.node_net(other)
            if first != index:
                if second != index:
                    raise DataError(f"{spef.path}: coupling {node} {other} in net {spef.nets[index].token} touches "
                                    f"neither of its nodes")
                node, second = other, first
            yield node, second, value


def write_filtered(level, status_of, scale_of, late_path, early_path):
    """Both sides' copies of one level's parasitics, each coupling grounded on its victim's side with its factors and
    the early side's grounded capacitance scaled for the couplings taken off"""
    spef = level.spef
    with open(late_path, "w") as late, open(early_path, "w") as early:
        late.writelines(spef.header)
        early.writelines(spef.header)
        for index, net in enumerate(spef.nets):
            scale = scale_of(index)
            sides = ({}, {})
            for node, other, value in net.caps:
                if other is None:
                    sides[0][node] = sides[0].get(node, 0.0) + value
                    sides[1][node] = sides[1].get(node, 0.0) + value * scale
            for node, aggressor, value in level.couplings(index):
                factors = IN_WINDOW if status_of(index, aggressor) == "in window" else ONCE
                for side, factor in zip(sides, factors):
                    side[node] = side.get(node, 0.0) + factor * value
            for handle, side in zip((late, early), sides):
                handle.write(f"*D_NET {net.token} {sum(side.values()):.6g}\n*CONN\n")
                handle.writelines(net.conn)
                handle.write("*CAP\n")
                handle.writelines(f"{number} {node} {value:.6g}\n"
                                  for number, (node, value) in enumerate(side.items(), 1))
                handle.writelines(net.res)
                handle.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pass", dest="run_pass", choices=("bound", "windowed"), required=True)
    parser.add_argument("--level", required=True, help="LEVEL=SPEF, the level that the session links as its top")
    parser.add_argument("--instance", action="append", default=[],
                        help="INSTANCE=SPEF, a partition instance of a flat run")
    parser.add_argument("--session", required=True,
                        help="crosstalk records of a session on these parasitics: constants and libraries for the "
                             "bound, and every pin's arrivals for the windowed pass")
    parser.add_argument("--out", required=True, help="folder for late/, early/, couplings.txt and aggressors.txt")
    arguments = parser.parse_args()

    if arguments.run_pass == "bound":
        print("bound pass: every coupling counts three times on the late side and minus once on the early side, "
              "except where its aggressor or victim is held constant in the mode (case analysis or a tie cell), "
              "which counts once as in sign-off")
    else:
        print(f"windowed pass: a coupling counts three times late and minus once early only where its aggressor can "
              f"switch while its victim does (different clocks, or windows from the bound pass that overlap modulo "
              f"the period); every other coupling counts once. A window runs from the earliest arrival less the "
              f"whole ramp (slew / {RAMP_SPAN}) to the latest arrival plus the whole ramp. The bound's windows are "
              f"the widest, so the windows are not iterated.")
    print("early side: each net's grounded capacitance is scaled by (Cg - Cc) / Cg, where Cc is its coupling counted "
          "minus once, and never below zero")

    try:
        session = Session(arguments.session)
        library_lines = check_libraries(session)
        level, _, level_path = arguments.level.partition("=")
        parts = [(level, "", level_path)]
        for item in arguments.instance:
            name, _, path = item.partition("=")
            if name not in GROUPS or not path:
                raise DataError(f"--instance {item}: not INSTANCE=SPEF with an instance of {', '.join(GROUPS)}")
            parts.append((name, name + "/", path))
        cache = {}
        levels = []
        for name, prefix, path in parts:
            if path not in cache:
                cache[path] = Spef(path)
            levels.append(Level(name, prefix, path, cache[path]))
        top = levels[0].spef

        # Electrical nets: each top net joins the partition net behind the instance pin that it reaches
        pieces = Pieces()
        for part in levels[1:]:
            for index, pins in top.pins.items():
                for instance, pin in pins:
                    if instance == part.name:
                        if pin not in part.spef.ports:
                            raise DataError(f"{part.path} has no port {pin} for {part.name}/{pin} of {top.path}")
                        pieces.join((level, index), (part.name, part.spef.ports[pin]))

        # Pin records, drivers and names of each electrical net
        instances = {part.name for part in levels[1:]}
        members = {}
        unmatched = []
        for part in levels:
            spef = part.spef
            ports = {}
            if not part.prefix:
                for port, index in spef.ports.items():
                    ports.setdefault(index, []).append(port)
            for index in range(len(spef.nets)):
                key = pieces.find((part.name, index))
                entry = members.setdefault(key, {"records": [], "constants": 0, "pins": 0, "drivers": [],
                                                 "names": []})
                entry["names"].append(part.prefix + spef.net_name(index))
                for master, pin in spef.drivers.get(index, ()):
                    # In a flat run a partition's input port is driven from the top, and an instance's output pin
                    # from inside the instance
                    if master == "port" and part.prefix or pin.split("/", 1)[0] in instances and not part.prefix:
                        continue
                    entry["drivers"].append((master, part.prefix + pin))
                # A partition instance's pins are hierarchical in a flat run, and its nets stand for them
                names = [part.prefix + instance + "/" + pin for instance, pin in spef.pins.get(index, ())
                         if part.prefix or instance not in instances]
                names += ports.get(index, [])
                for pin_name in names:
                    entry["pins"] += 1
                    if pin_name in session.constants:
                        entry["constants"] += 1
                    if pin_name in session.pins:
                        entry["records"].append((pin_name, session.pins[pin_name]))
                    elif arguments.run_pass == "windowed" and pin_name not in session.constants:
                        unmatched.append(pin_name)
        if unmatched:
            raise DataError(f"{len(unmatched)} pins of the parasitics have no arrival record in {session.path}, "
                            f"such as {', '.join(unmatched[:3])}")

        # Constants: case analysis with what it alone drives, and nets driven by tie cells alone
        windows = {}
        origins = {}
        always = {}
        for key, entry in members.items():
            drivers = entry["drivers"]
            if drivers and all("__conb_" in master for master, _ in drivers):
                origins[key] = "tie cell"
            elif entry["pins"] and entry["constants"] == entry["pins"]:
                origins[key] = "case analysis"
            if key in origins:
                windows[key] = Window("constant")
            elif arguments.run_pass == "bound":
                windows[key] = Window("always", reason="bound")
            else:
                driving = {pin for _, pin in entry["drivers"]}
                windows[key] = window_of([record for name, record in entry["records"] if name in driving],
                                         [record for _, record in entry["records"]], session.periods)
                if windows[key].kind == "always":
                    always[windows[key].reason] = always.get(windows[key].reason, 0) + 1

        def status(part, victim, aggressor):
            victim_key = pieces.find((part.name, victim))
            aggressor_key = pieces.find((part.name, aggressor))
            if victim_key == aggressor_key:
                return "once: same net"
            if windows[aggressor_key].kind == "constant":
                return "once: constant aggressor"
            if windows[victim_key].kind == "constant":
                return "once: constant victim"
            if can_meet(windows[victim_key], windows[aggressor_key], session.periods):
                return "in window"
            return "once: windows apart"

        # Grounded and in-window coupling capacitance of each electrical net, and its largest aggressors
        grounded = {}
        taken_off = {}
        counts = {}
        aggressors = {}
        for part in levels:
            spef = part.spef
            for index, net in enumerate(spef.nets):
                key = pieces.find((part.name, index))
                grounded[key] = grounded.get(key, 0.0) + sum(value for _, other, value in net.caps if other is None)
                for node, aggressor, value in part.couplings(index):
                    if value <= 0:
                        continue
                    reason = status(part, index, aggressor)
                    entry = counts.setdefault(reason, [0, 0.0])
                    entry[0] += 1
                    entry[1] += value
                    if reason == "in window":
                        taken_off[key] = taken_off.get(key, 0.0) + value
                    other = pieces.find((part.name, aggressor))
                    found = aggressors.setdefault(key, {}).setdefault(other, [0.0, reason])
                    found[0] += value
        scales = {}
        short = []
        for key, coupling in taken_off.items():
            total = grounded.get(key, 0.0)
            scales[key] = max(0.0, (total - coupling) / total) if total > 0 else 0.0
            if coupling > total:
                short.append((coupling - total, key, total, coupling))
        short.sort(reverse=True)

        # Filtered copies
        for folder in ("late", "early"):
            os.makedirs(os.path.join(arguments.out, folder), exist_ok=True)
        for part in levels:
            write_filtered(part, lambda victim, aggressor, part=part: status(part, victim, aggressor),
                           lambda index, part=part: scales.get(pieces.find((part.name, index)), 1.0),
                           os.path.join(arguments.out, "late", part.name + ".spef"),
                           os.path.join(arguments.out, "early", part.name + ".spef"))
    except DataError as error:
        print(f"FAIL crosstalk-windows: cannot filter: {error}")
        return 1

    def name_of(key):
        return members[key]["names"][0]

    with open(os.path.join(arguments.out, "couplings.txt"), "w") as handle:
        handle.write(f"pass\t{arguments.run_pass}\n")
        handle.writelines(line + "\n" for line in library_lines)
        for reason, (count, capacitance) in sorted(counts.items()):
            handle.write(f"couplings\t{reason}\t{count}\t{capacitance * 1000:.3f}\n")
        handle.write(f"nets\t{len(members)}\n")
        for origin in ("case analysis", "tie cell"):
            handle.write(f"constant_count\t{origin}\t{sum(1 for o in origins.values() if o == origin)}\n")
        for reason, count in sorted(always.items()):
            handle.write(f"always\t{reason}\t{count}\n")
        handle.write(f"short_count\t{len(short)}\t{sum(rest for rest, *_ in short) * 1000:.3f}\n")
        for rest, key, total, coupling in short[:5]:
            handle.write(f"short\t{name_of(key)}\t{rest * 1000:.3f}\t{total * 1000:.3f}\t{coupling * 1000:.3f}\n")
        for key, origin in sorted(origins.items(), key=lambda item: (item[1], name_of(item[0]))):
            handle.write(f"constant\t{origin}\t{name_of(key)}\n")
        handle.write("done\n")

    # The largest aggressors of each victim, found by the pins that drive it
    with open(os.path.join(arguments.out, "aggressors.txt"), "w") as handle:
        for key in members:
            ranked = sorted(aggressors.get(key, {}).items(), key=lambda item: -item[1][0])[:AGGRESSOR_COUNT]
            drivers = [pin for _, pin in members[key]["drivers"]] or members[key]["names"][:1]
            fields = [",".join(drivers), name_of(key)]
            for other, (value, reason) in ranked:
                fields += [name_of(other), f"{value * 1000:.2f}", reason]
            handle.write("\t".join(fields) + "\n")
        handle.write("done\n")

    kept = counts.get("in window", [0])[0]
    total = sum(count for count, _ in counts.values())
    print(f"{arguments.run_pass} pass: {kept:,} of {total:,} couplings in window at 3/-1 (each counted at its victim), "
          f"{sum(1 for o in origins.values() if o == 'case analysis'):,} nets constant by case analysis, "
          f"{sum(1 for o in origins.values() if o == 'tie cell'):,} tie-cell nets, {len(members):,} nets; "
          f"{len(short):,} nets with more in-window coupling than grounded capacitance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
