import re
import sys

from damage import read, write

ROOT = sys.argv[1] if len(sys.argv) > 1 else "build"  # build folder of the grade under test

# One east pin of the abstract moves up by one M4 track (0.048 um), off the
# y span of its west twin.
PATH = f"{ROOT}/views/nyeri_tse.lef"
PIN = "east_data[5]"
TRACK = 0.048

text = read(PATH)
pattern = re.compile(rf"(PIN {re.escape(PIN)}\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", re.S)
match = pattern.search(text)
if not match or match.group(0).count("END") != 0:
    sys.exit(f"{PATH}: no RECT for {PIN}")
x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
moved = f"{x1:g} {y1 + TRACK:.3f} {x2:g} {y2 + TRACK:.3f}"
write(PATH, text[:match.start(2)] + moved + text[match.end(5):])
print(f"{PATH}: {PIN} moved from y {y1:.3f} to {y1 + TRACK:.3f} um")
