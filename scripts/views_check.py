#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOLERANCE_PS = 10.0
KINDS = ("setup", "hold", "output", "through", "latency")
KIND_NAMES = {
    "setup": "input setup",
    "hold": "input hold",
    "output": "clock to output",
    "through": "input to output",
    "latency": "clock latency",
}
LISTED = 12
SCAN_PORT = re.compile(r"scan_(in|out)\[\d+\]|scan_en")


def read_times(path):
    times = {}
    ports = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("clock", "load", "delay", "added"):
            continue
        if fields[0] == "port":
            ports.add(fields[1])
            continue
        if fields[0] not in KINDS or len(fields) != 7:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        kind, port, clock, edge, transition, min_max, value = fields
        if clock == "view_through":
            clock = "through"
        key = (kind, port, clock, edge, transition, min_max)
        if key in times:
            raise ValueError(f"{path}:{number}: {' '.join(key)} given twice")
        times[key] = float(value)
    return times, ports


def bit_order(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def compare_corner(folder, corner):
    block, ports = read_times(folder / f"{corner}.block.txt")
    view, _ = read_times(folder / f"{corner}.view.txt")
    if not block or not view or not ports:
        raise ValueError(f"{corner}: no timing measured")
    rows = []
    failures = []
    for kind in KINDS:
        keys = sorted({key for key in block.keys() | view.keys() if key[0] == kind},
                      key=lambda key: (bit_order(key[1]), key[2:]))
        worst = None
        for key in keys:
            label = " ".join(field for field in key[1:] if field != "-")
            if key not in view or key not in block:
                side = "view" if key in block else "block"
                failures.append(f"{corner} {kind} {label}: not in the {side}")
                continue
            difference = view[key] - block[key]
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, label, block[key], view[key])
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{corner} {kind} {label}: block {block[key]:.2f} ps, "
                                f"view {view[key]:.2f} ps, {difference:+.2f} ps")
        if kind == "latency":
            objects = f"{len({key[2] for key in keys})} clocks"
        else:
            objects = str(len({key[1] for key in keys}))
        rows.append((corner, KIND_NAMES[kind], objects, len(keys), worst))
    untimed = sorted(ports - {key[1] for key in block.keys() | view.keys()}, key=bit_order)
    return rows, failures, untimed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("views", nargs="+", help="corner, or mode and corner, as ss or shift_ss")
    arguments = parser.parse_args()

    rows = []
    failures = []
    untimed_by_corner = {}
    for corner in arguments.views:
        try:
            corner_rows, corner_failures, untimed = compare_corner(arguments.folder, corner)
        except (OSError, ValueError) as error:
            print(f"VIEWS FAIL check could not run: {error}")
            return 1
        rows += corner_rows
        failures += corner_failures
        untimed_by_corner[corner] = untimed

    # TABLE
    print("Views against the block, as the views store them: setup and hold with the block's "
          "derates and no uncertainty, delays and latency without derates.")
    print()
    header = ("view", "timing", "ports", "values", "worst ps", "block ps", "view ps", "at")
    lines = []
    for corner, name, ports, count, worst in rows:
        if worst is None:
            lines.append((corner, name, ports, str(count), "-", "-", "-", "-"))
        else:
            difference, label, block_value, view_value = worst
            lines.append((corner, name, ports, str(count), f"{difference:+.2f}",
                          f"{block_value:.2f}", f"{view_value:.2f}", label))
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    for line in [header] + lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print()
    for corner, untimed in untimed_by_corner.items():
        if untimed:
            print(f"{corner}: no timing at {len(untimed)} ports in either, held constant or unused: "
                  f"{' '.join(untimed)}")
    print()

    for corner, untimed in untimed_by_corner.items():
        if corner.startswith("shift_"):
            for port in untimed:
                if SCAN_PORT.fullmatch(port):
                    failures.append(f"{corner} {port}: scan port not timed in shift mode")

    for corner in arguments.views:
        for name in ("input setup", "clock to output", "clock latency"):
            if not any(row[0] == corner and row[1] == name and row[3] > 0 for row in rows):
                failures.append(f"{corner} {name}: nothing compared")

    compared = sum(row[3] for row in rows)
    if failures:
        for failure in failures[:LISTED]:
            print(f"VIEWS MISMATCH {failure}")
        if len(failures) > LISTED:
            print(f"VIEWS MISMATCH and {len(failures) - LISTED} more")
        print(f"VIEWS FAIL {len(failures)} of {compared} values off by more than "
              f"{TOLERANCE_PS:.0f} ps or missing on one side")
        return 1
    print(f"VIEWS PASS {compared} values at {', '.join(arguments.views)} within {TOLERANCE_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
