import json
import os
import re

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
GROUPS = ("u_group0", "u_group1", "u_group2", "u_group3")
CLOCK_PORTS = {"clk": "clk", "scan_clk": "clk", "ring_clk": "ring_clk"}
MEASURED = re.compile(r"__s?e?df|^sky130_sram")


class DataError(Exception):
    pass


def level_of(name, top="marina_trg"):
    head = name.split("/", 1)[0]
    return head if head in GROUPS and "/" in name else top


def number(text):
    return None if text == "-" else float(text)


class Run:
    """What one flat timing session recorded for a mode and a corner"""

    def __init__(self, folder, mode, corner):
        self.mode = mode
        self.corner = corner
        self.path = os.path.join(folder, f"{mode}_{corner}.txt")
        self.clock_pins = []
        self.taps = {}
        self.port_registers = []
        self.crossings = []
        self.clock_slews = []
        self.summary = {}
        self.worst = {}
        self.unannotated = []
        self.unannotated_count = None
        if not os.path.exists(self.path):
            raise DataError(f"{self.path} is missing: the timing session did not run")
        complete = False
        with open(self.path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                try:
                    if kind == "clock_pin":
                        pin, master, clocks, late, early, late_fall = fields[1:7]
                        self.clock_pins.append((pin, master, clocks.split(",") if clocks else [], float(late),
                                                float(early)))
                    elif kind == "tap":
                        port, group, late, early = fields[1:5]
                        self.taps.setdefault(port, {})[group] = (float(late), float(early))
                    elif kind == "port_register":
                        self.port_registers.append((fields[1], fields[2], fields[3], fields[4]))
                    elif kind == "crossing":
                        if fields[3] == "none":
                            self.crossings.append({"pin": fields[1], "direction": fields[2]})
                        else:
                            self.crossings.append({
                                "pin": fields[1], "direction": fields[2],
                                "hold": number(fields[4]), "hold_start": fields[5], "hold_end": fields[6],
                                "setup": number(fields[8]), "setup_start": fields[9], "setup_end": fields[10]})
                    elif kind == "clock_slew":
                        self.clock_slews.append((fields[1], max(float(fields[2]), float(fields[3]))))
                    elif kind == "summary":
                        self.summary = {fields[i]: float(fields[i + 1]) for i in range(1, len(fields), 2)}
                    elif kind == "worst":
                        self.worst[fields[1]] = (float(fields[2]), fields[3], fields[4])
                    elif kind == "unannotated":
                        self.unannotated.append(fields[1])
                    elif kind == "unannotated_count":
                        self.unannotated_count = int(fields[1])
                    elif kind == "done":
                        complete = True
                    else:
                        raise DataError(f"{self.path}: unparsed line: {line[:100]}")
                except (ValueError, IndexError):
                    raise DataError(f"{self.path}: unparsed line: {line[:100]}")
        if not complete:
            raise DataError(f"{self.path} ends early: the timing session stopped")
        if not self.clock_pins or not self.summary:
            raise DataError(f"{self.path} has no clock pins or no slack summary")


def load_levels(path, top="marina_trg"):
    """What the level preparation recorded for the partition and one top: each level's latest stage, netlist and
    kind of parasitics"""
    try:
        with open(path) as handle:
            levels = json.load(handle)
    except (OSError, ValueError) as error:
        raise DataError(f"{path} unreadable: {error}")
    if "trg_group" not in levels or top not in levels:
        raise DataError(f"{path} describes {sorted(levels)}, not trg_group and {top}")
    return {level: levels[level] for level in ("trg_group", top)}
