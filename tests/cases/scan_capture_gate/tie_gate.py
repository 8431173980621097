#!/usr/bin/env python3
# Tie the test enable of a netlist's first clock gate low

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()

# find the first clock gate instance and the end of its connections
gate = re.search(r"^\s*(ICG\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE)
if not gate:
    sys.exit(f"no clock gate in {source}")
end = text.index(");", gate.end())
connections = text[gate.end():end]
tied, count = re.subn(r"\.SE\s*\(\s*[^()]*?\s*\)", ".SE(1'b0)", connections)
if count != 1:
    sys.exit(f"clock gate {gate.group(2)} has {count} test enable connections")
with open(target, "w") as netlist:
    netlist.write(text[:gate.end()] + tied + text[end:])
print(f"tied the test enable of {gate.group(2)} ({gate.group(1)}) low")
