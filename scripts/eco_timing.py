# ECO timing against the base layout's, mode by mode and corner by corner

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="report.json of a sign-off run on the base layout")
parser.add_argument("--eco", required=True, help="report.json of the ECO layout's sign-off run")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="loss allowed against the base, in ps")
parser.add_argument("--hold-floor", type=float, required=True, help="hold slack kept at the fast corner, in ps")
parser.add_argument("--fast-corner", required=True)
args = parser.parse_args()


def figures(path):
    try:
        with open(path) as file:
            return json.load(file)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: no figures in {path}: {error}")
        sys.exit(1)


base = figures(args.base)
eco = figures(args.eco)
failures = 0
print(f"{'mode':8} {'corner':6} {'side':6} {'base ps':>9} {'ECO ps':>9} {'change ps':>10}")
for mode in args.modes:
    for corner in args.corners:
        for side in ("setup", "hold"):
            key = f"{side}_slack_{mode}_{corner}_ns"
            if key not in base or key not in eco:
                print(f"FAIL: {key} is missing from {'the base' if key not in base else 'the ECO'} report")
                failures += 1
                continue
            before = base[key] * 1000
            after = eco[key] * 1000
            change = after - before
            print(f"{mode:8} {corner:6} {side:6} {before:9.1f} {after:9.1f} {change:+10.1f}")
            if change < -args.tolerance:
                print(f"FAIL: {side} of {mode} at {corner} lost {-change:.1f} ps against the base, more than {args.tolerance} ps")
                failures += 1
            if side == "hold" and corner == args.fast_corner and after < args.hold_floor:
                print(f"FAIL: hold of {mode} at {corner} is {after:.1f} ps, under the {args.hold_floor} ps kept for flat timing")
                failures += 1
if failures:
    print(f"{failures} failures")
    sys.exit(1)
print(f"PASS: ECO timing within {args.tolerance} ps of the base in {len(args.modes)} modes at {len(args.corners)} corners, "
      f"hold at {args.fast_corner} at least {args.hold_floor} ps")
