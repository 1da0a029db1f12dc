"""Bad netlist for the equivalence check: the buffer that drives one output becomes an inverter.

python3 inverted_gate.py NETLIST COPY PORT
"""
import re
import sys

source, copy, port = sys.argv[1:4]
text = open(source).read()
driver = re.compile(r"(\n\s*)BUF\w*?_ASAP7_75t_(L|R|SL)(\s+\S+\s*\(\.A\([^)]*\),\s*\.Y\(" + re.escape(port) + r"\)\);)")
text, count = driver.subn(r"\1INVx2_ASAP7_75t_\2\3", text)
if count != 1:
    sys.exit(f"inverted_gate: {count} buffers drive {port}, not one")
open(copy, "w").write(text)
print(f"inverted_gate: the buffer that drives {port} is an inverter in {copy}")
