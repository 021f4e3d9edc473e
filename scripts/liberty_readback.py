#!/usr/bin/env python3
"""Liberty view readback"""

import argparse
import gzip
import os
import re
import statistics

from checklib import ROOT, main_guard, progress
from netlist import CheckError, platform_dir
from timing import run_sessions, session_env

CHECK = "liberty_readback"
CORNERS = ("slow", "typical", "fast")
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TOLERANCE_PS = 5.0

# Ports shown one by one in the report: east, AXI4-Lite and RX inputs, and east and AXI4-Lite outputs.
# Every port is compared, and the TX lanes are listed lane by lane.
SHOWN_INPUTS = ["snprsp_line[0]", "snprsp_line[511]", "wb_addr[45]", "wb_valid", "cmp_ready", "axi_awvalid",
                "axi_wdata[0]", "axi_rready", "rx_lane0_data[0]", "rx_lane3_ctl[1]"]
SHOWN_OUTPUTS = ["snpreq_valid", "snpreq_data[63]", "cmp_data[0]", "wb_ready", "axi_rdata[0]", "axi_bvalid"]

# Differences beyond the tolerance that are understood, each as (constraint set, port pattern, figure
# pattern, bound in ps, reason). A difference within its bound is reported as explained, not as a miss.
CORE_CLOCK_PORTS = r"(snpreq|snprsp|wb|cmp)_\w+(\[\d+\])?|tx_lane\d_\w+\[\d+\]|tx_fclk"
EXPLAINED = [
    ("written|signoff", r"(core|cfg|rx)_rst_n", "input_max", 300.0,
     "the constraints bound each reset port by set_max_delay -ignore_clock_latency, which the view turns into "
     "a setup arc to the clock pin, so the view adds the reset synchronizer's clock insertion delay"),
    ("signoff", CORE_CLOCK_PORTS, ".*", 10.0,
     "the view gives core_clk as one pin capacitance, the whole of its net, while in the layout most of that "
     "capacitance sits behind the resistance of the long wire from the pin to the clock root buffer, so the "
     "constraints' driver on core_clk sees a heavier load in the view and the view's core_clk figures come out late"),
]
MARKS = set("(){}:;,")


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


TOKEN = re.compile(r'(?P<space>[ \t\r]+|\\\n)|(?P<newline>\n)|(?P<comment>/\*.*?\*/)|(?P<string>"(?:[^"\\\n]|\\.)*")'
                   r'|(?P<mark>[(){}:;,])|(?P<word>[^\s(){}:;,"\\]+)|(?P<bad>.)', re.S)


def tokens_of(text, path):
    line = 1
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            raise LibertyError(f"{path}:{line}: unreadable character {value!r}")
        if kind in ("word", "mark", "string"):
            tokens.append((value, line))
        line += value.count("\n")
    return tokens


class LibertyError(Exception):
    """A Liberty view that cannot be read whole"""


