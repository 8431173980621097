#!/usr/bin/env python3
# Signal pin list of an abstract

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3}


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# outline and signal pins
size = None
pins = []
pin = None
layer = None
with open(args.lef) as file:
    for number, line in enumerate(file, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif pin is not None and words[:2] == ["END", pin["name"]]:
            if pin["use"] == "SIGNAL":
                pins.append(pin)
            pin = None
if size is None:
    fail(f"no SIZE in {args.lef}")
if not pins:
    fail(f"no signal pin in {args.lef}")
width, height = size


# Find the edge that a shape touches. A pin that touches no edge, or two, can't be reached from outside in one way.
def edge_of(shape):
    _, left, bottom, right, top = shape
    touched = [name for name, touches in (("west", left <= 0), ("east", right >= width),
                                          ("south", bottom <= 0), ("north", top >= height)) if touches]
    return touched[0] if len(touched) == 1 else None


rows = []
for pin in pins:
    if len(pin["shapes"]) != 1:
        fail(f"{pin['name']} has {len(pin['shapes'])} shapes, the list takes one")
    shape = pin["shapes"][0]
    edge = edge_of(shape)
    if edge is None:
        fail(f"{pin['name']} touches no single edge of the {width} x {height} um outline")
    x = (shape[1] + shape[3]) / 2
    y = (shape[2] + shape[4]) / 2
    along = y if edge in ("west", "east") else x
    rows.append((EDGE_ORDER[edge], along, pin["name"], pin["direction"], edge, shape[0], x, y))
rows.sort()

# one line a pin, by edge
with open(args.output, "w") as file:
    file.write(f"# Signal pins of the {os.path.splitext(os.path.basename(args.lef))[0]} abstract, "
               "written by scripts/pin_list.py\n")
    file.write(f"# outline {width:.3f} x {height:.3f} um, pin centers in um from the lower left corner\n")
    file.write("# name direction edge layer x y\n")
    for _, _, name, direction, edge, layer, x, y in rows:
        file.write(f"{name} {direction} {edge} {layer} {x:.3f} {y:.3f}\n")

counts = {}
for row in rows:
    counts[row[4]] = counts.get(row[4], 0) + 1
print(f"wrote {len(rows)} signal pins: " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))
