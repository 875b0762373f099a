#!/usr/bin/env python3
import argparse
import sys

from timing_data import CORNERS, GROUPS, MODES, DataError, Run, level_of, load_levels

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def kind_of(crossing, top):
    """Which instances a path through a partition pin joins, and whether it is a ring or scan hop"""
    pin = crossing["pin"]
    group, port = pin.split("/", 1)
    if crossing["direction"] == "output":
        other = level_of(crossing.get("hold_end") or crossing.get("setup_end") or "", top)
        kind = "partition to partition" if other != top and other != group else "partition to top"
    else:
        other = level_of(crossing.get("hold_start") or crossing.get("setup_start") or "", top)
        if other != top and other != group:
            return None, None
        kind = "top to partition"
    hop = "ring hop" if port.startswith("ring_") and "rst" not in port else \
        "scan hop" if port.startswith("scan_") and port != "scan_en" else None
    return kind, hop


def judge(run, top):
    where = f"{top} {run.mode} {run.corner}"
    summary = run.summary
    report(summary["setup_wns"] >= 0.0 and summary["hold_wns"] >= 0.0, f"{where} slack",
           f"setup WNS {summary['setup_wns']:.3f} TNS {summary['setup_tns']:.3f}, hold WNS {summary['hold_wns']:.3f} "
           f"TNS {summary['hold_tns']:.3f} ns")
    for delay, label in (("max", "setup"), ("min", "hold")):
        if delay in run.worst:
            slack, start, end = run.worst[delay]
            print(f"note {where} worst {label}: {slack:.3f} ns from {start} to {end}")
    report(run.unannotated_count == 0, f"{where} parasitics",
           f"{run.unannotated_count} loaded nets without parasitics" +
           (" (" + " ".join(run.unannotated) + ")" if run.unannotated else ""))

    taps = run.taps.get("clk", {})
    if sorted(taps) == list(GROUPS):
        spread = max(t[0] for t in taps.values()) - min(t[0] for t in taps.values())
        ring = run.taps.get("ring_clk", {})
        ring_spread = max(t[0] for t in ring.values()) - min(t[0] for t in ring.values()) if ring else float("nan")
        print(f"note {where} tap spread: clk {spread * 1000:.0f} ps, ring_clk {ring_spread * 1000:.0f} ps")

    # Hold and setup on every path between instances
    classes = {}
    for crossing in run.crossings:
        if "hold" not in crossing:
            continue
        kind, hop = kind_of(crossing, top)
        if kind is None:
            continue
        for label in [kind] + ([f"{kind}, {hop}"] if hop else []):
            classes.setdefault(label, []).append(crossing)
    unused = sum(1 for c in run.crossings if "hold" not in c)
    print(f"note {where}: {len(run.crossings)} partition pins, {unused} without a timed path in this mode")
    for label in sorted(classes):
        members = classes[label]
        holds = [c for c in members if c["hold"] is not None]
        setups = [c for c in members if c["setup"] is not None]
        worst_hold = min(holds, key=lambda c: c["hold"]) if holds else None
        worst_setup = min(setups, key=lambda c: c["setup"]) if setups else None
        failing = sum(1 for c in holds if c["hold"] < 0) + sum(1 for c in setups if c["setup"] < 0)
        detail = f"{len(members)} pins"
        if worst_hold:
            detail += f", worst hold {worst_hold['hold']:.3f} ns {worst_hold['hold_start']} -> {worst_hold['hold_end']}"
        if worst_setup:
            detail += f", worst setup {worst_setup['setup']:.3f} ns"
        report(failing == 0, f"{where} {label}", detail + (f", {failing} negative" if failing else ""))
    for label in ("partition to partition, ring hop", "partition to partition, scan hop"):
        if label not in classes and not (run.mode == "func" and "scan" in label):
            report(False, f"{where} {label}", "no timed path found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True, help="folder of the flat timing sessions' records")
    parser.add_argument("--levels", required=True, help="the level preparation's record")
    parser.add_argument("--top", default="marina_trg", help="the top level that the sessions timed")
    arguments = parser.parse_args()
    try:
        levels = load_levels(arguments.levels, arguments.top)
        for level, entry in sorted(levels.items()):
            report(entry["parasitics"] == "extracted", f"{level} parasitics",
                   f"latest database {entry['stage']}, " + ("extracted" if entry["parasitics"] == "extracted" else
                                                           "placement estimates only, since the level is not routed"))
        for mode in MODES:
            for corner in CORNERS:
                judge(Run(arguments.data, mode, corner), arguments.top)
    except DataError as error:
        report(False, f"check-flat {arguments.top}", f"cannot be judged: {error}")
    print(f"check-flat {arguments.top}: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
