#!/usr/bin/env python3
# Parasitics without the clock tree's nets

import sys

source, target, prefix = sys.argv[1:4]

# Find the mapped names of the tree builder's nets, then copy every other net.
dropped = set()
in_map = False
skipping = False
count = 0
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
            parts = line.split()
            if len(parts) == 2 and parts[0][1:].isdigit():
                if parts[1].startswith(prefix):
                    dropped.add(parts[0])
            else:
                in_map = False
        if line.startswith("*D_NET"):
            skipping = line.split()[1] in dropped
            count += skipping
        if not skipping:
            out.write(line)
        elif line.startswith("*END"):
            skipping = False

if not count:
    sys.exit(f"no net named {prefix}* in {source}")
print(f"left out {count} nets named {prefix}*")
