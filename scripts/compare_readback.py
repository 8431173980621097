#!/usr/bin/env python3
# Read-back slack against sign-off's

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--results", required=True, help="folder of the read-back sessions' figures")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="in ps")
args = parser.parse_args()

failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL: {text}")


# Read sign-off's worst setup and hold of each mode and corner, in ps, from its figures, and the worst of its output
# ports from the items of its slack check, whose text begins with the slack in ns.
try:
    with open(args.report) as file:
        report = json.load(file)
    figures = report["figures"]
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"FAIL: no slack figures in {args.report}: {error}")
    sys.exit(1)


def signoff_slack(side, mode, corner):
    if side in ("setup", "hold"):
        key = f"{side}_slack_{mode}_{corner}_ns"
        return figures[key] * 1000 if key in figures else None
    text = items.get(f"{side}/{mode}/{corner}")
    match = re.match(r"\s*([-+0-9.eE]+) ns", text or "")
    return float(match.group(1)) * 1000 if match else None


# Read a session's figures, in ps.
def session(mode, corner):
    path = os.path.join(args.results, f"{mode}_{corner}.txt")
    values = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"unparsed line '{line.strip()}' in {path}")
            values[words[0]] = float(words[1])
    return values


# compare each mode, corner and side
print(f"{'mode':8} {'corner':6} {'side':12} {'sign-off ps':>12} {'read-back ps':>12} {'difference ps':>13}")
compared = 0
worst = 0.0
for mode in args.modes:
    for corner in args.corners:
        try:
            values = session(mode, corner)
        except (OSError, ValueError) as error:
            fail(f"{mode} {corner}: no read-back figures: {error}")
            continue
        for side in ("setup", "hold", "output_setup", "output_hold"):
            signoff = signoff_slack(side, mode, corner)
            if signoff is None:
                fail(f"{mode} {corner}: sign-off has no {side} figure")
                continue
            if f"{side}_ps" not in values:
                fail(f"{mode} {corner}: the read-back has no {side} figure")
                continue
            readback = values[f"{side}_ps"]
            difference = readback - signoff
            worst = max(worst, abs(difference))
            compared += 1
            print(f"{mode:8} {corner:6} {side:12} {signoff:12.3f} {readback:12.3f} {difference:13.3f}")
            if abs(difference) > args.tolerance:
                fail(f"{mode} {corner} {side}: read-back {readback:.3f} ps against sign-off {signoff:.3f} ps, "
                     f"{difference:+.3f} ps")

if failures:
    print(f"{failures} read-back figures failed")
    sys.exit(1)
print(f"PASS: read-back of {compared} figures within {args.tolerance} ps of sign-off, at most {worst:.3f} ps apart")
