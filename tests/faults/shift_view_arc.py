import re
import sys

from damage import read, write

ROOT = sys.argv[1] if len(sys.argv) > 1 else "build"  # build folder of the grade under test

# The clock-to-output arc of one east pin in the typical view is 15 ps late,
# as in a view kept from before the last change to the block.
PATH = f"{ROOT}/views/nyeri_tse_tt.lib"
PIN = "east_valid"
CLOCK = "clk"
SHIFT_PS = 15.0


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"{PATH}: group at {start} never closes")


def shift_values(match):
    values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + SHIFT_PS:g}", match.group(2))
    return match.group(1) + values + match.group(3)


text = read(PATH)
if not re.search(r'time_unit\s*:\s*"1ps"', text):
    sys.exit(f"{PATH}: time unit is not 1ps")
pin_start = text.find(f'pin("{PIN}")')
if pin_start < 0:
    sys.exit(f"{PATH}: no pin {PIN}")
pin_end = group_end(text, pin_start)
pin_text = text[pin_start:pin_end]

shifted, arcs, position = [], 0, 0
for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", pin_text):
    if timing.start() < position:
        continue
    end = group_end(pin_text, timing.start())
    group = pin_text[timing.start():end]
    if re.search(rf'related_pin\s*:\s*"{CLOCK}"', group):
        group, tables = re.subn(r"((?:cell_rise|cell_fall)\s*\(\w*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", shift_values, group, flags=re.S)
        arcs += tables
    shifted.append(pin_text[position:timing.start()] + group)
    position = end
shifted.append(pin_text[position:])
if arcs == 0:
    sys.exit(f"{PATH}: no {CLOCK} to {PIN} delay table")
write(PATH, text[:pin_start] + "".join(shifted) + text[pin_end:])
print(f"{PATH}: {arcs} delay tables of {CLOCK} to {PIN} shifted by {SHIFT_PS:g} ps")
