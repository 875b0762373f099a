#!/usr/bin/env python3
import argparse
import glob
import re
import sys

from timing_data import CLOCK_PORTS, CORNERS, GROUPS, MEASURED, MODES, DataError, Run, level_of, load_levels

# TARGETS
INSERTION_MAX = 7.0
SKEW_MAX = 0.7
TAP_SPREAD_MAX = 0.1
PORT_REGISTER_MAX = {"top": 0.4, "trg_group": 0.25}
SCAN_PORT = re.compile(r"^scan_(in|out|ring_in|ring_out)\b")

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def clock_slew_limit(folder, mode):
    """The tightest set_max_transition -clock_path that a constraint file of this mode sets, or None"""
    limit = None
    for path in sorted(glob.glob(f"{folder}/*_{mode}.sdc")):
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0]
                if re.search(r"\bset_max_transition\b", line) and "-clock_path" in line:
                    values = [float(word) for word in line.split() if re.fullmatch(r"\d+(\.\d*)?", word)]
                    if not values:
                        raise DataError(f"{path}: unparsed clock slew limit: {line.strip()}")
                    limit = min(values[0], limit if limit is not None else values[0])
    return limit


def judge(run, constraints, top):
    where = f"{top} {run.mode} {run.corner}"
    pins = [p for p in run.clock_pins if MEASURED.search(p[1])]
    if not pins:
        report(False, f"{where} clock pins", "no flip-flop or SRAM clock pins")
        return

    # Insertion delay and skew over both levels, for each clock port
    by_port = {}
    unclocked = []
    for pin, master, clocks, late, early in pins:
        ports = {CLOCK_PORTS.get(clock) for clock in clocks}
        if len(ports) != 1 or None in ports:
            unclocked.append(f"{pin} ({','.join(clocks) or 'no clock'})")
            continue
        by_port.setdefault(ports.pop(), []).append((pin, late))
    report(not unclocked, f"{where} clocked pins",
           f"{len(pins) - len(unclocked)} of {len(pins)} flip-flop and SRAM clock pins reached by exactly one clock" +
           (": not " + " ".join(unclocked[:4]) + (" ..." if len(unclocked) > 4 else "") if unclocked else ""))
    for port, entries in sorted(by_port.items()):
        latest = max(entries, key=lambda e: e[1])
        earliest = min(entries, key=lambda e: e[1])
        report(latest[1] <= INSERTION_MAX, f"{where} {port} insertion",
               f"{len(entries)} clock pins, latest {latest[1]:.3f} ns at {latest[0]} (at most {INSERTION_MAX})")
        skew = latest[1] - earliest[1]
        report(skew <= SKEW_MAX, f"{where} {port} skew",
               f"{skew:.3f} ns, earliest {earliest[1]:.3f} ns at {earliest[0]} (at most {SKEW_MAX})")

    # Partition taps
    for port in ("clk", "ring_clk"):
        taps = run.taps.get(port, {})
        if sorted(taps) != list(GROUPS):
            report(False, f"{where} {port} taps", f"found {sorted(taps)}")
            continue
        arrivals = {group: taps[group][0] for group in GROUPS}
        spread = max(arrivals.values()) - min(arrivals.values())
        report(spread <= TAP_SPREAD_MAX, f"{where} {port} tap spread",
               f"{spread * 1000:.0f} ps (" + ", ".join(f"{g} {a:.3f}" for g, a in arrivals.items()) +
               f" ns; at most {TAP_SPREAD_MAX * 1000:.0f} ps)")

    # Registers on port paths against their level's mean arrival
    arrival = {pin.rsplit("/", 1)[0]: (late, port) for port, entries in by_port.items() for pin, late in entries}
    means = {}
    for cell, (late, port) in arrival.items():
        means.setdefault((level_of(cell + "/", top), port), []).append(late)
    means = {key: sum(values) / len(values) for key, values in means.items()}
    # Scan ports carry no data in functional operation, where case analysis holds the scan enable low
    port_registers = [(level, cell, direction) for level, cell, direction, port in run.port_registers
                      if run.mode != "func" or not SCAN_PORT.match(port.rsplit("/", 1)[-1])]
    worst = {}
    for level, cell, direction in port_registers:
        if cell not in arrival:
            continue
        late, port = arrival[cell]
        offset = late - means[(level, port)]
        key = (level, port)
        if key not in worst or abs(offset) > abs(worst[key][0]):
            worst[key] = (offset, cell, direction)
    for level in (top,) + GROUPS:
        limit = PORT_REGISTER_MAX["top" if level == top else "trg_group"]
        for port in ("clk", "ring_clk"):
            if (level, port) not in worst:
                continue
            offset, cell, direction = worst[(level, port)]
            count = len({c for lv, c, d in port_registers if lv == level and c in arrival and arrival[c][1] == port})
            report(abs(offset) <= limit, f"{where} {level} {port} port registers",
                   f"{count} registers, mean arrival {means[(level, port)]:.3f} ns, worst {offset:+.3f} ns at "
                   f"{cell} ({direction}put; within {limit})")
        if not any(key[0] == level for key in worst):
            report(False, f"{where} {level} port registers", "none found")

    # Clock tree slew, where a constraint limits it
    limit = clock_slew_limit(constraints, run.mode)
    if limit is None:
        print(f"note {where}: no constraint of this mode sets set_max_transition -clock_path, so the slew on the "
              f"clock tree is judged by sign-off's own limit only")
    else:
        over = [(pin, slew) for pin, slew in run.clock_slews if slew > limit]
        worst_pin = max(run.clock_slews, key=lambda e: e[1]) if run.clock_slews else ("none", 0.0)
        report(bool(run.clock_slews) and not over, f"{where} clock slew",
               f"{len(run.clock_slews)} clock tree pins, worst {worst_pin[1]:.3f} ns at {worst_pin[0]}, "
               f"{len(over)} over the -clock_path limit of {limit} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True, help="folder of the flat timing sessions' records")
    parser.add_argument("--levels", required=True, help="the level preparation's record")
    parser.add_argument("--constraints", default="constraints", help="folder of the constraint files")
    parser.add_argument("--top", default="marina_trg", help="the top level that the sessions timed")
    arguments = parser.parse_args()
    try:
        levels = load_levels(arguments.levels, arguments.top)
        for level, entry in sorted(levels.items()):
            report(entry["tree"], f"{level} clock tree", f"latest database {entry['stage']}, "
                   + ("after the clock tree" if entry["tree"] else "before the clock tree: no tree exists yet"))
            if entry["parasitics"] != "extracted":
                print(f"note {level}: wires are placement estimates, since the level is not routed yet")
        for mode in MODES:
            for corner in CORNERS:
                judge(Run(arguments.data, mode, corner), arguments.constraints, arguments.top)
    except DataError as error:
        report(False, f"check-clocks {arguments.top}", f"cannot be judged: {error}")
    print(f"check-clocks {arguments.top}: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
