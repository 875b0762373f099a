#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import layout  # noqa: E402
import tree_layers  # noqa: E402
import wire_current  # noqa: E402
from settings import lef_files, read_settings  # noqa: E402

RULE = "wire_current_case"

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--width", type=float, help="width in um, by default the layer's minimum width")
parser.add_argument("design")
parser.add_argument("copy")
arguments = parser.parse_args()

settings = read_settings(arguments.level, arguments.build)
library = layout.Library(lef_files(settings))
design = layout.Design(arguments.design, library, routes=False)
units = design.units
with open(arguments.design) as handle:
    text = handle.read()
nets = tree_layers.connections(tree_layers.section(text, "NETS"))
ports = tree_layers.input_ports(tree_layers.section(text, "PINS"))
tree, components = tree_layers.tree_nets(design, library, nets, ports)
vias = wire_current.def_vias(text, design, library)
rules = wire_current.rule_widths(text, units)
minimum = {layer: width for layer, width in library.layers["width"].items()
           if library.layers["kind"].get(layer) == "ROUTING"}

# The widest tree wire: of the tree nets that have one, the nearest the clock port, and in it the one nearest the
# net's driver
candidates = []
for order, name in enumerate(tree):
    pins, routes = nets[name]
    statement = text[text.index(f"\n    - {name} "):]
    statement = statement[:statement.index(";")]
    found = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
    rule = rules[found.group(1)] if found else None
    wires, placed, _ = wire_current.net_routes(name, routes, rule, minimum, vias, rules)
    drivers = [(owner, pin) for owner, pin in pins if owner != "PIN"
               and library.master(components[owner].master).directions.get(pin) == "OUTPUT"]
    shapes = design.pin_shapes(components[drivers[0][0]], drivers[0][1])
    x = sum((rect[0] + rect[2]) / 2 for _, rect in shapes) / len(shapes) * units
    y = sum((rect[1] + rect[3]) / 2 for _, rect in shapes) / len(shapes) * units
    for layer, start, end, width in wires:
        distance = min(abs(point[0] - x) + abs(point[1] - y) for point in (start, end))
        candidates.append((-width, order, distance, name, layer, start, end, placed, found.group(1) if found else None))
if not candidates:
    sys.exit("no tree net has a wire")
width, _, _, name, layer, start, end, placed, rule_name = min(candidates)
width = -width
narrow = arguments.width if arguments.width is not None else minimum[layer]
if narrow >= width:
    sys.exit(f"the wire of {name} on {layer} at {start} is {width:.3f} um wide already, so {narrow:.3f} um "
             f"narrows nothing")

# The wire as the DEF writes it, with the second point's repeated coordinate as *, given its own taper rule
first = f"( {start[0]} {start[1]} )"
second = f"( * {end[1]} )" if start[0] == end[0] else f"( {end[0]} * )"
wire = re.compile(rf"(NEW|ROUTED|FIXED) {layer}( {re.escape(first)} {re.escape(second)})")
begin = text.index(f"\n    - {name} ")
finish = text.index(";", begin)
statement, count = wire.subn(rf"\1 {layer} TAPERRULE {RULE}\2", text[begin:finish], count=1)
if not count:
    start, end = end, start
    first = f"( {start[0]} {start[1]} )"
    second = f"( * {end[1]} )" if start[0] == end[0] else f"( {end[0]} * )"
    wire = re.compile(rf"(NEW|ROUTED|FIXED) {layer}( {re.escape(first)} {re.escape(second)})")
    statement, count = wire.subn(rf"\1 {layer} TAPERRULE {RULE}\2", text[begin:finish], count=1)
if not count:
    sys.exit(f"the wire of {name} at {first} is not written as {first} {second}")

# Via arrays at the wire's ends keep one cut
definitions = {}
cut = 0
for via, x, y in placed:
    if (x, y) not in (start, end) or vias[via][1] < 2:
        continue
    single = f"{via}_one_cut"
    generated = re.search(rf"^\s*-\s+{re.escape(via)}\s+(\+\s*VIARULE\b.*?);", text, re.M)
    if generated:
        definitions[single] = re.sub(r"\+\s*ROWCOL\s+\d+\s+\d+", "", generated.group(1))
    else:
        shapes = design.vias[via] if via in design.vias else library.vias[via]
        kinds = library.layers["kind"]
        kept = [shape for shape in shapes if kinds.get(shape[0]) != "CUT"]
        kept.append(next(shape for shape in shapes if kinds.get(shape[0]) == "CUT"))
        definitions[single] = " ".join(f"+ RECT {shape_layer} ( {round(rect[0] * units)} {round(rect[1] * units)} ) "
                                       f"( {round(rect[2] * units)} {round(rect[3] * units)} )"
                                       for shape_layer, rect in kept)
    statement, count = re.subn(rf"(\( {x} {y} \) ){re.escape(via)}\b", rf"\g<1>{single}", statement)
    cut += count
text = text[:begin] + statement + text[finish:]


def add_definitions(text, section, body):
    """The definitions joined to the head of a DEF section, which is made where the DEF has none"""
    heading = re.search(rf"^({section}\s+)(\d+)(\s*;\n)", text, re.M)
    if heading:
        return text[:heading.start()] + f"{section} {int(heading.group(2)) + len(body)} ;\n" + "".join(body) + \
            text[heading.end():]
    place = re.search(r"^COMPONENTS\s", text, re.M).start()
    return text[:place] + f"{section} {len(body)} ;\n" + "".join(body) + f"END {section}\n" + text[place:]


if definitions:
    text = add_definitions(text, "VIAS", [f"    - {single} {body} ;\n" for single, body in definitions.items()])

# The taper rule gives the layer the narrow width and keeps the net's spacing
own = re.search(rf"^\s*-\s+{re.escape(rule_name)}\s(.*?);", text, re.M | re.S) if rule_name else None
spacing = re.search(rf"\+\s*LAYER\s+{layer}\s+WIDTH\s+\d+\s+SPACING\s+(\d+)", own.group(1)) if own else None
text = add_definitions(text, "NONDEFAULTRULES", [f"    - {RULE}\n      + LAYER {layer} WIDTH {round(narrow * units)}"
                                                  + (f" SPACING {spacing.group(1)}" if spacing else "") + "\n    ;\n"])
with open(arguments.copy, "w") as handle:
    handle.write(text)
low = min(start, end)
print(f"{name} {layer} {narrow:.3f} {low[0] / units:.3f} {low[1] / units:.3f} {width:.3f} {cut}")
