"""Copy of the slice's LEF whose M5 obstruction reaches 23 nm past the south edge, as the
abstract writer gives it before the obstructions are held to the outline."""
import re
import sys

LAYER = "M5"
PAST_UM = 0.023

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
in_obs = False
layer = None
stretched = 0
for index, line in enumerate(lines):
    if re.match(r"\s*OBS\s*$", line):
        in_obs = True
    elif in_obs and re.match(r"\s*END\s*$", line):
        in_obs = False
    elif in_obs and re.match(r"\s*LAYER\s+(\S+)", line):
        layer = re.match(r"\s*LAYER\s+(\S+)", line).group(1)
    elif in_obs and layer == LAYER:
        match = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)", line)
        if match and float(match.group(3)) == 0.0:
            lines[index] = f"{match.group(1)}{match.group(2)} {-PAST_UM:.3f} {match.group(4)} {match.group(5)}{match.group(6)}"
            stretched += 1
if stretched == 0:
    sys.exit(f"handoff_obstruction_past_edge: {source} has no {LAYER} obstruction on the south edge")
open(target, "w").write("\n".join(lines))
