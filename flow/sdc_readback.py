"""Readback of the hand-off constraints: session log check and report."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "fast": "FF"}
SETUP_ITEMS = ("setup", "recovery", "output_setup")
HOLD_ITEMS = ("hold", "removal", "output_hold")

# Warnings that the libraries and the netlist give before the constraints are read: Liberty
# timing groups on output pins, and fill and tap cells, which have no timing view.
ACCEPTED_BEFORE = (
    re.compile(r"^Warning 1212: .*timing group from output port\.$"),
    re.compile(r"^Warning 198: .*module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL) not found\."),
)
CONSTRAINTS_MARK = "readback: reading the constraints"
DONE_MARK = "readback: done"
ANNOTATION_MARK = "readback: parasitic annotation"
NETS_LINE = re.compile(r"^readback: ([0-9]+) nets in the netlist$")
COUNT_LINE = re.compile(r"^Found ([0-9]+) (partially )?unannotated drivers\.$")


def read_annotation(lines):
    """Return (nets, unannotated, partial, unannotated driver names) from the timer's annotation
    report in a session log. Raise ValueError where the report is missing or cannot be read."""
    if ANNOTATION_MARK not in lines:
        raise ValueError("the session has no parasitic annotation report")
    nets = [int(match.group(1)) for match in map(NETS_LINE.match, lines) if match]
    counts = {}
    names = []
    for line in lines[lines.index(ANNOTATION_MARK) + 1:]:
        if line == CONSTRAINTS_MARK:
            break
        match = COUNT_LINE.match(line)
        if match:
            counts[match.group(2) or ""] = int(match.group(1))
        elif line.startswith(" "):
            names.append(line.strip())
        elif line:
            raise ValueError(f"cannot read '{line}' in the parasitic annotation report")
    if len(nets) != 1 or set(counts) != {"", "partially "}:
        raise ValueError("the parasitic annotation report is incomplete")
    return nets[0], counts[""], counts["partially "], names


def annotation_faults(path, lines):
    """Return the faults of the parasitic annotation in one session log, and its figures line."""
    try:
        nets, unannotated, partial, names = read_annotation(lines)
    except ValueError as error:
        return [f"{path}: {error}"], ""
    figures = f"{nets} nets, {unannotated} drivers unannotated, {partial} partially annotated"
    faults = []
    if unannotated:
        faults.append(f"{path}: {unannotated} drivers have no parasitics, such as {', '.join(names[:5])}")
    if partial:
        faults.append(f"{path}: {partial} drivers have parasitics that miss some of their loads")
    return faults, figures


def check_log(path):
    """Return the faults of one readback session log."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return [f"cannot read {path}: {error}"]
    faults = []
    reading_constraints = False
    for number, line in enumerate(lines, 1):
        if line == CONSTRAINTS_MARK:
            reading_constraints = True
            continue
        if re.match(r"^(Warning|Error)\b", line):
            accepted = not reading_constraints and any(pattern.match(line) for pattern in ACCEPTED_BEFORE)
            if not accepted:
                faults.append(f"{path} line {number}: {line}")
    if not reading_constraints:
        faults.append(f"{path}: the session never reached the constraints")
    if DONE_MARK not in lines:
        faults.append(f"{path}: the session did not finish")
    annotation, figures = annotation_faults(path, lines)
    if figures:
        print(f"readback: parasitics on {figures}")
    return faults + annotation


def read_results(paths):
    """Return {(mode, corner, check): (slack_ps, startpoint, endpoint)} from the session results."""
    results = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) != 6:
                raise ValueError(f"{path}: cannot read '{line}'")
            mode, corner, check, slack, start, end = fields
            results[(mode, corner, check)] = (float(slack), start, end)
    return results


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def hash_of(inputs, path):
    """Return the sign-off report's hash of the input whose path ends like the given one."""
    for name, value in inputs.items():
        if name == str(path) or name.endswith("/" + Path(path).name) or name == Path(path).name:
            return value
    return None


def load_signoff(report_path, layout, constraints):
    """Return (report, reason): the sign-off report, or None and why it cannot be compared."""
    if not Path(report_path).is_file():
        return None, f"no sign-off report at {report_path}"
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        return None, f"cannot read {report_path}: {error}"
    inputs = report.get("inputs", {})
    for path in [layout, *constraints]:
        recorded = hash_of(inputs, path)
        if recorded is None:
            return None, f"the sign-off report does not list {path}"
        if recorded != sha256(path):
            return None, f"the sign-off report is of another {Path(path).name}"
    return report, ""


