#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import layout
from pending_rows import PendingRows
from settings import SettingsError, lef_files, read_settings, tcl_list

# TARGETS
SPARE_NAME = re.compile(r"^spare_\d+_")
PLACED_UTILIZATION = (59.0, 61.0)
ROUTED_UTILIZATION = 70.0
PARTITION_TOP_LAYER = "met4"
TOP_LAYER_OVER_PARTITIONS = "met5"
PARTITION_X = 80.0
PARTITION_FIRST_Y = 30.0
PARTITION_TOLERANCE = 1.0   # placement snaps the partitions to the routing tracks
CHANNEL_MAX = 30.0
SRAM_ORIENTATION = "E"
SRAM_TOLERANCE = 1.0
SRAM_ROW_GAP = 120.0
# The bank of each top: the lower-left corners of its columns and rows, and the strips kept clear below and above
# it, where "die" reaches the die's edge. The tag macro stands in the west column's middle row. The derivative's
# rows follow its settings' bank origin, which must leave the die's middle beside the middle row.
BANKS = {
    "marina_trg": {"columns": (1023.0, 1589.5, 2156.1), "rows": (20.0, 823.1, 1626.2), "strips": ("die", "die")},
    "marina_trg_d256": {"columns": (1023.0, 1570.5, 2118.0), "rows": None, "strips": (20.0, 20.0)},
}
TOPS = tuple(BANKS)
# Every top has its clock pin at the middle of its south edge
TOP_CLOCK_TOLERANCE = 3.0
MIDDLE_TOLERANCE = 20.0
TOP_PIN_SIDES = [
    ("west", ["sample_in[*", "sample_valid_in", "capture_in[*"]),
    ("east", ["capture_out[*", "trace_*"]),
    ("south", ["*"]),
]
PIN_SIDES = {
    "trg_group": [
        ("west", ["sample_in[*", "sample_valid_in"]),
        ("east", ["term_out[*", "sample_out[*", "sample_valid_out", "clk", "ring_clk", "rst_n", "ring_rst_n",
                  "cfg_rst_n", "scan_en"]),
        ("south", ["ring_in[*", "ring_in_valid", "scan_in[*", "scan_ring_in"]),
        ("north", ["ring_out[*", "ring_out_valid", "scan_out[*", "scan_ring_out"]),
    ],
    **{top: TOP_PIN_SIDES for top in TOPS},
}
MIDDLE_PINS = {"trg_group": ["clk", "ring_clk"], **{top: [] for top in TOPS}}
# Highest layer that each setting may name
PARTITION_SETTINGS = {"signal_layers": "met4", "clock_layers": "met4", "pdn_pin_layers": "met4"}
TOP_SETTINGS = {"signal_layers": "met5", "clock_layers": "met5", "pdn_pin_layers": "met5"}

failures = []
# A miss that signoff/pending lists under floorplan_ and the item's words joined by underscores stays open and
# is printed as such
pending = None


def report(ok, item, detail):
    reason = pending.reason(pending.key(item)) if not ok and pending else None
    if reason:
        print(f"OPEN {item}: {detail}; pending: {reason}")
        return
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def side_of(name, level):
    for side, patterns in PIN_SIDES[level]:
        if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns):
            return side
    return None


def edge_of(box, die):
    sides = []
    if abs(box[0] - die[0]) < 1e-3:
        sides.append("west")
    if abs(box[2] - die[2]) < 1e-3:
        sides.append("east")
    if abs(box[1] - die[1]) < 1e-3:
        sides.append("south")
    if abs(box[3] - die[3]) < 1e-3:
        sides.append("north")
    return sides


