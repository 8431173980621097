#!/usr/bin/env python3
# Scan capture bench files

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF\w*QNx")
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|ASYNC|DH|DL)")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL)\b")
REFERENCE_FLOPS = ((re.compile(r"^DFFHQNx\d"), "capture_flop"), (re.compile(r"^DFFASRHQNx\d"), "capture_flop_set_reset"))


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the cell instances of a flat netlist, as a map of name to master.
def read_instances(path, top):
    instances = {}
    in_top = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = re.match(rf"module\s+{re.escape(top)}\s*\(", line) is not None
                continue
            if not in_top:
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            instances[name] = match.group(1)
    if not instances:
        fail(f"no instances of module {top} in {path}")
    return instances


def read_elements(path):
    flops = []
    clocks = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or fields[0] not in ("flop", "latch", "end"):
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            if fields[0] == "flop":
                flops.append(fields[5])
                clocks.append(fields[4])
    if not flops:
        fail(f"no flops in {path}")
    return flops, clocks


# Name a register by its instance without the bit index and the synthesis suffix.
def group_of(name):
    base = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", base)


def escaped(name):
    return f"\\{name} "


def string_array(kind, name, values):
    items = ",\n    ".join(f'"{value}"' for value in values)
    return f"  {kind} {name} [{len(values)}] = '{{\n    {items}\n  }};\n"


