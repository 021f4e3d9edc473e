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
OTHER_ITEMS = ("pulse_width", "min_period")

# Warnings that the libraries and the netlist give before the constraints are read: Liberty
# timing groups on output pins, and fill and tap cells, which have no timing view. The reference
# session runs in OpenROAD, which writes its messages in another form.
ACCEPTED_BEFORE = (
    re.compile(r"^(Warning 1212:|\[WARNING STA-1212\]) .*timing group from output port\.$"),
    re.compile(r"^Warning 198: .*module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL) not found\."),
    re.compile(r"^\[WARNING ORD-2011\] LEF master (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL) has no liberty cell\.$"),
)
# The flow's constraints ask for clock arrivals while they are read, and the timer then warns that
# core_clk and rx_fclk have no common period, as in sign-off's own session. Every path between the
# two is bounded by set_max_delay, so the warning is accepted.
ACCEPTED_AFTER = (
    re.compile(r"^(Warning 1010:|\[WARNING STA-1010\]) No common period was found between clocks core_clk and rx_fclk\.$"),
)
MESSAGE = re.compile(r"^(Warning|Error)\b|^\[(WARNING|ERROR)\b")
ITEM_TEXT = re.compile(r"^(-?[0-9.eE+-]+) ns \([^)]*\), (\S+) to (\S+)$")
# The items give four or five significant digits.
ITEM_ROUNDING_NS = 0.0005
CONSTRAINTS_MARK = "readback: reading the constraints"
DONE_MARK = "readback: done"
ANNOTATION_MARK = "readback: parasitic annotation"
NETS_LINE = re.compile(r"^readback: ([0-9]+) nets in the netlist$")
COUNT_LINE = re.compile(r"^Found ([0-9]+) (partially )?unannotated drivers\.$")
# Spare cells leave their outputs open, with no net, so the timer lists those pins as drivers
# without parasitics; the spare check holds that they drive nothing.
SPARE_OUTPUT = re.compile(r"^spare_c[0-9]+_[a-z0-9]+_[0-9]+/(Y|QN|GCLK)$")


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
    if len(names) != unannotated:
        return [f"{path}: {unannotated} unannotated drivers counted but {len(names)} listed"], ""
    open_spares = [name for name in names if SPARE_OUTPUT.match(name)]
    others = [name for name in names if not SPARE_OUTPUT.match(name)]
    figures = (f"{nets} nets, {len(others)} drivers unannotated, {partial} partially annotated, "
               f"{len(open_spares)} open spare outputs left out")
    faults = []
    if others:
        faults.append(f"{path}: {len(others)} drivers have no parasitics, such as {', '.join(others[:5])}")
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
        if MESSAGE.match(line):
            accepted = any(pattern.match(line) for pattern in (ACCEPTED_AFTER if reading_constraints else ACCEPTED_BEFORE))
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
    """Return ({(mode, corner, group, kind): (slack_ps, startpoint, endpoint)}, {(mode, group): (direction,
    ports)}) from the session results, in the order that the sessions wrote them."""
    slacks = {}
    groups = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) == 8 and fields[0] == "slack":
                mode, corner, group, kind, slack, start, end = fields[1:]
                try:
                    slacks[(mode, corner, group, kind)] = (float(slack), start, end)
                except ValueError:
                    raise ValueError(f"{path}: cannot read the slack in '{line}'") from None
            elif len(fields) >= 5 and fields[0] == "ports" and fields[3] in ("input", "output"):
                groups[(fields[1], fields[2])] = (fields[3], set(fields[4:]))
            else:
                raise ValueError(f"{path}: cannot read '{line}'")
    return slacks, groups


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


