#!/usr/bin/env python3
"""Four-state workload run of the final netlist"""

import argparse
import json
import os
import re

from checklib import ROOT, Results, build_dir, main_guard, progress
from netlist import CheckError, read_text
from simulate import CASES, simulate

CHECK = "check_gate_x"
BENCH = os.path.join(CASES, "gate_x_tb.sv")
EPOCH_REGISTER = "u_snoop_if.epoch"
FLOP_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SAMPLE_BITS = 64


def find_epoch_flop(top):
    """The one flop that synthesis made of the epoch register, found by its name"""
    instances = re.findall(r"^\s*(\w+)\s+\\?(" + re.escape(EPOCH_REGISTER) + r"(?:\$\S*)?)\s+\(", top, re.M)
    flops = [(master, name) for master, name in instances if FLOP_MASTER.match(master)]
    if len(flops) != 1:
        raise CheckError(f"the netlist holds {len(flops)} flops of register {EPOCH_REGISTER}, not one: {flops[:4]}")
    return flops[0]


def top_module(text):
    top = re.search(r"^module hfg\b(.*?)^endmodule", text, re.M | re.S)
    if not top:
        raise CheckError("the netlist holds no module hfg")
    return top.group(1)


def output_ports(top):
    ports = re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", top, re.M)
    if not ports:
        raise CheckError("module hfg declares no output")
    wide = [name for high, low, name in ports if high and abs(int(high) - int(low)) + 1 > SAMPLE_BITS]
    if wide:
        raise CheckError(f"the bench samples {SAMPLE_BITS} bits of a port, fewer than {', '.join(wide)} holds")
    return [name for _, _, name in ports]


def read_bench():
    """The flop that the bench initializes, and the ports that it samples"""
    text = read_text(BENCH)
    forced = re.findall(r"^\s*force\s+bench\.dut\.\\(\S+)\s+\.D\s*=", text, re.M)
    released = re.findall(r"^\s*release\s+bench\.dut\.\\(\S+)\s+\.D\s*;", text, re.M)
    if len(forced) != 1 or forced != released:
        raise CheckError(f"{BENCH} should force and release the D input of one flop")
    sampled = re.findall(r"check_port\(\"(\w+)\", bench\.dut\.(\w+)\)", text)
    if not sampled or any(name != port for name, port in sampled):
        raise CheckError(f"{BENCH} has no readable list of sampled ports")
    return forced[0], [port for _, port in sampled]


def bench_files():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    return [os.path.join(ROOT, path) for path in design["bench"]["files"]]


def main():
    parser = argparse.ArgumentParser(description="no output of the netlist is unknown after reset in the workload run")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/hfg/11_final.v"))
    parser.add_argument("--no-init", action="store_true", help="leave the epoch flop uninitialized")
    parser.add_argument("--work", default=None)
    args = parser.parse_args()

    # Match the bench's initialization and sampling with the netlist
    progress(CHECK, f"reading {args.netlist}")
    top = top_module(read_text(args.netlist))
    master, flop = find_epoch_flop(top)
    ports = output_ports(top)
    forced, sampled = read_bench()
    progress(CHECK, f"epoch flop {flop} ({master})")
    if forced != flop:
        raise CheckError(f"the bench initializes {forced}, but the netlist's epoch flop is {flop}")
    missing = sorted(set(ports) - set(sampled))
    if missing:
        raise CheckError(f"the bench samples no {', '.join(missing)}")

    # Run the workload test in four states
    work = args.work or build_dir("gate_x", "no_init" if args.no_init else "init")
    os.makedirs(work, exist_ok=True)
    plusargs = ["+test=workload"]
    if args.no_init:
        plusargs.append("+no_epoch_init")
        progress(CHECK, "epoch flop left uninitialized")
    else:
        progress(CHECK, "epoch flop D held low until core_rst_n rises")
    progress(CHECK, f"simulating the workload run on {os.path.basename(args.netlist)}, {len(ports)} output ports")
    lines = simulate(CHECK, work, "gate_x_tb", [args.netlist] + bench_files() + [BENCH], plusargs,
                     timescale="1ns/1ps", timeout_s=600)

    # Collect the bench's verdict and the unknown samples
    for line in lines:
        if line.startswith(("GATEX sampling", "GATEX unknown", "GATEX port")) or "ERROR" in line:
            progress(CHECK, line.replace("GATEX ", ""))
    summary = [re.match(r"GATEX checked (\d+) cycles, (\d+) samples, (\d+) unknown$", line) for line in lines]
    summary = [match for match in summary if match]
    if len(summary) != 1:
        raise CheckError("the bench printed no summary")
    cycles, samples, unknown = (int(value) for value in summary[0].groups())
    if cycles == 0 or samples != cycles * len(sampled):
        raise CheckError(f"{samples} samples in {cycles} cycles do not cover {len(sampled)} ports each cycle")
    passed = any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)
    progress(CHECK, f"{cycles} cycles sampled, testbench {'passed' if passed else 'failed'}")

    results = Results(CHECK)
    label = "uninitialized epoch" if args.no_init else "epoch initialized"
    results.figure("gate_unknown_output_samples", unknown, f"{label}, limit 0", unknown == 0)
    results.figure("gate_workload_bench", "pass" if passed else "fail", "self-check of the workload run", passed)
    return results.finish()


if __name__ == "__main__":
    main_guard(CHECK, main)
