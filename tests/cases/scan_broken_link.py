#!/usr/bin/env python3
# Bad input of the scan shift check: a copy of a netlist with the SI pin of one scan flop left
# open, the middle one in the file's order: scan_broken_link.py NETLIST COPY
import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
flops = [match for match in re.finditer(r"\n\s*SDFH\w+\s+(\\\S+|\w+)\s*\(.*?\);", text, re.S)]
if not flops:
    sys.exit("scan_broken_link: no scan flop in %s" % source)
flop = flops[len(flops) // 2]
statement = flop.group(0)
broken, count = re.subn(r"\.SI\([^()]*\)", ".SI()", statement)
if count != 1:
    sys.exit("scan_broken_link: %s has no SI pin" % flop.group(1))
open(copy, "w").write(text[:flop.start()] + broken + text[flop.end():])
print("scan_broken_link: SI of %s left open in %s" % (flop.group(1), copy))
