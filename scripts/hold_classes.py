#!/usr/bin/env python3
"""Table of hold need and hold cells by path class, from the data files of scripts/hold_classes.tcl"""
import argparse
import statistics
import sys

CLASSES = ("input_port", "output_port", "scan_hop", "flop_to_flop", "partition_crossing", "none")


def read(path):
    need = {}
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "need" and len(fields) == 6:
                need.setdefault((fields[1], fields[2]), []).append(float(fields[3]))
            elif fields[0] == "cell" and len(fields) == 7:
                entry = cells.setdefault((fields[1], fields[2]), [0, 0.0])
                entry[0] += 1
                entry[1] += float(fields[5])
            else:
                raise ValueError(f"{path}:{number}: unparsed line")
    return need, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--need", nargs="+", required=True, help="CORNER=FILE before hold repair")
    parser.add_argument("--cells", required=True, help="FILE of the routed database")
    parser.add_argument("--level", default="marina_trg", help="the level that the files describe")
    arguments = parser.parse_args()
    level = arguments.level
    try:
        needs = {entry.split("=", 1)[0]: read(entry.split("=", 1)[1])[0] for entry in arguments.need}
        cells = read(arguments.cells)[1]
    except (OSError, ValueError, IndexError) as error:
        print(f"hold-classes {level}: FAIL, {error}")
        return 1
    corners = list(needs)
    header = f"{'level':{len(level)}s} {'mode':6s} {'class':19s} " + \
        " ".join(f"{'need ' + corner:>32s}" for corner in corners) + f" {'hold cells':>18s}"
    print(header)
    for mode in ("func", "shift"):
        for kind in CLASSES:
            row = f"{level} {mode:6s} {kind:19s} "
            for corner in corners:
                values = needs[corner].get((mode, kind), [])
                text = f"{len(values)} ends, worst {min(values):.3f}, median {statistics.median(values):.3f}" \
                    if values else "none"
                row += f"{text:>32s} "
            count, area = cells.get((mode, kind), (0, 0.0))
            row += f"{count:>5d} cells {area:>6.0f} um2"
            print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
