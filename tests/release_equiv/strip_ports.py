"""Copy of a netlist without some ports of its top module, which become plain wires.

python3 strip_ports.py NETLIST COPY TOP PORT...
"""
import re
import sys

source, copy, top = sys.argv[1:4]
ports = sys.argv[4:]
text = open(source).read()

header = re.search(r"\nmodule\s+" + re.escape(top) + r"\s*\(([^;]*)\);", text)
if header is None:
    sys.exit(f"strip_ports: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"strip_ports: {top} has no port {port}")
kept = [name for name in names if name not in ports]
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

for port in ports:
    declaration = re.compile(r"(\n\s*)(input|output)(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)")
    text, count = declaration.subn(r"\1wire\3", text, count=1)
    if count != 1:
        sys.exit(f"strip_ports: no declaration of {port} in {source}")
open(copy, "w").write(text)
print(f"strip_ports: {', '.join(ports)} taken off {top} in {copy}")