def int_array(name, values):
    rows = []
    for start in range(0, len(values), 24):
        rows.append(", ".join(str(value) for value in values[start:start + 24]))
    items = ",\n    ".join(rows)
    return f"  int {name} [{len(values)}] = '{{\n    {items}\n  }};\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--elements", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--reference-top", required=True)
    parser.add_argument("--reference-output", required=True)
    parser.add_argument("--sizes-output", required=True)
    parser.add_argument("--record-output", required=True)
    parser.add_argument("--check-output", required=True)
    args = parser.parse_args()

    print(f"reading {args.elements}, {args.netlist} and {args.reference}")
    chain_flops, clocks = read_elements(args.elements)
    final = read_instances(args.netlist, args.top)
    reference = read_instances(args.reference, args.top)

    # check the chain flops against both netlists
    on_chain = set(chain_flops)
    if len(on_chain) != len(chain_flops):
        fail(f"{len(chain_flops) - len(on_chain)} flops are listed twice in {args.elements}")
    for name in chain_flops:
        if name not in final or not SCAN_FLOP.match(final[name]):
            fail(f"chain flop {name} is no scan flop of {args.netlist}")
        if name not in reference or not PLAIN_FLOP.match(reference[name]):
            fail(f"chain flop {name} is no flop of {args.reference}")

    # Flops of the reference that no chain holds take the state of the same flop in the final netlist.
    held = []
    for name, master in sorted(reference.items()):
        if name in on_chain or not SEQUENTIAL.match(master):
            continue
        if not any(pattern.match(master) for pattern, _ in REFERENCE_FLOPS):
            fail(f"reference register {name} is a {master}, which the bench has no model of")
        if name not in final or not PLAIN_FLOP.match(final[name]):
            fail(f"reference flop {name} is on no chain and no plain flop of {args.netlist}")
        held.append(name)
    spare = sorted(name for name, master in final.items()
                   if PLAIN_FLOP.match(master) and name not in reference)
    unknown = sorted(f"{name} ({master})" for name, master in final.items()
                     if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master) and not PLAIN_FLOP.match(master)
                     and not master.startswith("DLL"))
    if unknown:
        fail(f"sequential cells of unknown kind in {args.netlist}: {', '.join(unknown[:5])}")

    # pair the macros by name and master
    macros = sorted(name for name, master in final.items() if master in args.macros)
    for name in macros:
        if reference.get(name) != final[name]:
            fail(f"macro {name} ({final[name]}) has no twin in {args.reference}")
    if not macros:
        fail(f"no macros of {', '.join(args.macros)} in {args.netlist}")
    reference_macros = [name for name, master in reference.items() if master in args.macros]
    if len(reference_macros) != len(macros):
        fail(f"{len(reference_macros)} macros in {args.reference} against {len(macros)} in {args.netlist}")

    print(f"{len(chain_flops)} chain flops, {len(held)} flops outside the chains, {len(macros)} macros, "
          f"{len(spare)} flops of the final netlist alone")

    # Copy the reference with its own module name, RVT cells, and flops that the bench can load.
    with open(args.reference) as source, open(args.reference_output, "w") as target:
        target.write(f"// Written by scripts/scan_capture_bench.py from {args.reference}\n")
        for line in source:
            if line.startswith("module "):
                line = re.sub(rf"^module\s+{re.escape(args.top)}\s*\(", f"module {args.reference_top}(", line)
            match = INSTANCE.match(line)
            if match:
                for pattern, model in REFERENCE_FLOPS:
                    if pattern.match(match.group(1)):
                        line = line.replace(match.group(1), model, 1)
            target.write(THRESHOLD.sub("_ASAP7_75t_R", line))

    groups = sorted({group_of(name) for name in chain_flops})
    group_index = {group: index for index, group in enumerate(groups)}
    references = ("reference_clk_first", "reference_ring_first")

    # sizes and names for both benches
    source = f"// Written by scripts/scan_capture_bench.py from {args.elements}, {args.netlist} and {args.reference}\n"
    lines = [source]
    lines.append(f"  localparam int CHAIN_FLOPS = {len(chain_flops)};\n")
    lines.append(f"  localparam int HELD_FLOPS = {max(len(held), 1)};\n")
    lines.append(f"  localparam int HELD_COUNT = {len(held)};\n")
    lines.append(f"  localparam int MACRO_COUNT = {len(macros)};\n")
    lines.append(f"  localparam int GROUPS = {len(groups)};\n")
    lines.append(f"  localparam int SPARE_FLOPS = {len(spare)};\n")
    lines.append(string_array("string", "chain_flop_names", chain_flops))
    lines.append(string_array("string", "group_names", groups))
    lines.append(int_array("flop_group", [group_index[group_of(name)] for name in chain_flops]))
    lines.append(int_array("flop_on_ring", [int(clock == "ring_clk") for clock in clocks]))
    lines.append(string_array("string", "held_flop_names", held or ["none"]))
    lines.append(string_array("string", "macro_names", macros))
    with open(args.sizes_output, "w") as target:
        target.writelines(lines)

    # record tasks of the final netlist's run, which only read the netlist
    lines = [source]
    lines.append("\n  task automatic read_held_flops();\n")
    for index, name in enumerate(held):
        lines.append(f"    held_bits[{index}] = ~dut.{escaped(name)}.QN;\n")
    lines.append("  endtask\n")
    lines.append("\n  task automatic write_macros(input int file);\n")
    for index, name in enumerate(macros):
        macro = f"dut.{escaped(name)}"
        lines.append(f"    $fdisplay(file, \"macro {index} %b\", {macro}.read_word);\n")
        lines.append(f"    foreach ({macro}.memory[word]) $fdisplay(file, \"%b\", {macro}.memory[word]);\n")
    lines.append("  endtask\n")
    with open(args.record_output, "w") as target:
        target.writelines(lines)

    # load and read tasks of the references' run
    lines = [source]
    lines.append("\n  task automatic load_references();\n")
    for instance in references:
        for index, name in enumerate(chain_flops):
            lines.append(f"    {instance}.{escaped(name)}.state = load_bits[{index}];\n")
        for index, name in enumerate(held):
            lines.append(f"    {instance}.{escaped(name)}.state = held_bits[{index}];\n")
    lines.append("  endtask\n")
    lines.append("\n  task automatic read_macros(input int file);\n")
    for index, name in enumerate(macros):
        first = f"reference_clk_first.{escaped(name)}"
        second = f"reference_ring_first.{escaped(name)}"
        lines.append(f"    read_macro_line(file, {index});\n")
        lines.append(f"    if ($fscanf(file, \" %b\", {first}.read_word) != 1) fail(\"no read register of macro {name}\");\n")
        lines.append(f"    foreach ({first}.memory[word]) begin\n")
        lines.append(f"      if ($fscanf(file, \" %b\", {first}.memory[word]) != 1) fail(\"short array of macro {name}\");\n")
        lines.append("    end\n")
        lines.append(f"    note_macro({index}, unknown_bits({first}.read_word));\n")
        lines.append(f"    {second}.read_word = {first}.read_word;\n")
        lines.append(f"    {second}.memory = {first}.memory;\n")
    lines.append("  endtask\n")
    lines.append("\n  task automatic read_expectations();\n")
    for index, name in enumerate(chain_flops):
        lines.append(f"    expect_clk_first[{index}] = reference_clk_first.{escaped(name)}.state;\n")
        lines.append(f"    expect_ring_first[{index}] = reference_ring_first.{escaped(name)}.state;\n")
    lines.append("  endtask\n")
    with open(args.check_output, "w") as target:
        target.writelines(lines)
    print(f"wrote {args.reference_output}, {args.sizes_output}, {args.record_output} and {args.check_output}")


if __name__ == "__main__":
    main()
