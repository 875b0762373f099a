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
parser.add_argument("--cut", choices=("net", "coupling"), default="net",
                    help="remove the first tree net's section, or every coupling capacitance")
parser.add_argument("spef")
parser.add_argument("copy")
arguments = parser.parse_args()

with open(arguments.spef) as handle:
    text = handle.read()

# Every coupling line of the *CAP sections goes, with the totals left as they were
if arguments.cut == "coupling":
    kept = []
    part = None
    count = 0
    for line in text.split("\n"):
        words = line.split()
        if words and words[0].startswith("*"):
            part = words[0]
        elif part == "*CAP" and len(words) == 4:
            count += 1
            continue
        kept.append(line)
    copy = "\n".join(kept)
    if not count:
        sys.exit(f"{arguments.spef} has no coupling line")
    with open(arguments.copy, "w") as handle:
        handle.write(copy)
    print(f"coupling {count}")
    sys.exit(0)

# The section of the tree's first net, found as the report finds it
settings = read_settings(arguments.level, arguments.build)
library = layout.Library(lef_files(settings))
path = f"{arguments.build}/{arguments.level}/final.def"
design = layout.Design(path, library, routes=False)
with open(path) as handle:
    definition = handle.read()
nets = tree_layers.connections(tree_layers.section(definition, "NETS"))
ports = tree_layers.input_ports(tree_layers.section(definition, "PINS"))
tree, _ = tree_layers.tree_nets(design, library, nets, ports)
if not tree:
    sys.exit(f"{path} has no tree net")
name = tree[0]
match = re.search(rf"^(\*\d+) {re.escape(name)}$", text, re.M)
key = match.group(1) if match else name
begin = re.search(rf"^\*D_NET {re.escape(key)} .*$", text, re.M)
if not begin:
    sys.exit(f"{arguments.spef} has no section for {name}")
finish = text.index("\n*END\n", begin.start()) + len("\n*END\n")
with open(arguments.copy, "w") as handle:
    handle.write(text[:begin.start()] + text[finish:])
print(f"net {name}")
