#!/usr/bin/env python3
"""Fastest output transition that the kit's strongest drivers reach at an SRAM input pin, per corner"""
import argparse
import os
import re
import sys

from numpy import interp

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
DRIVERS = ("buf_16", "clkbuf_16", "bufbuf_16", "buf_12", "inv_16", "clkinv_16", "buf_8")


class LibertyError(Exception):
    pass


def cell_body(text, cell):
    start = text.find(f'cell ("sky130_fd_sc_hd__{cell}")')
    if start < 0:
        raise LibertyError(f"no cell {cell}")
    end = text.find("\n    cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def table(body, kind):
    """First table of a kind in a cell: index_1 (input transition), index_2 (load), values"""
    at = body.find(kind)
    if at < 0:
        raise LibertyError(f"no {kind}")
    segment = body[at:at + 4000]
    first = re.search(r'index_1\s*\(\s*"([^"]*)"', segment)
    second = re.search(r'index_2\s*\(\s*"([^"]*)"', segment)
    values = re.search(r'values\s*\(([^;]*)\)\s*;', segment, re.S)
    if not (first and second and values):
        raise LibertyError(f"unreadable {kind}")
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]
    return [float(x) for x in first.group(1).split(",")], [float(x) for x in second.group(1).split(",")], rows


def transition(body, slew, load):
    worst = 0.0
    for kind in ("rise_transition", "fall_transition"):
        slews, loads, rows = table(body, kind)
        column = [interp(load, loads, row) for row in rows]
        worst = max(worst, float(interp(slew, slews, column)))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--load-ff", type=float, required=True, help="pin capacitance, with any wire, in fF")
    parser.add_argument("--input-slew-ns", type=float, default=0.01)
    parser.add_argument("--limit-ns", type=float, default=0.04)
    arguments = parser.parse_args()
    load = arguments.load_ff / 1000.0
    print(f"load {arguments.load_ff:.2f} fF, input transition {arguments.input_slew_ns:.3f} ns, "
          f"limit {arguments.limit_ns:.3f} ns")
    print(f"{'corner':14s} " + " ".join(f"{driver:>10s}" for driver in DRIVERS))
    try:
        for corner in CORNERS:
            with open(f"{arguments.lib_dir}/sky130_fd_sc_hd__{corner}.lib") as handle:
                text = handle.read()
            figures = [transition(cell_body(text, driver), arguments.input_slew_ns, load) for driver in DRIVERS]
            best = min(figures)
            print(f"{corner:14s} " + " ".join(f"{figure:10.4f}" for figure in figures) +
                  f"   best {best:.4f} ns, {'meets' if best <= arguments.limit_ns else 'misses'} the limit")
    except (OSError, LibertyError) as error:
        print(f"macro-pin-slew: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
