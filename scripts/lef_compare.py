#!/usr/bin/env python3
import re
import sys


# A LEF abstract as its header, its pins by name and its obstructions, so
# that two abstracts compare equal whatever order their writer chose.
def read_abstract(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        pins[match.group(1)] = match.group(2)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.S | re.M)
    return rest, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py BASE.lef CHANGED.lef")
    base_rest, base_pins = read_abstract(sys.argv[1])
    changed_rest, changed_pins = read_abstract(sys.argv[2])
    problems = []
    if not base_pins:
        problems.append(f"{sys.argv[1]} has no pins")
    for name in sorted(set(base_pins) | set(changed_pins)):
        if name not in changed_pins:
            problems.append(f"pin {name} is missing")
        elif name not in base_pins:
            problems.append(f"pin {name} is new")
        elif base_pins[name] != changed_pins[name]:
            problems.append(f"pin {name} differs")
    if base_rest != changed_rest:
        problems.append("the outline, obstructions or header differ")
    for problem in problems[:20]:
        print(f"LEF FAIL {problem}")
    if problems:
        return 1
    print(f"LEF PASS the abstract equals the base's: {len(base_pins)} pins, outline and obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
