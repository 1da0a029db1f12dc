"""Copy of a release pin list with ing_valid[3] one M4 track (48 nm) north: the DEF no longer equals it."""
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if len(words) == 9 and words[0] == "pin" and words[1] == "ing_valid[3]":
        words[6] = str(int(words[6]) + 48)
        words[8] = str(int(words[8]) + 48)
        lines[index] = " ".join(words)
        moved += 1
if moved == 0:
    sys.exit(f"release_pins_moved: {source} has no shape of ing_valid[3]")
open(target, "w").write("\n".join(lines))
