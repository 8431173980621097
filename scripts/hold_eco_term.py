# Hold an ECO's read term off in a netlist: tie the term's input of each OR gate that the ECO took low

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True, help="the ECO's list of used spares: cluster kind instance cell x y")
    parser.add_argument("--kind", default="ao22", help="kind of the OR gates")
    parser.add_argument("--pin", default="A1", help="the OR gate's pin that takes the read term")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    gates = [line.split()[2] for line in open(args.spares) if line.split() and line.split()[1] == args.kind]
    if not gates:
        print(f"FAIL: {args.spares} lists no {args.kind} gate")
        sys.exit(1)
    text = open(args.netlist).read()
    for gate in gates:
        # an instance runs from its cell and name to ');'
        match = re.search(r"\n \S+ " + re.escape(gate) + r" \([^;]*\);", text)
        if not match:
            print(f"FAIL: no instance {gate} in {args.netlist}")
            sys.exit(1)
        instance = match.group(0)
        tied, count = re.subn(r"\." + args.pin + r"\([^()]*\)", f".{args.pin}(1'b0)", instance)
        if count != 1:
            print(f"FAIL: {gate} has no connection on {args.pin}")
            sys.exit(1)
        text = text[:match.start()] + tied + text[match.end():]
        print(f"tied {gate}/{args.pin} low")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"read term held off at {len(gates)} OR gates in {args.output}")


if __name__ == "__main__":
    main()
