import re
import sys
from collections import Counter

from damage import read, write

ROOT = sys.argv[1] if len(sys.argv) > 1 else "build"  # build folder of the grade under test

# The leaf clock net with the most sinks is detoured, so that its wire is
# DETOUR times as long: its resistance and capacitance scale by that factor
# in every corner's SPEF, as in a route that went around a blockage.
CORNERS = ("ss", "tt", "ff")
DETOUR = 10.0
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def scaled(value):
    return f"{float(value) * DETOUR:.6g}"


def leaf_nets(text):
    names = dict(re.findall(r"^\*(\d+) (clknet_leaf_\S+)$", text, re.M))
    sinks = Counter()
    for match in re.finditer(r"^\*D_NET \*(\d+) .*?^\*END$", text, re.M | re.S):
        if match.group(1) in names:
            sinks[match.group(1)] = len(re.findall(r"^\*I \S+:CLK I\b", match.group(0), re.M))
    if not sinks:
        sys.exit("no clknet_leaf net in the SPEF")
    return names, sinks


def detour(block):
    lines, section = [], None
    for line in block.split("\n"):
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            line = f"{fields[0]} {fields[1]} {scaled(fields[2])}"
        elif fields and fields[0].startswith("*"):
            section = fields[0]
        elif section in ("*CAP", "*RES") and len(fields) >= 3 and re.fullmatch(NUMBER, fields[-1]):
            line = " ".join(fields[:-1] + [scaled(fields[-1])])
        lines.append(line)
    return "\n".join(lines)


chosen = None
for corner in CORNERS:
    path = f"{ROOT}/pnr/6_final.{corner}.spef"
    text = read(path)
    names, sinks = leaf_nets(text)
    if chosen is None:
        chosen = max(sinks, key=lambda index: (sinks[index], -int(index)))
    match = re.search(rf"^\*D_NET \*{chosen} .*?^\*END$", text, re.M | re.S)
    if not match or names.get(chosen) is None:
        sys.exit(f"{path}: net *{chosen} missing")
    write(path, text[:match.start()] + detour(match.group(0)) + text[match.end():])
    print(f"{path}: {names[chosen]} with {sinks[chosen]} sinks detoured {DETOUR:g} times")
