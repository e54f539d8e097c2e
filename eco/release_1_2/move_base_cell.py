import os
import sys

import klayout.db as db

from damage import refuse_absolute

# One standard cell of the changed layout's GDS moves by one site, as a
# change that was meant for the metal layers alone but placed a cell anew.
PATH = "build/pnr/6_final.gds"
SITE_UM = 0.054

refuse_absolute(PATH)
layout = db.Layout()
layout.read(PATH)
top = layout.top_cells()[0]
moved = None
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("NAND2x1_ASAP7_75t_R"):
        instance.transform(db.Trans(int(round(SITE_UM / layout.dbu)), 0))
        moved = name
        break
if moved is None:
    sys.exit(f"{PATH}: no NAND2x1 cell to move")
# Written beside the file and renamed over it, so that a copy made with hard
# links never writes through to the real build.
layout.write(PATH + ".fault.gds")
os.replace(PATH + ".fault.gds", PATH)
print(f"{PATH}: one {moved} moved by one site")
