#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

import layout
import netlist
from settings import SettingsError, lef_files, read_settings

BALANCE_PERCENT = 5.0
KIT_MODELS = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = "sky130A/libs.ref/sky130_sram_macros/verilog"


FLOP = re.compile(r"__s?e?df")
SPARE = re.compile(r"^spare_\d+_")
LOCKUP = re.compile(r"__dlxtn_")
SPARE_TIE = re.compile(r"^spare_\d+_(low|high)$")

def plain(name):
    return name.replace("\\", "")


# CHAIN RECORD OF THE FLOW
def read_record(path):
    chains = []
    header = re.compile(r"^chain (\d+) clock (\S+) from (\S+) to (\S+): (\d+) flip-flops here, (\d+) of them "
                        r"rising-edge(?:, (\d+) lockup latches inside; shift length (\d+))?$")
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            found = header.match(line)
            if found:
                index, clock, source, sink, here, rising, latches, length = found.groups()
                chains.append({"index": int(index), "clock": clock, "input": source, "output": sink,
                               "here": int(here), "rising": int(rising), "members": [],
                               "length": int(length) if length else None})
                continue
            words = line.split()
            if not chains or len(words) != 2 or not line.startswith("  "):
                raise ValueError(f"{path}: unparsed line: {line[:100]}")
            chains[-1]["members"].append((plain(words[0]), words[1]))
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


# NETLIST TRACE
CLOCK_CELLS = re.compile(r"__(clkbuf|buf|bufbuf|clkinv|clkinvlp|inv|bufinv|clkdlybuf\w*|dlygate\w*|dlymetal\w*|"
                         r"sdlclkp|dlclkp)_")


def clock_port(module, net, memo):
    """The port that clocks a net, through buffers, inverters and clock gates"""
    seen = []
    while net not in memo:
        seen.append(net)
        driver = module.drivers.get(net)
        if driver is None:
            raise netlist.NetlistError(f"clock net {net} has no driver")
        instance, pin = driver
        if instance is None:
            memo[net] = pin
            break
        if instance.cell == "assign":
            net = instance.pins["A"]
            continue
        if not CLOCK_CELLS.search(instance.cell):
            raise netlist.NetlistError(f"clock net {net} is driven by {instance.cell} {instance.name}")
        net = instance.pins["CLK" if "CLK" in instance.pins else "A"]
        if len(seen) > 200:
            raise netlist.NetlistError(f"clock net {net} does not reach a port")
    for name in seen:
        memo[name] = memo[net]
    return memo[net]


def source_port(module, net):
    """The port that drives a net through buffers and pairs of inverters alone, or None"""
    inverted = False
    for _ in range(50):
        driver = module.drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance is None:
            return None if inverted else pin
        if re.search(r"__(clkinv|clkinvlp|inv|bufinv)_", instance.cell):
            inverted = not inverted
        elif instance.cell != "assign" and not re.search(r"__(buf|clkbuf)_", instance.cell):
            return None
        net = instance.pins["A"]
    return None


def trace(module, source, sink, clock, blocks):
    """Elements of one chain from its scan input port to its scan output port, each (kind, name, cell)"""
    elements = []
    memo = {}
    net = sink
    inverted = False
    for _ in range(200000):
        driver = module.drivers.get(net)
        if driver is None:
            raise netlist.NetlistError(f"chain to {sink}: net {net} has no driver")
        instance, pin = driver
        if instance is None:
            if pin != source:
                raise netlist.NetlistError(f"chain to {sink} starts at port {pin}, not {source}")
            elements.reverse()
            return elements, inverted
        cell = instance.cell
        if cell == "assign":
            net = instance.pins["A"]
        elif cell in blocks:
            block_chain = blocks[cell].get(pin)
            if block_chain is None:
                raise netlist.NetlistError(f"chain to {sink} enters {instance.name} at {pin}, which ends no chain")
            inner, inner_inverted = block_chain["elements"], block_chain["inverted"]
            elements.extend(reversed([(kind, f"{instance.name}/{name}", inner_cell)
                                      for kind, name, inner_cell in inner]))
            elements.append(("block", instance.name, cell))
            inverted ^= inner_inverted
            net = netlist.pin_net(instance, block_chain["input"])
            if net is None:
                raise netlist.NetlistError(f"{instance.name}/{block_chain['input']} is not connected")
        elif re.search(r"__dlx[tb]n_", cell):
            elements.append(("latch_low", instance.name, cell))
            port = clock_port(module, instance.pins["GATE_N"], memo)
            if port != clock:
                raise netlist.NetlistError(f"lockup latch {instance.name} is on {port}, the chain on {clock}")
            net = instance.pins["D"]
        elif re.search(r"__dlx[tb]p_", cell):
            elements.append(("latch_high", instance.name, cell))
            net = instance.pins["D"]
        elif "SCD" in instance.pins:
            falling = "CLK_N" in instance.pins
            port = clock_port(module, instance.pins["CLK_N" if falling else "CLK"], memo)
            if port != clock:
                raise netlist.NetlistError(f"flip-flop {instance.name} is on {port}, the chain on {clock}")
            elements.append(("falling" if falling else "rising", instance.name, cell))
            inverted ^= pin == "Q_N"
            net = instance.pins["SCD"]
        elif re.search(r"__and2_", cell) and source_port(module, instance.pins.get("B")) == "test_mode":
            # Test mode gates the scan output
            net = instance.pins["A"]
        elif re.search(r"__(clkinv|clkinvlp|inv|bufinv)_", cell):
            inverted = not inverted
            net = instance.pins["A"]
        elif re.search(r"__(clkbuf|buf|bufbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_", cell):
            net = instance.pins["A"]
        else:
            raise netlist.NetlistError(f"chain to {sink} passes {cell} {instance.name} at {pin}")
    raise netlist.NetlistError(f"chain to {sink} does not end")