def signoff_path(report, mode, corner, check):
    """Return the path of the sign-off item with the least slack of the row, or an empty string."""
    kinds = SETUP_ITEMS if check == "setup" else HOLD_ITEMS
    worst = None
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        kind, _, rest = item.get("name", "").partition("/")
        if kind in kinds and rest == f"{mode}/{CORNER_NAMES[corner]}":
            match = re.match(r"^(-?[0-9.eE+-]+) ns \([^)]*\), (.*)$", item.get("text", ""))
            if match and (worst is None or float(match.group(1)) < worst[0]):
                worst = (float(match.group(1)), match.group(2))
    return worst[1] if worst else ""


def write_report(arguments):
    results = read_results(arguments.results)
    report, reason = load_signoff(arguments.signoff, arguments.layout, arguments.constraints)
    figures = report.get("figures", {}) if report else {}

    rows = []
    paths = []
    compared = 0
    far = 0
    order = {"func": 0, "shift": 1, "slow": 0, "fast": 1, "setup": 0, "hold": 1}
    for mode, corner, check in sorted(results, key=lambda key: [order.get(word, 2) for word in key] + list(key)):
        slack, start, end = results[(mode, corner, check)]
        paths.append(f"{mode:6} {corner:6} {check:6} readback  {start} to {end}")
        figure = figures.get(f"{check}_slack_{mode}_{CORNER_NAMES[corner]}_ns")
        if report is None:
            status = f"not compared, {reason}"
            rows.append((mode, corner, check, f"{slack:.1f}", "-", "-", status))
            continue
        if figure is None:
            status = "not compared, the sign-off report has no figure for this row"
            rows.append((mode, corner, check, f"{slack:.1f}", "-", "-", status))
            continue
        signoff_ps = figure * 1000.0
        compared += 1
        status = "compared"
        if abs(slack - signoff_ps) > arguments.limit:
            status = f"differs by more than {arguments.limit:g} ps"
            far += 1
        rows.append((mode, corner, check, f"{slack:.1f}", f"{signoff_ps:.1f}", f"{slack - signoff_ps:+.1f}", status))
        text = signoff_path(report, mode, corner, check)
        if text:
            paths.append(f"{'':20} sign-off  {text}")

    header = ("mode", "corner", "check", "readback (ps)", "sign-off (ps)", "difference (ps)", "status")
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header) - 1)]
    lines = [
        "# Generated by flow/sdc_readback.py from the readback sessions and the sign-off report",
        "",
        "Worst setup and hold slack of the hand-off constraints of each mode and corner, each file read back",
        "at its own corner on the hand-off netlist and parasitics in a timer session of its own, against the",
        "sign-off command's figures, and the drivers of each session that the parasitics leave out.",
        f"sign-off report: {arguments.signoff}",
        "",
    ]
    for row in [header, *rows]:
        cells = [row[column].rjust(widths[column]) if column >= 3 else row[column].ljust(widths[column])
                 for column in range(len(header) - 1)]
        lines.append("  ".join(cells + [row[-1]]).rstrip())
    lines += ["", "Worst paths", *paths]

    # parasitic annotation of each session, from the log beside its result
    lines += ["", "Parasitic annotation of the hand-off netlist"]
    unannotated = []
    for path in arguments.results:
        log = Path(path).with_suffix(".log")
        try:
            faults, figures = annotation_faults(log, log.read_text().splitlines())
        except OSError as error:
            faults, figures = [f"cannot read {log}: {error}"], ""
        lines.append(f"{Path(path).stem:12} {figures or 'not read'}")
        unannotated += faults

    if compared < len(rows):
        lines += ["", f"{len(rows) - compared} of {len(rows)} rows were not compared with sign-off."]
    if far:
        lines += ["", f"{far} rows differ from sign-off by more than {arguments.limit:g} ps."]
    if unannotated:
        lines += ["", *unannotated]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if far or compared < len(rows) or unannotated else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="fail on a warning about the constraints in a session log")
    check.add_argument("log")
    report = commands.add_parser("report", help="write the readback report")
    report.add_argument("--signoff", required=True, help="the sign-off command's report.json")
    report.add_argument("--layout", required=True, help="the final DEF that the sign-off report must name")
    report.add_argument("--constraints", nargs="+", required=True, help="the project's SDC files")
    report.add_argument("--limit", type=float, required=True, help="largest difference from sign-off, in ps")
    report.add_argument("--out", required=True)
    report.add_argument("results", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "check":
        faults = check_log(arguments.log)
        for fault in faults:
            print(f"readback: {fault}")
        if faults:
            print(f"readback: {len(faults)} faults in {arguments.log}")
            return 1
        print(f"readback: {arguments.log} has no warning about the constraints")
        return 0
    try:
        return write_report(arguments)
    except (OSError, ValueError) as error:
        print(f"readback: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
