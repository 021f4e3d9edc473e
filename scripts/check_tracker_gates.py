#!/usr/bin/env python3
"""Race tracker clock gate nesting"""

import argparse
import json
import os
import shlex

from cell_models import write_models
from checklib import ROOT, Results, build_dir, main_guard, progress, run, tool_command
from netlist import CheckError
from simulate import CASES, SRAM_MODELS

CHECK = "check_tracker_gates"
MESSAGE = "race tracker: a child clock gate is enabled while its root gate is not"
RUNS = ("+test=races", "+test=core_reset")


def main():
    parser = argparse.ArgumentParser(description="no race tracker clock gate opens while its root gate is closed")
    parser.add_argument("--rtl-root", default=ROOT, help="the folder whose design.json names the RTL")
    parser.add_argument("--work", default=None)
    args = parser.parse_args()

    design = json.load(open(os.path.join(args.rtl_root, "design.json")))
    bench = json.load(open(os.path.join(ROOT, "design.json")))["bench"]
    files = list(SRAM_MODELS) + [os.path.join(args.rtl_root, path) for path in design["files"]]
    files += [os.path.join(ROOT, path) for path in bench["files"]]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    work = args.work or build_dir("tracker_gates", "rtl")
    os.makedirs(work, exist_ok=True)
    models = os.path.join(work, "asap7_cells.v")
    write_models(models)
    files.insert(0, models)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    # Run the bench's races and core reset runs on the RTL with its assertions
    results = Results(CHECK)
    for plusarg in RUNS:
        name = plusarg.split("=")[1]
        fields = {"top": bench["top"], "files": file_list, "incdir": CASES, "timescale": "1ns/1ps"}
        words = []
        for word in shlex.split(tool_command("CHECK_SIM")):
            words += [plusarg] if word == "{plusargs}" else [word.format(**fields)]
        log = os.path.join(work, f"{name}.log")
        progress(CHECK, f"bench run {name}")
        status = run(CHECK, words, log, 1800)
        lines = open(log, errors="replace").read().splitlines()
        fired = sum(MESSAGE in line for line in lines)
        if fired == 0 and (status != 0 or not any(line.strip() == "BENCH PASS" for line in lines)):
            raise CheckError(f"the {name} run ended with status {status} and no BENCH PASS; see {log}")
        results.figure(f"tracker_gate_violations_{name}", fired, "limit 0", fired == 0)
    return results.finish()


if __name__ == "__main__":
    main_guard(CHECK, main)
