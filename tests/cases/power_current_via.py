#!/usr/bin/env python3
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from power_current import CurrentError, read_def, read_limits, read_segments, via_cuts  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--cut", default="via4")
    parser.add_argument("--per-cut", type=float, default=3.0, help="mA per cut to plant")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    try:
        limits, kinds = read_limits(arguments.tlef)
        order = list(kinds)
        placed, widths = read_def(arguments.def_file)
        segments = read_segments(arguments.source)
        cuts = via_cuts(segments, placed[arguments.net], order)
    except (OSError, CurrentError) as error:
        print(f"power_current_via: {error}")
        return 1

    # The via segment of the cut layer that carries the most current per cut takes the planted current
    found = [(segments[index][6] / share, index, share) for index, (cut, share) in cuts.items()
             if cut == arguments.cut]
    if not found:
        print(f"power_current_via: no {arguments.cut} segment of {arguments.net}")
        return 1
    density, index, share = max(found)
    with open(arguments.source, newline="") as handle:
        rows = list(csv.reader(handle))
    row = rows[index + 1]
    sign = -1.0 if float(row[6]) < 0 else 1.0
    row[6] = f"{sign * arguments.per_cut * share / 1000:.6e}"
    with open(arguments.target, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)
    print(f"{float(row[1]):.2f} {float(row[2]):.2f} {share:.1f} {1000 * density:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
