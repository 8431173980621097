#!/usr/bin/env python3
# Abstract with two stream pins swapped

import sys

source, target = sys.argv[1:3]
first, second = "color_data[0]", "depth_data[0]"

# swap the shapes of two M4 pins of the west edge, so both leave their place in the order
with open(source) as file:
    lines = file.readlines()
shapes = {}
pin = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["RECT"] and pin in (first, second):
        shapes[pin] = number
if len(shapes) != 2:
    sys.exit(f"pins {first} and {second} not found in {source}")
lines[shapes[first]], lines[shapes[second]] = lines[shapes[second]], lines[shapes[first]]
with open(target, "w") as file:
    file.writelines(lines)
print(f"swapped the shapes of {first} and {second} in {target}")
