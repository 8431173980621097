#!/usr/bin/env python3
# Timing model with one output made early

import re
import sys

source, target = sys.argv[1:3]
port = "out_data[5]"
shift = -20.0

# take the shift off the late clock-to-output tables of the port, which leaves its early ones as they are
with open(source) as file:
    lines = file.readlines()
inside = False
early = False
shifting = False
changed = 0
for number, line in enumerate(lines):
    if re.match(r'\s*pin\("', line):
        inside = f'pin("{port}")' in line
    elif inside and "timing()" in line:
        early = False
    elif inside and "sdf_cond" in line:
        early = True
    elif inside and not early and re.match(r"\s*cell_(rise|fall)\(", line):
        shifting = True
    elif shifting and "}" in line:
        shifting = False
    elif shifting:
        lines[number] = re.sub(r"-?\d+(?:\.\d+)?(?=[,\"])", lambda m: f"{float(m.group()) + shift:g}", line)
        changed += 1
if not changed:
    sys.exit(f"no late clock-to-output table of {port} in {source}")
with open(target, "w") as file:
    file.writelines(lines)
print(f"moved the late clock-to-output of {port} by {shift:g} ps in {changed} table lines of {target}")
