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
parser.add_argument("--narrow", action="store_true",
                    help="narrow the longest blockage beside the run by one track on its far side in place of taking all out")
parser.add_argument("design")
parser.add_argument("copy")
arguments = parser.parse_args()

settings = read_settings(arguments.level, arguments.build)
library = layout.Library(lef_files(settings))
layer = settings["clock_tree_layers"].split("-")[-1]
design = layout.Design(arguments.design, library, routes=False)
units = design.units
with open(arguments.design) as handle:
    text = handle.read()
nets = tree_layers.connections(tree_layers.section(text, "NETS"))
ports = tree_layers.input_ports(tree_layers.section(text, "PINS"))
tree, _ = tree_layers.tree_nets(design, library, nets, ports)

# The longest laid run of the tree
runs = [(high - low, name, y, low, high) for name in tree
        for y, low, high in tree_layers.fixed_runs(nets[name][1], units, layer)]
if not runs:
    sys.exit(f"no laid run of the tree on {layer}")
_, name, y, low, high = max(runs)
clearance = float(settings["capture_clock_clearance"])

# Every blockage on the layer that lies beside that run within the clearance goes
match = re.search(r"^(\s*BLOCKAGES\s+)(\d+)(\s*;)(.*?)(^\s*END\s+BLOCKAGES\b)", text, re.M | re.S)
if not match:
    sys.exit("no BLOCKAGES section")
kept = []
removed = 0
beside = []
for statement in re.findall(r"[^;]*;", match.group(4)):
    words = statement.split()
    if len(words) > 2 and words[0] == "-" and words[1] == "LAYER" and words[2] == layer:
        x1, y1, x2, y2 = (int(word) / units for word in words if re.fullmatch(r"-?\d+", word))
        if min(x2, high) > max(x1, low) and min(y1, y2) < y + clearance and max(y1, y2) > y - clearance:
            far = max(abs(y1 - y), abs(y2 - y))
            if not arguments.narrow or (abs(y2 - y1) > 3.4 and far > clearance - 1.0):
                beside.append((abs(x2 - x1), len(kept), (x1, y1, x2, y2)))
            if not arguments.narrow:
                removed += 1
                continue
    kept.append(statement)
if not beside:
    sys.exit(f"no blockage lies beside {name}'s run at {y:.2f} um")
count = int(match.group(2)) - removed
if arguments.narrow:
    # One met5 track off the edge away from the run
    _, index, (x1, y1, x2, y2) = max(beside)
    pitch = 3.4
    if min(y1, y2) > y:
        y2 = max(y1, y2) - pitch
    else:
        y1 = min(y1, y2) + pitch
    kept[index] = re.sub(r"RECT.*", f"RECT ( {round(x1 * units)} {round(min(y1, y2) * units)} ) "
                         f"( {round(x2 * units)} {round(max(y1, y2) * units)} ) ;", kept[index], flags=re.S)
    removed = 1
body = "".join(kept) + match.group(4)[match.group(4).rfind(";") + 1:]
with open(arguments.copy, "w") as handle:
    handle.write(text[:match.start()] + match.group(1) + str(count) + match.group(3) + body + match.group(5) +
                 text[match.end():])
print(f"{name} {y:.2f} {removed}")
