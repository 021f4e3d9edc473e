#!/usr/bin/env python3
"""Clock-gated flop share check"""

import argparse
import collections
import re

from check_spares import SPARE
from checklib import Results, main_guard, progress
from netlist import CheckError, Connectivity, read_lef_masters, read_verilog

CHECK = "check_clock_gating"
GATED_LIMIT_PCT = 85.0
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
TIE_HIGH = re.compile(r"^TIEHI")
TIE = re.compile(r"^TIE(HI|LO)")


def constant_high(connectivity, net):
    """True when a net is tied high, through any buffers"""
    while True:
        if net == "1'b1":
            return True
        driver = connectivity.driver.get(net)
        if driver is None:
            return False
        master = connectivity.netlist.instances[driver[0]][0]
        if TIE_HIGH.match(master):
            return True
        if not REPEATER.match(master) or master.startswith(("INV", "CKINV")):
            return False
        net = connectivity.net_of(driver[0], "A")


def clock_source(connectivity, instance):
    """The cell or port that a flop's clock comes from, through buffers and inverters"""
    net = connectivity.net_of(instance, "CLK")
    if net is None:
        raise CheckError(f"flop {instance} has no clock pin connection")
    for _ in range(200):
        driver = connectivity.driver.get(net)
        if driver is None:
            return ("port", net)
        master = connectivity.netlist.instances[driver[0]][0]
        if not REPEATER.match(master):
            return (master, driver[0])
        net = connectivity.net_of(driver[0], "A")
    raise CheckError(f"the clock of {instance} loops through buffers")


def main():
    parser = argparse.ArgumentParser(description="share of flops whose clock comes from a clock gate")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--list", help="write each ungated flop and its clock source to this file")
    args = parser.parse_args()

    progress(CHECK, f"reading {args.netlist}")
    netlist = read_verilog(args.netlist)
    connectivity = Connectivity(netlist, read_lef_masters())

    # trace every flop's clock back to its source
    gated = 0
    ungated = []
    sources = collections.Counter()
    flops = [name for name, (master, _) in netlist.instances.items() if FLOP.match(master)]
    if not flops:
        raise CheckError("the netlist holds no flop")
    spares = []
    for flop in flops:
        master, source = clock_source(connectivity, flop)
        # Leave out the spare flops whose clock is still tied, since they have no clock to gate. A
        # spare flop that an ECO has put to use counts like any other.
        if SPARE.match(flop) and TIE.match(master):
            spares.append(flop)
            continue
        # A gate whose enable is tied high only copies the clock, as the forwarded TX clock's does.
        if GATE.match(master) and not constant_high(connectivity, connectivity.net_of(source, "ENA")):
            gated += 1
            continue
        if GATE.match(master):
            master = f"{master} held open"
        sources[master] += 1
        ungated.append((flop, master, source))
    counted = len(flops) - len(spares)
    if not counted:
        raise CheckError("the netlist holds no flop but spare flops")
    progress(CHECK, f"{len(flops)} flops, {len(spares)} of them spare flops with a tied clock, left out of the share")
    progress(CHECK, f"{counted} flops counted, {gated} behind clock gates")
    for master, count in sources.most_common():
        progress(CHECK, f"{count} flops ungated, clocked from {master}")

    if args.list:
        with open(args.list, "w") as handle:
            for flop, master, source in sorted(ungated):
                handle.write(f"{flop}\t{master}\t{source}\n")

    results = Results(CHECK)
    share = 100.0 * gated / counted
    results.figure("clock_gated_flops_pct", share, f"limit at least {GATED_LIMIT_PCT:.0f}, {len(spares)} spare flops left out",
                   share >= GATED_LIMIT_PCT)
    return results.finish()


if __name__ == "__main__":
    main_guard(CHECK, main)
