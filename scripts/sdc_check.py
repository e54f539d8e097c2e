#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

TOLERANCE_PS = 0.5
KINDS = ("worst", "setup", "hold", "from_setup", "from_hold")
KIND_NAMES = {
    "worst": "worst slack",
    "setup": "endpoint setup",
    "hold": "endpoint hold",
    "from_setup": "input setup",
    "from_hold": "input hold",
}
LISTED = 12


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or fields[0] not in KINDS:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        kind, group, name, value = fields
        key = (kind, group, name)
        if key in slacks:
            raise ValueError(f"{path}:{number}: {' '.join(key)} given twice")
        slacks[key] = float(value)
    if not slacks:
        raise ValueError(f"{path}: no slacks")
    return slacks


def compare(folder, label):
    project = read_slacks(folder / f"{label}.project.txt")
    handoff = read_slacks(folder / f"{label}.handoff.txt")
    rows = []
    failures = []
    for kind in KINDS:
        keys = sorted(key for key in project.keys() | handoff.keys() if key[0] == kind)
        worst = None
        for key in keys:
            name = " ".join(field for field in key[1:] if field != "-")
            if key not in project or key not in handoff:
                side = "hand-off" if key in project else "project"
                failures.append(f"{label} {kind} {name}: not in the {side} timing")
                continue
            difference = handoff[key] - project[key]
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, name, project[key], handoff[key])
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{label} {kind} {name}: project {project[key]:.3f} ps, "
                                f"hand-off {handoff[key]:.3f} ps, {difference:+.3f} ps")
        rows.append((label, KIND_NAMES[kind], len(keys), worst))
        if kind != "worst" and not keys:
            failures.append(f"{label} {KIND_NAMES[kind]}: nothing compared")
    worst_setup = project.get(("worst", "setup", "-"))
    worst_hold = project.get(("worst", "hold", "-"))
    if worst_setup is None or worst_hold is None:
        failures.append(f"{label}: no worst setup or hold slack")
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("labels", nargs="+", help="mode_corner, as func_ss")
    arguments = parser.parse_args()

    rows = []
    failures = []
    for label in arguments.labels:
        try:
            label_rows, label_failures = compare(arguments.folder, label)
        except (OSError, ValueError) as error:
            print(f"SDC FAIL check could not run: {error}")
            return 1
        rows += label_rows
        failures += label_failures

    # TABLE
    print("Slack with the hand-off constraints against the project's, on the routed block.")
    print()
    header = ("mode corner", "slack", "values", "worst ps", "project ps", "hand-off ps", "at")
    lines = []
    for label, name, count, worst in rows:
        if worst is None:
            lines.append((label, name, str(count), "-", "-", "-", "-"))
        else:
            difference, at, project_value, handoff_value = worst
            lines.append((label, name, str(count), f"{difference:+.3f}", f"{project_value:.3f}",
                          f"{handoff_value:.3f}", at))
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    for line in [header] + lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print()

    compared = sum(row[2] for row in rows)
    if failures:
        for failure in failures[:LISTED]:
            print(f"SDC MISMATCH {failure}")
        if len(failures) > LISTED:
            print(f"SDC MISMATCH and {len(failures) - LISTED} more")
        print(f"SDC FAIL {len(failures)} of {compared} slacks off by more than {TOLERANCE_PS} ps "
              f"or missing on one side")
        return 1
    print(f"SDC PASS {compared} slacks at {', '.join(arguments.labels)} within {TOLERANCE_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
