#!/usr/bin/env python3
import re
import sys

# SCAN ENABLE CUT
# The first scan flop of the netlist gets its SE tied low, so in shift it
# loads its functional input and breaks its chain.
source, target = sys.argv[1:3]
text = open(source).read()
flop = re.search(r"^ SDFHx\d_ASAP7_75t_\w+ (\S+) +\(.*?\);", text, re.MULTILINE | re.DOTALL)
if not flop:
    sys.exit(f"case: no scan flop in {source}")
cut, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(0), count=1)
if count != 1:
    sys.exit(f"case: {flop.group(1)} has no SE connection")
open(target, "w").write(text[:flop.start()] + cut + text[flop.end():])
print(f"case: SE of {flop.group(1)} tied low in {target}")