def signoff_rows(report, groups, mode, corner, kind):
    """Return {group: (slack_ps, startpoint, endpoint)} for the rows of one mode, corner and kind whose
    figure the sign-off report gives. The figure is the worst of all paths. Each item names the worst
    path of one kind of check, so an output group has sign-off's figure where the output item ends in
    it, the register paths where the least of the register items runs between registers, and an input
    group only where it holds the worst path of all, because an input can also reach an output."""
    figure = report.get("figures", {}).get(f"{kind}_slack_{mode}_{CORNER_NAMES[corner]}_ns")
    if not isinstance(figure, (int, float)):
        return {}
    rows = {"all": (figure * 1000.0, "", "")}
    kinds = SETUP_ITEMS if kind == "setup" else HOLD_ITEMS
    items = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        item_kind, _, rest = item.get("name", "").partition("/")
        if rest != f"{mode}/{CORNER_NAMES[corner]}" or item_kind in OTHER_ITEMS:
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if item_kind not in SETUP_ITEMS + HOLD_ITEMS or not match:
            return rows
        if item_kind in kinds:
            items[item_kind] = (float(match.group(1)), match.group(2), match.group(3))
    if not items:
        return rows
    worst = min(items.values())
    if abs(worst[0] - figure) > ITEM_ROUNDING_NS:
        return rows
    rows["all"] = (figure * 1000.0, worst[1], worst[2])
    output = items.get(kinds[2])
    for (group_mode, group), (direction, ports) in groups.items():
        if group_mode != mode:
            continue
        if direction == "input" and worst[1] in ports:
            rows[group] = rows["all"]
        if direction == "output" and output and output[2] in ports:
            rows[group] = (output[0] * 1000.0, output[1], output[2])
    internal = [items[item_kind] for item_kind in kinds[:2] if item_kind in items]
    if internal and all("/" in name for name in min(internal)[1:]):
        rows["registers"] = (min(internal)[0] * 1000.0, *min(internal)[1:])
    return rows


def row_order(results):
    """Return the keys of the results by mode, corner, group in the sessions' order, and kind."""
    groups = []
    for key in results:
        if key[2] not in groups:
            groups.append(key[2])
    order = {"func": 0, "shift": 1, "slow": 0, "fast": 1, "setup": 0, "hold": 1}
    return sorted(results, key=lambda key: (order.get(key[0], 2), key[0], order.get(key[1], 2), key[1],
                                            groups.index(key[2]), order.get(key[3], 2)))


def table(header, rows, text_columns):
    """Return the lines of a plain table, with the columns after the text columns set to the right."""
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header) - 1)]
    lines = []
    for row in [header, *rows]:
        cells = [row[column].ljust(widths[column]) if column < text_columns else row[column].rjust(widths[column])
                 for column in range(len(header) - 1)]
        lines.append("  ".join(cells + [row[-1]]).rstrip())
    return lines


