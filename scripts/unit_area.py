#!/usr/bin/env python3
# Logic area by unit

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
arguments = parser.parse_args()

# read the cell sizes and output pins
sizes = {}
outputs = collections.defaultdict(set)
for path in arguments.lefs:
    macro = None
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
print(f"read {len(sizes)} cell sizes", file=sys.stderr)

# read the instances and their connections
cells = {}
header = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
connection = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
with open(arguments.netlist) as file:
    current = None
    for line in file:
        found = header.match(line)
        if found and found.group(1) in sizes:
            current = found.group(2).lstrip("\\")
            cells[current] = (found.group(1), {})
            continue
        if current:
            found = connection.match(line)
            if found:
                cells[current][1][found.group(1)] = found.group(2).strip()
            elif line.strip() == ");":
                current = None
if not cells:
    sys.exit(f"no cells of the given LEFs found in {arguments.netlist}")
print(f"read {len(cells)} instances", file=sys.stderr)


# Name the unit of a register by its first scope, and split the cluster into its lanes and accumulators.
def unit_of(name):
    scopes = name.split(".")
    if len(scopes) == 1:
        return "top level"
    if scopes[0] == "u_cluster" and len(scopes) > 2:
        for scope in scopes[1:3]:
            if re.match(r"u_acc\d$", scope):
                return f"u_cluster accumulator {scope[-1]}"
        lane = re.match(r"g_lane\[(\d)\]$", scopes[1])
        if lane:
            return f"u_cluster lane {lane.group(1)}"
    return scopes[0]


# Give each gate the unit of the nearest register or macro that it feeds, searching back from all of them at once.
drivers = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in outputs[master]:
            drivers[net] = name
named = {name: unit_of(name) for name, (master, _) in cells.items() if not name.startswith("_")}
queue = collections.deque(named)
while queue:
    name = queue.popleft()
    master, pins = cells[name]
    for pin, net in pins.items():
        if pin in outputs[master]:
            continue
        driver = drivers.get(net)
        if driver and driver not in named:
            named[driver] = named[name]
            queue.append(driver)

# add up the cells of each unit, leaving the macros out
areas = collections.Counter()
counts = collections.Counter()
macros = 0
for name, (master, _) in cells.items():
    if master.startswith("fake"):
        macros += 1
        continue
    unit = named.get(name, "driving ports only")
    areas[unit] += sizes[master]
    counts[unit] += 1

total = sum(areas.values())
print(f"{'unit':32} {'cells':>8} {'area um2':>10} {'share':>7}")
for unit, area in areas.most_common():
    print(f"{unit:32} {counts[unit]:8d} {area:10.1f} {100 * area / total:6.1f}%")
print(f"{'logic':32} {sum(counts.values()):8d} {total:10.1f}")
print(f"{macros} macros left out")