def shift_length(elements):
    """Rising edges from a bit at the scan input to the same bit at the scan output, counted in half periods.
    A bit put in after a falling edge is taken by the element that is active next, and each element hands it on
    at its own edge or, for a latch, while it is open."""
    time = -1.0
    for kind, name, cell in elements:
        if kind == "rising":
            time = 2 * math.floor(time / 2) + 2
        elif kind == "falling":
            time = 2 * math.floor((time - 1) / 2) + 3
        elif kind == "latch_low":
            if math.floor(time) % 2 == 0:
                time = math.floor(time) + 1
        elif kind == "latch_high":
            if math.floor(time) % 2 == 1:
                time = math.floor(time) + 1
        time += 0.001 if kind != "block" else 0.0
    return math.floor(time / 2) + 1


def last_flop(elements):
    for kind, name, cell in reversed(elements):
        if kind in ("rising", "falling"):
            return name
    return None


def exits_without_latch(elements):
    """Places where the chain leaves a level other than through a lockup latch: ahead of each partition after the
    first element, and at the scan output"""
    faults = []
    for index, (kind, name, cell) in enumerate(elements):
        if kind == "block" and index > 0 and not LOCKUP.search(elements[index - 1][2]):
            faults.append(f"{elements[index - 1][1]} ({elements[index - 1][2]}) ahead of {name}")
    if not elements or not LOCKUP.search(elements[-1][2]):
        last = elements[-1] if elements else ("", "nothing", "")
        faults.append(f"{last[1]} ({last[2]}) ahead of the scan output")
    return faults


def segment_ends(elements):
    """The last flip-flop before each lockup latch, where a chain leaves a level"""
    ends = []
    previous = None
    for kind, name, cell in elements:
        if kind.startswith("latch") and previous:
            ends.append(previous)
        if kind in ("rising", "falling"):
            previous = name
    return ends