def parse_liberty(path):
    """Read every group and attribute of a Liberty file; any other text is an error"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    tokens = tokens_of(text, path)
    root = Group("file", [], 0)
    stack = [root]
    index = 0
    count = len(tokens)

    def expect(position, what):
        if position >= count:
            raise LibertyError(f"{path}: the file ends where {what} was expected")
        return tokens[position]

    while index < count:
        word, line = tokens[index]
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}:{line}: '}}' closes no group")
            stack.pop()
            index += 1
            continue
        if word in MARKS:
            raise LibertyError(f"{path}:{line}: '{word}' where a name was expected")
        mark, _ = expect(index + 1, f"':' or '(' after {word}")
        if mark == ":":
            values = []
            index += 2
            while True:
                value, value_line = expect(index, f"the value of {word}")
                if value == ";":
                    break
                if value in MARKS:
                    raise LibertyError(f"{path}:{value_line}: '{value}' in the value of {word}")
                values.append(value)
                index += 1
            if not values:
                raise LibertyError(f"{path}:{line}: attribute {word} has no value")
            stack[-1].attributes[word] = " ".join(values).strip('"')
            index += 1
        elif mark == "(":
            args = []
            index += 2
            expecting_value = True
            while True:
                value, value_line = expect(index, f"the arguments of {word}")
                if value == ")":
                    break
                if value == ",":
                    if expecting_value:
                        raise LibertyError(f"{path}:{value_line}: empty argument of {word}")
                    expecting_value = True
                elif value in MARKS:
                    raise LibertyError(f"{path}:{value_line}: '{value}' in the arguments of {word}")
                else:
                    if not expecting_value:
                        raise LibertyError(f"{path}:{value_line}: arguments of {word} lack a comma")
                    args.append(value.strip('"'))
                    expecting_value = False
                index += 1
            closing, closing_line = expect(index + 1, f"'{{' or ';' after {word}(...)")
            if closing == "{":
                group = Group(word, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
            elif closing == ";":
                stack[-1].complex.append((word, args))
            else:
                raise LibertyError(f"{path}:{closing_line}: '{closing}' after {word}(...)")
            index += 2
        else:
            raise LibertyError(f"{path}:{line}: '{mark}' after {word}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: group {stack[-1].kind} from line {stack[-1].line} is not closed")
    return root, text[:4000]


def numbers(values, where):
    found = []
    for value in values:
        for item in value.split(","):
            try:
                found.append(float(item))
            except ValueError:
                raise LibertyError(f"{where}: '{item}' is not a number")
    return found


class View:
    """The block's pins and arcs as its Liberty view gives them"""

    def __init__(self, path):
        self.path = path
        root, self.head = parse_liberty(path)
        libraries = root.children("library")
        if len(libraries) != 1 or len(root.groups) != 1 or root.attributes or root.complex:
            raise LibertyError(f"{path}: the file must hold exactly one library group")
        self.library = libraries[0]
        cells = self.library.children("cell")
        if len(cells) != 1:
            raise LibertyError(f"{path}: the library holds {len(cells)} cells, not one")
        self.cell = cells[0]
        self.types = {group.name(): group.attributes for group in self.library.children("type")}
        self.pins = {}
        self.buses = {}
        self.supplies = {group.name(): group.attributes.get("pg_type", "") for group in self.cell.children("pg_pin")}
        self.arcs = {}
        for group in self.cell.children("pin"):
            self.add_pin(group, group.attributes.get("direction"))
        for bus in self.cell.children("bus"):
            kind = bus.attributes.get("bus_type")
            if kind not in self.types:
                raise LibertyError(f"{path}:{bus.line}: bus {bus.name()} has no type {kind}")
            attributes = self.types[kind]
            try:
                width = int(attributes["bit_width"])
                first = int(attributes["bit_from"])
                last = int(attributes["bit_to"])
            except (KeyError, ValueError):
                raise LibertyError(f"{path}: type {kind} lacks a whole bit_width, bit_from or bit_to")
            if abs(first - last) + 1 != width:
                raise LibertyError(f"{path}: type {kind} is {width} bits wide from {first} to {last}")
            self.buses[bus.name()] = (max(first, last), min(first, last))
            for group in bus.children("pin"):
                if not re.fullmatch(rf"{re.escape(bus.name())}\[\d+\]", group.name()):
                    raise LibertyError(f"{path}:{group.line}: pin {group.name()} in bus {bus.name()}")
                self.add_pin(group, group.attributes.get("direction", bus.attributes.get("direction")))
            members = {int(re.search(r"\[(\d+)\]$", name).group(1)) for name in self.pins if
                       name.startswith(bus.name() + "[")}
            if members != set(range(min(first, last), max(first, last) + 1)):
                raise LibertyError(f"{path}: bus {bus.name()} holds bits {sorted(members)[:4]}..., "
                                   f"not {first} to {last}")
        for name, arcs in self.arcs.items():
            for related, kind in arcs:
                for pin in (related or "").split():
                    if pin not in self.pins:
                        raise LibertyError(f"{path}: the {kind} arc of {name} is related to {pin}, which the cell lacks")

    def add_pin(self, group, direction):
        name = group.name()
        if name in self.pins:
            raise LibertyError(f"{self.path}:{group.line}: pin {name} twice")
        if direction not in ("input", "output", "inout"):
            raise LibertyError(f"{self.path}:{group.line}: pin {name} has direction {direction}")
        self.pins[name] = direction
        arcs = []
        for timing in group.children("timing"):
            related = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type", "combinational")
            if related is None and not kind.endswith("clock_tree_path"):
                raise LibertyError(f"{self.path}:{timing.line}: arc of {name} without related_pin")
            for table in timing.groups:
                values = [args for attribute, args in table.complex if attribute == "values"]
                if len(values) != 1:
                    raise LibertyError(f"{self.path}:{table.line}: table {table.kind} of {name} has no values")
                numbers(values[0], f"{self.path}:{table.line}")
            arcs.append((related, kind))
        self.arcs[name] = arcs


