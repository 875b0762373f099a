#!/usr/bin/env python3
import argparse
import os
import sys

from check_clocks import INSERTION_MAX, PORT_REGISTER_MAX, SCAN_PORT, SKEW_MAX, TAP_SPREAD_MAX
from crosstalk_windows import Session
from flat_report import CLASSES, read_classes
from level_slack import KINDS, kind_of
from pending_rows import PendingRows
from timing_data import CLOCK_PORTS, GROUPS, MEASURED, DataError, Run, level_of, load_levels

PASSES = (("nominal", "without crosstalk"), ("bound", "bound"), ("windowed", "windowed"))
STEPS = ("nominal", "bound_filter", "bound", "windowed_filter", "windowed")
STAGE_COUNT = 3
BEYOND = "paths beyond those listed"
DELAYS = (("max", "setup"), ("min", "hold"))
RELEASE_SKEW = 0.5
WORST_COUNT = 10
TOP_GROUPS = 3
METHOD = """\
Method: each coupling capacitance is grounded on its victim's side. The bound pass counts every coupling three times
on the late side and minus once on the early side, so that each check takes its own worst on each side, except
where the aggressor or the victim is held constant in the mode (case analysis, or a net driven by tie cells alone),
which counts once as in sign-off. The timing tool reads no negative capacitance, so the early file leaves each
counted coupling out and scales the victim's grounded capacitance by (Cg - Cc) / Cg, never below zero. Each net's
switching window runs from its earliest arrival in the bound pass less the whole ramp (slew / 0.6) to its latest
arrival at its loads plus the whole ramp, relative to the clock that launches it; a clock net has a window at each
edge, and a net timed from several clocks or none, or whose window spans a period, is always active. The windowed
pass counts 3 / -1 only where the aggressor can switch while its victim does (different clocks, which are
asynchronous, or windows that overlap modulo the period) and every other coupling once. The bound's windows are the
widest, so no iteration is needed. The common path's credit of a setup check can hold crosstalk, at most the growth
from the nominal session to the windowed one of (late - early arrival) at the common pin, so each setup endpoint's
slack less the smaller of that growth at its launching and at its capturing clock pin (none from a port) is judged
against 0; hold against 0. Lockup latches borrow and end at 0.000, and are judged against 0 without a correction."""

output = []


def say(text=""):
    print(text)
    output.append(text)


def slack_text(value):
    return "none" if value is None else f"{value:+.3f}"


class Scope:
    def __init__(self, name, root, tops):
        self.name = name
        self.flat = name.startswith("flat_")
        self.level = name[len("flat_"):] if self.flat else name
        self.folder = os.path.join(root, name)
        if self.flat and self.level not in tops:
            raise DataError(f"flat scope {name} names no top of {', '.join(tops)}")


def read_status(folder):
    """The first step of the run that did not end with 0, or None"""
    for step in STEPS:
        path = os.path.join(folder, f"{step}.status")
        try:
            with open(path) as handle:
                code = handle.read().strip()
        except OSError:
            return f"{step} did not run ({path} missing)"
        if code != "0":
            log = os.path.join(folder, f"{step}.log")
            cause = ""
            if os.path.exists(log):
                with open(log, errors="replace") as handle:
                    causes = [line.strip() for line in handle if line.startswith(("FAIL", "Error", "[ERROR"))]
                cause = f" ({causes[0][:200]})" if causes else ""
            elif code == "124":
                cause = " (time limit)"
            return f"{step} ended with {code or 'no code'}{cause}, log in {log}"
    return None


