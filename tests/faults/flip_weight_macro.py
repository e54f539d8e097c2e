import re
import sys

from damage import natural, read, write

ROOT = sys.argv[1] if len(sys.argv) > 1 else "build"  # build folder of the grade under test

# The second weight macro is placed in W0's orientation (S) in place of its
# plan (FS), as if its line had been copied without the flip.
MASTER = "fakeram7_256x256"
STAGES = [f"{ROOT}/pnr/2_1_floorplan.def", f"{ROOT}/pnr/3_place.def"]

for path in STAGES:
    text = read(path)
    names = sorted(re.findall(rf"^\s*- (\S+) {MASTER}\b", text, re.M), key=natural)
    if len(names) != 4:
        sys.exit(f"{path}: {len(names)} instances of {MASTER}, expected 4")
    statement = re.compile(rf"(^\s*- {re.escape(names[1])} {MASTER}\b[^;]*?\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FS\b", re.M)
    text, count = statement.subn(r"\1S", text)
    if count != 1:
        sys.exit(f"{path}: {names[1]} is not placed FS")
    write(path, text)
    print(f"{path}: {names[1]} turned from FS to S")