def read_lef_pins(path):
    """Signal and supply pins of the block abstract"""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise CheckError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    pins = {}
    supplies = {}
    blocks = re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S)
    if len(blocks) != len(re.findall(r"^\s*PIN ", body, re.M)):
        raise CheckError(f"{path}: some PIN blocks are not closed by their END")
    for pin, block in blocks:
        direction = re.search(r"^\s*DIRECTION (\w+) ;", block, re.M)
        use = re.search(r"^\s*USE (\w+) ;", block, re.M)
        if not direction or not use or "PORT" not in block:
            raise CheckError(f"{path}: pin {pin} lacks a direction, a use or a port")
        if use.group(1) in ("POWER", "GROUND"):
            supplies[pin] = use.group(1)
        elif use.group(1) in ("SIGNAL", "CLOCK"):
            pins[pin] = direction.group(1).lower()
        else:
            raise CheckError(f"{path}: pin {pin} has use {use.group(1)}")
    return name, pins, supplies


def read_netlist_ports(path):
    """Ports of the top module of the netlist view, bit by bit, and the range of each bus"""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read(2_000_000)
    header = re.search(r"^module (\w+) \((.*?)\);", text, re.M | re.S)
    if not header:
        raise CheckError(f"{path} has no module header")
    names = [name.strip() for name in header.group(2).split(",")]
    declarations = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                 text[header.end():], re.M):
        declarations[name] = (direction, msb, lsb)
    missing = [name for name in names if name not in declarations]
    if missing:
        raise CheckError(f"{path}: ports {missing[:5]} are not declared")
    bits = {}
    buses = {}
    for name in names:
        direction, msb, lsb = declarations[name]
        if msb == "":
            bits[name] = direction
        else:
            msb, lsb = int(msb), int(lsb)
            buses[name] = (max(msb, lsb), min(msb, lsb))
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return header.group(1), names, bits, buses


def operating_point(text):
    point = {}
    for key in ("nom_process", "nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*([-\d.]+)\s*;", text)
        point[key] = float(match.group(1)) if match else None
    return point


def kit_operating_point(corner):
    paths = sorted(path for path in os.listdir(os.path.join(platform_dir(), "lib", "NLDM"))
                   if re.fullmatch(rf"asap7sc7p5t_INVBUF_RVT_{CORNER_TAGS[corner]}_nldm_\d+\.lib(\.gz)?", path))
    if not paths:
        raise CheckError(f"no INVBUF RVT library of the {corner} corner in the platform")
    path = os.path.join(platform_dir(), "lib", "NLDM", paths[0])
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return operating_point(handle.read(20000)), os.path.basename(path)


def write_context(path, top, names, buses, bits):
    lines = [f"// Generated by scripts/liberty_readback.py: a top level around {top} for its timing view",
             f"module {top}_context ({', '.join(names)});"]
    for name in names:
        direction = bits[name] if name in bits else bits[f"{name}[{buses[name][1]}]"]
        width = f"[{buses[name][0]}:{buses[name][1]}] " if name in buses else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {top} u_{top} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_timing(path, supplies):
    """Port figures of a timer session: {(port, figure): (value, slack)} and the untimed (port, side)"""
    figures = {}
    untimed = set()
    for line in open(path):
        words = line.split()
        if not words or words[0] == "#" or (len(words) > 1 and words[1] in supplies):
            continue
        if words[0] in ("input", "output") and len(words) == 5 and words[2] in ("max", "min"):
            figures[(words[1], f"{words[0]}_{words[2]}")] = (float(words[3]), float(words[4]))
        elif words[0] == "clock_out" and len(words) == 5:
            figures[(words[1], "clock_early")] = (float(words[3]), None)
            figures[(words[1], "clock_late")] = (float(words[4]), None)
        elif words[0] == "untimed" and len(words) == 3:
            untimed.add((words[1], words[2]))
        else:
            raise CheckError(f"unreadable line in {path}: {line.strip()}")
    if not figures:
        raise CheckError(f"{path} holds no port timing")
    return figures, untimed


