#!/usr/bin/env python3
import argparse
import re
import sys

import layout
from pending_rows import PendingRows
from settings import SettingsError, latest_stage, lef_files, read_settings, stage_number

# TARGETS
HOLD_AREA_MAX = 2.0   # percent of the level's cell area

# Hold repair names each buffer it inserts holdN, and the flow's own repair of the input ports hold_port_N. Repair
# may also resize a port buffer into a delay cell, which then counts as a hold buffer too.
HOLD_NAME = re.compile(r"^hold(\d+|_port_\d+)$")
# Spare cells are left out of the cell area
SPARE_NAME = re.compile(r"^spare_\d+_")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
DELAY_CELL = re.compile(r"__(dlygate|clkdlybuf|dlymetal)")

failures = []
# A level's miss that signoff/pending lists as hold_buffers_LEVEL stays open
pending = None


def report(ok, item, detail, level=None):
    reason = pending.reason(f"hold_buffers_{level}") if not ok and level and pending else None
    if reason:
        print(f"OPEN {item}: {detail}; pending: {reason}")
        return
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def judge(level, stage, path, repair_stage, build):
    if stage_number(stage) < stage_number(repair_stage):
        report(False, f"{level} hold buffers", f"latest database {stage} comes before hold repair ({repair_stage})")
        return
    library = layout.Library(lef_files(read_settings(level, build)))
    design = layout.Design(path, library, routes=False)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    masters = {}
    for component in design.components:
        master = library.master(component.master)
        if master.kind.startswith("BLOCK") or master.kind.startswith("CORE SPACER") or \
                master.kind.startswith("CORE WELLTAP") or "decap" in component.master or \
                re.search(r"__(fill|tap)", component.master) or SPARE_NAME.match(component.name):
            continue
        cell_area += master.area
        if HOLD_NAME.match(component.name) or \
                (PORT_BUFFER.match(component.name) and DELAY_CELL.search(component.master)):
            hold_area += master.area
            hold_count += 1
            masters[component.master] = masters.get(component.master, 0) + 1
    if cell_area == 0.0:
        report(False, f"{level} hold buffers", f"{path} has no standard cells")
        return
    share = 100.0 * hold_area / cell_area
    kinds = ", ".join(f"{count} {name.split('__')[-1]}" for name, count in sorted(masters.items()))
    report(share < HOLD_AREA_MAX, f"{level} hold buffers",
           f"{hold_count} cells ({kinds or 'none'}), {hold_area:.0f} um2 of {cell_area:.0f} um2 of cells in {stage}, "
           f"{share:.2f}% (under {HOLD_AREA_MAX:.0f}%)", level)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--repair-stage", required=True, help="the stage that repairs hold, such as 6_cts")
    parser.add_argument("--pending", default="signoff/pending", help="the open items")
    parser.add_argument("--levels", nargs="+", default=["trg_group", "marina_trg"],
                        help="the levels whose latest stage is judged when no layout is given")
    parser.add_argument("layouts", nargs="*", help="LEVEL=STAGE:DEF; by default each level's latest stage")
    arguments = parser.parse_args()
    global pending
    pending = PendingRows(arguments.pending, "hold_buffers_")
    entries = arguments.layouts
    if not entries:
        try:
            for level in arguments.levels:
                stage = latest_stage(arguments.build, level)
                entries.append(f"{level}={stage}:{arguments.build}/{level}/{stage}.def")
        except SettingsError as error:
            report(False, "check-hold-buffers", f"cannot find the layouts: {error}")
    for entry in entries:
        try:
            level, _, rest = entry.partition("=")
            stage, _, path = rest.partition(":")
            judge(level, stage, path, arguments.repair_stage, arguments.build)
        except (layout.LayoutError, SettingsError, OSError, ValueError) as error:
            report(False, f"{entry}", f"cannot be checked: {error}")
    for key in pending.unused():
        report(False, f"pending row {key}", "nothing fails under it, so it must be removed")
    print(f"check-hold-buffers: {'FAIL' if failures else 'PASS'}, {len(failures)} failures, {len(pending.used)} open")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
