#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import itertools
import os
import re
import signal
import subprocess
import sys

# CORNERS
# Model section, temperature and supply of each corner
CORNERS = {
    "ss_100C_1v60": ("ss", 100, 1.60),
    "ff_n40C_1v95": ("ff", -40, 1.95),
}
SWEEP_STEP = 0.02          # V
# Each sweep starts this far beyond the held level, so that a stored value given by .nodeset that the cell cannot
# hold has flipped before the held level is reached
SETTLE = 0.1               # V
MOVE = 0.10                # share of the supply at which a stage output counts as moved
# The simulator slows more than in proportion to the instances in a deck
INSTANCES_PER_DECK = 16
KIT_PREFIX = "sky130_fd_sc_"
POWER = {"VPWR", "VPB", "vdd", "VDD", "vccd1", "vccd2"}
GROUND = {"VGND", "VNB", "gnd", "GND", "vssd1", "vssd2"}
DEVICE = re.compile(r"^sky130_fd_pr__(special_)?([np])fet")
# A sweep whose operating point did not converge cannot be read, even where the simulator carried on, and neither
# can one that read a subcircuit twice. Source stepping is the simulator's last resort, so a failed gmin stepping
# before it is only a note.
SIMULATOR_FAULT = re.compile(r"\berror\b|source stepping failed|timestep too small|iteration limit|aborted|"
                             r"redefinition of", re.I)


class ThresholdError(Exception):
    pass


# NETLISTS
class Netlist:
    """The subcircuits of a SPICE file, each as its ports, transistors and instances"""

    def __init__(self, path):
        self.path = path
        self.subcircuits = {}
        try:
            with open(path) as handle:
                raw = handle.read().split("\n")
        except OSError as error:
            raise ThresholdError(f"cannot read {path}: {error}")
        lines = []
        for line in raw:
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
        current = None
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            key = words[0].lower()
            if key == ".subckt":
                current = {"name": words[1], "ports": [word for word in words[2:] if "=" not in word],
                           "transistors": [], "instances": [], "others": []}
                self.subcircuits[words[1]] = current
            elif key == ".ends":
                current = None
            elif current is None:
                continue
            elif key.startswith("x"):
                nodes = [word for word in words[1:] if "=" not in word]
                model = nodes.pop()
                found = DEVICE.match(model)
                if found and len(nodes) == 4:
                    current["transistors"].append({"name": words[0], "drain": nodes[0], "gate": nodes[1],
                                                   "source": nodes[2], "kind": found.group(2)})
                elif found:
                    raise ThresholdError(f"{path}: transistor {words[0]} of {current['name']} has {len(nodes)} nodes")
                elif model.startswith("sky130_fd_pr__"):
                    current["others"].append(words[0])
                else:
                    current["instances"].append({"name": words[0], "nodes": nodes, "subcircuit": model})
            else:
                current["others"].append(words[0])

    def flatten(self, name, prefix="", mapping=None):
        """Every transistor under a subcircuit, each inner node named by its path of instances as the simulator
        names it"""
        subcircuit = self.subcircuits[name]
        mapping = mapping or {port: port for port in subcircuit["ports"]}

        def node(local):
            return mapping.get(local, f"{prefix}{local}")

        transistors = [dict(item, drain=node(item["drain"]), gate=node(item["gate"]), source=node(item["source"]))
                       for item in subcircuit["transistors"]]
        for instance in subcircuit["instances"]:
            child = self.subcircuits.get(instance["subcircuit"])
            if child is None:
                raise ThresholdError(f"{self.path}: {name} places {instance['subcircuit']}, which it does not define")
            if len(child["ports"]) != len(instance["nodes"]):
                raise ThresholdError(f"{self.path}: {instance['name']} of {name} has {len(instance['nodes'])} nodes "
                                     f"for {len(child['ports'])} ports")
            inner = {port: node(local) for port, local in zip(child["ports"], instance["nodes"])}
            transistors += self.flatten(instance["subcircuit"], f"{prefix}{instance['name']}.", inner)
        return transistors