CONSTRAINT_NAMES = {
    "written": "constraints that the view was written from, without drivers",
    "signoff": "sign-off constraints, with their drivers and loads",
}

FIGURE_NAMES = {
    "input_max": "latest arrival meeting setup",
    "input_min": "earliest arrival meeting hold",
    "output_max": "latest arrival",
    "output_min": "earliest arrival",
    "clock_early": "clock, earliest arrival",
    "clock_late": "clock, latest arrival",
}


def explanation(constraints, port, figure, difference):
    for names, port_pattern, figure_pattern, bound, reason in EXPLAINED:
        if (re.fullmatch(names, constraints) and re.fullmatch(port_pattern, port) and re.fullmatch(figure_pattern, figure)
                and abs(difference) <= bound):
            return f"{reason} (bound {bound:.0f} ps)"
    return None


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def line(self, text=""):
        self.lines.append(text)

    def result(self, name, good, detail):
        self.lines.append(f"{name}: {'PASS' if good else 'FAIL'}, {detail}")
        progress(CHECK, f"{name}: {'PASS' if good else 'FAIL'}, {detail}")
        if not good:
            self.failures.append(name)


def compare_pins(report, corner, view, lef, netlist):
    lef_name, lef_pins, lef_supplies = lef
    top, _, bits, buses = netlist
    prefix = f"{corner} pins"
    names = set(view.pins)
    problems = []
    for label, other in (("LEF", set(lef_pins)), ("netlist", set(bits))):
        for pin in sorted(other - names)[:5]:
            problems.append(f"{pin} is in the {label} but not in the Liberty view")
        for pin in sorted(names - other)[:5]:
            problems.append(f"{pin} is in the Liberty view but not in the {label}")
    for pin in sorted(names & set(lef_pins) & set(bits)):
        if not view.pins[pin] == lef_pins[pin] == bits[pin]:
            problems.append(f"{pin} is {view.pins[pin]} in the Liberty view, {lef_pins[pin]} in the LEF "
                            f"and {bits[pin]} in the netlist")
    for bus in sorted(set(view.buses) | set(buses)):
        if view.buses.get(bus) != buses.get(bus):
            problems.append(f"bus {bus} is {view.buses.get(bus)} in the Liberty view and {buses.get(bus)} in the netlist")
    lef_bits = {}
    for pin in lef_pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            lef_bits.setdefault(match.group(1), set()).add(int(match.group(2)))
    for bus, indices in lef_bits.items():
        if bus in buses and indices != set(range(buses[bus][1], buses[bus][0] + 1)):
            problems.append(f"bus {bus} has bits {min(indices)} to {max(indices)} in the LEF")
    cell = view.cell.name()
    if not cell == lef_name == top:
        problems.append(f"the Liberty cell is {cell}, the LEF macro {lef_name} and the netlist module {top}")
    expected = {"POWER": "primary_power", "GROUND": "primary_ground"}
    supplies = {pin: expected[use] for pin, use in lef_supplies.items()}
    if supplies != view.supplies:
        problems.append(f"supply pins are {view.supplies} in the Liberty view and {supplies} in the LEF")
    for problem in problems:
        report.line(f"  {problem}")
    report.result(prefix, not problems,
                  f"{len(view.pins)} pins in {len(view.buses)} buses against {len(lef_pins)} LEF pins and "
                  f"{len(bits)} netlist port bits, {len(problems)} differences")
    return not problems


def compare_view(report, corner, view, lef, netlist):
    report.line(f"{corner}: {os.path.relpath(view.path, ROOT)}, library {view.library.name()}, cell {view.cell.name()}")

    # SRAM note in the header, ahead of the library group
    start = re.search(r"^library\s*\(", view.head, re.M)
    header = view.head[:start.start()] if start else ""
    noted = bool(re.search(r"/\*.*SRAM.*estimate", header, re.S | re.I))
    detail = "the header marks the SRAM figures as estimates" if noted else \
        "no note on the SRAM estimates ahead of the library group"
    report.result(f"{corner} estimate note", noted, detail)

    # operating point against the kit's libraries of the corner
    point = operating_point(view.head)
    kit_point, kit_file = kit_operating_point(corner)
    report.result(f"{corner} operating point", point == kit_point,
                  f"{point['nom_voltage']} V, {point['nom_temperature']} C, process {point['nom_process']} "
                  f"against {kit_point['nom_voltage']} V, {kit_point['nom_temperature']} C in {kit_file}")

    pins_match = compare_pins(report, corner, view, lef, netlist)

    kinds = {}
    for arcs in view.arcs.values():
        for _, kind in arcs:
            kinds[kind] = kinds.get(kind, 0) + 1
    report.line(f"  arcs: {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")
    return pins_match


