# Functional ECO plan from two synthesized netlists

import argparse
import itertools
import re
import sys

from netlist_logic import MASK, fail, leaf_values, read_liberty, read_netlist

ROUNDS = 8


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--base-final", required=True)
    parser.add_argument("--address-flop", required=True, help="address register bit, {bit} for the index")
    parser.add_argument("--address-output", default="QN", help="output pin of the address flops")
    parser.add_argument("--address-inverted", action="store_true", help="the output pin gives the inverted bit")
    parser.add_argument("--address-bits", type=int, required=True)
    parser.add_argument("--address", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def endpoints(netlist):
    # data pins of state cells and macros, and output ports
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is None or not cell["state"]:
            continue
        for pin, net in pins.items():
            if re.sub(r"\[\d+\]$", "", pin) in cell["inputs"] and pin not in ("CLK", "clk"):
                found[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = port
    return found


def forced_leaves(base, arguments, seed, force):
    # random leaves, with the address register holding the new address in the forced rounds
    random_value = leaf_values(seed)

    def value(key):
        if force and key[0] == "cell" and key[1] in force:
            return force[key[1]]
        return random_value(key)
    return value


def address_force(arguments):
    force = {}
    for bit in range(arguments.address_bits):
        one = (arguments.address >> bit) & 1
        if arguments.address_inverted:
            one ^= 1
        force[arguments.address_flop.format(bit=bit)] = MASK if one else 0
    return force


def main():
    args = arguments()
    cells = read_liberty(args.liberty)
    print("reading the netlists")
    base = read_netlist(args.base_synth, cells)
    patched = read_netlist(args.patched_synth, cells)
    final = read_netlist(args.base_final, cells)

    # address flops in the final netlist, and the nets of their outputs
    address_nets = {}
    for bit in range(args.address_bits):
        name = args.address_flop.format(bit=bit)
        for netlist, label in ((base, "base"), (patched, "patched"), (final, "final")):
            if name not in netlist.instances:
                fail(f"address flop {name} is not in the {label} netlist")
        pins = final.instances[name][1]
        if args.address_output not in pins:
            fail(f"address flop {name} has no {args.address_output} connection in the final netlist")
        address_nets[bit] = pins[args.address_output]

    # endpoints whose function differs between the two synthesized netlists
    base_ends = endpoints(base)
    patched_ends = endpoints(patched)
    only_base = sorted(set(base_ends) - set(patched_ends))
    only_patched = sorted(set(patched_ends) - set(base_ends))
    common = sorted(set(base_ends) & set(patched_ends))
    print(f"endpoints: {len(common)} common, {len(only_base)} only in the base, {len(only_patched)} only in the patched netlist")
    force = address_force(args)
    changed = set()
    for round_index in range(ROUNDS):
        forced = force if round_index % 2 else None
        base_values = base.evaluate([base_ends[key] for key in common], forced_leaves(base, args, round_index, forced))
        patched_values = patched.evaluate([patched_ends[key] for key in common], forced_leaves(patched, args, round_index, forced))
        for key in common:
            if base_values[base_ends[key]] != patched_values[patched_ends[key]]:
                changed.add(key)
    changed = sorted(changed)
    for key in changed:
        print(f"changed: {key[0]}/{key[1]}")
    if not changed:
        fail("the two synthesized netlists do not differ at any endpoint")
    unmatched = [key for key in only_base + only_patched if key[0] != "port"]

    # In the final netlist, find for each changed endpoint one input pin in its cone where the pin's net ORed with
    # the address decode gives the patched function.
    def decode(values_of_leaves):
        value = MASK
        for bit in range(args.address_bits):
            leaf = values_of_leaves(("cell", args.address_flop.format(bit=bit), args.address_output))
            true_bit = (~leaf & MASK) if args.address_inverted else leaf
            value &= true_bit if (args.address >> bit) & 1 else (~true_bit & MASK)
        return value

    # In the final netlist, find the read select: a net r, in the cones of the changed register inputs, for which
    # each input ORed with the decode of the new address and r gives the patched function.
    final_ends = endpoints(final)
    for key in changed:
        if key not in final_ends:
            fail(f"changed endpoint {key[0]}/{key[1]} is not a register input of the final netlist")
    end_nets = [final_ends[key] for key in changed]
    cone = set()
    for net in end_nets:
        cone |= final.cone(net)
    # Collect each round's values, then keep the nets that are 1 wherever the new term must be 1, and pick the
    # fewest of them whose AND is 0 wherever the term must be 0.
    rounds = []
    for round_index in range(ROUNDS):
        forced = force if round_index % 2 else None
        final_leaves = forced_leaves(final, args, round_index, forced)
        patched_leaves = forced_leaves(patched, args, round_index, forced)
        targets = patched.evaluate([patched_ends[key] for key in changed], patched_leaves)
        values = final.evaluate(sorted(cone), final_leaves)
        hit = decode(final_leaves)
        need = 0
        forbid = 0
        for key in changed:
            old = values[final_ends[key]]
            new = targets[patched_ends[key]]
            if old & ~new & MASK:
                fail(f"the patched function of {key[0]}/{key[1]} clears bits that the base sets, so an OR term cannot make it")
            need |= new & ~old & MASK
            forbid |= ~new & MASK
        if need & ~hit & MASK:
            fail("the new term is needed where the address is not the new one")
        rounds.append((values, hit, need, forbid))
    covering = []
    for net in sorted(cone):
        for polarity in (0, 1):
            if all((need & ~(values[net] ^ (MASK if polarity else 0))) & MASK == 0 for values, hit, need, forbid in rounds):
                covering.append((net, polarity))
    print(f"{len(covering)} nets are 1 wherever the new term is needed")

    def works(terms):
        for values, hit, need, forbid in rounds:
            select = hit
            for net, polarity in terms:
                select &= values[net] ^ (MASK if polarity else 0)
            if select & forbid:
                return False
        return True

    chosen = None
    for size in (1, 2, 3):
        found = [terms for terms in itertools.combinations(covering, size) if works(terms)]
        if found:
            found.sort(key=lambda terms: (sum(polarity for net, polarity in terms),
                                          sum(len(final.loads.get(net, [])) for net, polarity in terms), terms))
            for terms in found[:10]:
                print("  read select candidate: " + " and ".join(f"{'inverted ' if polarity else ''}{net}" for net, polarity in terms))
            chosen = found[0]
            break
    if chosen is None:
        fail("no AND of up to three nets of the changed registers' cones serves as the read select of the new address")
    print("plan: read select " + " and ".join(f"{'inverted ' if polarity else ''}{net}" for net, polarity in chosen))
    plan = [(key, final_ends[key]) for key in changed]

    with open(args.output, "w") as handle:
        handle.write("# ECO plan written by scripts/eco_plan.py from the two synthesized netlists\n")
        handle.write(f"address {args.address:#04x} bits {args.address_bits}\n")
        for bit in range(args.address_bits):
            handle.write(f"address_net {bit} {args.address_flop.format(bit=bit)} {args.address_output} {address_nets[bit]}\n")
        for net, polarity in chosen:
            handle.write(f"select {net} {'inverted' if polarity else 'true'}\n")
        for key, net in plan:
            handle.write(f"term {key[0]} {key[1]} {net}\n")
    if unmatched:
        print(f"note: {len(unmatched)} register inputs are in one netlist only, such as {unmatched[0]}")
    print(f"PASS: ECO plan of {len(plan)} OR terms written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
