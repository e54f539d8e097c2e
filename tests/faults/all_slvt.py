import re
import sys

from damage import read, write

ROOT = sys.argv[1] if len(sys.argv) > 1 else "build"  # build folder of the grade under test

# Every standard cell of the routed DEF becomes its SLVT twin, as a flow that
# lists the SLVT libraries first would leave it.
PATH = f"{ROOT}/pnr/6_final.def"

text = read(PATH)
start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
components, count = re.subn(r"^(\s*- \S+ \w+_ASAP7_75t_)(?:R|L)\b", r"\1SL", text[start:end], flags=re.M)
if count == 0:
    sys.exit(f"{PATH}: no LVT or RVT cell found")
write(PATH, text[:start] + components + text[end:])
print(f"{PATH}: {count} cells turned to SLVT")