def supply(node):
    return node in POWER or node in GROUND


# FIRST STAGE
def stages(transistors):
    """Channel-connected groups of nodes between the supplies, each with its transistors"""
    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for item in transistors:
        ends = [end for end in (item["drain"], item["source"]) if not supply(end)]
        for end in ends:
            root(end)
        if len(ends) == 2:
            parent[root(ends[0])] = root(ends[1])
    groups = {}
    for item in transistors:
        for end in (item["drain"], item["source"]):
            if not supply(end):
                group = groups.setdefault(root(end), {"nodes": set(), "transistors": []})
                group["nodes"].add(end)
        ends = [end for end in (item["drain"], item["source"]) if not supply(end)]
        if ends:
            groups[root(ends[0])]["transistors"].append(item)
    return list(groups.values())


def has_feedback(groups):
    """Whether some stage drives, through other stages, a gate of its own"""
    owner = {node: index for index, group in enumerate(groups) for node in group["nodes"]}
    edges = {index: {owner[item["gate"]] for item in group["transistors"] if item["gate"] in owner}
             for index, group in enumerate(groups)}
    state = {}

    def visit(index):
        state[index] = 1
        for other in edges[index]:
            if state.get(other) == 1 or (other not in state and visit(other)):
                return True
        state[index] = 2
        return False

    return any(index not in state and visit(index) for index in edges)


def first_stage(transistors, pin, ports):
    """The stage outputs that the pin's transistors drive, and the gates of those stages other than the pin"""
    groups = stages(transistors)
    first = [group for group in groups if any(item["gate"] == pin for item in group["transistors"])]
    gated_elsewhere = {}
    for group in groups:
        for item in group["transistors"]:
            gated_elsewhere.setdefault(item["gate"], set()).add(id(group))
    outputs = []
    inputs = set()
    for group in first:
        for node in sorted(group["nodes"]):
            if node in ports or gated_elsewhere.get(node, set()) - {id(group)}:
                outputs.append(node)
        inputs.update(item["gate"] for item in group["transistors"]
                      if item["gate"] != pin and item["gate"] not in group["nodes"])
    return outputs, inputs, has_feedback(groups)


def locate(netlist, cell, pin):
    """The subcircuit to simulate for a cell's pin: the cell itself, or for a macro the one instance that the pin
    enters, followed down while the pin reaches a single instance and no transistor"""
    name = cell
    port = pin
    path = []
    while True:
        subcircuit = netlist.subcircuits[name]
        if port not in subcircuit["ports"]:
            raise ThresholdError(f"subcircuit {name} has no port {port}")
        touched = [item for item in subcircuit["transistors"]
                   if port in (item["gate"], item["drain"], item["source"])]
        reached = [(instance, index) for instance in subcircuit["instances"]
                   for index, node in enumerate(instance["nodes"]) if node == port]
        if touched or len(reached) != 1:
            return name, port, path
        instance, index = reached[0]
        path.append(instance["name"])
        name = instance["subcircuit"]
        port = netlist.subcircuits[name]["ports"][index]


# DECKS
def spice_node(node):
    return node.lower()


def port_node(number, port):
    return f"n{number}_{port.replace('[', '_').replace(']', '_')}"