def compare_figures(report, corner, constraints, layout, view, tolerance, ports):
    """Differences of one constraint set: the view minus the layout, checked against the tolerance"""
    layout_figures, layout_untimed = layout
    view_figures, view_untimed = view
    problems = []
    explained = []
    strangers = sorted({key[0] for key in set(layout_figures) | set(view_figures) | layout_untimed | view_untimed} - ports)
    if strangers:
        problems.append(f"ports that the netlist lacks: {' '.join(strangers[:8])}")
    for port, side in sorted(layout_untimed ^ view_untimed):
        where = "the view" if (port, side) in view_untimed else "the layout"
        problems.append(f"{port} {side}: untimed in {where} only")
    differences = {}
    for key in sorted(set(layout_figures) | set(view_figures)):
        port, figure = key
        if key not in layout_figures or key not in view_figures:
            problems.append(f"{port} {FIGURE_NAMES[figure]}: measured in one session only")
            continue
        difference = view_figures[key][0] - layout_figures[key][0]
        differences[key] = difference
        if abs(difference) > tolerance:
            text = (f"{port} {FIGURE_NAMES[figure]}: layout {layout_figures[key][0]:.1f} ps, view "
                    f"{view_figures[key][0]:.1f} ps, difference {difference:+.1f} ps")
            reason = explanation(constraints, port, figure, difference)
            if reason:
                explained.append((text, reason))
            else:
                problems.append(text)

    report.line(f"  {CONSTRAINT_NAMES[constraints]}:")
    by_figure = {}
    for (port, figure), difference in differences.items():
        by_figure.setdefault(figure, []).append(difference)
    for figure, values in sorted(by_figure.items()):
        report.line(f"    {FIGURE_NAMES[figure]}: {len(values)} ports, view minus layout {min(values):+.1f} to "
                    f"{max(values):+.1f} ps, median {statistics.median(values):+.1f} ps")
    reasons = {}
    for text, reason in explained:
        reasons.setdefault(reason, []).append(text)
    for reason, texts in reasons.items():
        report.line(f"    explained, {len(texts)} figures beyond {tolerance:g} ps: {reason}")
        for text in texts[:3]:
            report.line(f"      {text}")
        if len(texts) > 3:
            report.line(f"      and {len(texts) - 3} more")
    for text in problems[:40]:
        report.line(f"    {text}")
    if len(problems) > 40:
        report.line(f"    and {len(problems) - 40} more")
    report.result(f"{corner} timing, {constraints}", not problems,
                  f"{len(differences)} figures, {len(differences) - len(explained) - len(problems)} within "
                  f"{tolerance:g} ps, {len(explained)} explained, {len(problems)} beyond")
    return differences