# SETTINGS
def check_settings(level, settings):
    targets = PARTITION_SETTINGS if level == "trg_group" else TOP_SETTINGS
    for name, value in targets.items():
        highest = max(re.findall(r"met(\d)", settings.get(name, "")) or ["0"])
        report(f"met{highest}" == value, f"{level} setting {name}", f"{settings.get(name)} (up to {value})")

    wrong = []
    for port, (edge, begin, end) in settings["pins"].items():
        if side_of(port, level) != edge:
            wrong.append(f"{port} {edge}")
    report(not wrong, f"{level} setting pin sides", f"{len(settings['pins'])} ports" +
           (f", on the wrong side: {' '.join(wrong[:8])}" if wrong else ""))

    if level == "trg_group":
        straps = tcl_list(settings["pdn_straps"])
        strap_layers = straps[0::5]
        report(all(layer in ("met1", "met2", "met3", "met4") for layer in strap_layers),
               f"{level} setting power straps", " ".join(strap_layers) + f" (nothing above {PARTITION_TOP_LAYER})")
        return

    clock = settings["pins"].get("clk")
    clock_x = float(settings["die_width"]) / 2
    report(clock is not None and clock[0] == "south" and abs(clock[1] - clock_x) <= TOP_CLOCK_TOLERANCE,
           f"{level} setting clock pin", f"{clock} (target south at x {clock_x})")
    groups = [tcl_list(group) for group in tcl_list(settings["macro_groups"])]
    partitions = [group for group in groups if group[0] == "trg_group"]
    srams = [group for group in groups if group[0] != "trg_group"]
    report(len(partitions) == 1 and partitions[0][2] == "R0", f"{level} setting partition orientation",
           " ".join(group[2] for group in partitions))
    report(bool(srams) and all(group[2] == "R270" for group in srams), f"{level} setting SRAM orientation",
           " ".join(group[2] for group in srams) + " (R270 is DEF orientation E)")
    x = float(settings["group_x"])
    channel = float(settings["group_channel"])
    report(abs(x - PARTITION_X) <= PARTITION_TOLERANCE and channel <= CHANNEL_MAX, f"{level} setting partition column",
           f"x {x}, channel {channel} (targets x {PARTITION_X}, channel at most {CHANNEL_MAX})")
    grids = tcl_list(settings["pdn_macro_grids"])
    partition_grid = [grids[i + 2] for i in range(0, len(grids), 3) if grids[i + 1] == "trg_group"]
    report(partition_grid == ["met4 met5"], f"{level} setting grid over partitions",
           f"{partition_grid} (met5 straps reach the partitions' met4 pins by via only)")


# UTILIZATION
def check_utilization(level, design, kind):
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    spare_area = 0.0
    for component in design.components:
        master = design.library.master(component.master)
        cell = component.master.split("__")[-1]
        if master.kind.startswith("CORE SPACER") or cell.startswith("decap") or cell.startswith("fill"):
            continue
        if SPARE_NAME.match(component.name):
            spare_area += master.area
        else:
            area += master.area
    # The target holds for the function's cells; the spare cells are counted apart
    utilization = 100.0 * area / core_area
    with_spares = 100.0 * (area + spare_area) / core_area
    if kind == "placed":
        ok = PLACED_UTILIZATION[0] <= utilization <= PLACED_UTILIZATION[1]
        target = f"{PLACED_UTILIZATION[0]:.0f} to {PLACED_UTILIZATION[1]:.0f}%"
    else:
        ok = utilization <= ROUTED_UTILIZATION and with_spares <= ROUTED_UTILIZATION
        target = f"at most {ROUTED_UTILIZATION:.0f}%"
    report(ok, f"{level} {kind} utilization", f"{utilization:.2f}% of {core_area:.0f} um2 core without spare cells, "
           f"{with_spares:.2f}% with their {spare_area:.0f} um2 (target {target})")


# PINS
def check_pins(level, design):
    wrong = []
    unknown = []
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        target = side_of(name, level)
        if target is None:
            unknown.append(name)
            continue
        if not pin["shapes"]:
            wrong.append(f"{name} unplaced")
            continue
        found = set()
        for layer, box in pin["shapes"]:
            found.update(edge_of(box, design.die))
        if found != {target}:
            wrong.append(f"{name} on {'/'.join(sorted(found)) or 'no edge'}")
    signal_pins = sum(1 for pin in design.pins.values() if not pin["special"])
    report(not wrong and not unknown, f"{level} pin sides",
           f"{signal_pins} pins" + (f", wrong: {' '.join(wrong[:8])}" if wrong else "") +
           (f", without a target: {' '.join(unknown[:8])}" if unknown else ""))

    middle = (design.die[1] + design.die[3]) / 2
    for name in MIDDLE_PINS[level]:
        shapes = design.pins.get(name, {}).get("shapes", [])
        if not shapes:
            report(False, f"{level} {name} pin", "not placed")
            continue
        y = (shapes[0][1][1] + shapes[0][1][3]) / 2
        report(abs(y - middle) <= MIDDLE_TOLERANCE, f"{level} {name} pin",
               f"y {y:.2f}, {y - middle:+.2f} um from the middle of the edge (within {MIDDLE_TOLERANCE})")

    if level in TOPS:
        shapes = design.pins.get("clk", {}).get("shapes", [])
        x = (shapes[0][1][0] + shapes[0][1][2]) / 2 if shapes else None
        clock_x = (design.die[0] + design.die[2]) / 2
        report(x is not None and abs(x - clock_x) <= TOP_CLOCK_TOLERANCE, f"{level} clk pin",
               f"x {x} on the south edge (target {clock_x} +/- {TOP_CLOCK_TOLERANCE})")