def write_deck(path, corner, direction, units, output):
    """One DC sweep of a shared input node into every unit's pin, each unit a cell or macro stage with its other
    inputs tied and its stored state set"""
    section, temperature, voltage = CORNERS[corner]
    start, stop, step = (-SETTLE, voltage, SWEEP_STEP) if direction == "rise" else \
        (voltage + SETTLE, 0.0, -SWEEP_STEP)
    lines = [f"* glitch thresholds at {corner}, input {direction}",
             f'.lib "{os.environ["PDK_ROOT"]}/sky130A/libs.tech/combined/sky130.lib.spice" {section}',
             f'.include "{units[0]["item"]["netlist"].path}"']
    lines += [f".temp {temperature}", f"vsupply vdd 0 {voltage}", f"vsweep sweep 0 {start}"]
    nodesets = []
    probes = []
    for number, unit in enumerate(units):
        item = unit["item"]
        instance = unit["instance"]
        nodes = []
        for port in item["ports"]:
            if port == item["pin"]:
                nodes.append("sweep")
            elif port in POWER:
                nodes.append("vdd")
            elif port in GROUND:
                nodes.append("0")
            elif port in instance["inputs"]:
                nodes.append("vdd" if instance["inputs"][port] else "0")
            else:
                nodes.append(port_node(number, port))
        lines.append(f"x{number} {' '.join(nodes)} {item['subcircuit']}")
        for node, high in instance["nodeset"].items():
            nodesets.append(f"v(x{number}.{spice_node(node)})={voltage if high else 0}")
        for node in instance["observed"]:
            probes.append(f"v({port_node(number, node)})" if node in item["ports"] else
                          f"v(x{number}.{spice_node(node)})")
    if nodesets:
        lines.append(".nodeset " + " ".join(nodesets))
    lines += [".control", f"dc vsweep {start} {stop} {step}", f"wrdata {output} {' '.join(probes)}", "quit",
              ".endc", ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(probes)


RUNNING = set()


def stop(signal_number, frame):
    # A time-out of the whole run must not leave the simulator running
    for process in list(RUNNING):
        process.kill()
    print(f"FAIL glitch-thresholds: stopped by signal {signal_number}")
    os._exit(1)


def run_deck(deck, folder, time_limit):
    log = deck[:-3] + ".log"
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    with open(log, "w") as handle:
        process = subprocess.Popen(["ngspice", "-b", os.path.basename(deck)], cwd=folder, stdout=handle,
                                   stderr=subprocess.STDOUT, env=environment)
        RUNNING.add(process)
        try:
            code = process.wait(timeout=time_limit)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            return f"{deck} ran past {time_limit} s"
        finally:
            RUNNING.discard(process)
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.split("\n") if SIMULATOR_FAULT.search(line)]
    if code != 0 or errors:
        return f"{deck} failed ({code}): {(errors or ['see ' + log])[0].strip()[:120]}"
    return None


def read_sweep(path, columns):
    rows = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if len(words) != 2 * columns:
                    raise ThresholdError(f"{path}: {len(words)} columns, not {2 * columns}")
                rows.append([float(word) for word in words])
    except (OSError, ValueError) as error:
        raise ThresholdError(f"cannot read {path}: {error}")
    if len(rows) < 3:
        raise ThresholdError(f"{path} holds {len(rows)} sweep points")
    return rows


def crossing(inputs, values, voltage, direction):
    """The glitch amplitude at which the node first moves by the set share of the supply, or at which its gain
    first reaches one, whichever comes first, with the criterion; None where it does neither"""
    base = 0.0 if direction == "rise" else voltage
    start = values[0]
    for index in range(1, len(inputs)):
        step = inputs[index] - inputs[index - 1]
        if abs(values[index] - values[index - 1]) >= abs(step):
            return abs(inputs[index - 1] - base), "unity-gain"
        if abs(values[index] - start) >= MOVE * voltage:
            before = abs(values[index - 1] - start)
            after = abs(values[index] - start)
            share = (MOVE * voltage - before) / (after - before) if after > before else 1.0
            return abs(inputs[index - 1] + share * step - base), "10%"
    return None


