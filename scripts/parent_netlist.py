#!/usr/bin/env python3
# Parent netlist around the block

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the block's netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--parent", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# read the port declarations of the block, which stand before its first instance
ports = []
inside = False
with open(args.netlist) as file:
    for line in file:
        if re.match(rf"\s*module\s+{re.escape(args.top)}\b", line):
            inside = True
            continue
        if not inside:
            continue
        declaration = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;", line)
        if declaration:
            direction, width, name = declaration.groups()
            ports.append((direction, (width or "").strip(), name))
        elif ports and re.match(r"\s*(wire|assign|endmodule|\w+\s+[\w\\])", line):
            break
if not ports:
    sys.exit(f"no ports of module {args.top} in {args.netlist}")

# write the parent, with every port of the block on a parent port of the same name
lines = [f"// {args.parent}: one {args.top} with its ports on the parent's, written by scripts/parent_netlist.py",
         f"module {args.parent} ("]
lines.append(",\n".join(f"    {name}" for _, _, name in ports))
lines.append(");")
for direction, width, name in ports:
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
lines.append("")
lines.append(f"  {args.top} {args.instance} (")
lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
lines.append("  );")
lines.append("endmodule")
with open(args.output, "w") as file:
    file.write("\n".join(lines) + "\n")

buses = sum(1 for _, width, _ in ports if width)
print(f"wrote {args.parent} with {len(ports)} ports ({buses} buses) around {args.instance} to {args.output}")
