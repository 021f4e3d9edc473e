#!/usr/bin/env python3
"""Idle-power ratio check"""

import argparse
import json
import os
import re

from checklib import ROOT, Results, build_dir, main_guard, progress
from netlist import CheckError, Connectivity, read_lef_masters, read_verilog
from simulate import simulate
from timing import run_sessions, session_env

CHECK = "check_idle_power"
RATIO_LIMIT_PCT = 15.0
# The ratio holds at the typical corner and at the hot slow one (0.63 V, 100 C), where leakage is
# largest; the specification's reason for it is the standby budget while the link idles.
CORNERS = {"typical": "TT (0.7 V, 25 C)", "slow": "SS (0.63 V, 100 C)"}
# the design's power groups, as scripts/power.tcl writes them
GROUPS = ["clock_gates", "clock_buffers", "register_clock_pins", "registers", "logic", "hold_buffers", "port_buffers",
          "sram"]
# The testbench marks where each activity window starts; both windows run to the end of the run.
WINDOWS = {"idle": "idle_start_ns", "workload": "mix_start_ns"}
WINDOW_MARGIN_NS = 100.0
MIN_ANNOTATED_PCT = 95.0
SCOPE = "hfg_tb/dut"


def bench():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    return design["bench"]["top"], [os.path.join(ROOT, path) for path in design["bench"]["files"]], design


def figures(lines):
    found = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) ([-\d.]+)", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
        raise CheckError("the testbench run did not pass")
    return found


def escape(name):
    """A name as the timer's activity reader looks it up, with only the bus brackets escaped"""
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_saif_nets(path):
    """Activity of each net at the top of the design's scope: {net: (T0, T1, TX, TC)}, and the duration"""
    text = open(path).read()
    duration = re.search(r"\(DURATION ([\d.]+)\)", text)
    if not duration:
        raise CheckError(f"{path} has no duration")
    nets = {}
    open_items = []
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE "):
            open_items.append(line.split()[1])
        elif line == "(NET":
            open_items.append("(NET")
        elif line == ")":
            if open_items:
                open_items.pop()
        else:
            match = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)", line)
            if match and open_items[-1:] == ["(NET"] and "/".join(open_items[:-1]) == SCOPE:
                nets[match.group(1).replace("\\", "")] = tuple(int(value) for value in match.groups()[1:])
    if not nets:
        raise CheckError(f"{path} holds no net of scope {SCOPE}")
    return float(duration.group(1)), nets


