#!/usr/bin/env python3
"""Floorplan and scan check of the placed hfg design."""

import argparse
import collections
import glob
import os
import re
import sys

PIN_LAYERS = {f"M{index}" for index in range(1, 8)}
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}


SPARE_FLOP = re.compile(r"spare_c[0-9]+_flop_[0-9]+")

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"check_floorplan: the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS"), re.M):
        components[name.replace("\\", "")] = (master, status, int(x) / dbu, int(y) / dbu, orient)
    pins = {}
    for block in section(text, "PINS").split(";\n"):
        name = re.search(r"- (\S+) \+ NET", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if name and layer and place and "+ USE POWER" not in block and "+ USE GROUND" not in block:
            pins[name.group(1).replace("\\", "")] = (layer.group(1), int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    nets = {}
    for block in re.split(r"\n\s*- ", section(text, "NETS")):
        words = block.split(None, 1)
        if len(words) < 2:
            continue
        nets[words[0].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", words[1])]
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return dbu, components, pins, nets, die


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, good, detail):
        print(f"check_floorplan: {'pass' if good else 'FAIL'} {name}: {detail}")
        self.failures += not good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--leaf-order", action="store_true",
                        help="the DEF has its clock trees, and each chain must take the flops of a clock leaf together")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef_dir)
    print(f"check_floorplan: reading {args.def_file}")
    dbu, components, pins, nets, die = read_def(args.def_file)
    checker = Checker()
    check = checker.check

    # core inside the die margin of the flow
    margin = settings["core_margin"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    row_height = 0.27
    macros = {name: placed for name, placed in components.items() if placed[0].startswith("fakeram")}
    boxes = {}
    for name, (master, _, x, y, _) in macros.items():
        macro_width, macro_height = sizes[master]
        boxes[name] = (x, y, x + macro_width, y + macro_height)

    # utilization and outline
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values()
                    if not re.match(r"(FILLER|DECAP)", master))
    utilization = cell_area / (width * height)
    target = settings["core_utilization"]
    check("utilization", abs(utilization - target) <= 0.03,
          f"{100 * utilization:.1f}% of the {width:.2f} x {height:.2f} um core, target {100 * target:.0f}% within 3 points")
    aspect = height / width
    check("outline", abs(aspect - settings["core_aspect"]) <= 0.05,
          f"{aspect:.3f} times taller than wide, target {settings['core_aspect']}")

    # macros: count, orientation, grid and place
    masters = collections.Counter(placed[0] for placed in macros.values())
    check("macros", masters == {"fakeram_256x128": 4, "fakeram7_64x256": 3, "fakeram7_64x28": 3},
          ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    turned = [name for name, placed in macros.items() if placed[4] not in MACRO_ORIENTS or placed[1] not in ("FIXED", "FIRM", "PLACED")]
    check("macro orientation", not turned, f"{len(turned)} macros not R0 or MY, such as {turned[:3]}" if turned else "every macro is R0 or MY")
    off_grid = [name for name, (x0, y0, *_) in boxes.items()
                if abs(round((y0 - core[1]) / row_height) * row_height - (y0 - core[1])) > 1e-3
                or abs(round((x0 - core[0]) / 0.054) * 0.054 - (x0 - core[0])) > 1e-3]
    check("macro grid", not off_grid, f"off the row grid: {off_grid}" if off_grid else "every macro is on the row and site grid")
    tags = sorted((box for name, box in boxes.items() if macros[name][0] == "fakeram_256x128"), key=lambda box: box[0])
    # The floorplan snaps macros down to the eight-row grid on which their pins meet the M4 tracks,
    # so the row may stand up to eight rows below the top of the core.
    check("tag row", len({round(box[1], 3) for box in tags}) == 1 and core[3] - tags[0][3] < 8 * row_height,
          "the four tag banks share one row at the top of the core")
    tag_orients = [MACRO_ORIENTS.get(macros[name][4]) for name in sorted(
        (name for name in macros if macros[name][0] == "fakeram_256x128"), key=lambda name: boxes[name][0])]
    check("tag pairs", tag_orients == ["MY", "R0", "MY", "R0"], f"orientations west to east {tag_orients}")

    # keep-outs: the halo around each macro and a channel on each pin side
    halo = settings["macro_halo"]
    inside = []
    for name, (master, _, x, y, _) in components.items():
        if name in macros or master not in sizes:
            continue
        cell = (x, y, x + sizes[master][0], y + sizes[master][1])
        for box in boxes.values():
            if cell[0] < box[2] + halo and box[0] - halo < cell[2] and cell[1] < box[3] + halo and box[1] - halo < cell[3]:
                inside.append(name)
                break
    check("halos", not inside, f"{len(inside)} cells inside a macro halo, such as {inside[:3]}" if inside else f"no cell within {halo} um of a macro")
    narrow = []
    for name, box in boxes.items():
        pins_west = MACRO_ORIENTS[macros[name][4]] == "R0"
        edge = box[0] if pins_west else box[2]
        clear = edge - core[0] if pins_west else core[2] - edge
        for other, other_box in boxes.items():
            if other == name or other_box[1] >= box[3] or box[1] >= other_box[3]:
                continue
            if pins_west and other_box[2] <= edge:
                clear = min(clear, edge - other_box[2])
            if not pins_west and other_box[0] >= edge:
                clear = min(clear, other_box[0] - edge)
        if clear < settings["pin_channel_min"]:
            narrow.append(f"{name} {clear:.2f} um")
    check("pin channels", not narrow, f"narrow: {narrow}" if narrow else f"every pin side has at least {settings['pin_channel_min']} um")

    # pins: sides, lane order, clock in the middle of its lanes, layers
    def side(pin):
        _, x, y = pins[pin]
        return min((x - die[0], "west"), (die[2] - x, "east"), (die[3] - y, "north"), (y - die[1], "south"))[1]

    def lane_bits(prefix, clock):
        order = []
        for lane in range(4):
            if lane == 2:
                order.append(clock)
            order += [f"{prefix}_lane{lane}_data[{bit}]" for bit in range(64)]
            order += [f"{prefix}_lane{lane}_ctl[{bit}]" for bit in range(2)]
        return order

    missing = [pin for pin in lane_bits("rx", "rx_fclk") + lane_bits("tx", "tx_fclk") if pin not in pins]
    check("lane pins", not missing, f"missing {missing[:3]}" if missing else "every lane pin is placed")
    if not missing:
        middle = (die[1] + die[3]) / 2
        for prefix, clock, half in (("rx", "rx_fclk", "upper"), ("tx", "tx_fclk", "lower")):
            order = lane_bits(prefix, clock)
            heights = [pins[pin][2] for pin in order]
            in_half = all((y > middle) == (half == "upper") for y in heights)
            check(f"{prefix} pins", all(side(pin) == "west" for pin in order) and in_half,
                  f"{len(order)} pins on the west edge, {half} half")
            check(f"{prefix} lane order", all(a > b for a, b in zip(heights, heights[1:])),
                  f"lane 0 bit 0 at the top down to lane 3, {clock} between lanes 1 and 2")
    sides = {"east": ("snpreq_", "snprsp_", "wb_", "cmp_"),
             "north": ("axi_", "core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "rx_rst_n", "test_mode", "scan_en", "scan_in", "scan_out")}
    for edge, prefixes in sides.items():
        wrong = [pin for pin in pins if pin.startswith(prefixes) and side(pin) != edge]
        check(f"{edge} pins", not wrong, f"{len(wrong)} off the {edge} edge, such as {wrong[:3]}" if wrong else f"{', '.join(prefixes)} on the {edge} edge")
    centre = (die[0] + die[2]) / 2
    check("core_clk pin", "core_clk" in pins and abs(pins["core_clk"][1] - centre) < 0.05 * (die[2] - die[0]),
          "core_clk in the middle of the north edge")
    layers = [pin for pin, placed in pins.items() if placed[0] not in PIN_LAYERS]
    check("pin layers", not layers, f"{len(layers)} pins above M7, such as {layers[:3]}" if layers else "every pin on M1 to M7")

    # routing layers of the flow
    for key in ("signal_layer_min", "signal_layer_max", "clock_layer_min"):
        check(f"routing layer {key}", str(settings.get(key)) in PIN_LAYERS, f"{settings.get(key)} within M1 to M7")

    # scan chains: the list against the netlist
    chains = collections.defaultdict(list)
    clocks = collections.defaultdict(set)
    for line in open(args.chains):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, inst, clock = line.rstrip("\n").split("\t")
        chains[int(chain)].append(inst)
        clocks[int(chain)].add(clock)
    count = int(settings["scan_chain_count"])
    check("chain count", sorted(chains) == list(range(count)), f"{len(chains)} chains, {count} wanted")
    check("chain clocks", all(len(found) == 1 for found in clocks.values()), "each chain within one clock domain")
    lengths = [len(members) for members in chains.values()]
    by_clock = collections.defaultdict(list)
    for chain, members in chains.items():
        by_clock[next(iter(clocks[chain]))].append(len(members))
    mean = sum(lengths) / len(lengths)
    spread = max(2, round(0.01 * mean))
    check("chain balance", max(lengths) <= 1.25 * mean and all(max(found) - min(found) <= spread for found in by_clock.values()),
          f"{min(lengths)} to {max(lengths)} flops, mean {mean:.0f}, within a clock at most {spread} apart")
    # Spare flops stay out of the chains until an ECO uses them; the spare check holds them there.
    spare_flops = {name for name, placed in components.items() if placed[0].startswith("SDFH") and SPARE_FLOP.fullmatch(name)}
    scan_flops = {name for name, placed in components.items() if placed[0].startswith("SDFH")} - spare_flops
    listed = [inst for members in chains.values() for inst in members]
    check("chain cover", sorted(listed) == sorted(scan_flops),
          f"{len(listed)} flops listed, {len(scan_flops)} scan flops placed, {len(spare_flops)} spare flops left out")
    load_of = collections.defaultdict(set)
    for net, pins_on in nets.items():
        for inst, pin in pins_on:
            load_of[(inst, pin)].add(net)
    def reaches(source, sink):
        """Whether a pin drives another, directly or through buffers and inverters."""
        seen, nets_to_visit = set(), list(load_of[source])
        while nets_to_visit:
            net = nets_to_visit.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets[net]:
                if (inst, pin) == sink:
                    return True
                master = components.get(inst, ("",))[0]
                if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    nets_to_visit += load_of[(inst, "Y")]
        return False

    broken = []
    for chain, members in chains.items():
        links = [(f"scan_in_gate_{chain}", "Y", members[0], "SI")]
        links += [(flop, "QN", after, "SI") for flop, after in zip(members, members[1:])]
        links += [(members[-1], "QN", f"scan_out_gate_{chain}", "B")]
        for source, source_pin, sink, sink_pin in links:
            if not reaches((source, source_pin), (sink, sink_pin)):
                broken.append(f"{source}/{source_pin} to {sink}/{sink_pin}")
        # the port may sit behind a buffer of its own
        if not reaches((f"scan_out_gate_{chain}", "Y"), ("PIN", f"scan_out[{chain}]")):
            broken.append(f"scan_out_gate_{chain} to scan_out[{chain}]")
    check("chain links", not broken, f"{len(broken)} links missing, such as {broken[:2]}" if broken else "every link of every chain is wired")
    ends = [members[-1] for members in chains.values() if re.search(r"first_stage", members[-1])]
    check("chain ends", not ends, f"chains end on synchronizer first stages {ends}" if ends else "no chain ends on a synchronizer's first stage")
    # Chains ordered after the tree take a leaf's flops in one run; a synchronizer's second stage
    # follows its first stage wherever its own leaf is.
    if args.leaf_order:
        split = []
        all_leaves = set()
        links = within = 0
        for chain, members in chains.items():
            leaves = [next(iter(load_of[(flop, "CLK")]), None) for flop in members]
            if None in leaves:
                split.append(f"chain {chain} has a flop without a clock net")
                continue
            order = [leaf for leaf, before in zip(leaves, [""] + members[:-1]) if "first_stage" not in before]
            runs = [leaf for leaf, previous in zip(order, [None] + order[:-1]) if leaf != previous]
            repeated = sorted({leaf for leaf in runs if runs.count(leaf) > 1})
            if repeated:
                split.append(f"chain {chain} leaves {repeated[:2]} in several runs")
            all_leaves.update(leaves)
            links += len(leaves) - 1
            within += sum(first == second for first, second in zip(leaves, leaves[1:]))
        if len(all_leaves) <= len(set().union(*clocks.values())):
            split.append(f"{len(all_leaves)} clock nets at the scan flops: the DEF has no clock tree")
        check("chain leaf order", not split and links > 0,
              "; ".join(split[:3]) if split else f"each leaf's flops together in each chain, {within} of {links} links within one leaf")
    loose = [name for name in scan_flops if not load_of[(name, "SE")]]
    check("scan enable", not loose, f"{len(loose)} scan flops without scan enable" if loose else "every scan flop has its scan enable")

    print(f"check_floorplan: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
