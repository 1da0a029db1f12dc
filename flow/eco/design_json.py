#!/usr/bin/env python3
# Design description of an ECO: the level's own, with its RTL and bench read from the patched copy
# design_json.py DESIGN_JSON SOURCE_DIR OUT_JSON
import json
import os
import sys

design_path, source_dir, out_path = sys.argv[1:4]
with open(design_path) as handle:
    design = json.load(handle)


def patched(path):
    copy = os.path.join(source_dir, path)
    if not os.path.exists(copy):
        sys.exit("design_json: %s has no patched copy in %s" % (path, source_dir))
    return os.path.normpath(copy)


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
if design.get("model"):
    design["model"] = patched(design["model"])
with open(out_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print("design_json: %s from %s, sources in %s" % (out_path, design_path, source_dir))
