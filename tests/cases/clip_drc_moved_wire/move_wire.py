#!/usr/bin/env python3
# ECO layout with one wire of a touched net moved towards its neighbour

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--moved-net", required=True, help="file for the name of the moved wire's net")
# Move an M4 wire: the kit's M2 and M3 spacing rules let a narrow gap pass when the run ends at a wire end.
parser.add_argument("--layer", default="40/0", help="M4, horizontal")
parser.add_argument("--pitch", type=float, default=0.048)
parser.add_argument("--shift", type=float, default=0.012)
parser.add_argument("--run", type=float, default=0.2, help="shortest run beside the neighbour in um")
args = parser.parse_args()

with open(args.nets) as file:
    touched = {line.strip().replace("\\", "") for line in file if line.strip()}
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
number, datatype = (int(value) for value in args.layer.split("/"))
layer = layout.find_layer(number, datatype)
if layer is None:
    sys.exit(f"no layer {args.layer} in {args.gds}")


def net_of(shape):
    name = shape.property(1)
    return None if name is None else str(name).replace("\\", "")


# horizontal wires on the layer, by track
wires = []
tracks = {}
for shape in top.shapes(layer).each():
    if not shape.is_path():
        continue
    box = shape.dbbox()
    if box.height() > box.width():
        continue
    wires.append((net_of(shape), box, shape))
    tracks.setdefault(round(box.center().y, 4), []).append(wires[-1])

# the first long wire of a touched net with a wire of another net on the next track along the run
chosen = None
candidates = sorted((wire for wire in wires if wire[0] in touched), key=lambda wire: (wire[0], wire[1].left, wire[1].bottom))
for net, box, shape in candidates:
    if box.width() < args.run:
        continue
    for direction in (1, -1):
        track = round(box.center().y + direction * args.pitch, 4)
        for other_net, other, _ in tracks.get(track, []):
            if other_net == net:
                continue
            run = min(box.right, other.right) - max(box.left, other.left)
            if run >= args.run:
                chosen = (net, box, shape, direction, other_net, other)
                break
        if chosen:
            break
    if chosen:
        break
if chosen is None:
    sys.exit(f"no wire of a touched net on {args.layer} runs {args.run} um beside another net's wire")

# shift the wire towards the neighbour, leaving a gap below the minimum spacing
net, box, shape, direction, other_net, other = chosen
shape.transform(db.DTrans(db.DVector(0, direction * args.shift)))
layout.write(args.output)
with open(args.moved_net, "w") as file:
    file.write(net + "\n")
gap = args.pitch - box.height() - args.shift
print(f"moved the {args.layer} wire of {net} at {box} by {direction * args.shift * 1000:+.0f} nm, "
      f"{gap * 1000:.0f} nm from the wire of {other_net} at {other}; wrote {args.output}")