def compare_timing(report, corner, sessions, tolerance, ports):
    report.line(f"{corner}: port timing in ps from the clock edge at its source")
    differences = {}
    for constraints in CONSTRAINT_NAMES:
        layout, view = sessions[constraints]
        differences[constraints] = compare_figures(report, corner, constraints, layout, view, tolerance, ports)

    # the ports shown one by one, under both constraint sets
    report.line(f"  {'port':17s} {'figure':29s} {'layout':>8s} {'view':>8s} {'diff':>6s} | {'layout':>8s} {'view':>8s} "
                f"{'diff':>6s} {'slack':>7s}")
    report.line(f"  {'':47s} {'as written':^24s} | {'sign-off constraints':^32s}")
    shown = [(port, figure) for figure in ("input_max", "input_min") for port in SHOWN_INPUTS]
    shown += [(port, figure) for port in SHOWN_OUTPUTS for figure in ("output_max", "output_min")]
    shown += [("tx_fclk", "clock_late"), ("tx_fclk", "clock_early")]
    for key in shown:
        columns = []
        for constraints in CONSTRAINT_NAMES:
            layout_figures = sessions[constraints][0][0]
            view_figures = sessions[constraints][1][0]
            if key not in differences[constraints]:
                columns.append(None)
                continue
            columns.append((layout_figures[key][0], view_figures[key][0], differences[constraints][key],
                            layout_figures[key][1]))
        if None in columns:
            report.line(f"  {key[0]:17s} {FIGURE_NAMES[key[1]]:29s} not timed")
            continue
        written, signoff = columns
        slack = f"{signoff[3]:7.1f}" if signoff[3] is not None else ""
        report.line(f"  {key[0]:17s} {FIGURE_NAMES[key[1]]:29s} {written[0]:8.1f} {written[1]:8.1f} {written[2]:+6.1f} | "
                    f"{signoff[0]:8.1f} {signoff[1]:8.1f} {signoff[2]:+6.1f} {slack}")

    # TX lanes, lane by lane, under the sign-off constraints
    layout_figures = sessions["signoff"][0][0]
    view_figures = sessions["signoff"][1][0]
    for lane in range(4):
        for figure in ("output_max", "output_min"):
            keys = [key for key in differences["signoff"]
                    if key[1] == figure and re.fullmatch(rf"tx_lane{lane}_\w+\[\d+\]", key[0])]
            if not keys:
                report.result(f"{corner} TX lane {lane}", False, f"no {FIGURE_NAMES[figure]} at any bit")
                continue
            layout_values = [layout_figures[key][0] for key in keys]
            view_values = [view_figures[key][0] for key in keys]
            worst = max((abs(differences["signoff"][key]), key) for key in keys)[1]
            report.line(f"  tx_lane{lane}, {len(keys)} bits, {FIGURE_NAMES[figure]}: layout {min(layout_values):.1f} to "
                        f"{max(layout_values):.1f} ps, view {min(view_values):.1f} to {max(view_values):.1f} ps, "
                        f"largest difference {differences['signoff'][worst]:+.1f} ps ({worst[0]})")

    # ports that neither the layout nor the view times
    untimed = sessions["signoff"][0][1] & sessions["signoff"][1][1]
    both = sorted({port for port, side in untimed if (port, "max") in untimed and (port, "min") in untimed})
    hold = sorted({port for port, side in untimed if port not in both})
    if both:
        report.line(f"  untimed in the layout and the view: {' '.join(both)}")
    if hold:
        report.line(f"  without a hold check in the layout and the view: {' '.join(hold)}")


def write_without_drivers(source, target):
    """The functional constraints without set_driving_cell, as the timing views are written"""
    lines = open(source).read().splitlines()
    kept = [line for line in lines if not line.startswith("set_driving_cell")]
    if len(kept) == len(lines):
        raise CheckError(f"{source} sets no driving cell")
    with open(target, "w") as handle:
        handle.write(f"# Generated by scripts/liberty_readback.py from {os.path.relpath(source, ROOT)} "
                     "without set_driving_cell\n")
        handle.write("\n".join(kept) + "\n")


def run_batches(jobs, batch, work):
    """Run the timer sessions a batch at a time, so that no more than batch run side by side"""
    labels = list(jobs)
    for first in range(0, len(labels), batch):
        run_sessions(CHECK, "liberty_readback.tcl", work, {label: jobs[label] for label in labels[first:first + batch]})


