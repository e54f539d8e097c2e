import sys
import re

from damage import read, write

ROOT = sys.argv[1] if len(sys.argv) > 1 else "build"  # build folder of the grade under test

# The west input budget of the stand-alone SDC at SS is 10 ps tighter, as in
# a file resolved on an earlier layout whose reference register arrived later.
PATH = f"{ROOT}/views/nyeri_tse_func_ss.sdc"
TIGHTER_PS = 10.0

text = read(PATH)
pattern = re.compile(r"^(set_input_delay -clock clk -max )([\d.]+)( \[get_ports west_\*\])$", re.M)
found = pattern.findall(text)
if len(found) != 1:
    raise SystemExit(f"{PATH}: {len(found)} west setup budgets, expected one")
text = pattern.sub(lambda match: f"{match.group(1)}{float(match.group(2)) + TIGHTER_PS:.4f}{match.group(3)}", text)
write(PATH, text)
print(f"{PATH}: west setup budget {TIGHTER_PS} ps tighter")
