#!/usr/bin/env python3
import argparse
import collections
import sys

RUNS = ("func_ss", "func_ff", "shift_ss", "shift_ff")
NEAR_PS = 30.0


def read_ends(folder, run):
    ends = collections.defaultdict(dict)
    path = f"{folder}/{run}.ends"
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split(" ", 2)
                if len(fields) != 3:
                    sys.exit(f"ENDPOINTS FAIL {path}:{number}: unparsed line")
                group, slack, name = fields
                ends[group][name.strip()] = float(slack)
    except OSError as error:
        sys.exit(f"ENDPOINTS FAIL cannot read {path}: {error}")
    if not ends:
        sys.exit(f"ENDPOINTS FAIL no endpoints in {path}")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="path group folder of the earlier layout")
    parser.add_argument("--after", required=True)
    parser.add_argument("--setup-guard", type=float, required=True, help="ps")
    parser.add_argument("--hold-guard", type=float, required=True, help="ps")
    args = parser.parse_args()

    failures = []
    print(f"{'run':9s} {'group':9s} {'worst before':>12s} {'worst after':>11s} "
          f"{'<30ps before':>12s} {'<30ps after':>11s} {'fell below guard':>16s}")
    for run in RUNS:
        guard = args.setup_guard if run.endswith("ss") else args.hold_guard
        before = read_ends(args.before, run)
        after = read_ends(args.after, run)
        for group in sorted(set(before) | set(after)):
            old = before.get(group, {})
            new = after.get(group, {})
            if not old or not new:
                failures.append(f"{run} {group}: endpoints on one side only")
                continue
            worst_old = min(old.values())
            worst_new = min(new.values())
            fell = [name for name, slack in new.items() if slack < guard and old.get(name, guard) >= guard]
            near_old = sum(slack < NEAR_PS for slack in old.values())
            near_new = sum(slack < NEAR_PS for slack in new.values())
            print(f"{run:9s} {group:9s} {worst_old:+12.1f} {worst_new:+11.1f} {near_old:12d} {near_new:11d} {len(fell):16d}")
            if worst_new < min(worst_old, guard):
                failures.append(f"{run} {group}: worst {worst_new:+.1f} ps below {min(worst_old, guard):+.1f} ps")
            for name in fell[:5]:
                failures.append(f"{run} {group}: {name} at {new[name]:+.1f} ps, above the guard band before")
    for failure in failures:
        print(f"ENDPOINTS FAIL {failure}")
    if failures:
        sys.exit(1)
    print("ENDPOINTS PASS no group below its earlier worst or the guard band, no endpoint fell below the guard band")


if __name__ == "__main__":
    main()
