"""Copy of the slice's LEF with ing_valid[3] moved one M4 track (48 nm) north."""
import re
import sys

PIN = "ing_valid[3]"
TRACK_UM = 0.048

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
inside = False
moved = 0
for index, line in enumerate(lines):
    if re.match(r"\s*PIN\s+" + re.escape(PIN) + r"\s*$", line):
        inside = True
    elif inside and re.match(r"\s*END\s+" + re.escape(PIN) + r"\s*$", line):
        inside = False
    elif inside:
        match = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)", line)
        if match:
            x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
            lines[index] = f"{match.group(1)}{x1:.3f} {y1 + TRACK_UM:.3f} {x2:.3f} {y2 + TRACK_UM:.3f}{match.group(6)}"
            moved += 1
if moved == 0:
    sys.exit(f"handoff_moved_pin: {source} has no shape of {PIN}")
open(target, "w").write("\n".join(lines))
