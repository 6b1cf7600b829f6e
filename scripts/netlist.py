# Gate-level netlist reader

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INVERTERS = re.compile(r"^(INV|CKINV)")
BUFFERS = re.compile(r"^(BUF|HB\d)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF")
CLOCK_GATE = re.compile(r"^ICGx")
VT_SUFFIX = re.compile(r"(_ASAP7_75t_)(SL|L|R)\b")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ASSIGN = "assign"


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        body = text[text.index("module"):]
        body = body[body.index(";") + 1:]
        end = body.rfind("endmodule")
        if end < 0:
            raise NetlistError(f"{path}: no endmodule")
        body = body[:end]

        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            self._statement(statement)
        if not self.instances:
            raise NetlistError(f"{path}: no instances")

    def _statement(self, statement):
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "wire", "inout"):
            match = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if not match:
                raise NetlistError(f"{self.path}: cannot read declaration '{statement[:80]}'")
            names = [clean(name) for name in match.group(4).split(",")]
            if match.group(2) is not None:
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                bits = range(low, high + step, step) if step > 0 else range(high, low - 1, -1)
                names = [f"{name}[{bit}]" for name in names for bit in bits]
            if keyword == "input":
                self.inputs.update(names)
            elif keyword == "output":
                self.outputs.update(names)
            return
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement)
            if not match:
                raise NetlistError(f"{self.path}: cannot read '{statement[:80]}'")
            target, source = clean(match.group(1)), clean(match.group(2))
            name = f"assign {target}"
            self.instances[name] = Instance(name, ASSIGN, {"A": source, "Y": target})
            self.loads.setdefault(source, []).append((name, "A"))
            self.drivers.setdefault(target, []).append((name, "Y"))
            return
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"{self.path}: cannot read statement '{statement[:80]}'")
        cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            if net.startswith("{") or not net:
                continue
            net = clean(net)
            pins[pin] = net
            if pin in OUTPUT_PINS:
                self.drivers.setdefault(net, []).append((name, pin))
            else:
                self.loads.setdefault(net, []).append((name, pin))
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = Instance(name, cell, pins)

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) > 1:
            raise NetlistError(f"net {net} has {len(found)} drivers")
        return found[0] if found else None


def is_buffer(cell):
    return cell == ASSIGN or bool(BUFFERS.match(cell) or INVERTERS.match(cell))


def clock_root(netlist, net, memo):
    """Follow a clock net back through buffers, inverters and clock gates to its port."""
    seen = []
    while net not in memo:
        if net in netlist.inputs:
            memo[net] = net
            break
        seen.append(net)
        found = netlist.driver(net)
        if found is None:
            memo[net] = None
            break
        instance = netlist.instances[found[0]]
        if is_buffer(instance.cell):
            net = instance.pins.get("A")
        elif CLOCK_GATE.match(instance.cell):
            net = instance.pins.get("CLK")
        else:
            memo[net] = None
            break
        if net is None or net in seen:
            memo[seen[-1]] = None
            break
    root = memo.get(net)
    for item in seen:
        memo[item] = root
    return root


def write_rvt_copy(source, target):
    """Write the netlist with every ASAP7 cell mapped to its RVT twin, since the kit's models are RVT only."""
    text = open(source).read()
    count = len(VT_SUFFIX.findall(text))
    with open(target, "w") as output:
        output.write(VT_SUFFIX.sub(r"\1R", text))
    return count


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)
