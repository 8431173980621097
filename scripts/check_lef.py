#!/usr/bin/env python3
# Abstract check against the layout and the pin order

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pin-order", required=True)
parser.add_argument("--pin-layers", nargs="+", required=True)
parser.add_argument("--supply-layers", nargs="+", required=True)
args = parser.parse_args()

failures = 0


def check(ok, text):
    global failures
    print(("PASS: " if ok else "FAIL: ") + text)
    if not ok:
        failures += 1


def listed(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# read the abstract, in database units of 1 nm
def nm(value):
    return round(float(value) * 1000)


print(f"reading {args.lef}")
macro = None
size = None
lef_pins = {}
pin = None
layer = None
in_obstruction = False
with open(args.lef) as file:
    for line in file:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": set()}
            lef_pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in lef_pins:
            pin = None
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].add((layer, *(nm(value) for value in words[1:5])))
if macro is None or size is None:
    check(False, f"no macro with a size in {args.lef}")
    sys.exit(1)
print(f"macro {macro}, {size[0] / 1000} x {size[1] / 1000} um, {len(lef_pins)} pins")


# read the pins that the layout placed
def place(box, origin, orientation):
    x1, y1, x2, y2 = box
    x, y = origin
    turned = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
        "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }[orientation]
    ax, ay = turned(x1, y1)
    bx, by = turned(x2, y2)
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


print(f"reading the pins of {args.def_file}")
die = None
scale = 1000
def_pins = {}
text = []
with open(args.def_file) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
        elif line.startswith("PINS "):
            text = []
        elif line.startswith("END PINS"):
            break
        else:
            text.append(line)
if scale != 1000 or die is None:
    check(False, f"expected a DEF in nm with a die area, found {scale} units a micron")
    sys.exit(1)
for entry in " ".join(text).split(";"):
    name = re.search(r"^\s*-\s+(\S+)", entry)
    if not name:
        continue
    boxes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    spot = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not spot:
        check(False, f"pin {name.group(1)} is not placed in the layout")
        continue
    origin = (int(spot.group(1)), int(spot.group(2)))
    shapes = {(layer, *place([int(value) for value in box], origin, spot.group(3))) for layer, *box in boxes}
    direction = re.search(r"\+ DIRECTION (\S+)", entry)
    use = re.search(r"\+ USE (\S+)", entry)
    def_pins[name.group(1)] = {
        "direction": direction.group(1) if direction else None,
        "use": use.group(1) if use else None,
        "shapes": shapes,
    }
print(f"layout die {die[2] / 1000} x {die[3] / 1000} um, {len(def_pins)} pins")

# outline and pins against the layout
check(size == (die[2] - die[0], die[3] - die[1]),
      f"abstract size {size[0] / 1000} x {size[1] / 1000} um equals the die")
missing = set(def_pins) - set(lef_pins)
extra = set(lef_pins) - set(def_pins)
check(not missing and not extra,
      f"{len(lef_pins)} abstract pins for {len(def_pins)} layout pins"
      + (f", missing {listed(missing)}" if missing else "") + (f", extra {listed(extra)}" if extra else ""))
differ = [name for name in set(lef_pins) & set(def_pins) if lef_pins[name] != def_pins[name]]
check(not differ, f"{len(differ)} pins differ from the layout in shape, layer, direction or use"
      + (f": {listed(differ)}" if differ else ""))

# layers of the signal and supply pins
supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
signals = set(lef_pins) - supplies
off_layer = [name for name in signals if {shape[0] for shape in lef_pins[name]["shapes"]} - set(args.pin_layers)]
check(not off_layer, f"{len(signals)} signal pins on {' and '.join(args.pin_layers)}"
      + (f", not {listed(off_layer)}" if off_layer else ""))
for name in sorted(supplies):
    layers = {shape[0] for shape in lef_pins[name]["shapes"]}
    check(layers == set(args.supply_layers),
          f"supply pin {name} ({lef_pins[name]['use']}) on {' and '.join(sorted(layers))}, "
          f"expected {' and '.join(args.supply_layers)}")
uses = sorted(lef_pins[name]["use"] for name in supplies)
check(uses == ["GROUND", "POWER"], f"one power and one ground pin, found {len(supplies)}")

# pins in the written order on their edges and layers
order = {}
with open(args.pin_order) as file:
    for line in file:
        if line.startswith("#") or len(line.split()) != 3:
            continue
        edge, layer, name = line.split()
        order.setdefault(edge, []).append((name, layer))
for edge, entries in order.items():
    faults = []
    previous = None
    for name, layer in entries:
        if name not in lef_pins:
            faults.append(f"{name} missing")
            continue
        shapes = lef_pins[name]["shapes"]
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes")
            continue
        shape_layer, x1, y1, x2, y2 = next(iter(shapes))
        on_edge = {"west": x1 == 0, "east": x2 == size[0], "south": y1 == 0, "north": y2 == size[1]}.get(edge)
        middle = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        if not on_edge:
            faults.append(f"{name} off the {edge} edge")
        elif shape_layer != layer:
            faults.append(f"{name} on {shape_layer}, not {layer}")
        elif previous is not None and middle <= previous:
            faults.append(f"{name} out of order")
        previous = middle
    check(not faults, f"{len(entries)} pins on the {edge} edge in the listed order"
          + (f": {', '.join(faults[:6])}" if faults else ""))
unlisted = signals - {name for entries in order.values() for name, _ in entries}
check(not unlisted, "every signal pin in the pin order" + (f", not {listed(unlisted)}" if unlisted else ""))

if failures:
    print(f"{failures} abstract checks failed")
    sys.exit(1)
print("PASS: abstract matches the layout and the pin order")