# PREPARE
def prepare(arguments):
    failures = []
    results = {"levels": {}}
    levels = arguments.levels
    settings = {level: read_settings(level, arguments.build) for level in levels}
    library = layout.Library(sorted({path for level in levels for path in lef_files(settings[level])}))
    directions = {name: {pin for pin, direction in macro.directions.items() if direction.startswith("OUTPUT")}
                  for name, macro in library.macros.items()}
    blocks = {}
    for level in levels:
        record = read_record(arguments.chain_records.get(level, os.path.join(arguments.build, level, "scan_chains.txt")))
        path = getattr(arguments, f"{level}_netlist")
        modules = netlist.read(path, directions)
        name = settings[level]["design_top"]
        if name not in modules:
            raise netlist.NetlistError(f"{path} has no module {name}")
        module = modules[name]
        chains = []
        for entry in record:
            elements, inverted = trace(module, entry["input"], entry["output"], entry["clock"], blocks)
            names = [name for kind, name, cell in elements if kind in ("rising", "falling", "block")]
            names = [name for name in names if "/" not in name]
            record_names = [name for name, master in entry["members"]]
            length = shift_length(elements)
            # Older records give no length, which is then the rising-edge flip-flops here and in the partitions
            record_length = entry["length"]
            if record_length is None:
                record_length = entry["rising"]
                for name, master in entry["members"]:
                    if master == "trg_group":
                        inner = results["levels"]["trg_group"]["chains"]
                        record_length += next(c["record_length"] for c in inner if c["input"] == entry["input"])
            chain = {"index": entry["index"], "clock": entry["clock"], "input": entry["input"],
                     "output": entry["output"], "elements": elements, "inverted": inverted,
                     "netlist_length": length, "record_length": record_length,
                     "record_matches": names == record_names, "last": last_flop(elements),
                     "ends": segment_ends(elements), "exits": exits_without_latch(elements),
                     "flops": sum(1 for kind, _, _ in elements if kind in ("rising", "falling")),
                     "latches": sum(1 for kind, _, _ in elements if kind.startswith("latch"))}
            if not chain["record_matches"]:
                mismatch = next((i for i, (a, b) in enumerate(zip(names, record_names)) if a != b),
                                min(len(names), len(record_names)))
                chain["mismatch"] = f"position {mismatch}: netlist " + \
                    f"{names[mismatch] if mismatch < len(names) else 'ends'}, record " + \
                    f"{record_names[mismatch] if mismatch < len(record_names) else 'ends'}"
            chains.append(chain)
        # Flip-flops off the chains: spare cells are, by design. A spare flip-flop whose data input is no longer
        # tied has been taken by a change and is an unscanned register; any other flip-flop off the chains is a fault.
        on_chains = {name for chain in chains for kind, name, cell in chain["elements"] if "/" not in name}
        off = {"spare": [], "taken": [], "other": []}
        for instance in module.instances.values():
            if not FLOP.search(instance.cell) or instance.name in on_chains:
                continue
            if SPARE.match(instance.name):
                data = netlist.pin_net(instance, "D")
                off["spare" if data and SPARE_TIE.match(data) else "taken"].append(instance.name)
            else:
                off["other"].append(instance.name)
        results["levels"][level] = {"netlist": path, "chains": chains, "off_chains": off}
        blocks[level] = {c["output"]: c for c in chains}

    # File lists and lengths for the simulator
    kit = os.path.join(os.environ["PDK_ROOT"], KIT_MODELS)
    for level in levels:
        chains = results["levels"][level]["chains"]
        files = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
        if level != "trg_group":
            files += ["-DSCAN_TOP"]
        files += [f"{kit}/primitives.v", f"{kit}/sky130_fd_sc_hd.v"]
        if level != "trg_group":
            model = os.path.join(os.environ["PDK_ROOT"], SRAM_MODELS, settings[level]["sram_cell"] + ".v")
            files += [model, arguments.trg_group_netlist]
        files += [getattr(arguments, f"{level}_netlist"), arguments.bench]
        files += [f"+length{c['index'] if c['clock'] != 'ring_clk' else 8}={c['record_length']}" for c in chains]
        with open(os.path.join(arguments.out, f"{level}.f"), "w") as handle:
            handle.write("\n".join(files) + "\n")
        for chain in chains:
            del chain["elements"]
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump(results, handle, indent=1)
    return failures


