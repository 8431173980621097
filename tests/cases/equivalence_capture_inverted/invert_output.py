#!/usr/bin/env python3
"""Make the port buffer of out_valid an inverter in a netlist, so that out_valid differs right after reset"""

import re
import sys

path = sys.argv[1]
text = open(path).read()
# an instance statement runs from its cell name to ');', and the driver of out_valid ends with .Y(out_valid));
drivers = list(re.finditer(r"\n (BUFx(\d+\w*)_ASAP7_75t_(\w+)) (\S+) \([^;]*\.Y\(out_valid\)\);", text))
if len(drivers) != 1:
    sys.exit(f"{path}: expected one buffer driving out_valid, found {len(drivers)}")
match = drivers[0]
inverter = f"INVx{match.group(2)}_ASAP7_75t_{match.group(3)}"
text = text[:match.start(1)] + inverter + text[match.end(1):]
open(path, "w").write(text)
print(f"made {match.group(4)}, the driver of out_valid, an {inverter} in {path}")