def write_report(arguments):
    handoff, groups = read_results(arguments.handoff)
    reference, reference_groups = read_results(arguments.reference)
    report, reason = load_signoff(arguments.signoff, arguments.layout, arguments.constraints)
    faults = []
    if report is None:
        faults.append(f"The reference sessions cannot be checked against sign-off: {reason}.")
    for key in sorted(set(groups) | set(reference_groups)):
        if groups.get(key) != reference_groups.get(key):
            faults.append(f"The {key[1]} group of {key[0]} has other ports in the hand-off readback than in the "
                          "reference session.")

    rows = []
    checks = []
    paths = []
    for key in row_order({**reference, **handoff}):
        mode, corner, group, kind = key
        found = handoff.get(key)
        timer = reference.get(key)
        signoff = signoff_rows(report, reference_groups, mode, corner, kind).get(group) if report else None
        label = [mode, corner, group, kind]
        if found is None or timer is None:
            side = "hand-off readback" if found is None else "reference session"
            rows.append((*label, f"{found[0]:.2f}" if found else "-", f"{timer[0]:.2f}" if timer else "-", "-", "-",
                         f"missing in the {side}"))
            faults.append(f"{mode} {corner} {group} {kind}: no row in the {side}.")
            continue
        source, expected = ("sign-off", signoff) if signoff else ("timer", timer)
        difference = round(found[0] - expected[0], 2) + 0.0
        status = "within limit"
        if abs(difference) > arguments.limit:
            status = f"differs by more than {arguments.limit:g} ps"
            faults.append(f"{mode} {corner} {group} {kind}: the hand-off constraints read {difference:+.2f} ps "
                          f"from the {source} reference.")
        rows.append((*label, f"{found[0]:.2f}", f"{expected[0]:.2f}", f"{difference:+.2f}", source, status))
        paths.append(f"{mode:6} {corner:5} {group:13} {kind:6} hand-off   {found[1]} to {found[2]}")
        paths.append(f"{'':34}reference  {timer[1]} to {timer[2]}")
        if signoff:
            gap = round(timer[0] - signoff[0], 2) + 0.0
            agrees = abs(gap) <= arguments.limit
            checks.append((*label, f"{timer[0]:.2f}", f"{signoff[0]:.2f}", f"{gap:+.2f}",
                           "within limit" if agrees else f"differs by more than {arguments.limit:g} ps"))
            if not agrees:
                faults.append(f"{mode} {corner} {group} {kind}: the reference session reads {gap:+.2f} ps from "
                              "sign-off.")
            if signoff[1]:
                paths.append(f"{'':34}sign-off   {signoff[1]} to {signoff[2]}")

    lines = [
        "# Generated by flow/sdc_readback.py from the readback sessions and the sign-off report",
        "",
        "Worst setup and hold slack of all paths, of the register paths and of each port budget group, with the",
        "hand-off constraints of each mode and corner read back at their own corner on the hand-off netlist and",
        "parasitics. The reference is the sign-off command's figure where its report gives it: the worst of all",
        "paths, the register paths and an output group where sign-off's worst path of their kind of check lies",
        "in them, and an input group where the worst path of all does. Every other row takes its reference from",
        "a timer session on the same netlist and parasitics with the flow's own constraints, which resolve the",
        "port budgets from the clock tree at that corner alone, as sign-off does.",
        f"sign-off report: {arguments.signoff}" + ("" if report else f" (not used: {reason})"),
        f"limit: {arguments.limit:g} ps",
        "",
    ]
    header = ("mode", "corner", "group", "kind", "hand-off (ps)", "reference (ps)", "difference (ps)",
              "reference from", "status")
    lines += table(header, rows, 4)
    lines += ["", "Reference sessions against sign-off, on the rows that sign-off gives"]
    header = ("mode", "corner", "group", "kind", "timer (ps)", "sign-off (ps)", "difference (ps)", "status")
    lines += table(header, checks, 4) if checks else ["none"]
    lines += ["", "Worst paths", *paths]

    # parasitic annotation of each session, from the log beside its result
    lines += ["", "Parasitic annotation of the hand-off netlist"]
    for role, results in (("hand-off", arguments.handoff), ("reference", arguments.reference)):
        for path in results:
            log = Path(path).with_suffix(".log")
            try:
                annotation, figures = annotation_faults(log, log.read_text().splitlines())
            except OSError as error:
                annotation, figures = [f"cannot read {log}: {error}"], ""
            lines.append(f"{role:10} {Path(path).stem:12} {figures or 'not read'}")
            faults += annotation

    lines += ["", f"{len(rows)} rows, {sum(row[7] == 'sign-off' for row in rows)} of them against sign-off."]
    if faults:
        lines += [f"{len(faults)} faults:", *faults]
    else:
        lines += ["Every row is within the limit."]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="fail on a warning about the constraints in a session log")
    check.add_argument("log")
    report = commands.add_parser("report", help="write the readback report")
    report.add_argument("--signoff", required=True, help="the sign-off command's report.json")
    report.add_argument("--layout", required=True, help="the final DEF that the sign-off report must name")
    report.add_argument("--constraints", nargs="+", required=True, help="the project's SDC files")
    report.add_argument("--limit", type=float, required=True, help="largest difference from the reference, in ps")
    report.add_argument("--out", required=True)
    report.add_argument("--reference", nargs="+", required=True,
                        help="results of the sessions with the flow's own constraints")
    report.add_argument("--handoff", nargs="+", required=True,
                        help="results of the sessions with the hand-off constraints")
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
