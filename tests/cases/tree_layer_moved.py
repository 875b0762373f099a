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
parser.add_argument("design")
parser.add_argument("copy")
arguments = parser.parse_args()

settings = read_settings(arguments.level, arguments.build)
library = layout.Library(lef_files(settings))
order = [layer for layer in library.layers["order"] if library.layers["kind"][layer] == "ROUTING"]
top = settings["clock_tree_layers"].split("-")[-1]
lower = order[order.index(top) - 2]
design = layout.Design(arguments.design, library, routes=False)
with open(arguments.design) as handle:
    text = handle.read()
nets = tree_layers.connections(tree_layers.section(text, "NETS"))
ports = tree_layers.input_ports(tree_layers.section(text, "PINS"))
tree, _ = tree_layers.tree_nets(design, library, nets, ports)

# The longest wire of a tree net on its top layer goes two layers down, to the next layer of its direction
best = None
for name in tree:
    for layer, x1, y1, x2, y2 in tree_layers.segments(nets[name][1], design.units):
        length = abs(x2 - x1) + abs(y2 - y1)
        if layer == top and (best is None or length > best[0]):
            best = (length, name, x1, y1, x2, y2)
if best is None:
    sys.exit(f"no tree net has a wire on {top}")
length, name, x1, y1, x2, y2 = best

# The wire's statement as the DEF writes it, with the second point's repeated coordinate as *
units = design.units
start = f"( {round(x1 * units)} {round(y1 * units)} )"
end = f"( * {round(y2 * units)} )" if x1 == x2 else f"( {round(x2 * units)} * )"
# A net with a non-default rule has its wires at the default width written with TAPER
wire = re.compile(rf"(NEW|ROUTED|FIXED) {top}((?: TAPER)? {re.escape(start)} {re.escape(end)})")
begin = text.index(f"\n    - {name} ")
finish = text.index(";", begin)
statement, count = wire.subn(rf"\1 {lower}\2", text[begin:finish], count=1)
if not count:
    sys.exit(f"the wire of {name} at {start} is not written as {start} {end}")
with open(arguments.copy, "w") as handle:
    handle.write(text[:begin] + statement + text[finish:])
print(f"{name} {lower} {length:.1f}")
