#!/usr/bin/env python3
"""Clock trunk wiring of hfg"""

import argparse
import re

from checklib import Results, main_guard, progress
from netlist import CheckError

CHECK = "check_clock_trunk"
TRUNKS = ("core_clk", "cfg_clk")
RULE = "clock_trunk"
TRUNK_LAYERS = ("M5", "M6")
# Pin access may leave the rule for a short stub at each end of a trunk.
TAPER_LIMIT = 2.0
RULED_SHARE = 95.0


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return match.group(1)


def read_rule(text):
    rules = section(text, "NONDEFAULTRULES")
    match = re.search(rf"^\s*- {RULE}\s*$(.*?)^\s*;", rules, re.M | re.S)
    if not match:
        raise CheckError(f"the DEF defines no rule {RULE}")
    widths = {}
    for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(1)):
        widths[layer] = int(width)
    return widths


def read_layer_widths(path):
    """Least width and width table of each routing layer of a technology LEF, in microns"""
    text = open(path).read()
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        table = re.search(r"WIDTHTABLE ([\d. ]+);", body)
        if width:
            allowed = [float(value) for value in table.group(1).split()] if table else []
            layers[name] = (float(width.group(1)), allowed)
    return layers


def read_net(nets, name):
    match = re.search(rf"^\s*- {re.escape(name)} \((.*?);\s*$", nets, re.M | re.S)
    if not match:
        raise CheckError(f"the DEF has no net {name}")
    return match.group(1)


def route_lengths(statement, dbu):
    """Wire length in microns by layer and by whether the segment keeps the net's rule"""
    routed = re.search(r"\+ ROUTED (.*)", statement, re.S)
    if not routed:
        raise CheckError("the net is not routed")
    lengths = {}
    for part in re.split(r"\bNEW\b", routed.group(1)):
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        tapered = len(tokens) > 1 and tokens[1] in ("TAPER", "TAPERRULE")
        body = part.split(" RECT ")[0]
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body):
            last_x, last_y = points[-1] if points else (None, None)
            point = (last_x if x == "*" else int(x), last_y if y == "*" else int(y))
            if None in point:
                raise CheckError(f"cannot read the route '{part.strip()}'")
            points.append(point)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            key = (layer, tapered)
            lengths[key] = lengths.get(key, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / dbu
    return lengths


def check(arguments):
    results = Results(CHECK)
    progress(CHECK, f"reading {arguments.def_path}")
    text = open(arguments.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError("the DEF gives no units")
    dbu = int(units.group(1))

    # rule widths against the layers' tables
    widths = read_rule(text)
    layers = read_layer_widths(arguments.lef)
    for layer in TRUNK_LAYERS:
        if layer not in layers:
            raise CheckError(f"{arguments.lef} has no routing layer {layer}")
        width = widths.get(layer, 0) / dbu
        least, allowed = layers[layer]
        legal = abs(width - least) < 1e-6 or any(abs(width - value) < 1e-6 for value in allowed)
        results.figure(f"rule_width_{layer}", width, f"the least width {least} um or one of the width table",
                       legal, "{:.3f}")

    # wiring of each trunk
    nets = section(text, "NETS")
    for name in TRUNKS:
        statement = read_net(nets, name)
        progress(CHECK, f"measuring the wire of {name}")
        results.figure(f"{name}_rule", RULE if f"+ NONDEFAULTRULE {RULE}" in statement else "none", RULE,
                       f"+ NONDEFAULTRULE {RULE}" in statement)
        lengths = route_lengths(statement, dbu)
        ruled = sum(length for (layer, taper), length in lengths.items() if layer in TRUNK_LAYERS and not taper)
        tapered = sum(length for (layer, taper), length in lengths.items() if layer in TRUNK_LAYERS and taper)
        above = sum(length for (layer, _), length in lengths.items()
                    if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > 6)
        share = 100.0 * ruled / (ruled + tapered) if ruled + tapered else 0.0
        results.figure(f"{name}_ruled_percent", share, f"at least {RULED_SHARE:.0f}% of its M5 and M6 wire",
                       share >= RULED_SHARE)
        results.figure(f"{name}_tapered_um", tapered, f"at most {TAPER_LIMIT} um", tapered <= TAPER_LIMIT)
        results.figure(f"{name}_above_M6_um", above, "0 um", above == 0.0)
    return results.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers' width tables")
    main_guard(CHECK, lambda: check(parser.parse_args()))


if __name__ == "__main__":
    main()
