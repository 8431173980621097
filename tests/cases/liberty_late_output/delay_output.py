#!/usr/bin/env python3
# Timing models with one output made late

import os
import re
import shutil
import sys

source, target = sys.argv[1:3]
model = "dru_func_slow.lib"
port = "out_data[5]"
delay = 1000.0

# copy the models, their arrival files and the mode constraints
os.makedirs(os.path.join(target, "model"), exist_ok=True)
for name in os.listdir(source):
    if name.endswith((".lib", ".sdc")):
        shutil.copy(os.path.join(source, name), target)
for name in os.listdir(os.path.join(source, "model")):
    if name.endswith(".arrival"):
        shutil.copy(os.path.join(source, "model", name), os.path.join(target, "model"))

# add the delay to the late clock-to-output tables of one port
with open(os.path.join(source, model)) as file:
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
        lines[number] = re.sub(r"-?\d+(?:\.\d+)?(?=[,\"])", lambda m: f"{float(m.group()) + delay:g}", line)
        changed += 1
if not changed:
    sys.exit(f"no late clock-to-output table of {port} in {model}")
with open(os.path.join(target, model), "w") as file:
    file.writelines(lines)
print(f"delayed the late clock-to-output of {port} by {delay:g} ps in {changed} table lines of {model}")
