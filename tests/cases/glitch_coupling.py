#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from glitch import GlitchError, read_session  # noqa: E402
from tree_coupling import CouplingError, plain, read_spef  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True, help="a timing session of the level, to find its clock leaf nets")
    parser.add_argument("--factor", type=float, default=40.0)
    parser.add_argument("spef")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    try:
        session = read_session(arguments.session)
        _, names, sections, owner, delimiter = read_spef(arguments.spef)
    except (GlitchError, CouplingError, OSError) as error:
        print(f"glitch case: {error}", file=sys.stderr)
        return 1
    key_of = {plain(name): key for key, name in names.items()}

    # The clock leaf net with the most coupling, every load of it a register's clock pin
    leaves = []
    for name, net in session["nets"].items():
        loads = [pin for pin in net["pins"] if pin["direction"] == "input"]
        clocked = any(pin["clocks"] for pin in net["pins"])
        if clocked and loads and all(pin["port"] == "CLK" for pin in loads):
            key = key_of.get(name)
            if key in sections and sections[key]["couplings"]:
                leaves.append((sum(value for _, _, value, _ in sections[key]["couplings"]), name, key))
    if not leaves:
        print("glitch case: no clock leaf net with coupling in the extraction", file=sys.stderr)
        return 1
    _, victim, key = max(leaves)

    def net_of(node):
        if node in owner:
            return owner[node]
        head, mark, _ = node.rpartition(delimiter)
        return head if mark and head in sections else None

    # Each coupling of the victim as its own section and its aggressor's section write it, and both totals
    scaled = set()
    totals = {}
    for first, second, value, line in sections[key]["couplings"]:
        pair = {first, second}
        other = net_of(second) if net_of(first) == key else net_of(first)
        scaled.add(line)
        totals[sections[key]["line"]] = totals.get(sections[key]["line"], 0.0) + value
        for mirror_first, mirror_second, mirror_value, mirror_line in sections[other]["couplings"]:
            if {mirror_first, mirror_second} == pair:
                scaled.add(mirror_line)
                totals[sections[other]["line"]] = totals.get(sections[other]["line"], 0.0) + mirror_value

    with open(arguments.spef) as handle:
        lines = handle.read().split("\n")
    scale = None
    for number, text in enumerate(lines, 1):
        words = text.split()
        if words and words[0] == "*C_UNIT":
            scale = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
        if number in scaled:
            words[3] = f"{float(words[3]) * arguments.factor:.6g}"
            lines[number - 1] = " ".join(words)
        elif number in totals:
            added = totals[number] * (arguments.factor - 1.0) / scale
            words[2] = f"{float(words[2]) + added:.6g}"
            lines[number - 1] = " ".join(words)
    with open(arguments.copy, "w") as handle:
        handle.write("\n".join(lines))
    print(victim, len(sections[key]["couplings"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
