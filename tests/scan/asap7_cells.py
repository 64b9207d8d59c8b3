"""Icarus models of the ASAP7 standard cells in every Vt flavour.

Usage: python3 tests/scan/asap7_cells.py OUTPUT.v
"""

import glob
import os
import re
import sys

STDCELL = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
FLAVOURS = ("R", "L", "SL")

# The kit ships the RVT models only. The other flavours have the same
# function, so each file is repeated under their names.
sources = sorted(glob.glob(os.path.join(STDCELL, "asap7sc7p5t_*_RVT_*.v")))
sources.append(os.path.join(STDCELL, "empty.v"))
if len(sources) < 6:
    sys.exit(f"asap7_cells: cell models missing in {STDCELL}")

with open(sys.argv[1], "w") as output:
    for path in sources:
        with open(path) as source:
            text = source.read()

        # Registers and latches get 10 ps from clock to output. With zero
        # delay, a flop behind a deeper branch of the clock tree would take
        # its neighbour's new value in the same time step.
        if "_SEQ_" in os.path.basename(path):
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)

        for flavour in FLAVOURS:
            output.write(f"// {os.path.basename(path)}, {flavour}\n")
            output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            output.write("\n")