# JOBS
def plan(netlists, cell, pin):
    """Which subcircuit to sweep for a cell's pin, what to observe, and every state of its other inputs that can
    pass the pin"""
    for netlist in netlists:
        if cell in netlist.subcircuits:
            break
    else:
        return None
    name, port, path = locate(netlist, cell, pin)
    subcircuit = netlist.subcircuits[name]
    transistors = netlist.flatten(name)
    if any(port in (item["drain"], item["source"]) for item in transistors):
        raise ThresholdError(f"{cell}/{pin} reaches a transistor channel in {name}, which the sweep does not judge")
    if not any(item["gate"] == port for item in transistors):
        return {"netlist": netlist, "subcircuit": name, "pin": port, "path": path, "instances": [], "no_gate": True}
    outputs, inputs, feedback = first_stage(transistors, port, set(subcircuit["ports"]))
    if not outputs:
        raise ThresholdError(f"{cell}/{pin}: the first stage in {name} drives no other gate")
    driven = {item["drain"] for item in transistors} | {item["source"] for item in transistors}
    others = [item for item in subcircuit["ports"] if item != port and not supply(item) and item not in driven]
    # Every other input is tied, to ground where the stage does not listen to it
    states = [{other: 0 for other in others}]
    nodesets = [{}]
    if inputs:
        # The stage listens to more than the pin, so every value of the other inputs is tried, and where the cell
        # holds state, every stored value on the stage outputs as well
        states = [dict(zip(others, values)) for values in itertools.product((0, 1), repeat=len(others))]
        if feedback:
            nodesets = [dict(zip(outputs, values)) for values in itertools.product((0, 1), repeat=len(outputs))]
    instances = [{"inputs": state, "nodeset": nodeset, "observed": outputs} for state in states for nodeset in nodesets]
    return {"netlist": netlist, "subcircuit": name, "pin": port, "path": path, "instances": instances,
            "no_gate": False, "ports": subcircuit["ports"]}


def derive(job):
    """Sweep one deck, and give the amplitudes at which each unit's stage outputs move and whether each unit kept
    the stored value that it began from"""
    stem, corner, direction, units, folder, time_limit = job
    voltage = CORNERS[corner][2]
    deck = os.path.join(folder, stem + ".sp")
    columns = write_deck(deck, corner, direction, units, stem + ".txt")
    error = run_deck(deck, folder, time_limit)
    if error:
        return job, None, None, error
    try:
        rows = read_sweep(os.path.join(folder, stem + ".txt"), columns)
    except ThresholdError as failure:
        return job, None, None, str(failure)
    held = 0.0 if direction == "rise" else voltage
    first = next((index for index, row in enumerate(rows) if abs(row[0] - held) < SWEEP_STEP / 2), None)
    if first is None:
        return job, None, None, f"{deck}: the sweep never reaches the held level {held} V"
    inputs = [row[0] for row in rows[first:]]
    column = 0
    results = []
    kept_values = []
    for unit in units:
        instance = unit["instance"]
        kept = True
        for node in instance["observed"]:
            values = [row[2 * column + 1] for row in rows[first:]]
            column += 1
            if node in instance["nodeset"] and \
                    abs(values[0] - voltage * instance["nodeset"][node]) > MOVE * voltage:
                kept = False
            found = crossing(inputs, values, voltage, direction)
            if found:
                state = ",".join(f"{key}={value}" for key, value in sorted(instance["inputs"].items())) or "-"
                stored = ",".join(f"{key}={value}" for key, value in sorted(instance["nodeset"].items()))
                results.append((unit["cell"], unit["pin"], found[0], found[1], node,
                                state + (f";{stored}" if stored else "")))
        kept_values.append((unit["cell"], unit["pin"], kept))
    return job, results, kept_values, None


def hold_resistance(cell, pin, corner, netlist, folder, time_limit):
    """The resistance with which a cell without timing arcs holds its output, from the current it gives when the
    output is pulled a tenth of the supply off the level that it holds when open"""
    section, temperature, voltage = CORNERS[corner]
    subcircuit = netlist.subcircuits[cell]
    nodes = ["vdd" if port in POWER else "0" if port in GROUND else ("out" if port == pin else f"open_{port}")
             for port in subcircuit["ports"]]
    head = [f"* {cell} {pin} {corner} holding resistance",
            f'.lib "{os.environ["PDK_ROOT"]}/sky130A/libs.tech/combined/sky130.lib.spice" {section}',
            f'.include "{netlist.path}"', f".temp {temperature}", f"vsupply vdd 0 {voltage}",
            f"x1 {' '.join(nodes)} {cell}"]
    values = []
    for step, load in (("open", "rprobe out 0 1e12"), ("pulled", None)):
        stem = f"{cell}_{pin}_{corner}_hold_{step}"
        if load is None:
            pulled = values[0] - MOVE * voltage if values[0] > voltage / 2 else values[0] + MOVE * voltage
            load = f"vpull out 0 {pulled}"
        probe = "v(out)" if step == "open" else "i(vpull)"
        deck = os.path.join(folder, stem + ".sp")
        with open(deck, "w") as handle:
            handle.write("\n".join(head + [load, ".control", "op", f"wrdata {stem}.txt {probe}", "quit", ".endc",
                                           ".end"]) + "\n")
        error = run_deck(deck, folder, time_limit)
        if error:
            raise ThresholdError(error)
        values.append(read_value(os.path.join(folder, stem + ".txt")))
    current = abs(values[1])
    if current <= 0.0:
        raise ThresholdError(f"{cell}/{pin} gives no current when pulled")
    return MOVE * voltage / current / 1e3


