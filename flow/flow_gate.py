#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

LEVELS = ("trg_group", "marina_trg", "marina_trg_d256")
CORNERS = ("slow", "fast")


class Missing(Exception):
    pass


# PENDING ROWS
# A row is a key, NAME:CHECK or NAME:CHECK:ITEM with * allowed in NAME and ITEM, and its reason
def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        rows.append((key.split(":"), reason.strip()))
    return rows


def pending_reason(rows, level, check, item):
    for key, reason in rows:
        if len(key) < 2 or not fnmatch.fnmatchcase(level, key[0]) or key[1] != check:
            continue
        if len(key) == 2 or fnmatch.fnmatchcase(item, ":".join(key[2:])):
            return reason or "no reason given"
    return None


# REPORTS
class Level:
    def __init__(self, build, name, replacements):
        self.name = name
        self.folder = build / name
        self.replacements = replacements

    def path(self, relative):
        return self.replacements.get(f"{self.name}/{relative}", self.folder / relative)

    def text(self, relative):
        path = self.path(relative)
        if not path.is_file():
            raise Missing(f"{path} is missing")
        return path, path.read_text(errors="replace")

    # The last line of a file that matches, as its groups
    def last(self, relative, pattern):
        path, text = self.text(relative)
        found = re.findall(pattern, text, re.MULTILINE)
        if not found:
            raise Missing(f"{path} has no line matching '{pattern}'")
        return path, found[-1]


def worst_slack(level, kind, corner):
    path, text = level.text(f"reports/9_final_{kind}_{corner}.rpt")
    pattern = r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)"
    slacks = [float(value) for value in re.findall(pattern, text, re.MULTILINE)]
    if not slacks:
        raise Missing(f"{path} holds no slack line")
    worst = min(slacks)
    return worst >= 0.0, f"worst {kind} slack {worst:.3f} ns at the {corner} corner in {path}"


def groute_overflow(level):
    pattern = r"^7_groute: (no|\d+) gcell edges? over (?:its|their) capacity"
    path, found = level.last("logs/7_groute.log", pattern)
    edges = 0 if found == "no" else int(found)
    return edges == 0, f"{edges} gcell edges over their capacity after global routing ({path})"


def router_violations(level):
    path, found = level.last("logs/9_final.log", r"check_drc: (\d+) violations?")
    return int(found) == 0, f"{found} router DRC violations in the final layout ({path})"


def wiring_faults(level):
    path, found = level.last("logs/9_final.log", r"check_wiring: (\d+) faults?")
    return int(found) == 0, f"{found} unrouted or open wiring faults in the final layout ({path})"


def antenna_violations(level):
    path, nets = level.last("logs/9_final.log", r"Found (\d+) net violations")
    _, pins = level.last("logs/9_final.log", r"Found (\d+) pin violations")
    return int(nets) == 0 and int(pins) == 0, f"{nets} net and {pins} pin antenna violations ({path})"


def unconstrained_endpoints(level):
    path, found = level.last("reports/9_final_constraints.rpt", r"^unconstrained endpoints: (\d+)$")
    return int(found) == 0, f"{found} unconstrained endpoints with the flow's constraints ({path})"


def unmatched_names(level):
    path, text = level.text("reports/9_final_constraints.rpt")
    counts = re.findall(r"^unmatched names in (\S+): (\d+)$", text, re.MULTILINE)
    files = {name for name, _ in counts}
    for mode in ("flow", "func", "shift"):
        if f"constraints/{level.name}_{mode}.sdc" not in files:
            raise Missing(f"{path} has no count of unmatched names for the {mode} constraints")
    total = sum(int(count) for _, count in counts)
    detail = ", ".join(f"{count} in {name}" for name, count in counts)
    return total == 0, f"constraint names that match nothing: {detail} ({path})"


# Each item: check, item, and the function that judges it
def items():
    for kind in ("setup", "hold"):
        for corner in CORNERS:
            yield "slack", f"{kind}/{corner}", lambda level, kind=kind, corner=corner: worst_slack(level, kind, corner)
    yield "routing", "overflow", groute_overflow
    yield "routing", "violations", router_violations
    yield "routing", "opens", wiring_faults
    yield "antenna", "violations", antenna_violations
    yield "constrained", "unconstrained", unconstrained_endpoints
    yield "sdc", "unmatched", unmatched_names


def main():
    parser = argparse.ArgumentParser(description="Judges the final reports of the flow at each level.")
    parser.add_argument("--build", default="build", help="the build folder")
    parser.add_argument("--pending", default="signoff/pending", help="the open items")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL/PATH=FILE",
                        help="read FILE in place of a report or log, such as marina_trg/reports/9_final_setup_slow.rpt")
    arguments = parser.parse_args()

    replacements = {}
    for entry in arguments.report:
        name, separator, file = entry.partition("=")
        if not separator or not file:
            parser.error(f"--report {entry}: give LEVEL/PATH=FILE")
        replacements[name] = Path(file)
    pending = read_pending(Path(arguments.pending))

    failures = 0
    judged = []
    for name in arguments.levels:
        level = Level(Path(arguments.build), name, replacements)
        for check, item, judge in items():
            key = f"{name}:{check}:{item}"
            try:
                passed, detail = judge(level)
            except (Missing, ValueError, OSError) as error:
                passed, detail = False, f"cannot be judged: {error}"
            judged.append((name, check, item, passed))
            if passed:
                print(f"PASS {key}: {detail}")
                continue
            reason = pending_reason(pending, name, check, item)
            if reason:
                print(f"OPEN {key}: {detail}; pending: {reason}")
            else:
                print(f"FAIL {key}: {detail}")
                failures += 1

    # A row that names an item of this gate (NAME:CHECK:ITEM) must stand on one that fails. Rows of a whole check
    # (NAME:CHECK) are left to sign-off, whose checks share these names.
    for key, reason in pending:
        if len(key) < 3:
            continue
        named = [passed for name, check, item, passed in judged
                 if fnmatch.fnmatchcase(name, key[0]) and check == key[1]
                 and fnmatch.fnmatchcase(item, ":".join(key[2:]))]
        if named and all(named):
            print(f"FAIL pending row {':'.join(key)}: nothing fails under it in the flow, so it must be removed")
            failures += 1

    print(f"flow-gate: {'FAIL' if failures else 'PASS'}, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