# LAYERS OF THE PARTITION
def check_partition_layers(design, kind):
    library = design.library
    ceiling = library.level(PARTITION_TOP_LAYER)
    above = []
    for name, pin in design.pins.items():
        for layer, box in pin["shapes"]:
            if library.level(layer) > ceiling:
                above.append(f"pin {name} on {layer}")
    for layer, box, net, special in design.wires:
        if library.level(layer) > ceiling:
            above.append(f"{'special ' if special else ''}net {net} on {layer}")
    for name, x, y, net, special in design.via_shapes:
        for layer, box in design.via_rects(name, x, y):
            if library.level(layer) > ceiling:
                above.append(f"{'special ' if special else ''}net {net} via {name}")
                break
    report(not above, f"trg_group {kind} layers",
           f"{len(design.wires)} wires, {len(design.via_shapes)} vias, {len(above)} above {PARTITION_TOP_LAYER}" +
           (": " + "; ".join(above[:5]) if above else ""))
    if kind == "routed":
        report(design.signal_routed > 0, "trg_group routed signal nets", f"{design.signal_routed} nets with wires")


# TOP: MACROS, PARTITIONS, KEEP-OUTS AND LAYERS OVER PARTITIONS
def bank_sites(level, settings, library, master):
    """Columns, rows and the turned macro's size of the planned bank"""
    bank = BANKS[level]
    width, height = layout.placed_size(library.master(master).size, SRAM_ORIENTATION)
    rows = bank["rows"]
    if rows is None:
        origin = float(settings["bank_y"])
        rows = tuple(origin + n * (height + SRAM_ROW_GAP) for n in range(3))
    return bank["columns"], rows, width, height


def macro_pin_sides(level, design, srams, settings):
    """Each pin of the settings' list on its side of every turned macro, as the macro's own LEF places it"""
    pairs = tcl_list(settings["sram_pin_sides"])
    sides = list(zip(pairs[0::2], pairs[1::2]))
    wrong = []
    for component in srams:
        box = design.box(component)
        for pin, side in sides:
            found = set()
            for layer, shape in design.pin_shapes(component, pin):
                found.update(edge_of(shape, box))
            if side not in found:
                wrong.append(f"{component.name}/{pin} on {'/'.join(sorted(found)) or 'no edge'}, not {side}")
    report(bool(sides) and not wrong, f"{level} SRAM pin sides",
           f"{len(srams)} macros, " + " ".join(f"{pin} {side}" for pin, side in sides) +
           (f"; wrong: {'; '.join(wrong[:4])}" if wrong else ""))


