#!/usr/bin/env python3
"""Swap the drivers of out_data[0] and out_data[1] in a netlist"""

import sys

path = sys.argv[1]
text = open(path).read()
first = ".Y(out_data[0]));"
second = ".Y(out_data[1]));"
if text.count(first) != 1 or text.count(second) != 1:
    sys.exit(f"{path}: expected one driver each of out_data[0] and out_data[1]")
text = text.replace(first, "@@first@@").replace(second, first).replace("@@first@@", second)
open(path, "w").write(text)
print(f"swapped the drivers of out_data[0] and out_data[1] in {path}")
