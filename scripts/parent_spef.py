#!/usr/bin/env python3
# Block parasitics renamed into the parent

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True, help="the block's parasitics")
parser.add_argument("--parent", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.spef) as file:
    lines = file.readlines()

# find the port list and the name map
try:
    ports_at = lines.index("*PORTS\n")
    names_at = lines.index("*NAME_MAP\n")
except ValueError:
    sys.exit(f"{args.spef} has no *PORTS or *NAME_MAP section")
ports = set()
for line in lines[ports_at + 1:]:
    if not line.strip():
        break
    ports.add(line.split()[0])

# Put every name under the instance except the port nets, which the parent's ports of the same
# names continue, so that each port net keeps its resistors from the port to the cells.
renamed = 0
for number in range(names_at + 1, len(lines)):
    fields = lines[number].split()
    if not fields:
        break
    if len(fields) != 2 or not fields[0].startswith("*"):
        sys.exit(f"{args.spef}:{number + 1}: unexpected name map line")
    if fields[1] not in ports:
        lines[number] = f"{fields[0]} {args.instance}/{fields[1]}\n"
        renamed += 1
for number, line in enumerate(lines[:names_at]):
    if line.startswith("*DESIGN "):
        lines[number] = f'*DESIGN "{args.parent}"\n'

with open(args.output, "w") as file:
    file.writelines(lines)
print(f"wrote {args.output}: {renamed} names under {args.instance}, {len(ports)} ports kept")