def read_value(path):
    try:
        with open(path) as handle:
            words = handle.read().split()
        return float(words[1])
    except (OSError, ValueError, IndexError) as error:
        raise ThresholdError(f"cannot read {path}: {error}")


# TABLE
def read_table(path, generator):
    """Rows of an earlier table written by the same generator"""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or lines[0] != f"generator {generator}" or "done" not in lines:
        return rows
    for line in lines:
        words = line.split()
        if words and words[0] == "threshold":
            rows.setdefault(("input", words[1], words[2], words[3]), []).append(line)
        elif words and words[0] == "hold":
            rows.setdefault(("hold", words[1], words[2], words[3]), []).append(line)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--receivers", required=True, help="cells and pins to derive, as the judge lists them")
    parser.add_argument("--netlist", action="append", required=True, help="SPICE netlist of kit cells or macros")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--work", required=True, help="folder for the decks")
    parser.add_argument("--table", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=600)
    arguments = parser.parse_args()

    signal.signal(signal.SIGTERM, stop)
    with open(os.path.abspath(__file__), "rb") as handle:
        generator = hashlib.sha256(handle.read()).hexdigest()[:16]
    try:
        for corner in arguments.corners:
            if corner not in CORNERS:
                raise ThresholdError(f"no model section for corner {corner}")
        netlists = [Netlist(path) for path in arguments.netlist]
        wanted = []
        with open(arguments.receivers) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 3 or words[0] not in ("input", "hold"):
                    raise ThresholdError(f"{arguments.receivers} line {number}: unparsed line: {line.strip()}")
                wanted.append(tuple(words))
        if not wanted:
            raise ThresholdError(f"{arguments.receivers} lists no receiver")
    except (OSError, ThresholdError) as error:
        print(f"FAIL glitch-thresholds: {error}")
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    for name in os.listdir(arguments.work):
        if name.endswith((".sp", ".txt", ".log")):
            os.remove(os.path.join(arguments.work, name))
    # The models' own start-up file sets the HSPICE compatibility mode for finger counts, which the kit's cell
    # and macro netlists do not give. It is left off, because it makes each DC point of a flip-flop take ten times
    # the iterations for the same curve.
    with open(os.path.join(arguments.work, ".spiceinit"), "w") as handle:
        handle.write("set ng_nomodcheck\nset num_threads=1\n")
    known = read_table(arguments.table, generator)
    rows = {}
    planned = {}
    units = {}
    stand_ins = []
    errors = []
    for kind, cell, pin in wanted:
        for corner in arguments.corners:
            key = (kind, cell, pin, corner)
            if key in known:
                rows[key] = known[key]
                continue
            if kind == "hold":
                netlist = next((item for item in netlists if cell in item.subcircuits), None)
                try:
                    if netlist is None:
                        raise ThresholdError(f"no netlist of {cell}")
                    resistance = hold_resistance(cell, pin, corner, netlist, arguments.work, arguments.time_limit)
                    rows[key] = [f"hold {cell} {pin} {corner} {resistance:.4f}"]
                except ThresholdError as error:
                    errors.append(str(error))
                continue
            try:
                item = plan(netlists, cell, pin)
            except ThresholdError as error:
                errors.append(str(error))
                continue
            if item is None and cell.startswith(KIT_PREFIX):
                errors.append(f"no netlist of the kit cell {cell}")
                continue
            if item is None:
                stand_ins.append((cell, pin, corner))
                continue
            if item["no_gate"]:
                voltage = CORNERS[corner][2]
                for direction in ("rise", "fall"):
                    rows.setdefault(key, []).append(f"threshold {cell} {pin} {corner} {direction} {voltage:.3f} "
                                                    f"no-gate - -")
                continue
            planned[key] = item
            for direction in ("rise", "fall"):
                for instance in item["instances"]:
                    units.setdefault((corner, direction, item["netlist"].path), []).append(
                        {"cell": cell, "pin": pin, "item": item, "instance": instance})

    # Decks of a few units each, every unit of a deck on the same corner and sweep. The macros' netlists give
    # different subcircuits the same names, so each deck reads one netlist only.
    jobs = []
    for number, ((corner, direction, _), members) in enumerate(sorted(units.items())):
        for start in range(0, len(members), INSTANCES_PER_DECK):
            stem = f"{corner}_{direction}_{number}_{start // INSTANCES_PER_DECK}"
            jobs.append((stem, corner, direction, members[start:start + INSTANCES_PER_DECK], arguments.work,
                         arguments.time_limit))
    found = {}
    kept = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        for job, results, kept_values, error in pool.map(derive, jobs):
            if error:
                errors.append(error)
                continue
            for cell, pin, amplitude, criterion, node, state in results:
                found.setdefault((cell, pin, job[1], job[2]), []).append((amplitude, criterion, node, state))
            for cell, pin, value in kept_values:
                kept.setdefault((cell, pin, job[1], job[2]), []).append(value)
    for key, item in planned.items():
        _, cell, pin, corner = key
        voltage = CORNERS[corner][2]
        for direction in ("rise", "fall"):
            results = found.get((cell, pin, corner, direction))
            if results:
                amplitude, criterion, node, state = min(results)
                where = ".".join(item["path"] + [node])
            else:
                amplitude, criterion, where, state = voltage, "none", "-", "-"
            units = kept.get((cell, pin, corner, direction), [])
            rows.setdefault(key, []).append(
                f"threshold {cell} {pin} {corner} {direction} {amplitude:.3f} {criterion} {where} {state} "
                f"kept={sum(units)}/{len(units)}")

    # A macro without a netlist takes the lowest threshold of the kit's cells in its place
    notes = []
    for cell, pin, corner in stand_ins:
        for direction in ("rise", "fall"):
            candidates = [(float(line.split()[5]), line.split()[1], line.split()[2])
                          for key, lines in rows.items() if key[0] == "input" and key[3] == corner
                          for line in lines if line.split()[4] == direction and line.split()[6] != "no-gate"]
            if not candidates:
                errors.append(f"no threshold of a kit cell at {corner} to stand in for {cell}/{pin}")
                continue
            amplitude, source_cell, source_pin = min(candidates)
            rows.setdefault(("input", cell, pin, corner), []).append(
                f"threshold {cell} {pin} {corner} {direction} {amplitude:.3f} stand-in {source_cell}/{source_pin} -")
        notes.append(f"stand-in {cell}/{pin} at {corner}: no netlist, the lowest kit threshold")

    if errors:
        for error in errors:
            print(f"FAIL glitch-thresholds: {error}")
        return 1
    lines = [f"generator {generator}"] + notes
    for key in sorted(rows):
        lines += sorted(rows[key])
    lines.append("done")
    with open(arguments.table + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.table + ".new", arguments.table)
    derived = sum(1 for key in rows if key not in known)
    pins = len({key[:3] for key in rows})
    corners = len(arguments.corners)
    print(f"glitch-thresholds: {pins} cell pins at {corners} corner{'s' if corners != 1 else ''} in "
          f"{arguments.table}, {derived} of {len(rows)} derived now, the rest kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
