#!/usr/bin/env python3
import re
import sys


source, folder = sys.argv[1], sys.argv[2]
text = open(source).read()


def instance(name_pattern):
    match = re.search(r"\n (\S+) (" + name_pattern + r")\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"no instance matches {name_pattern}")
    return match


def pin(body, name):
    return re.search(r"\." + name + r"\(([^()]*?)\s*\)", body).group(1)


def write(name, content):
    with open(f"{folder}/{name}.v", "w") as handle:
        handle.write(content)


# BYPASS
# The flip-flop that drives the lockup latch of chain 3 is skipped: the latch takes what fed that flip-flop
latch = instance(r"scan_lockup_3")
last_q = pin(latch.group(3), "D")
last = re.search(r"\n (\S+) (\S+)\s+\(([^;]*?\.Q\(" + re.escape(last_q) + r"\s*\)[^;]*?)\);", text, re.S)
fed = pin(last.group(3), "SCD")
write("bypass", text.replace(latch.group(0), latch.group(0).replace(f".D({last_q}", f".D({fed}", 1)))

# SWAP
# The lockup latches of chains 0 and 1 drive each other's scan output
swapped = text.replace(".Q(scan_out[0])", ".Q(SWAPPED)").replace(".Q(scan_out[1])", ".Q(scan_out[0])")
write("swap", swapped.replace(".Q(SWAPPED)", ".Q(scan_out[1])"))

# ENABLE
# Every scan flip-flop is held in shift, so the capture clock shifts instead
write("enable", re.sub(r"\.SCE\([^()]*?\)", ".SCE(1'b1)", text))

# SYNC FIRST
# The flip-flop that ends chain 2 takes the name of a synchronizer's first stage
latch = instance(r"scan_lockup_2")
last_q = pin(latch.group(3), "D")
last = re.search(r"\n (\S+) (\S+)\s+\(([^;]*?\.Q\(" + re.escape(last_q) + r"\s*\)[^;]*?)\);", text, re.S)
renamed = last.group(0).replace(last.group(2), "\\u_ring_node.u_sync.sync_first ", 1)
write("sync_first", text.replace(last.group(0), renamed))

# NO LATCH
# The lockup latch of chain 3 is left out: its output net is driven by the flip-flop that fed it
latch = instance(r"scan_lockup_3")
last_q = pin(latch.group(3), "D")
exit_net = pin(latch.group(3), "Q")
unhooked = re.sub(r"\.Q\(" + re.escape(exit_net) + r"\s*\)", ".Q(scan_lockup_3_unused)", latch.group(0), count=1)
hooked = text.replace(latch.group(0), unhooked)
write("no_latch", hooked.replace("\nendmodule", f"\n assign {exit_net} = {last_q} ;\nendmodule", 1))
