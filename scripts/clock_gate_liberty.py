#!/usr/bin/env python3
# Liberty copy with unconditional clock gate arcs

import argparse
import gzip
import re

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

opener = gzip.open if args.input.endswith(".gz") else open
with opener(args.input, "rt") as file:
    lines = file.readlines()


# Tell whether a Liberty condition holds with the gate's enable high and its test enable low.
def holds_when_enabled(condition):
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(expression, {"__builtins__": {}}, {"ENA": True, "SE": False})


# Drop the when condition of the arc that passes the clock through an open gate. With ENA or SE held at 1 by case
# analysis the condition is still read as unmet, and the timer passes no clock edge to the gated registers. The arc
# of the closed gate keeps its condition.
groups = []
gate_pin = False
dropped = 0
kept = []
for line in lines:
    text = line.strip()
    opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
    if opened:
        groups.append(opened.group(1))
        if opened.group(1) == "pin":
            gate_pin = False
    if text.startswith("clock_gate_out_pin") and "true" in text and groups[-1:] == ["pin"]:
        gate_pin = True
    condition = re.match(r'when\s*:\s*"([^"]*)"', text)
    if gate_pin and groups[-2:] == ["pin", "timing"] and condition and holds_when_enabled(condition.group(1)):
        dropped += 1
        continue
    kept.append(line)
    closes = text.count("}") - text.count("{") + (1 if opened else 0)
    for _ in range(max(closes, 0)):
        if groups:
            groups.pop()

with open(args.output, "w") as file:
    file.writelines(kept)
print(f"dropped {dropped} clock gate arc conditions from {args.input.rsplit('/', 1)[-1]}")
