#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

import layout
from check_hold_buffers import DELAY_CELL, HOLD_NAME, PORT_BUFFER, SPARE_NAME
from settings import SettingsError, latest_stage, lef_files, read_settings

TOLERANCE = 0.001   # of the sign-off figure
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLOCK_PINS = {"flip-flop": ("CLK", "CLK_N"), "latch": ("GATE", "GATE_N")}


class ReportError(Exception):
    pass


# INPUTS
def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise ReportError(f"{path} has no figure {name}")
    return float(value)


def read_power_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    if lines[-1]:
        raise ReportError(f"{path} ends early, in line {len(lines)}: {lines[-1][:80]}")
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise ReportError(f"{path} has no column {', '.join(missing)}")
    index = {name: header.index(name) for name in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            if number == len(lines):
                continue
            raise ReportError(f"{path} line {number} is empty")
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ReportError(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line[:80]}")
        try:
            watts = [float(fields[index[name]]) for name in COLUMNS[2:]]
        except ValueError:
            raise ReportError(f"{path} line {number} is unparsed: {line[:80]}")
        if abs(sum(watts[:3]) - watts[3]) > 1e-6 * max(abs(value) for value in watts) + 1e-15:
            raise ReportError(f"{path} line {number}: the total is not the sum of its parts: {line[:80]}")
        name = fields[index["instance"]]
        if name in rows:
            raise ReportError(f"{path} line {number} repeats instance {name}")
        rows[name] = (fields[index["cell"]], [value * 1e3 for value in watts])
    if not rows:
        raise ReportError(f"{path} has no instances")
    return rows


def read_config(path):
    """A sign-off configuration with its included files"""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        part = read_config(name)
        for key, value in part.items():
            if key == "power" and "power" in config:
                for entry, setting in value.items():
                    if isinstance(setting, dict):
                        config["power"].setdefault(entry, {}).update(setting)
                    else:
                        config["power"][entry] = setting
            else:
                config.setdefault(key, value)
    return config


def read_connections(path):
    """Each net's instance pins from a DEF's NETS section, with ports as (PIN, name)"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ReportError(f"{path} has no NETS section")
    nets = {}
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise ReportError(f"{path}: unparsed net: {statement[:80]}")
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = head.split()[1].replace("\\", "")
        nets[name] = [(instance.replace("\\", ""), terminal.replace("\\", ""))
                      for instance, terminal in pin.findall(head)]
    return nets


# CELL KINDS
def cell_kind(master):
    if master.kind == "CORE SPACER":
        return "fill"
    if master.kind == "CORE WELLTAP":
        return "tap"
    if master.kind == "CORE ANTENNACELL":
        return "diode"
    if master.kind.startswith("BLOCK"):
        return "block"
    if master.kind != "CORE":
        return None
    if "decap" in master.name:
        return "decap"
    inputs = [pin for pin, direction in master.directions.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in master.directions.items() if direction == "OUTPUT"]
    if "GCLK" in outputs:
        return "clock gate"
    if any(pin in inputs for pin in CLOCK_PINS["flip-flop"]):
        return "flip-flop"
    if any(pin in inputs for pin in CLOCK_PINS["latch"]):
        return "latch"
    if len(inputs) == 1 and len(outputs) == 1:
        return "buffer"
    if outputs:
        return "gate"
    return None


def plain_flop(library, scan_name):
    """The flip-flop of the same function and drive without the scan multiplexer, else the drive-1 pair"""
    prefix, _, cell = scan_name.rpartition("__")
    function, _, drive = cell.rpartition("_")
    if not function.startswith("s"):
        raise ReportError(f"scan flip-flop {scan_name} has no plain counterpart by name")
    plain = f"{prefix}__{function[1:]}_{drive}"
    if plain in library.macros:
        return plain, library.master(scan_name).area - library.master(plain).area
    scan_one, plain_one = f"{prefix}__{function}_1", f"{prefix}__{function[1:]}_1"
    if scan_one in library.macros and plain_one in library.macros:
        return f"{plain_one} (drive 1)", library.master(scan_one).area - library.master(plain_one).area
    raise ReportError(f"the cell LEF has no plain flip-flop for {scan_name}")


# CLOCK NETWORK
def clock_network(level, design, kinds, nets, clock_ports):
    """Every cell on a clock net ahead of the register, SRAM and partition clock pins, with its clock"""
    components = {component.name.replace("\\", ""): component for component in design.components}
    outputs = {}
    driven = defaultdict(list)
    port_nets = {}
    for net, pins in nets.items():
        for instance, terminal in pins:
            if instance == "PIN":
                port_nets[terminal] = net
            elif instance in components:
                master = design.library.master(components[instance].master)
                if master.directions.get(terminal) == "OUTPUT":
                    outputs[(instance, terminal)] = net
                    driven[instance].append(net)
            else:
                raise ReportError(f"{level}: net {net} names {instance}, which is not a component")
    cells = {}
    endpoints = defaultdict(int)
    children = defaultdict(list)    # clock cell or port: the cells and clock pins that its net drives
    for port in clock_ports:
        if port not in port_nets:
            raise ReportError(f"{level}: clock port {port} is on no net")
        pending = [port_nets[port]]
        driver = {}
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, terminal in nets[net]:
                if instance == "PIN" or (instance, terminal) in outputs:
                    continue
                component = components[instance]
                kind = kinds[instance]
                where = f"{level}: clock {port} reaches {instance}/{terminal} ({component.master})"
                parent = driver.get(net, port)
                if kind == "diode":
                    continue
                if SPARE_NAME.match(instance):
                    children[parent].append(("sink", instance))
                    continue
                if kind == "block":
                    endpoints[f"{component.master} pins"] += 1
                    children[parent].append(("sink", instance))
                elif kind in CLOCK_PINS and terminal in CLOCK_PINS[kind]:
                    endpoints["register clock pins"] += 1
                    children[parent].append(("sink", instance))
                elif (kind == "clock gate" and terminal == "CLK") or kind == "buffer":
                    if instance in cells and cells[instance] != port:
                        raise ReportError(f"{where}, which is also on clock {cells[instance]}")
                    cells[instance] = port
                    children[parent].append(("cell", instance))
                    for output in driven[instance]:
                        driver[output] = instance
                    pending.extend(driven[instance])
                else:
                    raise ReportError(f"{where}, which the script cannot classify")
    return cells, endpoints, children


# LEVEL
class Level:
    def __init__(self, name, build, signoff, config_root):
        self.name = name
        self.signoff = signoff
        self.settings = read_settings(name, build)
        self.library = layout.Library(lef_files(self.settings))
        path = os.path.join(build, name, "final.def")
        if not os.path.exists(path):
            path = os.path.join(build, name, latest_stage(build, name) + ".def")
        self.def_path = path
        self.design = layout.Design(path, self.library, routes=False)
        self.report_path = os.path.join(signoff, "report.json")
        self.report = read_json(self.report_path)
        self.table_path = os.path.join(signoff, "power", "instances.tsv")
        self.table = read_power_table(self.table_path)
        self.config = read_config(os.path.join(config_root, name + ".toml"))
        design_file = self.config.get("design")
        if not design_file:
            raise ReportError(f"{config_root}/{name}.toml names no design file")
        self.clock_ports = [clock["port"] for clock in read_json(design_file).get("clocks", [])]
        if not self.clock_ports:
            raise ReportError(f"{design_file} lists no clock ports")
        # Lockup latches are the latches that the configuration allows
        self.lockup_names = [name for entry in self.config.get("allow", []) if entry.get("what") == "latch"
                             for name in entry.get("names", [])]
        self.kinds = {}
        for component in self.design.components:
            kind = cell_kind(self.library.master(component.master))
            if kind is None:
                raise ReportError(f"{name}: {component.name} ({component.master}) is a cell that the script "
                                  f"cannot classify")
            self.kinds[component.name.replace("\\", "")] = kind
        nets = read_connections(path)
        self.clock_cells, self.endpoints, self.clock_children = clock_network(name, self.design, self.kinds, nets,
                                                                              self.clock_ports)
        self.activity_path = os.path.join(signoff, "activity", "activity.tcl")

    def lockup(self, name):
        return self.kinds[name] == "latch" and any(fnmatch.fnmatchcase(name, pattern)
                                                   for pattern in self.lockup_names)


def power_group(level, name, master, kind):
    if SPARE_NAME.match(name):
        return ("spare cells", "flip-flops" if kind == "flip-flop" else "other spare cells")
    if kind in ("fill", "tap", "decap"):
        return ("fill, tap and decap cells", "")
    if name in level.clock_cells:
        what = "clock gates" if kind == "clock gate" else "buffers and inverters"
        return ("clock network", f"{level.clock_cells[name]} {what}")
    if kind == "flip-flop":
        return ("registers", "flip-flops")
    if kind == "latch":
        return ("registers", "lockup latches" if level.lockup(name) else "other latches")
    if kind == "clock gate":
        raise ReportError(f"{level.name}: clock gate {name} is on no clock net, which the script cannot classify")
    if HOLD_NAME.match(name) or (PORT_BUFFER.match(name) and DELAY_CELL.search(master)):
        return ("combinational logic", "hold cells")
    if PORT_BUFFER.match(name):
        return ("combinational logic", "port buffers")
    if kind == "diode":
        return ("combinational logic", "antenna diodes")
    if kind == "buffer":
        return ("combinational logic", "other buffers and inverters")
    return ("combinational logic", "logic gates")


GROUP_ORDER = ("clock network", "registers", "combinational logic", "spare cells", "fill, tap and decap cells")


# POWER
def power_report(level, levels, runs, lines, failures):
    report = level.report
    total_mw = figure(report, "power_mw", level.report_path)
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    blocks = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    seen = set()
    missing = []
    for component in level.design.components:
        name = component.name.replace("\\", "")
        if name not in level.table:
            missing.append(name)
            continue
        seen.add(name)
        cell, watts = level.table[name]
        if cell != component.master:
            raise ReportError(f"{level.name}: {name} is {component.master} in the layout and {cell} in "
                              f"{level.table_path}")
        kind = level.kinds[name]
        entry = blocks[cell] if kind == "block" else groups[power_group(level, name, cell, kind)]
        entry[0] += 1
        for index in range(1, 5):
            entry[index] += watts[index - 1]
    extra = sorted(set(level.table) - seen)
    if missing:
        failures.append(f"{level.name}: {len(missing)} cell(s) of the layout without a row in {level.table_path}, "
                        f"first {missing[0]}")
    if extra:
        failures.append(f"{level.name}: {len(extra)} row(s) of {level.table_path} not in the layout, first "
                        f"{extra[0]}")

    # Hardened blocks count with their own run, other macros with power.macro_mw on top of their Liberty
    macro_mw = level.config.get("power", {}).get("macro_mw", {})
    rows = []
    for group in GROUP_ORDER:
        parts = sorted(((line, entry) for (name, line), entry in groups.items() if name == group),
                       key=lambda part: -part[1][4])
        if not parts:
            continue
        rows.append((group, [sum(entry[index] for _, entry in parts) for index in range(5)]))
        rows.extend(("  " + line, entry) for line, entry in parts if line)
    notes = []
    macro_total = 0.0
    summary = {group: entry[4] for group, entry in rows if not group.startswith(" ")}
    for master, entry in sorted(blocks.items()):
        count = entry[0]
        own = os.path.join(runs(master), "report.json")
        if master in macro_mw:
            label = "SRAMs" if "sram" in master else master
            rows.append((f"{label}, typical Liberty ({count} x {master})", entry))
            adder = float(macro_mw[master])
            macro_total += entry[4] + count * adder
            rows.append((f"{label}, power.macro_mw ({count} x {adder:.3f} mW)",
                         [count, None, None, None, count * adder]))
            summary[f"{label} with power.macro_mw"] = entry[4] + count * adder
            notes.append(f"{master}: {entry[4] / count:.3f} mW each from its typical-only Liberty, plus "
                         f"{adder:.3f} mW of power.macro_mw, so {entry[4] / count + adder:.3f} mW each (estimate)")
        elif os.path.exists(own) and not liberty_only(report, master):
            block = levels[master].report if master in levels else read_json(own)
            parts = [figure(block, f"{part}_power_mw", own) for part in ("internal", "switching", "leakage")]
            own_mw = figure(block, "power_mw", own)
            macro_total += entry[4] + count * own_mw
            if abs(entry[4]) > 1e-9:
                failures.append(f"{level.name}: the {master} instances carry {entry[4]:.6f} mW of their own in "
                                f"{level.table_path} besides their run's")
            rows.append((f"partitions ({count} x {own_mw:.3f} mW of {master}'s own run)",
                         [count] + [count * value for value in parts] + [count * own_mw]))
            summary["partitions"] = count * own_mw
            notes.append(f"{master}: every instance counts with the {own_mw:.3f} mW of {own}")
        else:
            rows.append((f"{master}, Liberty only ({count})", entry))
            summary[master] = entry[4]
            macro_total += entry[4]
            if os.path.exists(own):
                notes.append(f"{master}: sign-off counted only its Liberty power, as its note says, so its own run "
                             f"({own}) is left out here too")
            else:
                notes.append(f"{master}: no power.macro_mw and no run of its own, only its Liberty power counts")

    summed = sum(row[1][4] for row in rows if not row[0].startswith(" "))
    difference = summed - total_mw
    lines.append(f"POWER OF {level.name}")
    lines.append(f"sign-off: {check_text(report, 'power', 'total')}, from {level.table_path}")
    lines.append("")
    lines.append(f"{'group':<58} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} "
                 f"{'share':>7}")
    lines.append(f"{'':<58} {'':>7} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'%':>7}")
    for label, entry in rows:
        values = " ".join(f"{value:9.3f}" if value is not None else f"{'-':>9}" for value in entry[1:4])
        lines.append(f"{label:<58} {entry[0]:7d} {values} {entry[4]:9.3f} {100 * entry[4] / total_mw:6.2f}%")
    blank = f"{'':>7} {'':>9} {'':>9} {'':>9}"
    lines.append(f"{'sum of the groups':<58} {blank} {summed:9.3f} {100 * summed / total_mw:6.2f}%")
    lines.append(f"{'sign-off power_mw':<58} {blank} {total_mw:9.3f} {100.0:6.2f}%")
    lines.append(f"difference {difference:+.6f} mW ({100 * difference / total_mw:+.5f}%)")
    for note in notes:
        lines.append(f"note: {note}")
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        lines.append(f"sign-off's note: {note}")

    # Sign-off's own classes, as these groups make them up
    def part(group, line=None):
        return sum(entry[4] for (name, sub), entry in groups.items() if name == group and line in (None, sub))

    classes = (("clock", "clock network", part("clock network")),
               ("sequential", "registers and spare flip-flops", part("registers") + part("spare cells", "flip-flops")),
               ("combinational", "combinational logic, other spare cells, fill",
                part("combinational logic") + part("spare cells", "other spare cells") +
                part("fill, tap and decap cells")),
               ("macro", "SRAMs and partitions", macro_total))
    lines.append(f"{'sign-off class':<24} {'sign-off mW':>12} {'here mW':>9}  groups")
    for name, label, value in classes:
        lines.append(f"{name + '_power_mw':<24} {figure(report, name + '_power_mw', level.report_path):12.3f} "
                     f"{value:9.3f}  {label}")
    lines.append("clock network endpoints: " + ", ".join(f"{count} {name}" for name, count in
                                                          sorted(level.endpoints.items())))
    lines.append("")
    if abs(difference) > TOLERANCE * total_mw:
        failures.append(f"{level.name} power does not reconcile: the groups sum to {summed:.3f} mW against "
                        f"sign-off's {total_mw:.3f} mW ({100 * difference / total_mw:+.3f}%)")
    summary["sign-off power_mw"] = total_mw
    return summary


def liberty_only(report, master):
    """Whether sign-off's power check counted a block by its Liberty alone, which it notes where the block's own run
    does not judge the layout's GDS"""
    return any("only what Liberty" in note and re.search(rf"\b{re.escape(master)}\b", note)
               for note in report.get("checks", {}).get("power", {}).get("notes", []))


def check_text(report, check, item):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry.get("text", "")
    raise ReportError(f"the sign-off report has no {check} item {item}")


# AREA
def area_report(level, lines, failures):
    library = level.library
    core = level.design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    classes = defaultdict(lambda: [0, 0.0])
    fill = defaultdict(lambda: [0, 0.0])
    macros = defaultdict(lambda: [0, 0.0])
    pairs = {}
    scan_flops = 0
    for component in level.design.components:
        name = component.name.replace("\\", "")
        master = library.master(component.master)
        kind = level.kinds[name]
        if SPARE_NAME.match(name):
            entry = classes["spares"]
        elif kind in ("fill", "tap", "decap"):
            entry = fill[kind]
        elif kind == "block":
            entry = macros[component.master]
        elif name in level.clock_cells:
            entry = classes["clock"]
        elif kind == "flip-flop" and {"SCD", "SCE"} <= set(master.directions):
            if component.master not in pairs:
                pairs[component.master] = list(plain_flop(library, component.master)) + [0]
            extra = pairs[component.master][1]
            pairs[component.master][2] += 1
            scan_flops += 1
            classes["registers"][0] += 1
            classes["registers"][1] += master.area - extra
            classes["scan"][1] += extra
            continue
        elif level.lockup(name):
            entry = classes["scan"]
        elif kind in ("flip-flop", "latch"):
            entry = classes["registers"]
        elif HOLD_NAME.match(name) or (PORT_BUFFER.match(name) and DELAY_CELL.search(component.master)):
            entry = classes["hold"]
        else:
            entry = classes["logic"]
        entry[0] += 1
        entry[1] += master.area

    cell_area = sum(entry[1] for entry in classes.values())
    signoff_area = figure(level.report, "cell_area_um2", level.report_path)
    signoff_core = figure(level.report, "core_area_um2", level.report_path)
    lines.append(f"CELL AREA OF {level.name}")
    lines.append(f"layout: {level.def_path}, core {core_area:,.0f} um2 (sign-off {signoff_core:,.0f}), cell area "
                 f"{cell_area:,.0f} um2 (sign-off cell_area_um2 {signoff_area:,.0f}), every standard cell but "
                 f"fill and tap cells")
    lines.append("")
    lines.append(f"{'class':<40} {'cells':>7} {'um2':>12} {'% core':>8} {'% cells':>8}")
    for name in ("registers", "scan", "clock", "hold", "logic", "spares"):
        count, area = classes[name]
        lines.append(f"{name:<40} {count:7d} {area:12,.1f} {100 * area / core_area:7.2f}% "
                     f"{100 * area / cell_area:7.2f}%")
    lines.append(f"{'cell area':<40} {sum(entry[0] for entry in classes.values()):7d} {cell_area:12,.1f} "
                 f"{100 * cell_area / core_area:7.2f}% {100.0:7.2f}%")
    fill_area = sum(entry[1] for entry in fill.values())
    lines.append(f"{'fill (fill, tap and decap cells)':<40} {sum(entry[0] for entry in fill.values()):7d} "
                 f"{fill_area:12,.1f} {100 * fill_area / core_area:7.2f}% {'-':>8}")
    for kind, label in (("fill", "fill cells (fill_N)"), ("tap", "tap cells (tapvpwrvgnd)"),
                        ("decap", "decap cells")):
        count, area = fill[kind]
        lines.append(f"  {label:<38} {count:7d} {area:12,.1f} {100 * area / core_area:7.2f}% {'-':>8}")
    macro_area = 0.0
    for master, (count, area) in sorted(macros.items()):
        macro_area += area
        lines.append(f"{'macros: ' + master:<40} {count:7d} {area:12,.1f} {100 * area / core_area:7.2f}% {'-':>8}")
    rest = core_area - cell_area - fill_area - macro_area
    lines.append(f"{'core not covered by a cell':<40} {'':>7} {rest:12,.1f} {100 * rest / core_area:7.2f}% {'-':>8}")
    lines.append("")
    lines.append(f"scan: {classes['scan'][0]} lockup latches at their whole area ({lockup_area(level):,.1f} um2), "
                 f"and for each of {scan_flops} scan flip-flops its LEF area less that of the plain flip-flop:")
    for scan, (plain, extra, count) in sorted(pairs.items()):
        lines.append(f"  {count:6d} x {scan.split('__')[-1]:<12} over {plain.split('__')[-1]:<20} {extra:6.3f} um2 "
                     f"= {count * extra:9,.1f} um2")
    lines.append("registers: the scan flip-flops at their plain counterpart's area, and every other flip-flop "
                 "and latch but the lockup latches")
    lines.append("clock: the buffers, inverters and clock gates found on the clock nets ahead of the register, "
                 "SRAM and partition clock pins")
    lines.append("hold: cells named holdN and hold_port_N, and port buffers resized to delay cells")
    lines.append("")
    summary = {name: classes[name][1] for name in ("registers", "scan", "clock", "hold", "logic", "spares")}
    summary["cell area"] = cell_area
    summary.update({f"macros: {master}": area for master, (count, area) in sorted(macros.items())})
    summary["core"] = core_area
    if abs(cell_area - signoff_area) > TOLERANCE * signoff_area:
        failures.append(f"{level.name} cell area does not reconcile: {cell_area:,.1f} um2 against sign-off's "
                        f"{signoff_area:,.1f} um2")
    if abs(core_area - signoff_core) > TOLERANCE * signoff_core:
        failures.append(f"{level.name} core area does not reconcile: {core_area:,.1f} um2 against sign-off's "
                        f"{signoff_core:,.1f} um2")
    return summary


# REGISTERS BY GROUP
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
BIT_INDEX = re.compile(r"\[\d+\]")


def read_activity(path):
    """Each pin's toggles per second and probability of 1, as the power run annotated them"""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    activity = {}
    for number, line in enumerate(lines, start=1):
        if not line:
            continue
        # The annotation loop follows the values
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise ReportError(f"{path} line {number} is unparsed: {line[:80]}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise ReportError(f"{path} line {number} is unparsed: {line[:80]}")
    if not activity:
        raise ReportError(f"{path} holds no activity")
    return activity


def register_group(name):
    return BIT_INDEX.sub("", name).split("$")[0]


def register_groups(level, lines, failures):
    activity = read_activity(level.activity_path)
    kinds = level.kinds
    masters = {component.name.replace("\\", ""): component.master for component in level.design.components}

    # Sinks below each clock cell, by group
    below = {}

    def sinks(node):
        if node in below:
            return below[node]
        counts = defaultdict(int)
        for what, instance in level.clock_children.get(node, []):
            if what == "sink":
                if SPARE_NAME.match(instance):
                    counts["spare cells"] += 1
                elif kinds[instance] == "block":
                    counts[f"macro {masters[instance]}"] += 1
                else:
                    counts[register_group(instance)] += 1
            else:
                for group, count in sinks(instance).items():
                    counts[group] += count
        below[node] = counts
        return counts

    tree = defaultdict(float)
    gates = defaultdict(set)
    for port in level.clock_ports:
        sinks(port)
    for cell in level.clock_cells:
        counts = sinks(cell)
        total = sum(counts.values())
        if not total:
            continue
        power = level.table[cell][1][3] if cell in level.table else 0.0
        for group, count in counts.items():
            tree[group] += power * count / total
        if kinds[cell] == "clock gate":
            for group in counts:
                gates[group].add(cell)

    groups = defaultdict(lambda: {"count": 0, "power": 0.0, "cells": defaultdict(int), "clocked": [],
                                  "enable": [], "changes": []})
    for component in level.design.components:
        name = component.name.replace("\\", "")
        kind = kinds[name]
        if kind not in CLOCK_PINS or SPARE_NAME.match(name):
            continue
        pins = level.library.master(component.master).directions
        clock_pin = next(pin for pin in CLOCK_PINS[kind] if pin in pins)
        output = "Q" if "Q" in pins else "Q_N"
        clock = activity.get(f"{name}.{clock_pin}")
        change = activity.get(f"{name}.{output}")
        if clock is None or change is None:
            failures.append(f"{level.name}: no activity for {name}.{clock_pin} or .{output} in {level.activity_path}")
            continue
        entry = groups[register_group(name)]
        entry["count"] += 1
        entry["power"] += level.table[name][1][3]
        entry["cells"][component.master.split("__")[-1]] += 1
        entry["clocked"].append(clock[0])
        entry["changes"].append(change[0])
        if "DE" in pins:
            enable = activity.get(f"{name}.DE")
            if enable is None:
                failures.append(f"{level.name}: no activity for {name}.DE in {level.activity_path}")
            else:
                entry["enable"].append(enable[1])

    # The fastest clock pin rate of the level is one edge per cycle of clk
    cycle_rate = max(rate for entry in groups.values() for rate in entry["clocked"]) / 2
    lines.append(f"REGISTERS BY GROUP OF {level.name}")
    lines.append(f"activity: {level.activity_path}; clk {cycle_rate / 1e6:.1f} MHz; clocked (clock pulses), enable "
                 f"(time high) and changes (output toggles) per clk cycle, averaged over the group's bits; a group "
                 f"without an enable loads in every cycle that it is clocked")
    lines.append("")
    lines.append(f"{'group':<44} {'regs':>5} {'gates':>5} {'clocked':>8} {'enable':>7} {'changes':>8} "
                 f"{'regs mW':>8} {'tree mW':>8} {'sum mW':>8}  cells")
    order = sorted(groups, key=lambda group: -(groups[group]["power"] + tree[group]))
    enabled_low = []
    free_low = []
    for group in order:
        entry = groups[group]
        count = entry["count"]
        clocked = sum(entry["clocked"]) / count / 2 / cycle_rate
        changes = sum(entry["changes"]) / count / cycle_rate
        enable = f"{100 * sum(entry['enable']) / len(entry['enable']):6.1f}%" if entry["enable"] else f"{'-':>7}"
        cells = ", ".join(f"{number} {cell}" for cell, number in sorted(entry["cells"].items(), key=lambda i: -i[1]))
        total = entry["power"] + tree[group]
        lines.append(f"{group:<44} {count:5d} {len(gates[group]):5d} {100 * clocked:7.1f}% {enable} "
                     f"{100 * changes:7.2f}% {entry['power'] * 1e3 / 1e3:8.3f} {tree[group]:8.3f} {total:8.3f}  {cells}")
        if clocked > 0.99 and count > 1 and entry["enable"]:
            if sum(entry["enable"]) / len(entry["enable"]) < 0.10:
                enabled_low.append((group, count, total))
        elif clocked > 0.99 and count > 1 and changes < 0.10:
            free_low.append((group, count, total))
    for group in sorted(set(tree) - set(groups)):
        lines.append(f"{group:<44} {'':>5} {len(gates[group]):5d} {'':>8} {'':>7} {'':>8} {'':>8} "
                     f"{tree[group]:8.3f} {tree[group]:8.3f}  clock pins")
    tree_total = sum(tree.values())
    cells_total = sum(level.table[cell][1][3] for cell in level.clock_cells if cell in level.table)
    lines.append(f"clock network {cells_total:.3f} mW, of which {tree_total:.3f} mW shared out by the sinks below "
                 f"each cell")
    for label, found in (("with an enable that is high", enabled_low),
                         ("without an enable, whose output changes", free_low)):
        lines.append(f"groups of two or more registers clocked in every cycle {label} in under 10% of cycles: " +
                     (", ".join(f"{group} ({count}, {total:.3f} mW)" for group, count, total in found) or "none"))
    lines.append("")


def lockup_area(level):
    return sum(level.library.master(component.master).area for component in level.design.components
               if level.lockup(component.name.replace("\\", "")))


TOTALS = ("sign-off power_mw", "core")


def side_by_side(tops, power, area):
    """Power by group and cell area by class of every top, and each top's change against the first"""
    lines = ["TOPS SIDE BY SIDE", ""]
    for title, figures, form in (("power on the workload (mW)", power, "{:.3f}"),
                                 ("cell area and macros (um2)", area, "{:,.1f}")):
        rows = []
        for top in tops:
            rows += [name for name in figures[top] if name not in rows]
        rows = [name for name in rows if name not in TOTALS] + [name for name in rows if name in TOTALS]
        lines.append(f"{title:<48}" + "".join(f" {top:>16}" for top in tops) +
                     "".join(f" {'change ' + top.split('_')[-1]:>16}" for top in tops[1:]))
        for name in rows:
            values = [figures[top].get(name) for top in tops]
            shown = [form.format(value) if value is not None else "-" for value in values]
            shown += [form.replace("{:", "{:+").format(value - values[0])
                      if value is not None and values[0] is not None else "-"
                      for value in values[1:]]
            lines.append(f"{name:<48}" + "".join(f" {text:>16}" for text in shown))
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", help="sign-off's output folder, with LEVEL/report.json; by default BUILD/signoff")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's sign-off run in a folder of its own, in place of SIGNOFF/LEVEL")
    parser.add_argument("--config", default="signoff", help="the sign-off configurations, LEVEL.toml")
    parser.add_argument("--out", required=True, help="the report to write")
    parser.add_argument("levels", nargs="*", default=["trg_group", "marina_trg"])
    arguments = parser.parse_args()
    signoff = arguments.signoff or os.path.join(arguments.build, "signoff")
    own_runs = dict(item.split("=", 1) for item in arguments.run)

    def runs(name):
        return own_runs.get(name, os.path.join(signoff, name))

    lines = []
    failures = []
    power = {}
    area = {}
    try:
        levels = {name: Level(name, arguments.build, runs(name), arguments.config) for name in arguments.levels}
        for level in levels.values():
            power[level.name] = power_report(level, levels, runs, lines, failures)
            register_groups(level, lines, failures)
            area[level.name] = area_report(level, lines, failures)
    except (ReportError, layout.LayoutError, SettingsError, OSError, KeyError, ValueError) as error:
        print(f"FAIL power-area: cannot report: {error}")
        return 1
    tops = [name for name, level in levels.items() if "block" in level.kinds.values()]
    if len(tops) > 1:
        lines += side_by_side(tops, power, area)
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL power-area: {failure}")
    if failures:
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power-area: PASS, report in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
