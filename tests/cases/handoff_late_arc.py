"""Copy of a Liberty view of the slice with the clock-to-output arc of qm_wr_valid[0] 60 ps late."""
import re
import sys

PIN = 'pin("qm_wr_valid[0]")'
LATE_PS = 60.0

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
inside = False
table = False
changed = 0
for index, line in enumerate(lines):
    if line.strip().startswith(PIN):
        inside = True
    elif inside and line.strip().startswith("pin("):
        break
    elif inside and re.match(r"\s*cell_(rise|fall)\s*\(", line):
        table = True
    elif inside and table and "values" in line or (table and line.strip().startswith('"')):
        lines[index] = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                              lambda match: f"{float(match.group(0)) + LATE_PS:g}", line)
        changed += 1
        if line.rstrip().endswith(");"):
            table = False
if changed == 0:
    sys.exit(f"handoff_late_arc: {source} has no delay table at {PIN}")
open(target, "w").write("\n".join(lines))
