import sys

from damage import read, replace_once, write

ROOT = sys.argv[1] if len(sys.argv) > 1 else "build/1200"  # build folder of the grade under test

# The stand-alone functional constraints take the compute period from the
# environment again and fall back to the 1.06 GHz period without it.
RESOLVED = "set clk_period 833\n"
FROM_ENVIRONMENT = ("set clk_period 943\n"
                    "if {[info exists ::env(CLK_PERIOD_PS)]} {\n"
                    "  set clk_period $::env(CLK_PERIOD_PS)\n"
                    "}\n")

for corner in ("ss", "tt", "ff"):
    path = f"{ROOT}/views/nyeri_tse_func_{corner}.sdc"
    write(path, replace_once(read(path), RESOLVED, FROM_ENVIRONMENT, f"{path}: resolved compute period"))
    print(f"{path}: compute period from the environment, 943 ps without it")
