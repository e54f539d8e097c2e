import re
import sys

from damage import read, write

ROOT = sys.argv[1] if len(sys.argv) > 1 else "build"  # build folder of the grade under test

# One flop of chain 2 takes its scan input from the flop at the same place
# in chain 5, as a stitching by location that crossed into the neighbouring
# chain would leave it. Both chains are on clk.
NETLIST = f"{ROOT}/pnr/6_final.v"
CHAINS = f"{ROOT}/pnr/3_place.scan_chains.txt"
BROKEN, DONOR, POSITION = 2, 5, 100
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def flop_at(chain, position):
    for line in read(CHAINS).splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[:2] == [str(chain), str(position)]:
            return fields[3].replace("\\", "")
    sys.exit(f"{CHAINS}: no flop at chain {chain} position {position}")


def scan_input(text, name):
    written = name if SIMPLE_NAME.match(name) else f"\\{name} "
    start = text.find(f" {written} (")
    if start < 0 or text.find(f" {written} (", start + 1) >= 0:
        sys.exit(f"{NETLIST}: instance {name} not found exactly once")
    end = text.index(";", start)
    match = re.search(r"\.SI\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", text[start:end])
    if not match:
        sys.exit(f"{NETLIST}: {name} has no SI connection")
    return start + match.start(1), start + match.end(1), match.group(1)


text = read(NETLIST)
broken_start, broken_end, broken_net = scan_input(text, flop_at(BROKEN, POSITION))
_, _, donor_net = scan_input(text, flop_at(DONOR, POSITION))
write(NETLIST, text[:broken_start] + donor_net + text[broken_end:])
print(f"{NETLIST}: chain {BROKEN} position {POSITION} scan input {broken_net.strip()} replaced by chain {DONOR}'s {donor_net.strip()}")
