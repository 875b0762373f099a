#!/usr/bin/env python3
import argparse
import sys

# Columns of the tree-coupling report's table that this page quotes
COLUMNS = ("total", "ground", "signal", "tree", "largest")


def read_table(path):
    """Each tree net's figures from a table written by scripts/tree_coupling.py --table, and its summary"""
    nets = {}
    header = None
    summary = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "net" and "total" in words:
            header = words
            continue
        if header is None:
            continue
        if words[0] == "all":
            summary = words
            break
        try:
            values = {name: float(words[header.index(name)]) for name in COLUMNS}
        except (ValueError, IndexError):
            sys.exit(f"FAIL tree-coupling-table: unparsed line in {path}: {line.strip()[:80]}")
        nets[words[0]] = values
    if header is None or not nets or summary is None:
        sys.exit(f"FAIL tree-coupling-table: {path} holds no table of tree nets")
    return nets


def cell(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--before", required=True, help="table of the earlier build")
    parser.add_argument("--after", required=True, help="table of the later build")
    parser.add_argument("--before-name", required=True)
    parser.add_argument("--after-name", required=True)
    arguments = parser.parse_args()
    before = read_table(arguments.before)
    after = read_table(arguments.after)

    names = sorted(set(before) | set(after),
                   key=lambda name: (-(before.get(name) or after.get(name))["signal"], name))
    b, a = arguments.before_name, arguments.after_name
    rows = [("Tree net", f"Total {b}", f"Total {a}", f"To signal nets {b}", f"To signal nets {a}",
             f"Largest aggressor {b}", f"Largest aggressor {a}")]
    sums = {key: [0.0, 0.0] for key in ("total", "signal")}
    for name in names:
        old = before.get(name)
        new = after.get(name)
        for key in sums:
            sums[key][0] += old[key] if old else 0.0
            sums[key][1] += new[key] if new else 0.0
        rows.append((f"``{name}``", cell(old and old["total"]), cell(new and new["total"]),
                     cell(old and old["signal"]), cell(new and new["signal"]),
                     cell(old and old["largest"]), cell(new and new["largest"])))
    rows.append((f"all ({len(before)} and {len(after)} nets)", f"{sums['total'][0]:.1f}", f"{sums['total'][1]:.1f}",
                 f"{sums['signal'][0]:.1f}", f"{sums['signal'][1]:.1f}", "", ""))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(arguments.title)
    print("~" * len(arguments.title))
    print()
    print(rule)
    print("  ".join(value.ljust(width) for value, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)
    print()


if __name__ == "__main__":
    main()
