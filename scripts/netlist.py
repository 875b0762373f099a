import re


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port bit -> direction
        self.instances = {}
        self.drivers = {}      # net -> (instance, pin), or (None, port) for an input port
        self.loads = {}


PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|(?:[^()\s]*))\s*\)")


def read(path, directions):
    """Reads a flat structural netlist; directions gives each cell's output pins by cell name"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        modules[module.name] = module
        body = match.group(3)
        for statement in body.split(";"):
            if not statement.strip():
                continue
            found = PORT.match(statement)
            if found:
                direction, high, low, names = found.groups()
                for name in names.split(","):
                    name = clean(name)
                    if high is None:
                        module.ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            module.ports[f"{name}[{bit}]"] = direction
                continue
            words = statement.split()
            if words[0] in ("wire", "reg", "supply0", "supply1"):
                continue
            if words[0] == "assign":
                target, _, source = statement.strip()[len("assign"):].partition("=")
                module.instances[f"assign {clean(target)}"] = Instance(f"assign {clean(target)}", "assign",
                                                                       {"A": clean(source), "X": clean(target)})
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise NetlistError(f"{path}: unparsed statement: {statement.strip()[:100]}")
            cell, name, connections = found.groups()
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if net.startswith("{"):
                    pins[pin] = [clean(item) for item in net[1:-1].split(",")]
                elif net:
                    pins[pin] = clean(net)
            module.instances[clean(name)] = Instance(clean(name), cell, pins)

    # Drivers and loads, with a bus pin taken bit by bit from its concatenation (most significant first)
    for module in modules.values():
        for port, direction in module.ports.items():
            if direction == "input":
                module.drivers[port] = (None, port)
        for instance in module.instances.values():
            outputs = directions.get(instance.cell)
            if instance.cell == "assign":
                outputs = {"X"}
            if instance.cell in modules:
                outputs = {pin for pin, direction in modules[instance.cell].ports.items() if direction == "output"}
            if outputs is None:
                raise NetlistError(f"{path}: no pin directions for cell {instance.cell}")
            for pin, net in instance.pins.items():
                nets = [(pin, net)] if isinstance(net, str) else \
                    [(f"{pin}[{len(net) - 1 - i}]", bit) for i, bit in enumerate(net)]
                for bit_pin, bit_net in nets:
                    if bit_pin in outputs or pin in outputs:
                        module.drivers[bit_net] = (instance, bit_pin)
                    else:
                        module.loads.setdefault(bit_net, []).append((instance, bit_pin))
    return modules


def pin_net(instance, pin):
    """The net on one bit of an instance pin, given as NAME or NAME[BIT]"""
    if pin in instance.pins and isinstance(instance.pins[pin], str):
        return instance.pins[pin]
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    if match and match.group(1) in instance.pins:
        bits = instance.pins[match.group(1)]
        if isinstance(bits, list):
            return bits[len(bits) - 1 - int(match.group(2))]
    return None
