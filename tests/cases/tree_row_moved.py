#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import layout  # noqa: E402
import tree_layers  # noqa: E402
from settings import lef_files, read_settings  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--move", choices=("bus", "tree"), required=True)
parser.add_argument("design")
parser.add_argument("copy")
arguments = parser.parse_args()

settings = read_settings(arguments.level, arguments.build)
library = layout.Library(lef_files(settings))
top = settings["clock_tree_layers"].split("-")[-1]
bus_layer = settings["capture_layer"]
design = layout.Design(arguments.design, library, routes=False)
units = design.units
with open(arguments.design) as handle:
    text = handle.read()
nets = tree_layers.connections(tree_layers.section(text, "NETS"))
ports = tree_layers.input_ports(tree_layers.section(text, "PINS"))
tree, _ = tree_layers.tree_nets(design, library, nets, ports)


def runs(name, layer):
    return [(abs(x2 - x1), name, x1, y1, x2, y2) for wire_layer, x1, y1, x2, y2 in
            tree_layers.segments(nets[name][1], units) if wire_layer == layer and y1 == y2 and x1 != x2]


# The longest east-west wire of the tree on its top layer
longest = max((run for name in tree for run in runs(name, top)), default=None)
if longest is None:
    sys.exit(f"no tree net has a wire on {top}")
length, tree_name, x1, y1, x2, y2 = longest
low, high = min(x1, x2), max(x1, x2)

# The bus wire that runs beside it the longest goes one met5 track (3.4 um) above it, or the tree wire goes four
# global-route rows up
if arguments.move == "bus":
    beside = max((run for name in nets if name.startswith("capture_bus_") for run in runs(name, bus_layer)),
                 key=lambda run: min(high, max(run[2], run[4])) - max(low, min(run[2], run[4])))
    _, name, x1, y1, x2, y2 = beside
    overlap = min(high, max(x1, x2)) - max(low, min(x1, x2))
    if overlap <= tree_layers.BUS_OVERLAP:
        sys.exit(f"no bus wire runs beside {tree_name}'s wire for over {tree_layers.BUS_OVERLAP:g} um")
    new_y = longest[3] + 3.4
    layer = bus_layer
else:
    name = tree_name
    new_y = y1 + 4 * float(settings["global_route_cell"])
    layer = top

# The wire's statement as the DEF writes it, with the second point's repeated y as *
start = f"( {round(x1 * units)} {round(y1 * units)} )"
end = f"( {round(x2 * units)} * )"
# A net with a non-default rule has its wires at the default width written with TAPER
wire = re.compile(rf"(NEW|ROUTED|FIXED) {layer}( TAPER)? {re.escape(start)} {re.escape(end)}")
begin = text.index(f"\n    - {name} ")
finish = text.index(";", begin)
statement, count = wire.subn(f"\\1 {layer}\\2 ( {round(x1 * units)} {round(new_y * units)} ) {end}", text[begin:finish],
                             count=1)
if not count:
    sys.exit(f"the wire of {name} at {start} is not written as {start} {end}")
with open(arguments.copy, "w") as handle:
    handle.write(text[:begin] + statement + text[finish:])
print(f"{name} {tree_name} {new_y:.1f}")
