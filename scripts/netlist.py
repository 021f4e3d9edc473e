"""Readers for the flat netlist, the DEF and the cell LEF views"""

import gzip
import os
import re

CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
SRAM_MASTERS = ["fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


class CheckError(Exception):
    """A check that cannot measure"""


def platform_dir():
    path = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    if not os.path.isdir(path):
        raise CheckError(f"platform folder {path} is missing")
    return path


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}

    @property
    def area(self):
        return self.width * self.height

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "OUTPUT"]


def read_lef_masters(paths=None):
    if paths is None:
        lef_dir = os.path.join(platform_dir(), "lef")
        paths = [os.path.join(lef_dir, name) for name in CELL_LEFS + [f"{macro}.lef" for macro in SRAM_MASTERS]]
    masters = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            master = Master(name)
            kind = re.search(r"^\s*CLASS (\w+(?: \w+)?)\s*;", body, re.M)
            master.kind = kind.group(1) if kind else ""
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if size:
                master.width, master.height = float(size.group(1)), float(size.group(2))
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                master.directions[pin] = direction.group(1) if direction else "INPUT"
            masters[name] = master
    if not masters:
        raise CheckError("no cell found in the LEF views")
    return masters


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    """One flat module: instances with their pin connections, and nets joined by assign statements"""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def bits_of(words, buses):
    """Net bit names of a connection expression such as a, a[3], {a, b[1:0]}, 1'b0"""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in "{},":
            index += 1
            continue
        match = re.match(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", word)
        if match:
            width = int(match.group(1))
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            value = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
            for bit in reversed(range(width)):
                bits.append("1'bx" if value is None else f"1'b{(value >> bit) & 1}")
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == "[":
            close = words.index("]", index)
            select = words[index + 2:close]
            if ":" in select:
                high, low = int(select[0]), int(select[2])
                step = -1 if high >= low else 1
                bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(f"{word}[{select[0]}]")
            index = close + 1
            continue
        if word in buses:
            high, low = buses[word]
            step = -1 if high >= low else 1
            bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(word)
        index += 1
    return bits


def read_verilog(path, top=None):
    words = list(tokens(read_text(path)))
    modules = {}
    index = 0
    while index < len(words):
        if words[index] != "module":
            index += 1
            continue
        netlist = Netlist(words[index + 1])
        index = words.index(";", index) + 1
        statement = []
        while words[index] != "endmodule":
            if words[index] != ";":
                statement.append(words[index])
                index += 1
                continue
            index += 1
            read_statement(netlist, statement)
            statement = []
        modules[netlist.name] = netlist
        index += 1
    if not modules:
        raise CheckError(f"{path} holds no module")
    if top is None:
        instantiated = {inst[0] for module in modules.values() for inst in module.instances.values()}
        tops = [name for name in modules if name not in instantiated]
        top = tops[0] if len(tops) == 1 else None
    if top not in modules:
        raise CheckError(f"{path} has no single top module")
    if len(modules[top].instances) == 0:
        raise CheckError(f"{path}: module {top} holds no instance")
    return modules[top]


def read_statement(netlist, words):
    if not words:
        return
    head = words[0]
    if head in ("input", "output", "inout", "wire"):
        rest = words[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in (word for word in rest if word != ","):
            if width:
                netlist.buses[name] = width
            if head != "wire":
                netlist.ports[name] = head
        return
    if head == "assign":
        equal = words.index("=")
        left = bits_of(words[1:equal], netlist.buses)
        right = bits_of(words[equal + 1:], netlist.buses)
        if len(left) != len(right):
            raise CheckError(f"assign of unequal widths: {' '.join(words[:8])}")
        for target, source in zip(left, right):
            netlist.join(target, source)
        return
    master, name = head, words[1]
    pins = {}
    index = words.index("(", 2) + 1
    while index < len(words) - 1:
        if words[index] == ".":
            pin = words[index + 1]
            depth = 0
            start = index + 3
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = bits_of(words[start:end], netlist.buses)
            index = end + 1
        else:
            index += 1
    netlist.instances[name] = (master, pins)


class Connectivity:
    """Drivers and loads of each net, nets joined by assign statements taken as one"""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = {}
        unknown = set()
        for name, (master_name, pins) in netlist.instances.items():
            master = masters.get(master_name)
            if master is None:
                unknown.add(master_name)
                continue
            for pin, bits in pins.items():
                if len(bits) == 1:
                    keys = [pin]
                else:
                    keys = [f"{pin}[{len(bits) - 1 - position}]" for position in range(len(bits))]
                for key, bit in zip(keys, bits):
                    net = netlist.find(bit)
                    direction = master.directions.get(key, master.directions.get(pin))
                    if direction == "OUTPUT":
                        self.driver[net] = (name, key)
                    else:
                        self.loads.setdefault(net, []).append((name, key))
        if unknown:
            raise CheckError(f"no LEF view for {len(unknown)} masters, such as {sorted(unknown)[:3]}")

    def net_of(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.netlist.find(bits[0])

    def input_nets(self, instance):
        master_name, pins = self.netlist.instances[instance]
        directions = self.masters[master_name].directions
        return [self.netlist.find(bits[0]) for pin, bits in pins.items()
                if len(bits) == 1 and directions.get(pin) == "INPUT"]


def read_def_outline(path):
    """Die box, row boxes and placed components of a DEF, in microns"""
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path} has no units or die area")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in die.groups()]
    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        rows.append((site, int(x) / dbu, int(y) / dbu, int(count_x), int(count_y), int(step_x) / dbu, int(step_y) / dbu))
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not components:
        raise CheckError(f"{path} has no rows or no components")
    placed = re.findall(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                        components.group(2), re.M)
    if len(placed) != int(components.group(1)):
        raise CheckError(f"{path}: {len(placed)} of {components.group(1)} components are placed")
    return die, rows, [(name, master) for name, master, *_ in placed]


def read_site(name="asap7sc7p5t"):
    text = read_text(os.path.join(platform_dir(), "lef", CELL_LEFS[1]))
    size = re.search(rf"^SITE {name}\s*$.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
    if not size:
        raise CheckError(f"no site {name} in the cell LEF")
    return float(size.group(1)), float(size.group(2))
