#!/usr/bin/env python3
"""Match every instance pattern of a sign-off configuration's [[crossing]] entries against the
crossings that the sign-off run found in the netlist (its crossings.tsv).

A pattern of `from` must name the start of at least one crossing, and a pattern of `to` the end of
at least one, in a mode that the entry covers. A pattern that matches nothing is named and fails
the check, since it would list no register of this configuration's netlist. Prints one line per
pattern and ends with PASS or FAIL.
"""
import argparse
import csv
import fnmatch
import sys
import tomllib


def matches(pattern, name):
    # a pattern names a register or port; a bus register matches with or without its bit
    base = name.split("[")[0]
    return fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="sign-off configuration (TOML)")
    parser.add_argument("--crossings", required=True, help="crossings.tsv of a sign-off run of it")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    entries = config.get("crossing", [])
    if not entries:
        print(f"FAIL: no [[crossing]] entry in {args.config}")
        return 1
    with open(args.crossings, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or not {"mode", "from", "to"} <= set(rows[0]):
        print(f"FAIL: no crossings with mode, from and to columns in {args.crossings}")
        return 1

    failures = 0
    patterns = 0
    for entry in entries:
        modes = entry.get("modes")
        scoped = [row for row in rows if modes is None or row["mode"] in modes]
        for side in ("from", "to"):
            for pattern in entry.get(side, []):
                patterns += 1
                count = sum(1 for row in scoped if matches(pattern, row[side]))
                status = "ok" if count else "FAIL"
                if not count:
                    failures += 1
                print(f"{status}: {entry['scheme']} {side} {pattern}: {count} crossings")
    if failures:
        print(f"FAIL: {failures} of {patterns} crossing patterns match no crossing of the netlist")
        return 1
    print(f"PASS: all {patterns} crossing patterns match crossings of the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
