#!/usr/bin/env python3
# Committed func constraints with one input budget changed

import sys

path = sys.argv[1]
old = "set_input_delay 340.0000 -clock [get_clocks {clk}] -max -add_delay"
new = "set_input_delay 350.0000 -clock [get_clocks {clk}] -max -add_delay"

# raise the first stream input's late budget from 340 to 350 ps
with open(path) as file:
    text = file.read()
if old not in text:
    sys.exit(f"no late stream input budget in {path}")
with open(path, "w") as file:
    file.write(text.replace(old, new, 1))
print(f"raised one input budget to 350 ps in {path}")
