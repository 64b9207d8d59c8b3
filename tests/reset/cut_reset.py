"""Copy of a Verilog netlist in which one instance's rst input is tied low.

Usage: python3 tests/reset/cut_reset.py INPUT OUTPUT INSTANCE
"""

import re
import sys

source, target, instance = sys.argv[1:4]
text = open(source).read()
start = re.search(rf"\s{re.escape(instance)}\s*\(", text)
if not start:
    sys.exit(f"cut_reset: no instance {instance} in {source}")
end = text.index(");", start.end())
body, count = re.subn(r"\.rst\([^)]*\)", ".rst(1'b0)", text[start.end():end])
if count != 1:
    sys.exit(f"cut_reset: {instance} has {count} rst connections")
open(target, "w").write(text[: start.end()] + body + text[end:])