def pin_saif(net_saif, connectivity, out):
    """Rewrite net activity as the activity of every cell pin on the net, which the timer reads"""
    duration, nets = net_saif
    pins = {}
    ports = {}
    for net, values in nets.items():
        root = connectivity.netlist.find(net)
        if net in connectivity.netlist.ports or net.split("[")[0] in connectivity.netlist.ports:
            ports[net] = values
        members = list(connectivity.loads.get(root, []))
        if root in connectivity.driver:
            members.append(connectivity.driver[root])
        for instance, pin in members:
            pins.setdefault(instance, {})[pin] = values
    skipped = [instance for instance in pins if "/" in instance]
    with open(out, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n")
        handle.write(f"(TIMESCALE 1 ps)\n(DURATION {duration:.0f})\n")
        for scope in SCOPE.split("/"):
            handle.write(f"(INSTANCE {scope}\n")
        handle.write("(NET\n")
        for net, (t0, t1, tx, tc) in ports.items():
            handle.write(f"({escape(net)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
        handle.write(")\n")
        # Names with the divider in them cannot be read back, so those few cells keep the timer's estimate.
        for instance, values in pins.items():
            if "/" in instance:
                continue
            handle.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            for pin, (t0, t1, tx, tc) in values.items():
                handle.write(f"({escape(pin)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
            handle.write(")\n)\n")
        handle.write(")\n" * len(SCOPE.split("/")) + ")\n")
    return len(pins), len(skipped)


def read_power(path):
    groups = {}
    for line in open(path):
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)",
                         line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Total"} - set(groups)
    if missing:
        raise CheckError(f"{path} has no {' or '.join(sorted(missing))} row")
    return groups


def read_breakdown(path):
    """The design's groups: {group: (internal, switching, leakage, cells)}"""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    groups = {}
    for line in open(path):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if len(words) != 5 or words[0] not in GROUPS:
            raise CheckError(f"unreadable line in {path}: {line.strip()}")
        groups[words[0]] = tuple(float(value) for value in words[1:4]) + (int(words[4]),)
    missing = set(GROUPS) - set(groups)
    if missing:
        raise CheckError(f"{path} has no {' or '.join(sorted(missing))} group")
    return groups


def print_breakdown(corner, test, groups, total):
    """One table of a window at a corner, in mW, with the SRAMs marked as an estimate"""
    print(f"breakdown {corner} {test}: group, cells, internal, switching, leakage, total (mW)")
    summed = [0.0, 0.0, 0.0]
    for group in GROUPS:
        internal, switching, leakage, cells = groups[group]
        if group != "sram":
            summed = [summed[0] + internal, summed[1] + switching, summed[2] + leakage]
        label = "sram (estimate, typical view)" if group == "sram" else group
        print(f"  {label:32s} {cells:6d} {internal * 1e3:9.4f} {switching * 1e3:9.4f} {leakage * 1e3:9.4f} "
              f"{(internal + switching + leakage) * 1e3:9.4f}")
    cells_total = sum(summed)
    print(f"  {'standard cells':32s} {'':6s} {summed[0] * 1e3:9.4f} {summed[1] * 1e3:9.4f} {summed[2] * 1e3:9.4f} "
          f"{cells_total * 1e3:9.4f}")
    # the breakdown must add up to the timer's own report of the same session
    if abs(cells_total - total) > 0.005 * total:
        raise CheckError(f"the {corner} {test} breakdown adds up to {cells_total * 1e3:.4f} mW, the timer's report to "
                         f"{total * 1e3:.4f} mW")
    return summed


def main():
    parser = argparse.ArgumentParser(description="standard-cell power with idle flits against full load")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, with its clock tree")
    parser.add_argument("--spef", help="extracted parasitics, else estimated from the placement")
    parser.add_argument("--idle-saif", help="net activity of the idle window, in place of its simulation")
    parser.add_argument("--workload-saif", help="net activity of the full-load window, in place of its simulation")
    parser.add_argument("--work", default=build_dir("idle_power"))
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    top, bench_files, design = bench()
    given = {"idle": args.idle_saif, "workload": args.workload_saif}

    # Find each window's start in a run on the RTL, then simulate the netlist from that time.
    saifs = {}
    for test, figure in WINDOWS.items():
        if given[test]:
            saifs[test] = given[test]
            progress(CHECK, f"{test}: activity from {given[test]}")
            continue
        rtl_work = os.path.join(work, f"rtl_{test}")
        os.makedirs(rtl_work, exist_ok=True)
        rtl = [os.path.join(ROOT, path) for path in design["files"]]
        start = figures(simulate(CHECK, rtl_work, top, rtl + bench_files, [f"+test={test}"], timescale="1ns/1ps")).get(figure)
        if start is None:
            raise CheckError(f"the {test} run printed no FIGURE {figure}")
        net_work = os.path.join(work, f"netlist_{test}")
        os.makedirs(net_work, exist_ok=True)
        saifs[test] = os.path.join(net_work, f"{test}.saif")
        # Record from a little after the RTL run's window start, because the netlist starts from random
        # register values and can reach the window some cycles earlier or later than the RTL.
        record_start = start + WINDOW_MARGIN_NS
        progress(CHECK, f"{test}: simulating the netlist with activity from {record_start:.1f} ns")
        # Start the netlist from random values, as the sign-off gate simulation does, because unknown
        # values from the memories spread further through gates than through the RTL.
        lines = simulate(CHECK, net_work, top, [args.netlist] + bench_files, [f"+test={test}"], timescale="1ns/1ps",
                         activity=(saifs[test], SCOPE.replace("/", "."), round(record_start * 1000)), two_state="hfg",
                         timeout_s=3600)
        netlist_start = figures(lines).get(figure)
        if netlist_start is None or netlist_start > record_start:
            raise CheckError(f"the netlist run starts its {test} window at {netlist_start} ns, after the activity "
                             f"recorded from {record_start:.1f} ns")

    # map net activity onto the cell pins
    progress(CHECK, f"reading {args.netlist}")
    connectivity = Connectivity(read_verilog(args.netlist), read_lef_masters())
    jobs = {}
    for test, path in saifs.items():
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        pin_path = os.path.join(work, f"{test}_pins.saif")
        annotated, skipped = pin_saif(read_saif_nets(path), connectivity, pin_path)
        progress(CHECK, f"{test}: activity on the pins of {annotated} cells, {skipped} left to the timer's estimate")
        for corner in CORNERS:
            out = os.path.join(work, f"power_{test}_{corner}.rpt")
            breakdown = os.path.join(work, f"power_{test}_{corner}.groups")
            for path in (out, breakdown):
                if os.path.exists(path):
                    os.remove(path)
            jobs[f"power_{test}_{corner}"] = session_env(args.def_file, corner, args.spef, work, CHECK_OUT=out,
                                                         CHECK_BREAKDOWN=breakdown, CHECK_SAIF=pin_path,
                                                         CHECK_SAIF_SCOPE=SCOPE)
    logs = run_sessions(CHECK, "power.tcl", work, jobs)

    # standard cells with the clock tree; the SRAMs only as an estimate
    power = {}
    leakage = {}
    for corner in CORNERS:
        for test in WINDOWS:
            label = f"power_{test}_{corner}"
            lines = logs[label]
            annotation = {match.group(1): int(match.group(2)) for match in
                          (re.match(r"^(saif|unannotated)\s+(\d+)", line) for line in lines) if match}
            if "saif" not in annotation:
                raise CheckError(f"the {test} session at {corner} reported no activity annotation")
            share = 100.0 * annotation["saif"] / (annotation["saif"] + annotation.get("unannotated", 0))
            progress(CHECK, f"{test} at {corner}: {share:.1f}% of pins annotated from the simulation")
            if share < MIN_ANNOTATED_PCT:
                raise CheckError(f"only {share:.1f}% of the pins took the {test} activity at {corner}")
            groups = read_power(jobs[label]["CHECK_OUT"])
            cells = groups["Total"] - groups["Macro"]
            progress(CHECK, f"{test} at {corner}: sequential {groups['Sequential'] * 1e3:.3f} mW, combinational "
                            f"{groups['Combinational'] * 1e3:.3f} mW, clock {groups['Clock'] * 1e3:.3f} mW, "
                            f"SRAMs {groups['Macro'] * 1e3:.3f} mW (estimate, typical view)")
            if cells <= 0:
                raise CheckError(f"the {test} standard-cell power at {corner} is {cells}")
            summed = print_breakdown(corner, test, read_breakdown(jobs[label]["CHECK_BREAKDOWN"]), cells)
            power[(corner, test)] = cells
            leakage[(corner, test)] = summed[2]

    results = Results(CHECK)
    for corner, name in CORNERS.items():
        suffix = "" if corner == "typical" else f"_{corner}"
        print(f"cell_power_mw_workload{suffix} {power[(corner, 'workload')] * 1e3:.3f}")
        print(f"cell_power_mw_idle{suffix} {power[(corner, 'idle')] * 1e3:.3f}")
        print(f"cell_leakage_mw{suffix} {leakage[(corner, 'idle')] * 1e3:.4f}")
        ratio = 100.0 * power[(corner, "idle")] / power[(corner, "workload")]
        results.figure(f"idle_power_ratio{suffix}_pct", ratio,
                       f"standard cells with clock tree at {name}, limit {RATIO_LIMIT_PCT:.0f}", ratio <= RATIO_LIMIT_PCT)
    return results.finish()


if __name__ == "__main__":
    main_guard(CHECK, main)
