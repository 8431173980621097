#!/usr/bin/env python3
# Swap two neighbouring flops of a chain element list

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as listing:
    lines = listing.readlines()

# pick the two flops at the middle of chain 0
chain_flops = [index for index, line in enumerate(lines) if line.split()[:2] == ["flop", "0"]]
if len(chain_flops) < 2:
    sys.exit(f"chain 0 of {source} has fewer than two flops")
first = chain_flops[len(chain_flops) // 2]
second = chain_flops[len(chain_flops) // 2 + 1]

# Swap the names alone, so that positions, inversions and clocks stay in place.
first_fields = lines[first].split()
second_fields = lines[second].split()
first_fields[5], second_fields[5] = second_fields[5], first_fields[5]
lines[first] = " ".join(first_fields) + "\n"
lines[second] = " ".join(second_fields) + "\n"
with open(target, "w") as listing:
    listing.writelines(lines)
print(f"swapped {second_fields[5]} and {first_fields[5]} at positions {first_fields[2]} and {second_fields[2]} of chain 0")