def main():
    parser = argparse.ArgumentParser(
        description="read the Liberty views back against the LEF, the netlist and the layout's timing")
    parser.add_argument("--views", default="build/hfg/views", help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", default="build/hfg/11_final.def", help="the final layout")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "hfg_func.sdc"),
                        help="the functional constraints that sign-off reads")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=PATH",
                        help="read this file as the corner's view instead, for tests")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="largest difference in ps")
    parser.add_argument("--no-timing", action="store_true", help="compare pins only")
    parser.add_argument("--jobs", type=int, default=3, help="timer sessions side by side")
    parser.add_argument("--report", default=None, help="report file, by default liberty_readback.rpt in the views folder")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "liberty_readback"),
                        help="folder of the timer sessions")
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    report_path = args.report or os.path.join(views, "liberty_readback.rpt")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    signoff_sdc = os.path.abspath(args.sdc)
    constraints = {"written": os.path.join(work, "hfg_func_without_drivers.sdc"), "signoff": signoff_sdc}
    paths = {corner: os.path.join(views, f"hfg_{corner}.lib") for corner in args.corners}
    for item in args.liberty:
        corner, _, path = item.partition("=")
        if corner not in paths or not path:
            raise CheckError(f"--liberty {item} names no corner of this run")
        paths[corner] = os.path.abspath(path)

    report = Report()
    report.line(f"# Generated by scripts/liberty_readback.py from {os.path.relpath(views, ROOT)} and "
                f"{os.path.relpath(os.path.abspath(args.def_file), ROOT)}")
    report.line(f"# Pins against hfg.lef and hfg.v. Port timing of each view against the layout with hfg.spef, under "
                f"{os.path.relpath(signoff_sdc, ROOT)} with and without its drivers, tolerance {args.tolerance:g} ps")
    status = 2
    try:
        progress(CHECK, "reading the abstract and the netlist")
        lef = read_lef_pins(os.path.join(views, "hfg.lef"))
        netlist = read_netlist_ports(os.path.join(views, "hfg.v"))
        for path in list(paths.values()) + [signoff_sdc, args.def_file, os.path.join(views, "hfg.spef")]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        write_without_drivers(signoff_sdc, constraints["written"])
        empty = os.path.join(work, "no_constraints.sdc")
        with open(empty, "w") as handle:
            handle.write("# Generated by scripts/liberty_readback.py: no constraints, read before the parasitics\n")

        # pins and header of each view
        readable = {}
        for corner, path in paths.items():
            report.line()
            progress(CHECK, f"reading {os.path.relpath(path, ROOT)}")
            try:
                view = View(path)
            except LibertyError as error:
                report.line(f"{corner}: {os.path.relpath(path, ROOT)}")
                report.result(f"{corner} parse", False, str(error))
                continue
            if compare_view(report, corner, view, lef, netlist):
                readable[corner] = path
            else:
                report.line(f"  {corner}: timing not compared, because the pins differ")

        # Time each view that passed, and the layout, under both constraint sets.
        if not args.no_timing and readable:
            context = os.path.join(work, "context.v")
            write_context(context, netlist[0], netlist[1], netlist[3], netlist[2])
            jobs = {}
            for corner, path in readable.items():
                for name, sdc in constraints.items():
                    jobs[f"view_{name}_{corner}"] = session_env(
                        args.def_file, corner, None, work, READBACK_SIDE="view", READBACK_LIBERTY=path,
                        READBACK_LEF=os.path.join(views, "hfg.lef"), READBACK_CONTEXT=context,
                        READBACK_TOP=f"{netlist[0]}_context", READBACK_SDC=sdc,
                        CHECK_OUT=os.path.join(work, f"view_{name}_{corner}.txt"))
            run_batches(jobs, max(1, args.jobs), work)
            jobs = {}
            for corner in readable:
                for name, sdc in constraints.items():
                    jobs[f"layout_{name}_{corner}"] = session_env(
                        args.def_file, corner, os.path.join(views, "hfg.spef"), work, READBACK_SIDE="layout",
                        CHECK_SDC=empty, READBACK_SDC=sdc, CHECK_OUT=os.path.join(work, f"layout_{name}_{corner}.txt"))
            run_batches(jobs, max(1, args.jobs), work)
            for corner in readable:
                report.line()
                sessions = {name: (read_timing(os.path.join(work, f"layout_{name}_{corner}.txt"), lef[2]),
                                   read_timing(os.path.join(work, f"view_{name}_{corner}.txt"), lef[2]))
                            for name in constraints}
                compare_timing(report, corner, sessions, args.tolerance, set(netlist[2]))

        report.line()
        if report.failures:
            report.line(f"{CHECK}: FAIL, {', '.join(report.failures)}")
            status = 1
        else:
            report.line(f"{CHECK}: PASS, {' '.join(paths)}{', pins only' if args.no_timing else ''}")
            status = 0
    except CheckError as error:
        report.line()
        report.line(f"{CHECK}: ERROR, cannot measure: {error}")
        raise
    finally:
        with open(report_path, "w") as handle:
            handle.write("\n".join(report.lines) + "\n")
        progress(CHECK, f"report in {os.path.relpath(os.path.abspath(report_path), ROOT)}")
    print(report.lines[-1], flush=True)
    return status


if __name__ == "__main__":
    main_guard(CHECK, main)
