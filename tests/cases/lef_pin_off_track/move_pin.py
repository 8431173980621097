#!/usr/bin/env python3
# Abstract with one pin moved off its track

import sys

source, target = sys.argv[1:3]
moved = "clk"
step = 0.024

# Move the shape of clk, an M4 pin, up by half the M4 track pitch, so that it lies between two tracks.
with open(source) as file:
    lines = file.readlines()
pin = None
count = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["RECT"] and pin == moved:
        left, bottom, right, top = map(float, words[1:5])
        lines[number] = f"        RECT  {left:g} {bottom + step:.3f} {right:g} {top + step:.3f} ;\n"
        count += 1
if count != 1:
    sys.exit(f"pin {moved} has {count} shapes in {source}, expected one")
with open(target, "w") as file:
    file.writelines(lines)
print(f"moved {moved} up by {step} um in {target}")
