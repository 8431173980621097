# Apply an ECO plan to a netlist before scan: the same decode and OR terms as the layout's spare gates

import argparse
import re
import sys

NAND2 = "NAND2x1_ASAP7_75t_R"
NOR2 = "NOR2x1_ASAP7_75t_R"
AO22 = "AO22x1_ASAP7_75t_R"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def instance_text(text, name):
    match = re.search(r"\n\s*\w+\s+" + re.escape(escaped(name).rstrip()) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"no instance {name} in the netlist")
    return match


def pin_net(text, name, pin):
    match = re.search(r"\." + pin + r"\(\s*([^()]+?)\s*\)", instance_text(text, name).group(1))
    if not match:
        fail(f"{name} has no connection on {pin}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    address = None
    address_nets = {}
    selects = []
    terms = []
    for line in open(args.plan):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "address":
            address, bits = int(words[1], 0), int(words[3])
        elif words[0] == "address_net":
            address_nets[int(words[1])] = (words[2], words[3])
        elif words[0] == "select":
            if words[2] != "true":
                fail(f"the read select {words[1]} is inverted, which the decode does not take")
            selects.append(words[1])
        elif words[0] == "term":
            terms.append((words[1], words[2]))
        else:
            fail(f"unknown plan line: {line.strip()}")
    if address is None or len(address_nets) != bits or not selects or not terms:
        fail(f"the plan {args.plan} is incomplete")

    # literals of the read term, as in the layout: pairs of 1 bits through a NOR, 0 bits straight from the outputs
    ones = []
    literals = []
    for bit in range(bits):
        flop, pin = address_nets[bit]
        net = pin_net(text, flop, pin)
        (ones if (address >> bit) & 1 else literals).append(net)
    literals += selects
    cells = []
    nets = []

    def gate(cell, pins, inputs):
        output = f"{args.prefix}{len(nets) + 1}"
        nets.append(output)
        connections = ", ".join(f".{pin}({net})" for pin, net in zip(pins, inputs))
        cells.append(f"  {cell} {args.prefix}g{len(nets)} ({connections}, .Y({output}));\n")
        return output

    if len(ones) % 2:
        fail("a single 1 bit needs an inverter pair, which the decode does not build")
    while ones:
        first, second, *ones = ones
        literals.append(gate(NOR2, ("A", "B"), (first, second)))
    while len(literals) > 2:
        if len(literals) % 4:
            fail("the decode's literals do not pair up evenly")
        inverted = []
        while literals:
            first, second, *literals = literals
            inverted.append(gate(NAND2, ("A", "B"), (first, second)))
        while inverted:
            first, second, *inverted = inverted
            literals.append(gate(NOR2, ("A", "B"), (first, second)))
    term_a, term_b = literals if len(literals) == 2 else (literals[0], literals[0])

    # OR each changed register input with the term
    for flop, pin in terms:
        match = instance_text(text, flop)
        old = pin_net(text, flop, pin)
        output = gate(AO22, ("A1", "A2", "B1", "B2"), (term_a, term_b, old, old))
        body = re.sub(r"\." + pin + r"\(\s*" + re.escape(old) + r"\s*\)", f".{pin}({output})", match.group(1), count=1)
        text = text[:match.start(1)] + body + text[match.end(1):]
        print(f"{flop}/{pin} now takes {output}, the OR of {old} and the read term")

    # Declare the new nets after the module's port list, ahead of their first use, and add the cells at the end.
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\);\n", text, re.S)
    end = text.rfind("endmodule")
    if not header or end < 0:
        fail(f"no module header or endmodule in {args.netlist}")
    declarations = "".join(f"  wire {net};\n" for net in nets)
    text = text[:header.end()] + declarations + text[header.end():end] + "".join(cells) + text[end:]
    with open(args.output, "w") as handle:
        handle.write(f"// Written by scripts/eco_netlist.py from {args.netlist} and {args.plan}\n")
        handle.write(text)
    print(f"PASS: {len(cells)} cells of the ECO added to {args.output}")


if __name__ == "__main__":
    main()
