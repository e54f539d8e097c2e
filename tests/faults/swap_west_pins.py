import re
import sys

from damage import read, write

ROOT = sys.argv[1] if len(sys.argv) > 1 else "build"  # build folder of the grade under test

# Two neighbouring bits of the west bus change places, as a pin script that
# counts the bus bits off by one would leave them.
PATH = f"{ROOT}/pnr/6_final.def"
PINS = ("west_data[3]", "west_data[4]")

text = read(PATH)
places = []
for pin in PINS:
    match = re.search(rf"^\s*- {re.escape(pin)} [^;]*?\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \))", text, re.M | re.S)
    if not match:
        sys.exit(f"{PATH}: no placed pin {pin}")
    places.append((match.start(1), match.end(1), match.group(1)))
(first_start, first_end, first), (second_start, second_end, second) = sorted(places)
text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]
write(PATH, text)
print(f"{PATH}: {PINS[0]} and {PINS[1]} swapped, {first} and {second}")
