# Design file of a patched copy: the same design, with its sources and bench taken from the copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    # point each file that the copy holds into the copy
    def moved(path):
        copy = os.path.join(args.source, path)
        return copy if os.path.exists(copy) else path

    design["files"] = [moved(path) for path in design["files"]]
    bench = design.get("bench")
    if not bench:
        print(f"FAIL: {args.design} has no bench")
        sys.exit(1)
    bench["files"] = [moved(path) for path in bench["files"]]
    missing = [path for path in design["files"] + bench["files"] if not os.path.exists(path)]
    if missing:
        print(f"FAIL: missing {', '.join(missing)}")
        sys.exit(1)
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design file of {args.source} written to {args.output}")


if __name__ == "__main__":
    main()