def read_couplings(path):
    """What the filter of one pass counted: couplings by treatment, constants, always-active nets, libraries and the
    nets whose in-window coupling exceeds their grounded capacitance"""
    found = {"counts": {}, "constants": {}, "always": {}, "libraries": [], "short": [], "short_count": None}
    complete = False
    if not os.path.exists(path):
        raise DataError(f"{path} is missing: the filter did not run")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                if complete:
                    raise ValueError
                if fields[0] == "couplings" and len(fields) == 4:
                    found["counts"][fields[1]] = (int(fields[2]), float(fields[3]))
                elif fields[0] == "constant_count" and len(fields) == 3:
                    found["constants"][fields[1]] = int(fields[2])
                elif fields[0] == "always" and len(fields) == 3:
                    found["always"][fields[1]] = int(fields[2])
                elif fields[0] == "library" and len(fields) == 5:
                    found["libraries"].append((fields[1], float(fields[2]), float(fields[3])))
                elif fields[0] == "short_count" and len(fields) == 3:
                    found["short_count"] = (int(fields[1]), float(fields[2]))
                elif fields[0] == "short" and len(fields) == 5:
                    found["short"].append((fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
                elif fields[0] in ("pass", "nets", "constant") and len(fields) in (2, 3):
                    pass
                elif fields == ["done"]:
                    complete = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise DataError(f"{path}: unparsed line: {line.strip()[:100]}")
    if not complete:
        raise DataError(f"{path} ends early")
    if not found["counts"]:
        raise DataError(f"{path}: the parasitics hold no coupling capacitance")
    if not found["libraries"] or found["short_count"] is None:
        raise DataError(f"{path} lists no library or no count of nets short of grounded capacitance")
    return found


def kind_or_fail(session, cell, pin):
    try:
        return kind_of(cell)
    except ValueError:
        raise DataError(f"{session.path}: endpoint {pin} of unknown cell {cell}")


def by_kind(session, corrections=None):
    """Every endpoint's worst path by kind of endpoint cell and delay, worst first, as (slack, start, endpoint), with
    setup slack less its correction where corrections are given"""
    kinds = {}
    for delay, _ in DELAYS:
        for slack, cell, pin, start, clock_pin in session.ends[delay]:
            kind = kind_or_fail(session, cell, pin)
            if corrections is not None and delay == "max":
                slack, start = corrections.corrected(kind, pin, start, clock_pin, slack)
            kinds.setdefault(kind, {"max": [], "min": []})[delay].append((slack, start, pin))
    for entry in kinds.values():
        for paths in entry.values():
            paths.sort()
    return kinds


def worst_end(kinds, delay, chosen):
    """The worst path of the chosen kinds of endpoint as (slack, start, endpoint), or Nones"""
    paths = [entry[delay][0] for kind, entry in kinds.items() if kind in chosen and entry[delay]]
    return min(paths) if paths else (None, "-", "-")


class Corrections:
    """The crosstalk share of the common path's credit for each setup path: the growth of (late - early arrival)
    from the nominal session to the windowed one, the smaller of its values at the launching and the capturing clock
    pin, and none for a path from an input port. An output port is captured at the clock pin that its delay counts
    from."""

    def __init__(self, nominal, windowed):
        self.growth = {}
        self.instance_pins = {}
        for name, (values, _, is_clock, _) in windowed.pins.items():
            if not is_clock or name not in nominal.pins:
                continue
            before = nominal.pins[name][0]
            growths = [(values[late] - values[early]) - (before[late] - before[early])
                       for late, early in ((2, 0), (3, 1))
                       if None not in (values[late], values[early], before[late], before[early])]
            if growths:
                self.growth[name] = max(growths)
                self.instance_pins.setdefault(name.rsplit("/", 1)[0], []).append(name)
        if not self.growth:
            raise DataError(f"{windowed.path}: no clock network pin in common with {nominal.path}")
        self.path = windowed.path
        self.largest = (0.0, "-", "-")
        self.unclocked = set()
        self.examined = windowed.examined
        self.start_paths = windowed.start_paths

    def of(self, kind, pin, start, clock_pin):
        """The correction of a setup path with its launching and capturing growths"""
        if kind == "latch" or clock_pin == "-":
            return 0.0, None, None
        if clock_pin not in self.growth:
            raise DataError(f"{self.path}: {pin} is captured at {clock_pin}, which has no arrivals in both sessions")
        capture = self.growth[clock_pin]
        if "/" not in start:
            launch = 0.0
        else:
            pins = self.instance_pins.get(start.rsplit("/", 1)[0])
            if pins:
                launch = max(self.growth[name] for name in pins)
            else:
                # A startpoint without a clock pin of its own takes the capturing side alone
                self.unclocked.add(start)
                launch = capture
        correction = max(0.0, min(launch, capture))
        if correction > self.largest[0]:
            self.largest = (correction, pin, start)
        return correction, launch, capture

    def corrected(self, kind, pin, start, clock_pin, slack):
        """An endpoint's corrected setup slack and the startpoint that sets it: its worst path's, or the worst over
        every startpoint where the session timed the endpoint from each of them"""
        worst = (slack - self.of(kind, pin, start, clock_pin)[0], start)
        if pin in self.examined:
            for other, other_slack in self.start_paths[pin]:
                worst = min(worst, (other_slack - self.of(kind, pin, other, clock_pin)[0], other))
            tail = self.examined[pin]
            if tail is not None:
                worst = min(worst, (tail - max(0.0, self.of(kind, pin, start, clock_pin)[2]), BEYOND))
        return worst


def stage_deltas(entry, delay):
    """Each net's stage on a path (its driver's arc and the wire to the next pin) as (delay change, net, driver)"""
    stages = []
    previous = None
    driver = None
    for pin, side, arrival, nominal, net in entry["stages"]:
        if nominal is None:
            raise DataError(f"the {delay} path to {entry['end']} could not be timed again through {pin}")
        if side == "driver":
            driver = (pin, net, previous or (pin, arrival, nominal))
        elif driver is not None:
            pin_driver, name, base = driver
            stages.append(((arrival - base[1]) - (nominal - base[2]), name, pin_driver))
            driver = None
        previous = (pin, arrival, nominal)
    return stages


def read_aggressors(path, drivers):
    """The largest aggressors of the nets driven from the given pins"""
    found = {}
    complete = False
    if not os.path.exists(path):
        raise DataError(f"{path} is missing: the filter did not run")
    with open(path) as handle:
        for line in handle:
            if line == "done\n":
                complete = True
                continue
            fields = line.rstrip("\n").split("\t")
            if complete or len(fields) < 2 or len(fields) % 3 != 2 or not fields[0]:
                raise DataError(f"{path}: unparsed line: {line.strip()[:100]}")
            for pin in fields[0].split(","):
                if pin in drivers:
                    found[pin] = [(fields[i], float(fields[i + 1]), fields[i + 2]) for i in range(2, len(fields), 3)]
    if not complete:
        raise DataError(f"{path} ends early")
    return found


def root_arrivals(session, port):
    """The clock root's late and early arrivals of the port's rising edge"""
    if port not in session.roots:
        raise DataError(f"{session.path}: no root of {port}")
    pin, loads, late_rise, early_rise, late_fall, early_fall = session.roots[port]
    if loads < 2:
        raise DataError(f"{session.path}: {port}'s path ends at {pin} without branching")
    return (pin, late_rise, early_rise) if late_rise <= late_fall else (pin, late_fall, early_fall)


class ClockFigures:
    """Insertion, skew with the common trunk removed, tap spread and port registers from one session's records"""

    def __init__(self, session, record, top):
        pins = [entry for entry in session.clock_pins if MEASURED.search(entry[1])]
        if not pins:
            raise DataError(f"{session.path}: no flip-flop or SRAM clock pins")
        self.by_port = {}
        for pin, master, clocks, late, early, net in pins:
            ports = {CLOCK_PORTS.get(clock) for clock in clocks}
            if len(ports) != 1 or None in ports:
                raise DataError(f"{session.path}: {pin} is reached by {','.join(clocks) or 'no clock'}")
            self.by_port.setdefault(ports.pop(), []).append((pin, late, early, net))
        self.roots = {port: root_arrivals(session, port) for port in self.by_port}
        self.session = session
        self.record = record
        self.top = top

    def figures(self, port):
        root, root_late, root_early = self.roots[port]
        entries = self.by_port[port]
        latest = max(entries, key=lambda e: e[1])
        high = max(entries, key=lambda e: e[1] - root_late)
        low = min(entries, key=lambda e: e[2] - root_early)
        skew = (high[1] - root_late) - (low[2] - root_early)
        taps = self.session.taps.get(port, {})
        if sorted(taps) != list(GROUPS):
            raise DataError(f"{self.session.path}: {port} taps found for {sorted(taps)}")
        tap_high = max(GROUPS, key=lambda g: taps[g][0] - root_late)
        tap_low = min(GROUPS, key=lambda g: taps[g][1] - root_early)
        spread = (taps[tap_high][0] - root_late) - (taps[tap_low][1] - root_early)
        return {"count": len(entries), "latest": latest, "skew": skew, "high": high, "low": low, "root": root,
                "spread": spread, "tap_high": tap_high, "tap_low": tap_low}

    def port_registers(self, mode):
        """The worst offset of each level's port registers from the level's mean nominal arrival"""
        record = self.record
        arrival = {}
        for pin, master, clocks, late, early in record.clock_pins:
            ports = {CLOCK_PORTS.get(clock) for clock in clocks}
            if MEASURED.search(master) and len(ports) == 1 and None not in ports:
                arrival[pin.rsplit("/", 1)[0]] = (late, ports.pop())
        means = {}
        for cell, (late, port) in arrival.items():
            means.setdefault((level_of(cell + "/", self.top), port), []).append(late)
        means = {key: sum(values) / len(values) for key, values in means.items()}
        now = {pin.rsplit("/", 1)[0]: (late, early) for port, entries in self.by_port.items()
               for pin, late, early, net in entries}
        registers = [(level, cell, direction) for level, cell, direction, port in record.port_registers
                     if mode != "func" or not SCAN_PORT.match(port.rsplit("/", 1)[-1])]
        worst = {}
        for level, cell, direction in registers:
            if cell not in arrival:
                continue
            if cell not in now:
                raise DataError(f"{self.session.path}: port register {cell} has no clock arrival")
            port = arrival[cell][1]
            mean = means[(level, port)]
            late, early = now[cell]
            offset = max(late - mean, early - mean, key=abs)
            key = (level, port)
            if key not in worst or abs(offset) > abs(worst[key][0]):
                worst[key] = (offset, cell, direction, mean)
        return worst

    def deltas(self):
        """Late and early arrivals less the nominal late one at each partition tap and at the sinks of each top net"""
        record = self.record
        nominal = {pin: late for pin, master, clocks, late, early in record.clock_pins}
        taps = []
        for port in ("clk", "ring_clk"):
            for group in GROUPS:
                late, early = self.session.taps[port][group]
                before = record.taps.get(port, {}).get(group)
                if before is None:
                    raise DataError(f"{record.path}: no {port} tap of {group}")
                taps.append((f"{group}/{port}", late - before[0], early - before[0]))
        groups = {}
        for port, entries in self.by_port.items():
            for pin, late, early, net in entries:
                if level_of(pin, self.top) != self.top:
                    continue
                if pin not in nominal:
                    raise DataError(f"{record.path}: clock pin {pin} has no nominal arrival")
                entry = groups.setdefault(net, [None, None, 0])
                entry[0] = max(late - nominal[pin], entry[0]) if entry[0] is not None else late - nominal[pin]
                entry[1] = min(early - nominal[pin], entry[1]) if entry[1] is not None else early - nominal[pin]
                entry[2] += 1
        return taps, groups


def judge_clocks(corner, figures, before, mode):
    """Clock figures under crosstalk against the targets, with those of the nominal session beside"""
    lines = []
    problems = []
    for port in sorted(figures.by_port):
        now = figures.figures(port)
        then = before.figures(port) if port in before.by_port else None
        insertion = now["latest"][1]
        ok = insertion <= INSERTION_MAX
        lines.append(f"  {port} insertion {insertion:.3f} ns at {now['latest'][0]} (at most {INSERTION_MAX}; "
                     f"{then['latest'][1]:.3f} without crosstalk)")
        if not ok:
            problems.append(("insertion", f"{port} insertion {insertion:.3f} ns (at most {INSERTION_MAX})"))
        skew = now["skew"]
        release = "within" if skew <= RELEASE_SKEW else "over"
        lines.append(f"  {port} skew {skew:.3f} ns over {now['count']} pins from root {now['root']}, latest "
                     f"{now['high'][0]}, earliest {now['low'][0]} (at most {SKEW_MAX}"
                     + (f"; {release} release 3.1's {RELEASE_SKEW} at ss" if corner.startswith("ss") else "")
                     + f"; {then['skew']:.3f} without crosstalk)")
        if skew > SKEW_MAX:
            problems.append(("skew", f"{port} skew {skew:.3f} ns (at most {SKEW_MAX})"))
        spread = now["spread"]
        lines.append(f"  {port} tap spread {spread * 1000:.0f} ps, late {now['tap_high']}, early {now['tap_low']} "
                     f"(at most {TAP_SPREAD_MAX * 1000:.0f}; {then['spread'] * 1000:.0f} without crosstalk)")
        if spread > TAP_SPREAD_MAX:
            problems.append(("tap spread", f"{port} tap spread {spread * 1000:.0f} ps "
                                           f"(at most {TAP_SPREAD_MAX * 1000:.0f})"))

    worst = figures.port_registers(mode)
    for (level, port), (offset, cell, direction, mean) in sorted(worst.items()):
        limit = PORT_REGISTER_MAX["top" if level == figures.top else "trg_group"]
        lines.append(f"  {level} {port} port registers: worst {offset:+.3f} ns at {cell} ({direction}put) from the "
                     f"mean nominal arrival {mean:.3f} (within {limit})")
        if abs(offset) > limit:
            problems.append(("port registers", f"{level} {port} port register {offset:+.3f} ns (within {limit})"))
    for level in (figures.top,) + GROUPS:
        if not any(key[0] == level for key in worst):
            problems.append((None, f"{level} has no port registers"))

    taps, groups = figures.deltas()
    lines.append("  delta delay at the partition taps (late, early less nominal, ns): " +
                 ", ".join(f"{name} {late:+.3f}/{early:+.3f}" for name, late, early in taps))
    ranked_late = sorted(groups.items(), key=lambda item: -item[1][0])[:TOP_GROUPS]
    ranked_early = sorted(groups.items(), key=lambda item: item[1][1])[:TOP_GROUPS]
    lines.append(f"  delta delay at the sinks of {len(groups)} top tap nets, latest: " +
                 ", ".join(f"{net} ({count} pins) {late:+.3f}" for net, (late, early, count) in ranked_late))
    lines.append("  delta delay at the sinks of top tap nets, earliest: " +
                 ", ".join(f"{net} ({count} pins) {early:+.3f}" for net, (late, early, count) in ranked_early))
    return lines, problems


def unjudged(text):
    """The verdict of a run that could not be run or read, which no pending row holds open"""
    return [(None, text, False)]


def judge_run(scope, mode, corner, records, pending):
    """The run's label, its misses as (kind of figure or None, figure, whether the summary shows it), report lines,
    summary and worst paths"""
    label = f"crosstalk {scope.name} {mode} {corner}"
    folder = os.path.join(scope.folder, f"{mode}_{corner}")
    problem = read_status(folder)
    if problem:
        return label, unjudged(f"cannot run: {problem}"), [], [], []

    sessions = {}
    classes = {}
    for key, _ in PASSES:
        sessions[key] = Session(os.path.join(folder, f"{key}.crosstalk.txt"), pins=key != "bound")
    problems = []
    for key, _ in PASSES:
        session = sessions[key]
        if session.unannotated_count:
            problems.append(f"{key} session: {session.unannotated_count} drivers with loads have no parasitics, "
                            f"such as {' '.join(session.unannotated[:3])}")
        if not session.ends["max"] or not session.ends["min"]:
            problems.append(f"{key} session timed no endpoint")
    windowed = sessions["windowed"]
    if sorted(windowed.paths) != ["max", "min"] or windowed.restored is None:
        problems.append("the windowed session did not time its worst paths again on the nominal parasitics")
    elif any(abs(first - second) > 1e-6 for first, second in zip(windowed.restored[:2], windowed.restored[2:])):
        problems.append(f"the windowed session's worst slacks {windowed.restored[:2]} became {windowed.restored[2:]} "
                        f"after the nominal parasitics were read and the crosstalk ones read again")
    if problems:
        return label, unjudged(f"cannot judge: {'; '.join(problems)}"), [], [], []

    # Setup corrections
    corrections = Corrections(sessions["nominal"], windowed)
    kinds = {key: by_kind(sessions[key]) for key, _ in PASSES}
    kinds["corrected"] = by_kind(windowed, corrections)
    capture_only = []
    for slack, cell, pin, start, clock_pin in windowed.ends["max"]:
        kind = kind_or_fail(windowed, cell, pin)
        if kind != "latch" and clock_pin != "-":
            capture_only.append((slack - max(0.0, corrections.of(kind, pin, start, clock_pin)[2]), pin, start))

    # Slack by class
    lines = []
    corrected_paths = {}
    if scope.flat:
        for key, _ in PASSES:
            classes[key] = read_classes(os.path.join(folder, f"{key}.classes.txt"))
        ends = {pin: (cell, clock_pin) for slack, cell, pin, start, clock_pin in windowed.ends["max"]}
        for class_key, _ in CLASSES:
            paths = []
            for slack, pin, start in windowed.class_ends.get(class_key, []):
                if pin not in ends:
                    raise DataError(f"{windowed.path}: class {class_key} endpoint {pin} has no endpoint record")
                cell, clock_pin = ends[pin]
                kind = kind_or_fail(windowed, cell, pin)
                paths.append((slack - corrections.of(kind, pin, start, clock_pin)[0], start, pin))
            count = classes["windowed"][class_key]["max"][0]
            if len(paths) != count:
                raise DataError(f"{windowed.path}: class {class_key} lists {len(paths)} setup endpoints, its classes "
                                f"file {count}")
            corrected_paths[class_key] = sorted(paths)
        rows = [(name, [classes[key][class_key] for key, _ in PASSES], corrected_paths[class_key])
                for class_key, name in CLASSES]

        def worst(entry, delay):
            count, paths = entry[delay]
            return paths[0][0] if count else None
    else:
        rows = [(name, [kinds[key].get(kind, {"max": [], "min": []}) for key, _ in PASSES],
                 kinds["corrected"].get(kind, {"max": []})["max"])
                for kind, name in KINDS if any(kind in kinds[key] for key, _ in PASSES)]
        corrected_paths = {kind: entry["max"] for kind, entry in kinds["corrected"].items()}

        def worst(entry, delay):
            return entry[delay][0][0] if entry[delay] else None
    lines.append(f"  {'class of path':52} {'setup: nominal   bound windowed corrected':>42}   "
                 f"{'hold: nominal   bound windowed':>31}")
    for name, entries, corrected in rows:
        cells = [slack_text(worst(entry, delay)) for delay, _ in DELAYS for entry in entries]
        fixed = slack_text(corrected[0][0] if corrected else None)
        lines.append(f"  {name:52} {cells[0]:>15} {cells[1]:>7} {cells[2]:>8} {fixed:>9}   {cells[3]:>14} "
                     f"{cells[4]:>7} {cells[5]:>8}")

    # Verdict on the windowed pass
    if "flop" not in kinds["windowed"]:
        return label, unjudged("cannot judge: the windowed session timed no flip-flop"), lines, [], []
    for key, name in PASSES + (("corrected", "windowed, setup corrected"),):
        setup = worst_end(kinds[key], "max", ("flop",))
        hold = worst_end(kinds[key], "min", ("flop",))
        lines.append(f"  worst flip-flop endpoint {name}: setup {slack_text(setup[0])} at {setup[2]}"
                     + (f", hold {slack_text(hold[0])} at {hold[2]}" if key != "corrected" else ""))
    others = [kind for kind in kinds["windowed"] if kind != "latch"]
    setup = worst_end(kinds["corrected"], "max", others)
    hold = worst_end(kinds["windowed"], "min", kinds["windowed"])
    latch = worst_end(kinds["windowed"], "max", ("latch",))
    before = {key: (worst_end(kinds[key], "max", [k for k in kinds[key] if k != "latch"])[0],
                    worst_end(kinds[key], "min", kinds[key])[0]) for key in ("nominal", "bound", "windowed")}
    setup_ends = [entry for entry in windowed.ends["max"] if entry[2] == setup[2]]
    setup_end = next((entry for entry in setup_ends if entry[3] == setup[1]), setup_ends[0])
    setup_kind = kind_or_fail(windowed, setup_end[1], setup[2])
    start_slack = setup_end[0]
    if setup[1] == BEYOND:
        start_slack = windowed.examined[setup[2]]
        correction, launch, capture = corrections.of(setup_kind, setup[2], setup_end[3], setup_end[4])
        correction = max(0.0, capture)
    else:
        if setup[1] != setup_end[3]:
            start_slack = next(slack for start, slack in windowed.start_paths[setup[2]] if start == setup[1])
        correction, launch, capture = corrections.of(setup_kind, setup[2], setup[1], setup_end[4])
    # Another path to an endpoint may start where the growth is larger, so an endpoint that passes by its worst
    # path's launching side alone, and that the session did not time again from each startpoint, is not shown to pass
    failing = {pin for entry in kinds["corrected"].values() for value, _, pin in entry["max"] if value < 0}
    unproven = sorted(item for item in capture_only if item[0] < 0 and item[1] not in failing
                      and item[1] not in windowed.examined)
    setup_ok = setup[0] >= 0 and not unproven
    hold_ok = hold[0] >= 0

    def state(ok, kind):
        if ok:
            return "PASS"
        return "OPEN" if pending.key(kind) in pending.rows else "FAIL"
    summary = [f"setup {state(setup_ok, 'setup')} {setup[0]:+.3f} ns at {setup[2]} (slack {start_slack:+.3f} "
               f"less {correction:.3f} of common-path crosstalk; worst slack {slack_text(before['windowed'][0])}, "
               f"bound {slack_text(before['bound'][0])}, without crosstalk {slack_text(before['nominal'][0])}"
               + (f"; {len(unproven)} more endpoints not shown to pass, such as {unproven[0][1]} at "
                  f"{unproven[0][0]:+.3f} with the capturing growth" if unproven else "") + ")",
               f"hold {state(hold_ok, 'hold')} {hold[0]:+.3f} ns at {hold[2]} (bound "
               f"{slack_text(before['bound'][1])}, without crosstalk {slack_text(before['nominal'][1])})"]
    verdict = []
    if not setup_ok:
        verdict.append(("setup", f"{setup[0]:+.3f} ns at {setup[2]}"
                        + (f", {len(unproven)} more endpoints not shown to pass" if unproven else ""), True))
    if not hold_ok:
        verdict.append(("hold", f"{hold[0]:+.3f} ns at {hold[2]}", True))
    if latch[0] is not None and latch[0] < 0:
        verdict.append(("setup", f"lockup latch setup {latch[0]:+.3f} ns at {latch[2]}", False))
    lines.append(f"  worst corrected setup path {setup[1]} -> {setup[2]}: " +
                 (f"growth {launch:+.3f} at the launching clock pin, {capture:+.3f} at the capturing one"
                  if capture is not None else "no common clock path"))
    largest, largest_pin, largest_start = corrections.largest
    lines.append(f"  largest correction used {largest:.3f} ns, on {largest_start} -> {largest_pin}")
    bounded = sum(1 for tail in windowed.examined.values() if tail is not None)
    other_start = {pin for slack, cell, pin, start, clock_pin in windowed.ends["max"] if pin in windowed.examined
                   and corrections.corrected(kind_or_fail(windowed, cell, pin), pin, start, clock_pin, slack)[0] < 0}
    lines.append(f"  endpoints passing only by their worst path's launching side, timed again by their worst paths "
                 f"from each startpoint: {len(windowed.examined)} ({bounded} with more paths than listed, bounded by "
                 f"the last one's slack), of which {len(other_start)} fail by another path")
    if capture_only:
        low = min(capture_only)
        lines.append(f"  with the capturing growth alone, which covers every startpoint of an endpoint: worst "
                     f"{low[0]:+.3f} ns at {low[1]}"
                     + (f", {len(unproven)} more endpoints below 0" if unproven else ""))
    if corrections.unclocked:
        lines.append(f"  startpoints without a clock pin, corrected by the capturing side alone: "
                     f"{len(corrections.unclocked)}, such as {sorted(corrections.unclocked)[0]}")
    lines.append(f"  worst hold path {hold[1]} -> {hold[2]}")

    # Stages of the worst paths
    deltas = {}
    for delay, check in DELAYS:
        entry = windowed.paths[delay]
        stages = stage_deltas(entry, delay)
        ranked = sorted(stages, key=lambda stage: -stage[0] if delay == "max" else stage[0])[:STAGE_COUNT]
        deltas[delay] = (entry, ranked, sum(change for change, _, _ in stages))
    aggressors = read_aggressors(os.path.join(folder, "windowed", "aggressors.txt"),
                                 {driver for entry, ranked, _ in deltas.values() for _, _, driver in ranked})
    for delay, check in DELAYS:
        entry, ranked, data = deltas[delay]
        change = f"; data path delay {data:+.3f} ns" if entry["nominal"] is not None else ""
        lines.append(f"  worst {check} path by stage, {entry['start']} -> {entry['end']} ({entry['slack']:+.3f} ns, "
                     f"{slack_text(entry['nominal'])} on the nominal parasitics{change}):")
        for change, net, driver in ranked:
            found = aggressors.get(driver)
            if found is None:
                raise DataError(f"{os.path.join(folder, 'windowed', 'aggressors.txt')} has no net driven from {driver}")
            lines.append(f"    {net} {change:+.3f} ns, " + (("aggressors " + ", ".join(
                f"{name} {value:.1f} fF ({reason})" for name, value, reason in found)) if found else "no coupling"))

    # Couplings
    for key in ("bound", "windowed"):
        found = read_couplings(os.path.join(folder, key, "couplings.txt"))
        counts = found["counts"]
        total = sum(count for count, _ in counts.values())
        capacitance = sum(value for _, value in counts.values())
        kept, kept_capacitance = counts.get("in window", (0, 0.0))
        rest = ", ".join(f"{reason[len('once: '):]} {count:,}" for reason, (count, _) in sorted(counts.items())
                         if reason != "in window")
        short_count, short_total = found["short_count"]
        lines.append(f"  {key} couplings: {kept:,} of {total:,} at 3/-1 ({kept_capacitance / 1000:.1f} of "
                     f"{capacitance / 1000:.1f} pF), once: {rest}")
        lines.append(f"  {key} nets with more in-window coupling than grounded capacitance, the rest not taken off: "
                     f"{short_count:,} ({short_total / 1000:.2f} pF)" +
                     (", largest " + ", ".join(f"{name} {rest:.1f} fF ({coupling:.1f} against {grounded:.1f})"
                                               for name, rest, grounded, coupling in found["short"][:3])
                      if found["short"] else ""))
        if key == "windowed":
            constants = found["constants"]
            lines.append(f"  constant nets left out as aggressors: {constants.get('case analysis', 0)} by case "
                         f"analysis, {constants.get('tie cell', 0)} driven by tie cells (listed in "
                         f"{os.path.join(folder, key, 'couplings.txt')}); always active: " +
                         (", ".join(f"{count} ({reason})" for reason, count in sorted(found["always"].items()))
                          or "none"))
            lines.append("  slew thresholds: " + ", ".join(f"{name} {lower:g}/{upper:g}%"
                                                           for name, lower, upper in found["libraries"]))
            summary.append(f"couplings in window {kept:,} of {total:,}")

    # Clocks under crosstalk
    if scope.flat:
        record = records[scope.level][(mode, corner)]
        figures = ClockFigures(windowed, record, scope.level)
        before = ClockFigures(sessions["nominal"], record, scope.level)
        clock_lines, clock_problems = judge_clocks(corner, figures, before, mode)
        lines += clock_lines
        verdict += [(kind, problem, False) for kind, problem in clock_problems]
        mine = sessions["nominal"].ends
        mine_setup = min(entry[0] for entry in mine["max"])
        mine_hold = min(entry[0] for entry in mine["min"])
        if abs(mine_setup - record.summary["setup_wns"]) > 0.0005 \
                or abs(mine_hold - record.summary["hold_wns"]) > 0.0005:
            verdict.append((None, f"the nominal session ({mine_setup:+.3f}/{mine_hold:+.3f}) disagrees with the "
                                  f"flat record {record.path} ({record.summary['setup_wns']:+.3f}/"
                                  f"{record.summary['hold_wns']:+.3f})", False))

    worst_paths = []
    for key, name in PASSES[1:]:
        for delay, check in DELAYS:
            if scope.flat:
                for class_key, class_name in CLASSES:
                    count, paths = classes[key][class_key][delay]
                    for slack, start, end in paths[:WORST_COUNT]:
                        worst_paths.append((mode, corner, name, check, class_key, slack, start, end))
            else:
                for kind, _ in KINDS:
                    for slack, start, end in kinds[key].get(kind, {delay: []})[delay][:WORST_COUNT]:
                        worst_paths.append((mode, corner, name, check, kind, slack, start, end))
    for class_key, paths in corrected_paths.items():
        for slack, start, end in paths[:WORST_COUNT]:
            worst_paths.append((mode, corner, "corrected", "setup", class_key, slack, start, end))
    return label, verdict, lines, summary, worst_paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder of the crosstalk runs, one folder a scope")
    parser.add_argument("--scopes", required=True, help="flat_TOP for a flat run, LEVEL for a level alone")
    parser.add_argument("--runs", required=True, help="MODE_CORNER of each run")
    parser.add_argument("--levels", required=True, help="the level preparation's record")
    parser.add_argument("--tops", default="marina_trg marina_trg_d256")
    parser.add_argument("--flat-record", action="append", default=[], help="TOP=FOLDER of the nominal flat records")
    parser.add_argument("--report", required=True, help="the report, with each scope's worst paths beside it")
    parser.add_argument("--pending", default="signoff/pending", help="the open items")
    arguments = parser.parse_args()
    # A miss that signoff/pending lists as crosstalk_ and its kind of figure (crosstalk_tap_spread) stays open in
    # every scope, mode and corner
    pending = PendingRows(arguments.pending, "crosstalk_")

    say(METHOD)
    say()
    tops = arguments.tops.split()
    records = {}
    verdicts = []
    try:
        scopes = [Scope(name, arguments.root, tops) for name in arguments.scopes.split()]
        runs = [(run.split("_", 1)[0], run.split("_", 1)[1]) for run in arguments.runs.split()]
        folders = dict(item.split("=", 1) for item in arguments.flat_record)
        for scope in scopes:
            levels = load_levels(arguments.levels, scope.level if scope.level != "trg_group" else tops[0])
            for level, entry in levels.items():
                if entry["parasitics"] != "extracted":
                    raise DataError(f"{level}'s parasitics are {entry['parasitics']}, with no coupling to judge")
            if scope.flat and scope.level not in records:
                if scope.level not in folders:
                    raise DataError(f"no --flat-record for {scope.level}")
                records[scope.level] = {(mode, corner): Run(folders[scope.level], mode, corner)
                                        for mode, corner in runs}
    except DataError as error:
        say(f"crosstalk: FAIL, cannot judge: {error}")
        write_report(arguments.report)
        return 1

    open_runs = 0
    not_judged = 0
    for scope in scopes:
        table = []
        for mode, corner in runs:
            try:
                label, verdict, lines, summary, paths = judge_run(scope, mode, corner, records, pending)
            except DataError as error:
                label, verdict, lines, summary, paths = (f"crosstalk {scope.name} {mode} {corner}",
                                                         unjudged(f"cannot judge: {error}"), [], [], [])
            table += paths
            if any(kind is None and problem.startswith("cannot ") for kind, problem, _ in verdict):
                not_judged += 1

            # Misses held open by their rows
            held = {}
            failing = []
            failed = False
            for kind, problem, summarized in verdict:
                reason = pending.reason(pending.key(kind)) if kind else None
                if reason:
                    held.setdefault(kind, (reason, []))[1].append(problem)
                    continue
                failed = True
                if not summarized:
                    failing.append(problem)
            state = "FAIL" if failed else "OPEN" if held else "PASS"
            say(f"{label}: {state}, " + "; ".join(filter(None, [", ".join(summary)] + failing)))
            for kind, (reason, problems) in held.items():
                say(f"OPEN {label} {kind}: {', '.join(problems)}; pending: {reason}")
            for line in lines:
                say(line)
            verdicts.append(not failed)
            open_runs += bool(held)
        write_paths(os.path.join(scope.folder, "worst_paths.txt"), scope, table)

    stale = pending.unused()
    for key in stale:
        if not_judged:
            say(f"FAIL pending row {key}: cannot tell whether anything fails under it, {not_judged} runs not judged")
        else:
            say(f"FAIL pending row {key}: nothing fails under it, so it must be removed")
    ok = all(verdicts) and not stale
    if ok:
        say(f"crosstalk: PASS, {open_runs} runs with items open in {arguments.pending}")
    else:
        say(f"crosstalk: FAIL, {verdicts.count(False)} of {len(verdicts)} runs failed"
            + (f", {open_runs} runs with items open in {arguments.pending}" if open_runs else "")
            + (f", {len(stale)} pending rows with no miss found under them" if stale else ""))
    write_report(arguments.report)
    return 0 if ok else 1


def write_paths(path, scope, table):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"Worst paths of {scope.name} with crosstalk, {WORST_COUNT} for each class and check (ns)\n\n")
        handle.write(f"{'mode':6} {'corner':13} {'pass':9} {'check':6} {'class':26} {'slack':>8}  "
                     f"startpoint -> endpoint\n")
        for mode, corner, name, check, key, slack, start, end in table:
            handle.write(f"{mode:6} {corner:13} {name:9} {check:6} {key:26} {slack:+8.3f}  {start} -> {end}\n")


def write_report(path):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(output) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DataError, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"crosstalk: FAIL, the report stopped: {type(error).__name__}: {error}")
        sys.exit(1)