# JUDGE
def judge(arguments):
    failures = []

    def report(ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            failures.append(item)

    with open(os.path.join(arguments.out, "chains.json")) as handle:
        results = json.load(handle)
    for level in results["levels"]:
        chains = results["levels"][level]["chains"]
        log_path = os.path.join(arguments.out, f"{level}.log")
        status_path = os.path.join(arguments.out, f"{level}.status")
        text = open(log_path).read() if os.path.exists(log_path) else ""
        status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"
        report(status == "0", f"{level} simulation", f"exit status {status}, log {log_path}")
        shifts = {int(c): (int(d), int(e), bool(i)) for c, d, e, i in
                   re.findall(r"^chain (\d+) shift length (-?\d+) expected (\d+)( inverted)?$", text, re.M)}
        captured = {int(c): (int(n), int(total), int(x), int(s), int(d)) for c, n, total, x, s, d in
                    re.findall(r"^chain (\d+) capture: (\d+) of (\d+) bits changed, (\d+) unknown, (\d+) as if "
                               r"shifted, next pattern after (-?\d+)$", text, re.M)}
        print(f"{level}: {'chain':>5} {'clock':>8} {'record':>7} {'netlist':>7} {'shifted':>7} {'captured':>9} "
              f"{'unknown':>7}  last flip-flop")
        for chain in chains:
            slot = chain["index"] if chain["clock"] != "ring_clk" else 8
            length, expected, inverted = shifts.get(slot, (None, None, None))
            changed, total, unknown, shifted, after = captured.get(slot, (None, None, None, None, None))
            print(f"{level}: {chain['index']:>5} {chain['clock']:>8} {chain['record_length']:>7} "
                  f"{chain['netlist_length']:>7} {str(length):>7} {str(changed):>9} {str(unknown):>7}  {chain['last']}")
            item = f"{level} chain {chain['index']}"
            report(chain["record_matches"], f"{item} order",
                   f"{chain['flops']} flip-flops and {chain['latches']} latches traced from {chain['output']} back "
                   f"to {chain['input']}" + ("" if chain["record_matches"] else
                                             f", differs from the flow's record at {chain['mismatch']}"))
            report(chain["netlist_length"] == chain["record_length"] and not chain["inverted"], f"{item} length",
                   f"record {chain['record_length']}, netlist {chain['netlist_length']}" +
                   (", inverted" if chain["inverted"] else ""))
            report(length == chain["record_length"] and not inverted, f"{item} shift",
                   f"the pattern arrived after {length} clocks" + (" inverted" if inverted else ""))
            report(after == chain["record_length"] and changed is not None and changed > 0 and shifted != total,
                   f"{item} capture", f"{changed} of {total} captured bits differ from the loaded ones, {unknown} "
                   f"unknown, {shifted} as if the capture clock had shifted, next pattern after {after}")
            report(not chain["exits"], f"{item} exit latches",
                   "every exit from a level passes a lockup latch" if not chain["exits"] else
                   f"{len(chain['exits'])} exits without a lockup latch: {'; '.join(chain['exits'][:3])}")
            first_stages = [name for name in chain["ends"] if "sync_first" in name]
            report(not first_stages, f"{item} segment ends",
                   f"{len(chain['ends'])} ends before lockup latches" +
                   (f", on a synchronizer's first stage: {' '.join(first_stages)}" if first_stages else ""))
        off = results["levels"][level]["off_chains"]
        report(not off["other"], f"{level} flip-flops off the chains",
               f"{len(off['spare'])} unused spare flip-flops, {len(off['taken'])} taken by a change" +
               (f", and {len(off['other'])} others: {' '.join(sorted(off['other'])[:4])}" if off["other"] else ""))
        for name in sorted(off["taken"]):
            print(f"note {level}: unscanned register {name}, a spare flip-flop taken by a metal-only change; "
                  "spare flip-flops stand off the chains, and joining one would reroute its chain")
        ring = [c for c in chains if c["clock"] == "ring_clk"]
        report(len(ring) == 1 and ring[0]["input"] == "scan_ring_in" and ring[0]["output"] == "scan_ring_out",
               f"{level} ring chain", f"{len(ring)} ring_clk chains" +
               "".join(f", from {c['input']} to {c['output']} with {c['flops']} flip-flops" for c in ring))
        lengths = [c["record_length"] for c in chains if c["clock"] == "clk"]
        if len(lengths) != 8:
            report(False, f"{level} balance", f"{len(lengths)} clk chains, 8 planned")
        else:
            spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
            report(spread <= BALANCE_PERCENT, f"{level} balance",
                   f"clk chains {min(lengths)} to {max(lengths)}, {spread:.2f}% of the longest (at most "
                   f"{BALANCE_PERCENT:.0f}%); the ring_clk chain is "
                   f"{next((c['record_length'] for c in chains if c['clock'] == 'ring_clk'), 'missing')}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", help="the level preparation's record, which names each level's netlist")
    parser.add_argument("--tops", nargs="*", default=["marina_trg"], help="the top levels, each on the partition")
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--chain-record", action="append", default=[], metavar="LEVEL=FILE",
                        help="a chain record in place of the flow's")
    known, _ = parser.parse_known_args()
    for level in ["trg_group"] + known.tops:
        parser.add_argument(f"--{level}-netlist", dest=f"{level}_netlist", help="in place of the recorded one")
    arguments = parser.parse_args()
    arguments.record = arguments.levels
    arguments.levels = ["trg_group"] + arguments.tops
    arguments.chain_records = dict(entry.split("=", 1) for entry in arguments.chain_record)
    try:
        if arguments.step == "prepare":
            os.makedirs(arguments.out, exist_ok=True)
            for level in arguments.levels:
                for suffix in (".log", ".status"):
                    if os.path.exists(os.path.join(arguments.out, level + suffix)):
                        os.remove(os.path.join(arguments.out, level + suffix))
            levels = {}
            if arguments.record:
                with open(arguments.record) as handle:
                    levels = json.load(handle)
            for level in arguments.levels:
                if not getattr(arguments, f"{level}_netlist"):
                    if level not in levels:
                        raise ValueError(f"no netlist of {level}")
                    setattr(arguments, f"{level}_netlist", levels[level]["netlist"])
                    print(f"{level}: netlist of {levels[level]['stage']}")
            failures = prepare(arguments)
            print(f"chains traced, file lists in {arguments.out}")
        else:
            failures = judge(arguments)
            print(f"check-scan: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    except (OSError, ValueError, KeyError, StopIteration, netlist.NetlistError, layout.LayoutError,
            SettingsError) as error:
        print(f"FAIL check-scan {arguments.step}: {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
