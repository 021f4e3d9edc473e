#!/usr/bin/env python3
"""Spare-cell check"""

import argparse
import collections
import math
import os
import re

from checklib import Results, main_guard, progress
from netlist import PHYSICAL_ONLY, SRAM_MASTERS, CheckError, read_lef_masters, read_text

CHECK = "check_spares"
SPARE = re.compile(r"^spare_c(\d+)_(?:(tie)|([a-z][a-z0-9]*)_(\d+))$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
PLACED = ("PLACED", "FIXED", "COVER")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
SHOWN = 4


def unescape(name):
    return name.replace("\\", "")


def tie_net_name(cluster):
    return f"spare_c{cluster:02d}_lo"


def spare_name(name):
    """(cluster, kind or 'tie', index) of a spare's instance name, else None"""
    match = SPARE.match(name)
    if not match:
        return None
    if match.group(2):
        return int(match.group(1)), "tie", 0
    return int(match.group(1)), match.group(3), int(match.group(4))


def read_plan(path):
    """Clusters, reach, tie master and the cells of one cluster, from the flow's settings"""
    text = read_text(path)
    plan = {}
    for key in ("spare_clusters", "spare_reach", "spare_tie"):
        match = re.search(rf"^\s*set\s+{key}\s+(\S+)\s*$", text, re.M)
        if not match:
            raise CheckError(f"{path} sets no {key}")
        plan[key] = match.group(1)
    plan["spare_clusters"] = int(plan["spare_clusters"])
    plan["spare_reach"] = float(plan["spare_reach"])
    match = re.search(r"^\s*set\s+spare_cells\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise CheckError(f"{path} sets no spare_cells list")
    words = match.group(1).split()
    if not words or len(words) % 3:
        raise CheckError(f"spare_cells in {path} is not a list of kind, master and count")
    cells = []
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if not re.fullmatch(r"[a-z][a-z0-9]*", kind) or kind == "tie" or not count.isdigit() or int(count) < 1:
            raise CheckError(f"unreadable spare_cells entry in {path}: {kind} {master} {count}")
        cells.append((kind, master, int(count)))
    if len({kind for kind, _, _ in cells}) != len(cells):
        raise CheckError(f"spare_cells in {path} names a kind twice")
    plan["spare_cells"] = cells
    if plan["spare_clusters"] < 1 or plan["spare_clusters"] > 99:
        raise CheckError(f"spare_clusters {plan['spare_clusters']} does not fit two-digit cluster names")
    return plan


def planned_cells(plan):
    """{instance: master} of every spare and tie that the plan asks for"""
    cells = {}
    for cluster in range(1, plan["spare_clusters"] + 1):
        cells[f"spare_c{cluster:02d}_tie"] = plan["spare_tie"]
        for kind, master, count in plan["spare_cells"]:
            for index in range(1, count + 1):
                cells[f"spare_c{cluster:02d}_{kind}_{index}"] = master
    return cells


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


class Layout:
    """Components and net connections of a DEF, in microns"""

    def __init__(self, path):
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise CheckError(f"{path} has no units")
        dbu = int(units.group(1))

        # read the components, one statement each
        count, body = section(text, "COMPONENTS", path)
        self.components = {}
        for statement in body.split(";")[:-1]:
            match = re.match(r"\s*- (\S+) (\S+)", statement)
            if not match:
                raise CheckError(f"unreadable component in {path}: {statement.strip()[:80]}")
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ", statement + " ")
            if place:
                status, x, y, orient = place.groups()
                location = (int(x) / dbu, int(y) / dbu)
            elif re.search(r"\+ (PLACED|FIXED|COVER)\b", statement):
                raise CheckError(f"unreadable placement in {path}: {statement.strip()[:80]}")
            else:
                status, location, orient = "UNPLACED", None, None
            self.components[unescape(match.group(1))] = (match.group(2), status, location, orient)
        if len(self.components) != count:
            raise CheckError(f"{path}: read {len(self.components)} of {count} components")

        # read the nets: the connections come before the first property
        count, body = section(text, "NETS", path)
        self.nets = {}
        self.clock_nets = set()
        self.net_of = {}
        statements = re.split(r"^\s*- ", body, flags=re.M)
        if statements[0].strip():
            raise CheckError(f"unreadable text ahead of the first net in {path}")
        for statement in statements[1:]:
            words = statement.split(None, 1)
            name = unescape(words[0])
            rest = words[1] if len(words) > 1 else ""
            head = re.split(r"(?:^|\s)\+\s", rest, maxsplit=1)
            connections = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(head[0])]
            if CONNECTION.sub("", head[0]).replace(";", "").strip():
                raise CheckError(f"unreadable connections of net {name} in {path}")
            self.nets[name] = connections
            if len(head) > 1 and re.search(r"\+\s+USE\s+CLOCK\b", "+ " + head[1]):
                self.clock_nets.add(name)
            for connection in connections:
                self.net_of.setdefault(connection, []).append(name)
        if len(self.nets) != count:
            raise CheckError(f"{path}: read {len(self.nets)} of {count} nets")


def centre(layout, masters, name):
    master, _, (x, y), orient = layout.components[name]
    width, height = masters[master].width, masters[master].height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def read_chains(path):
    """Instances of the scan chain list"""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    members = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise CheckError(f"unreadable chain line in {path}: {line.strip()}")
        members.append(words[2])
    if not members:
        raise CheckError(f"{path} lists no scan flop")
    return members


def forward_closure(layout, masters, nets, through):
    """Nets reached from the given nets through the cells that through(instance, pin, master) lets pass"""
    reached = set(nets)
    frontier = list(nets)
    while frontier:
        net = frontier.pop()
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN" or instance not in layout.components:
                continue
            master = masters[layout.components[instance][0]]
            if not through(instance, pin, master.name):
                continue
            for output in master.outputs():
                for next_net in layout.net_of.get((instance, output), []):
                    if next_net not in reached:
                        reached.add(next_net)
                        frontier.append(next_net)
    return reached


def backward_closure(layout, masters, nets, through):
    """Nets reached back from the given nets through the drivers that through(master) lets pass"""
    reached = set(nets)
    frontier = list(nets)
    while frontier:
        net = frontier.pop()
        for instance, pin in layout.nets.get(net, []):
            if instance not in layout.components:
                continue
            master = masters[layout.components[instance][0]]
            if master.directions.get(pin) != "OUTPUT" or not through(master.name):
                continue
            for input_pin, direction in master.directions.items():
                if direction != "INPUT":
                    continue
                for next_net in layout.net_of.get((instance, input_pin), []):
                    if next_net not in reached:
                        reached.add(next_net)
                        frontier.append(next_net)
    return reached


def show(items):
    items = sorted(items)
    text = ", ".join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser(description="spare cells of a final DEF against the plan in the flow's settings")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--chains", required=True, help="the scan chain list of the same layout")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    # read the plan, the cell views, the layout and the chains
    progress(CHECK, f"reading the plan in {args.settings}")
    plan = read_plan(args.settings)
    planned = planned_cells(plan)
    per_cluster = 1 + sum(count for _, _, count in plan["spare_cells"])
    progress(CHECK, f"plan: {plan['spare_clusters']} clusters of {per_cluster} cells with the tie, "
                    f"reach {plan['spare_reach']:.1f} um")
    masters = read_lef_masters()
    missing_views = sorted({master for master in planned.values() if master not in masters})
    if missing_views:
        raise CheckError(f"the plan names cells without a LEF view: {missing_views}")
    progress(CHECK, f"reading {args.def_file}")
    layout = Layout(args.def_file)
    unknown = sorted({master for master, *_ in layout.components.values() if master not in masters})
    if unknown:
        raise CheckError(f"no LEF view for {len(unknown)} masters, such as {unknown[:3]}")
    progress(CHECK, f"{len(layout.components)} components, {len(layout.nets)} nets, {len(layout.clock_nets)} clock nets")
    chain_members = read_chains(args.chains)
    absent = [name for name in chain_members if name not in layout.components]
    if absent:
        raise CheckError(f"{len(absent)} flops of {args.chains} are not in the DEF, such as {absent[:3]}")
    progress(CHECK, f"{len(chain_members)} flops in the chain list {args.chains}")

    spares = {name: layout.components[name] for name in layout.components if spare_name(name)}
    if not spares:
        raise CheckError(f"{args.def_file} holds no spare cell")

    # compare each cluster with the plan
    faults = collections.defaultdict(list)
    for name, master in planned.items():
        if name not in spares:
            faults[spare_name(name)[0]].append(f"{name} missing")
        elif spares[name][0] != master:
            faults[spare_name(name)[0]].append(f"{name} is {spares[name][0]}, planned {master}")
        elif spares[name][1] not in PLACED:
            faults[spare_name(name)[0]].append(f"{name} is not placed")
    for name in spares:
        if name not in planned:
            faults[spare_name(name)[0]].append(f"{name} ({spares[name][0]}) is not in the plan")
    for cluster in sorted(faults):
        progress(CHECK, f"cluster {cluster:02d}: {show(faults[cluster])}")
    complete = sum(1 for cluster in range(1, plan["spare_clusters"] + 1) if not faults[cluster])
    foreign = [cluster for cluster in faults if not 1 <= cluster <= plan["spare_clusters"]]

    # measure the reach from every functional cell to its nearest spare flop
    flops = [(name, centre(layout, masters, name)) for name, placed in spares.items()
             if FLOP.match(placed[0]) and placed[1] in PLACED]
    worst = (0.0, None, None)
    functional = 0
    unplaced = []
    for name, (master, status, location, _) in layout.components.items():
        if name in spares or PHYSICAL_ONLY.match(master) or master in SRAM_MASTERS or masters[master].kind.startswith("BLOCK"):
            continue
        if status not in PLACED:
            unplaced.append(name)
            continue
        functional += 1
        x, y = centre(layout, masters, name)
        distance, nearest = math.inf, None
        for flop, (flop_x, flop_y) in flops:
            manhattan = abs(x - flop_x) + abs(y - flop_y)
            if manhattan < distance:
                distance, nearest = manhattan, flop
        if distance > worst[0] or worst[1] is None:
            worst = (distance, name, nearest)
    if unplaced:
        raise CheckError(f"{len(unplaced)} cells are not placed, such as {unplaced[:3]}")
    if not functional:
        raise CheckError(f"{args.def_file} holds no functional cell")
    distance, name, nearest = worst
    progress(CHECK, f"{functional} functional cells, {len(flops)} spare flops")
    if nearest:
        x, y = centre(layout, masters, name)
        progress(CHECK, f"worst cell {name} ({layout.components[name][0]}) at ({x:.2f}, {y:.2f}) um, "
                        f"{distance:.1f} um from {nearest}")
    else:
        progress(CHECK, "no placed spare flop, so no cell is within reach")

    # set the plan's figures beside the layout's
    kinds = plan["spare_cells"] + [("tie", plan["spare_tie"], 1)]
    placed_kinds = collections.Counter(spare_name(name)[1] for name in spares)
    rows = []
    for kind, master, count in kinds:
        found = collections.Counter(spares[name][0] for name in spares if spare_name(name)[1] == kind)
        others = ", ".join(f"{other} {number}" for other, number in sorted(found.items()) if other != master)
        rows.append((kind, master, str(count), str(count * plan["spare_clusters"]), str(placed_kinds[kind]),
                     f"also {others}" if others else ""))
    for kind in sorted(set(placed_kinds) - {kind for kind, _, _ in kinds}):
        rows.append((kind, "", "0", "0", str(placed_kinds[kind]), "not in the plan"))
    rows.append(("total", "", str(per_cluster), str(len(planned)), str(len(spares)), ""))
    rows.append(("clusters", "", "", str(plan["spare_clusters"]), str(len({spare_name(name)[0] for name in spares})), ""))
    rows.append(("reach", "um", "", f"{plan['spare_reach']:.1f}", f"{distance:.1f}", ""))
    progress(CHECK, "plan and layout")
    print(f"  {'kind':8s} {'master':22s} {'per cluster':>11s} {'plan':>7s} {'layout':>7s}")
    for kind, master, count, planned_total, placed_total, note in rows:
        print(f"  {kind:8s} {master:22s} {count:>11s} {planned_total:>7s} {placed_total:>7s}  {note}".rstrip())

    results = Results(CHECK)
    results.figure("spare_clusters_complete", complete,
                   f"of {plan['spare_clusters']}, each with the planned kinds, masters and counts and its tie"
                   + (f"; clusters outside the plan: {foreign}" if foreign else ""),
                   complete == plan["spare_clusters"] and not foreign)
    results.figure("spare_cells", len(spares), f"planned {len(planned)}, ties included", len(spares) == len(planned))
    results.figure("spare_reach_um", distance, f"limit {plan['spare_reach']:.1f}, Manhattan from a cell centre to the "
                   "nearest spare flop", distance <= plan["spare_reach"])

    # find inputs off the tie net, faults of the tie nets and connected outputs
    untied = []
    tie_faults = []
    outputs = []
    for name, (master_name, *_) in sorted(spares.items()):
        cluster, kind, _ = spare_name(name)
        tie = tie_net_name(cluster)
        for pin, direction in masters[master_name].directions.items():
            nets = layout.net_of.get((name, pin), [])
            if kind == "tie":
                if direction == "OUTPUT" and nets != [tie]:
                    tie_faults.append(f"{name}/{pin} drives {nets or 'no net'}, not {tie}")
            elif direction == "OUTPUT":
                if nets:
                    outputs.append(f"{name}/{pin} on {nets[0]}")
            elif nets != [tie]:
                untied.append(f"{name}/{pin} on {nets[0] if nets else 'no net'}")
    for cluster in sorted({spare_name(name)[0] for name in spares}):
        tie = tie_net_name(cluster)
        if tie not in layout.nets:
            tie_faults.append(f"{tie} missing")
            continue
        for instance, pin in layout.nets[tie]:
            parsed = spare_name(instance)
            master = masters[layout.components[instance][0]] if instance in layout.components else None
            direction = master.directions.get(pin) if master else None
            if parsed and parsed[0] == cluster and parsed[1] == "tie" and direction == "OUTPUT":
                continue
            if parsed and parsed[0] == cluster and parsed[1] != "tie" and direction == "INPUT":
                continue
            role = "drives" if direction == "OUTPUT" else "loads"
            tie_faults.append(f"{instance}/{pin} {role} {tie}")
    for label, items in (("untied inputs", untied), ("tie net faults", tie_faults), ("connected outputs", outputs)):
        if items:
            progress(CHECK, f"{label}: {show(items)}")
    results.figure("spare_inputs_untied", len(untied), "limit 0, every signal input on its cluster's tie net", not untied)
    results.figure("spare_tie_net_faults", len(tie_faults), "limit 0, one tie driving each net and only spare inputs on it",
                   not tie_faults)
    results.figure("spare_outputs_connected", len(outputs), "limit 0, every output of a spare open", not outputs)

    # find spares in the chain list and on the scan paths
    chained = [name for name in chain_members if name in spares]
    chain_sinks = []
    for name in chain_members:
        if name not in spares:
            chain_sinks += layout.net_of.get((name, "SI"), [])
    for instance in layout.components:
        if re.match(r"^scan_(in|out)_gate_\d+$", instance):
            for pin in masters[layout.components[instance][0]].directions:
                chain_sinks += layout.net_of.get((instance, pin), [])
    chain_nets = backward_closure(layout, masters, chain_sinks, lambda master: REPEATER.match(master) is not None)
    on_chain = [f"{name}/{pin} on {net}" for net in chain_nets for name, pin in layout.nets.get(net, []) if name in spares]
    progress(CHECK, f"{len(chain_nets)} nets on the scan paths")
    if chained or on_chain:
        progress(CHECK, f"scan faults: {show([f'{name} in the chain list' for name in chained] + on_chain)}")
    results.figure("spare_scan_faults", len(chained) + len(on_chain), "limit 0, no spare listed or on a scan path",
                   not chained and not on_chain)

    # find spare pins on the clock nets and on nets behind clock gates and muxes
    clock_sources = set(layout.clock_nets)
    for instance, (master, *_) in layout.components.items():
        if GATE.match(master) and instance not in spares:
            for output in masters[master].outputs():
                clock_sources.update(layout.net_of.get((instance, output), []))
    def passes_clock(instance, pin, master):
        if FLOP.match(master) or masters[master].kind.startswith("BLOCK"):
            return False
        return pin == "CLK" if GATE.match(master) else True

    clock_nets = forward_closure(layout, masters, clock_sources, passes_clock)
    on_clock = [f"{name}/{pin} on {net}" for net in clock_nets for name, pin in layout.nets.get(net, []) if name in spares]
    progress(CHECK, f"{len(clock_nets)} nets on the clock trees and behind clock cells")
    if on_clock:
        progress(CHECK, f"clock faults: {show(on_clock)}")
    results.figure("spare_clock_pins", len(on_clock), "limit 0, no spare pin on a clock net", not on_clock)
    return results.finish()


if __name__ == "__main__":
    main_guard(CHECK, main)