def check_top(level, design, kind, settings):
    library = design.library
    partitions = sorted((c for c in design.components if c.master == "trg_group"), key=lambda c: c.name)
    srams = [c for c in design.components if c.master.startswith("sky130_sram")]
    report(len(partitions) == 4, f"{level} partitions", f"{len(partitions)} instances of trg_group")
    report(len(srams) == 9, f"{level} SRAMs", f"{len(srams)} macros")

    # Partition column
    boxes = []
    pitch = None
    for n, component in enumerate(partitions):
        box = design.box(component)
        boxes.append(box)
        if n == 1:
            pitch = box[1] - boxes[0][1]
        expected_y = PARTITION_FIRST_Y + n * (pitch if pitch is not None else 0.0)
        ok = (component.orient == "N" and abs(box[0] - PARTITION_X) <= PARTITION_TOLERANCE and
              abs(box[1] - expected_y) <= PARTITION_TOLERANCE)
        report(ok, f"{level} {component.name}", f"orientation {component.orient}, at ({box[0]:.2f}, {box[1]:.2f}),"
               f" target N at ({PARTITION_X:.2f}, {expected_y:.2f})")
    order = [c.name for c in sorted(partitions, key=lambda c: c.origin[1])]
    report(order == [c.name for c in partitions], f"{level} partition order", "south to north: " + " ".join(order))
    for lower, upper, name in zip(boxes, boxes[1:], [c.name for c in partitions[1:]]):
        channel = upper[1] - lower[3]
        report(0.0 < channel <= CHANNEL_MAX, f"{level} channel below {name}",
               f"{channel:.2f} um (at most {CHANNEL_MAX})")
    if pitch is not None:
        print(f"note {level} partition pitch: {pitch:.2f} um, partition {boxes[0][2] - boxes[0][0]:.2f} x "
              f"{boxes[0][3] - boxes[0][1]:.2f} um")
    if not srams:
        return boxes

    # SRAM bank
    columns, rows, width, height = bank_sites(level, settings, library, srams[0].master)
    if BANKS[level]["rows"] is None:
        middle = (design.die[1] + design.die[3]) / 2
        report(rows[1] <= middle <= rows[1] + height, f"{level} bank rows",
               f"at y {', '.join(f'{y:.2f}' for y in rows)}, the middle row from {rows[1]:.2f} to {rows[1] + height:.2f} "
               f"(target beside the die's middle at y {middle:.2f})")
    for component in sorted(srams, key=lambda c: c.name):
        box = design.box(component)
        din = [b for i in range(32) for layer, b in design.pin_shapes(component, f"din0[{i}]")]
        dout = [b for i in range(32) for layer, b in design.pin_shapes(component, f"dout1[{i}]")]
        facing = bool(din) and bool(dout) and max(b[2] for b in din) < min(b[0] for b in dout)
        middle = (box[0] + box[2]) / 2
        sides = bool(din) and bool(dout) and max(b[2] for b in din) < middle < min(b[0] for b in dout)
        column = min(columns, key=lambda x: abs(x - box[0]))
        row = min(rows, key=lambda y: abs(y - box[1]))
        on_site = abs(column - box[0]) <= SRAM_TOLERANCE and abs(row - box[1]) <= SRAM_TOLERANCE
        if "tag" in component.name:
            on_site = on_site and (column, row) == (columns[0], rows[1])
        report(component.orient == SRAM_ORIENTATION and facing and sides and on_site, f"{level} {component.name}",
               f"orientation {component.orient}, at ({box[0]:.2f}, {box[1]:.2f}), din0 west of dout1 {facing}, "
               f"din0 in the west half and dout1 in the east half {sides}")
    macro_pin_sides(level, design, srams, settings)

    # Keep-outs: the row gaps and the strips above and below the bank hold no cells. The regions come from the
    # planned bank, so that a misplaced macro does not move them.
    bank = (columns[0], rows[0], columns[-1] + width, rows[-1] + height)
    below, above = BANKS[level]["strips"]
    regions = [("strip below the bank", (bank[0], design.die[1] if below == "die" else bank[1] - below, bank[2], bank[1])),
               ("strip above the bank", (bank[0], bank[3], bank[2], design.die[3] if above == "die" else bank[3] + above))]
    for n, (lower, upper) in enumerate(zip(rows, rows[1:])):
        regions.append((f"row gap {n + 1}", (bank[0], lower + height, bank[2], upper)))
    for label, region in regions:
        inside_cells = []
        for component in design.components:
            master = library.master(component.master)
            if master.kind.startswith("BLOCK") or component.origin is None:
                continue
            if layout.overlap(design.box(component), region):
                inside_cells.append(component.name)
        report(not inside_cells, f"{level} keep-out {label}",
               f"x {region[0]:.1f} to {region[2]:.1f}, y {region[1]:.1f} to {region[3]:.1f}: "
               f"{len(inside_cells)} cells" +
               (" (" + " ".join(inside_cells[:5]) + ")" if inside_cells else ""))

    # Layers over the partitions: only met5, apart from the connections onto the partitions' own pins
    ceiling = library.level(TOP_LAYER_OVER_PARTITIONS)
    allowed = []
    for component in partitions:
        shapes = {}
        for pin in library.master("trg_group").pins:
            for layer, box in design.pin_shapes(component, pin):
                shapes.setdefault(layer, []).append((box[0] - 1.0, box[1] - 1.0, box[2] + 1.0, box[3] + 1.0))
        allowed.append(shapes)
    column = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    interiors = [(b[0] + 0.005, b[1] + 0.005, b[2] - 0.005, b[3] - 0.005) for b in boxes]
    order = library.layers["order"]
    kinds = library.layers["kind"]

    def metal_under(layer):
        # A cut sits on the metal below it, which is what it touches of the partition
        index = order.index(layer)
        return order[index - 1] if kinds.get(layer) == "CUT" else layer

    def offending(layer, rect):
        if library.level(layer) >= ceiling or not layout.overlap(rect, column):
            return False
        for interior, shapes in zip(interiors, allowed):
            if not layout.overlap(rect, interior):
                continue
            part = layout.intersection(rect, interior)
            if not any(layout.inside(part, box) for box in shapes.get(metal_under(layer), [])):
                return True
        return False

    special = []
    signal = []
    for layer, rect, net, is_special in design.wires:
        if offending(layer, rect):
            (special if is_special else signal).append(f"{net} {layer} at ({rect[0]:.1f}, {rect[1]:.1f})")
    for name, x, y, net, is_special in design.via_shapes:
        if not (column[0] - 500 < x < column[2] + 500):
            continue
        for layer, rect in design.via_rects(name, x, y):
            if offending(layer, rect):
                (special if is_special else signal).append(f"{net} via {name} at ({x:.1f}, {y:.1f})")
                break
    report(not special, f"{level} supply layers over partitions",
           f"{len(special)} shapes below {TOP_LAYER_OVER_PARTITIONS} off the partitions' pins" +
           (": " + "; ".join(special[:5]) if special else ""))
    if kind == "routed":
        report(design.signal_routed > 0, f"{level} routed signal nets", f"{design.signal_routed} nets with wires")
        report(not signal, f"{level} signal layers over partitions",
               f"{len(signal)} shapes below {TOP_LAYER_OVER_PARTITIONS} off the partitions' pins" +
               (": " + "; ".join(signal[:5]) if signal else ""))
    else:
        print(f"note {level} signal layers over partitions: the placed DEF has no signal wires, so they are judged "
              "on the routed DEF")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow-root", default=".", help="folder whose flow/ holds the layout settings")
    parser.add_argument("--routed-stages", default="",
                        help="stages whose DEF is routed; the latest one that exists is checked for each level")
    parser.add_argument("--pending", default="signoff/pending", help="the open items")
    parser.add_argument("layouts", nargs="+", help="LEVEL:placed:DEF or LEVEL:routed:DEF")
    arguments = parser.parse_args()
    global pending
    pending = PendingRows(arguments.pending, "floorplan_")
    arguments.routed_stages = arguments.routed_stages.split()

    for level in dict.fromkeys(entry.split(":", 1)[0] for entry in list(arguments.layouts)):
        if not arguments.routed_stages or any(entry.startswith(f"{level}:routed:") for entry in arguments.layouts):
            continue
        routed = [os.path.join(arguments.build, level, f"{stage}.def") for stage in arguments.routed_stages]
        routed = [path for path in routed if os.path.exists(path)]
        if routed:
            arguments.layouts.append(f"{level}:routed:{routed[-1]}")
        else:
            print(f"note {level}: no routed DEF ({', '.join(arguments.routed_stages)}) yet, so routed utilization "
                  f"and routed layers wait for it")

    settings = {}
    for entry in arguments.layouts:
        try:
            level, kind, path = entry.split(":", 2)
            if level not in PIN_SIDES or kind not in ("placed", "routed"):
                raise layout.LayoutError(f"bad layout argument {entry}")
            if level not in settings:
                settings[level] = read_settings(level, arguments.build, arguments.flow_root)
                check_settings(level, settings[level])
            level_settings = settings[level]
            library = layout.Library(lef_files(level_settings))
            print(f"reading {path}")
            design = layout.Design(path, library)
            if kind == "routed" and design.signal_routed == 0:
                raise layout.LayoutError(f"{path} is given as routed but has no signal wires")
            check_pins(level, design)
            if level == "trg_group":
                check_utilization(level, design, kind)
                check_partition_layers(design, kind)
            else:
                check_top(level, design, kind, level_settings)
        except (layout.LayoutError, SettingsError, OSError, ValueError, KeyError, IndexError) as error:
            report(False, f"{entry}", f"cannot be checked: {error}")

    for top in TOPS:
        if "trg_group" in settings and top in settings:
            size = tcl_list(settings[top]["group_size"])
            die = (settings["trg_group"]["die_width"], settings["trg_group"]["die_height"])
            report([float(v) for v in size] == [float(v) for v in die], f"{top} partition size",
                   f"the top plans {size[0]} x {size[1]} um, the partition is {die[0]} x {die[1]} um")

    for key in pending.unused():
        report(False, f"pending row {key}", "nothing fails under it, so it must be removed")

    print(f"check-floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} failures, {len(pending.used)} open")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
