#!/usr/bin/env python3
# Committed views against the built ones

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--committed", required=True)
parser.add_argument("--built", required=True)
parser.add_argument("--names", nargs="+", required=True, help="file names of the views")
parser.add_argument("--liberty-percent", type=float, default=1.0)
parser.add_argument("--liberty-ps", type=float, default=0.5)
args = parser.parse_args()

NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL: {text}")


# Tell whether two Liberty lines agree: the same words, and each number within the percentage or the absolute step.
def liberty_lines_agree(committed, built):
    if NUMBER.sub("#", committed) != NUMBER.sub("#", built):
        return False
    for old, new in zip(NUMBER.findall(committed), NUMBER.findall(built)):
        old, new = float(old), float(new)
        if abs(old - new) > max(args.liberty_ps, abs(new) * args.liberty_percent / 100):
            return False
    return True


# compare each listed view, line by line
for name in args.names:
    committed_path = os.path.join(args.committed, name)
    built_path = os.path.join(args.built, name)
    if not os.path.isfile(committed_path):
        fail(f"{name} is not committed in {args.committed}")
        continue
    if not os.path.isfile(built_path):
        fail(f"{name} is not built in {args.built}")
        continue
    with open(committed_path) as file:
        committed = file.read().splitlines()
    with open(built_path) as file:
        built = file.read().splitlines()
    liberty = name.endswith(".lib")
    differing = [number for number, (old, new) in enumerate(zip(committed, built), 1)
                 if old != new and not (liberty and liberty_lines_agree(old, new))]
    if len(committed) != len(built):
        fail(f"{name} has {len(committed)} lines committed and {len(built)} built")
    elif differing:
        first = differing[0]
        count = f"{len(differing)} line" + ("s" if len(differing) > 1 else "")
        fail(f"{name} differs from the built view on {count}, first on line {first}: "
             f"'{committed[first - 1].strip()}' against '{built[first - 1].strip()}'")
    elif committed != built:
        print(f"{name}: {len(committed)} lines, figures within {args.liberty_percent}% or {args.liberty_ps} ps")
    else:
        print(f"{name}: {len(committed)} lines equal")

# a committed file that is no listed view is stale
for name in sorted(os.listdir(args.committed)) if os.path.isdir(args.committed) else []:
    if name not in args.names:
        fail(f"{name} in {args.committed} is no view of this configuration")

if failures:
    print(f"{failures} view comparisons failed")
    sys.exit(1)
print(f"PASS: committed views equal the built ones, {len(args.names)} files")
