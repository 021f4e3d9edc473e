#!/usr/bin/env python3
"""Utilization and outline check"""

import argparse
import math

from checklib import Results, main_guard, progress
from netlist import CheckError, read_def_outline, read_lef_masters, read_site

CHECK = "check_outline"
UTILIZATION_TARGET = 53.0
# Release 1.1 derives the outline from a final layout's cells, so the final layout must land within
# half a point of the target.
UTILIZATION_BAND = 0.5
# Take "about 1.4 times taller than wide" as 1.3 to 1.5, the range in which the tag row, the middle
# band and the buffer row still fit the plan's heights.
ASPECT_RANGE = (1.3, 1.5)
CORE_ASPECT = 1.4


def main():
    parser = argparse.ArgumentParser(description="utilization and aspect ratio of a placed or final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    progress(CHECK, f"reading {args.def_file}")
    masters = read_lef_masters()
    die, rows, components = read_def_outline(args.def_file)
    site_width, row_height = read_site()

    # core from the rows
    left = min(x for _, x, *_ in rows)
    bottom = min(y for _, _, y, *_ in rows)
    right = max(x + count_x * step_x for _, x, _, count_x, _, step_x, _ in rows)
    top = max(y + count_y * row_height for _, _, y, _, count_y, _, _ in rows)
    core_area = (right - left) * (top - bottom)
    progress(CHECK, f"core {right - left:.3f} x {top - bottom:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # cells, taps and macros; filler only fills
    used = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    missing = set()
    for _, master_name in components:
        master = masters.get(master_name)
        if master is None:
            missing.add(master_name)
            continue
        if master_name.startswith("FILLER"):
            continue
        if master.kind.startswith("BLOCK"):
            used["macros"] += master.area
        elif master_name.startswith("TAPCELL"):
            used["taps"] += master.area
        else:
            used["cells"] += master.area
    if missing:
        raise CheckError(f"no LEF view for {sorted(missing)[:3]}")
    if not used["cells"] or not used["macros"]:
        raise CheckError("the DEF holds no standard cells or no macros")
    progress(CHECK, "cells {cells:.0f} um2, taps {taps:.0f} um2, macros {macros:.0f} um2".format(**used))

    # the outline that this layout's cells would give, as the specification's section Main sizes derives it
    core_needed = sum(used.values()) / (UTILIZATION_TARGET / 100.0)
    width = math.ceil(math.sqrt(core_needed / CORE_ASPECT) / site_width - 1e-6) * site_width
    height = math.ceil(CORE_ASPECT * width / row_height - 1e-6) * row_height
    progress(CHECK, f"outline from these cells at {UTILIZATION_TARGET:.0f}% and {CORE_ASPECT}: core area "
             f"{core_needed:.0f} um2, core {width:.3f} x {height:.3f} um")

    results = Results(CHECK)
    utilization = 100.0 * sum(used.values()) / core_area
    low, high = UTILIZATION_TARGET - UTILIZATION_BAND, UTILIZATION_TARGET + UTILIZATION_BAND
    results.figure("utilization_pct", utilization, f"target {UTILIZATION_TARGET:.1f}, {low:.1f} to {high:.1f}",
                   low <= utilization <= high, "{:.2f}")
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    results.figure("outline_aspect", aspect, f"height over width, {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}",
                   ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "{:.3f}")
    return results.finish()


if __name__ == "__main__":
    main_guard(CHECK, main)
