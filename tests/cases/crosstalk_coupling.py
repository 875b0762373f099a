#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from crosstalk_windows import Session, Spef  # noqa: E402
from level_slack import kind_of  # noqa: E402
from timing_data import DataError  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of the level's run on the unchanged parasitics")
    # 0.3 pF failed an SCD net of 3.2's partition by 5.8 ns but took the strongly driven reset net into 3.3's ring
    # hop flop (+3.03 ns) only to +1.36 ns, so the case adds 1 pF
    parser.add_argument("--capacitance", type=float, default=1.0, help="the coupling added, in pF")
    parser.add_argument("spef")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    try:
        spef = Spef(arguments.spef)
        windowed = Session(os.path.join(arguments.run, "windowed.crosstalk.txt"), pins=False)
        bound = Session(os.path.join(arguments.run, "bound.crosstalk.txt"))
    except DataError as error:
        print(f"crosstalk case: {error}", file=sys.stderr)
        return 1

    # The victim: the net into the flip-flop with the least setup slack
    ends = sorted((slack, pin) for slack, cell, pin, start, clock_pin in windowed.ends["max"]
                  if kind_of(cell) == "flop")
    if not ends:
        print("crosstalk case: no flip-flop endpoint", file=sys.stderr)
        return 1
    slack, endpoint = ends[0]
    instance, _, pin = endpoint.rpartition("/")
    victim_node = victim = None
    for index, pins in spef.pins.items():
        for name, port in pins:
            if name == instance and port == pin:
                victim = index
    if victim is None:
        print(f"crosstalk case: {endpoint} is on no net of {arguments.spef}", file=sys.stderr)
        return 1
    for line in spef.nets[victim].conn:
        words = line.split()
        if spef.name_of(words[1].rpartition(":")[0]) == instance and words[1].endswith(":" + pin):
            victim_node = words[1]

    # The aggressor: a net timed from both clocks, which is always active
    aggressor = None
    for index, net in enumerate(spef.nets):
        names = [f"{name}/{port}" for name, port in spef.pins.get(index, ())]
        domains = {domain for name in names if name in bound.pins for domain in bound.pins[name][1]}
        if index != victim and len(domains) > 1 and any(other is None for _, other, _ in net.caps):
            aggressor = index
            break
    if aggressor is None:
        print("crosstalk case: no net is timed from both clocks", file=sys.stderr)
        return 1
    aggressor_node = next(node for node, other, value in spef.nets[aggressor].caps if other is None)

    # The coupling in both nets' sections, and in their totals
    added = {spef.nets[victim].token, spef.nets[aggressor].token}
    with open(arguments.spef) as source, open(arguments.copy, "w") as copy:
        net = None
        last = 0
        for line in source:
            words = line.split()
            if words[:1] == ["*D_NET"]:
                net = words[1]
                last = 0
                if net in added:
                    line = f"*D_NET {net} {float(words[2]) + arguments.capacitance:.6g}\n"
            elif words[:1] == ["*RES"] and net in added:
                copy.write(f"{last + 1} {victim_node} {aggressor_node} {arguments.capacitance:.6g}\n")
            elif net in added and words and re.fullmatch(r"\d+", words[0]):
                last = int(words[0])
            copy.write(line)
    print(endpoint, spef.net_name(victim), spef.net_name(aggressor), f"{slack:+.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
