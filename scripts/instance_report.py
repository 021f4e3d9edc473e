#!/usr/bin/env python3
"""Instance count by origin and hold buffers by class"""

import argparse
import re
import sys

from check_spares import SPARE
from checklib import main_guard, progress
from netlist import CheckError, Connectivity, read_lef_masters, read_verilog

REPORT = "instance_report"

# Instance names that each flow stage gives to the cells that it adds
ORIGINS = [
    ("hold buffers", re.compile(r"^(hold|eco_hold|port_hold)\d*$")),
    ("clock tree", re.compile(r"^(clkbuf_\S+|clock_root\d*|clock_sram_tap_\d+|clock_test_tap|sram_clock\d*|"
                              r"cfg_clock_delay\d*|tx_launch_delay\d*|clkload\d+)$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers and resized gates", re.compile(r"^(rebuffer|remap|load_slew|wire|split|max_length|"
                                                    r"clone|gate_clone)\d+$")),
    ("scan insertion", re.compile(r"^scan_(in_gate|out_gate|out_buffer)_\d+$")),
    ("taps and end caps", re.compile(r"^(TAP_|PHY_EDGE_)")),
    ("spare cells and their ties", SPARE),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
EAST = re.compile(r"^(snpreq|snprsp|wb|cmp)_")
WEST = re.compile(r"^(rx|tx)_(lane|fclk)")
SRAM = re.compile(r"^fakeram")


def edge_of(port):
    if EAST.match(port):
        return "east"
    if WEST.match(port):
        return "west"
    return "north"


def is_repeater(master):
    return re.match(r"^(BUF|HB|INV)", master) is not None


def is_register(master):
    return re.match(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)", master) is not None


def port_edge(final, net):
    ports = [port for port in final.ports if final.find(port) == net or net.startswith(port + "[")]
    return edge_of(ports[0]) if ports else "unknown"


def main():
    parser = argparse.ArgumentParser(description="count the instances of a final netlist of hfg by origin")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist, whose instance names are the logic")
    parser.add_argument("--output", help="report file")
    args = parser.parse_args()

    progress(REPORT, f"reading {args.netlist} and {args.synth}")
    masters = read_lef_masters()
    final = read_verilog(args.netlist, "hfg")
    synth = read_verilog(args.synth, "hfg")
    connectivity = Connectivity(final, masters)

    lines = []
    counts = {}
    swapped = 0
    unknown = []
    for name, (master, _) in final.instances.items():
        if PHYSICAL.match(master):
            continue
        synth_name = name if name in synth.instances else name.split("/")[0]
        if synth_name in synth.instances:
            origin = "synthesized logic"
            if master.startswith("SDFH") and not synth.instances[synth_name][0].startswith("SDFH"):
                swapped += 1
        else:
            origin = next((label for label, pattern in ORIGINS if pattern.match(name)), None)
            if origin is None and master.startswith("TIE"):
                origin = "tie cells"
            if origin is None:
                unknown.append(f"{name} ({master})")
                continue
        counts[origin] = counts.get(origin, 0) + 1
    if unknown:
        examples = ", ".join(sorted(unknown)[::max(1, len(unknown) // 12)])
        raise CheckError(f"{len(unknown)} instances of unknown origin, such as {examples}")

    total = sum(counts.values())
    lines.append(f"Instances of {args.netlist} by origin (fill and decap cells left out)")
    for label in ["synthesized logic", "scan insertion", "clock tree", "hold buffers",
                  "port buffers", "repair buffers and resized gates", "tie cells", "spare cells and their ties",
                  "taps and end caps"]:
        lines.append(f"  {label:36s} {counts.get(label, 0):7d}")
    lines.append(f"  {'total':36s} {total:7d}")
    lines.append(f"  {'without taps':36s} {total - counts.get('taps and end caps', 0):7d}")
    lines.append(f"  {'without taps and spares':36s} "
                 f"{total - counts.get('taps and end caps', 0) - counts.get('spare cells and their ties', 0):7d}")
    lines.append(f"  flops swapped to scan flops (counted as logic): {swapped}")
    delaying = sum(1 for name, (master, _) in final.instances.items()
                   if re.match(r"^input\d+$", name) and master.startswith("HB"))
    lines.append(f"  input port buffers that are hold buffers (counted as port buffers): {delaying}")

    # Follow each chain of hold buffers to the pins that it ends at, and back to what drives it.
    holds = {name for name in final.instances if ORIGINS[0][1].match(name)}
    classes = {}
    endpoints = {}
    for name in sorted(holds):
        input_net = connectivity.net_of(name, "A")
        driver = connectivity.driver.get(input_net)
        if driver and driver[0] in holds:
            continue
        chain = [name]
        sinks = []
        frontier = [name]
        while frontier:
            current = frontier.pop()
            for load, pin in connectivity.loads.get(connectivity.net_of(current, "Y"), []):
                if load in holds:
                    chain.append(load)
                    frontier.append(load)
                else:
                    sinks.append((load, pin))
        source = driver
        source_net = input_net
        while source and is_repeater(final.instances[source[0]][0]):
            source_net = connectivity.net_of(source[0], "A")
            source = connectivity.driver.get(source_net)
        if any(pin == "SI" for _, pin in sinks):
            label = "scan inputs"
        elif any(SRAM.match(final.instances[load][0]) for load, _ in sinks):
            label = "SRAM inputs"
        elif source is None:
            label = f"{port_edge(final, source_net)} input ports"
        elif is_register(final.instances[source[0]][0]):
            label = "register to register"
        else:
            # A gate ahead of the chain: look one level back for an input port behind repeaters.
            edges = []
            for net in connectivity.input_nets(source[0]):
                behind = connectivity.driver.get(net)
                while behind and is_repeater(final.instances[behind[0]][0]):
                    net = connectivity.net_of(behind[0], "A")
                    behind = connectivity.driver.get(net)
                if behind is None:
                    edges.append(port_edge(final, net))
            label = f"{edges[0]} input ports through a gate" if edges else "logic to register"
        classes[label] = classes.get(label, 0) + len(chain)
        endpoints[label] = endpoints.get(label, 0) + len(sinks)
    lines.append("")
    lines.append("Hold buffers by the pins that their chains end at")
    lines.append(f"  {'class':34s} {'buffers':>8s} {'end pins':>9s}")
    for label in sorted(classes, key=lambda item: -classes[item]):
        lines.append(f"  {label:34s} {classes[label]:8d} {endpoints[label]:9d}")
    lines.append(f"  {'total':34s} {sum(classes.values()):8d}")
    if sum(classes.values()) != len(holds):
        raise CheckError(f"{len(holds) - sum(classes.values())} hold buffers are on no chain from a driver")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    main_guard(REPORT, main)
