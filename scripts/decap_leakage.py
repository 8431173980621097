#!/usr/bin/env python3
# Leakage of the decoupling cells

import argparse
import gzip
import os
import re
import subprocess
import sys


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--osdi", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "VOLTS", "CELSIUS"))
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--reference-liberty", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY"))
    parser.add_argument("--reference-factor", type=float, required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--block-power", type=float, required=True)
    parser.add_argument("--block-leakage", type=float, required=True)
    parser.add_argument("--balance", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--simulator", default="ngspice")
    return parser.parse_args()


# kit netlists

def read_subcircuits(paths):
    subcircuits = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        lines = []
        for raw in text.splitlines():
            if raw.startswith("+") and lines:
                lines[-1] += " " + raw[1:]
            else:
                lines.append(raw)
        name = None
        body = []
        for line in lines:
            # Drop the extraction's annotations, which start at the first $ field.
            line = re.split(r"\s\$", line, maxsplit=1)[0].strip()
            if not line or line.startswith("*"):
                continue
            words = line.split()
            keyword = words[0].lower()
            if keyword == ".subckt":
                name = words[1]
                body = [line]
            elif keyword == ".ends" and name is not None:
                body.append(line)
                subcircuits[name] = (path, body)
                name = None
            elif name is not None:
                body.append(line)
    print(f"read {len(subcircuits)} subcircuits from {len(paths)} netlists")
    return subcircuits


# Flatten a cell for a DC solve. Short the extracted resistors and drop the capacitors: at a leakage
# current their drops are far below a microvolt, and their milliohm values beside the transistors leave
# the solve so ill-conditioned that the supply current moved by half with the linear solver.
def cell_text(subcircuits, cell):
    if cell not in subcircuits:
        raise CheckError(f"no subcircuit {cell} in the kit's netlists")
    ports = subcircuits[cell][1][0].split()[2:]
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(first, second):
        first, second = find(first), find(second)
        if first == second:
            return
        if second in port_names and first in port_names:
            raise CheckError(f"{cell} shorts {first} to {second} through its resistors")
        if second in port_names:
            first, second = second, first
        parent[second] = first

    port_names = {port.lower() for port in ports}
    transistors = []

    # expand the cell with its parasitic subcircuits
    def expand(name, mapping, prefix, depth):
        if depth > 4:
            raise CheckError(f"{cell} nests its subcircuits too deep")
        for line in subcircuits[name][1][1:-1]:
            words = line.split()
            kind = words[0][0].lower()
            net = lambda node: mapping.get(node.lower(), prefix + node.lower())
            if kind == "m":
                if len(words) < 6:
                    raise CheckError(f"{name}: transistor line '{line}' has too few fields")
                settings = [word for word in words[6:] if not word.lower().startswith("w=")]
                transistors.append((prefix + words[0], [net(node) for node in words[1:5]], words[5], settings))
            elif kind == "x":
                called = words[-1]
                if called not in subcircuits:
                    raise CheckError(f"{name} calls {called}, which no kit netlist defines")
                formal = subcircuits[called][1][0].split()[2:]
                if len(formal) != len(words) - 2:
                    raise CheckError(f"{name} calls {called} with {len(words) - 2} nets for {len(formal)} pins")
                inner = {pin.lower(): net(actual) for pin, actual in zip(formal, words[1:-1])}
                expand(called, inner, prefix + words[0].lower() + ".", depth + 1)
            elif kind == "r":
                join(net(words[1]), net(words[2]))
            elif kind != "c":
                raise CheckError(f"{name}: no rule for the element '{words[0]}'")

    expand(cell, {port.lower(): port.lower() for port in ports}, "", 0)
    if not transistors:
        raise CheckError(f"{cell} has no transistor in the kit's netlists")

    # Name each internal net after the first transistor pin on it, since the extracted names hold dots.
    names = {port.lower(): port.lower() for port in ports}
    for device, nodes, _, _ in transistors:
        for node in nodes:
            names.setdefault(find(node), node.replace(".", "_").replace("%", "_"))

    # Write the transistors as N cards, which take the compiled BSIM-CMG model, with the width dropped,
    # which that model does not take. It counts fins alone.
    lines = [f".subckt {cell} {' '.join(ports)}"]
    gates = []
    for device, nodes, model, settings in transistors:
        nets = [names[find(node)] for node in nodes]
        lines.append(" ".join(["N" + device.replace(".", "_")] + nets + [model] + settings))
        gates.append((device, model[0].lower(), nets[1]))
    lines.append(".ends")
    return "\n".join(lines) + "\n", ports, gates


# one operating point a deck

# Read one rail's current with that rail at 0 V. The compiled model gives a transistor whose pins sit at
# the supply about 0.1 pA of rounding in its drain and source currents, which is a tenth of what a small
# decoupling cell leaks, while at 0 V the same currents are exact.
RAILS = {"VSS": ("i(vground)", 1.0), "VDD": ("i(vsupply)", -1.0)}


def operating_point(args, name, cell, text, ports, ties, corner, gates, rail):
    corner_name, volts, celsius = corner
    supply = float(volts)
    low = 0.0 if rail == "VSS" else -supply
    folder = os.path.join(args.work, corner_name)
    label = f"{name}_{rail.lower()}"
    nodes = []
    for port in ports:
        level = ties.get(port.upper())
        if level is None:
            raise CheckError(f"{name}: pin {port} has no level")
        nodes.append({"VDD": "supply", "VSS": "ground", "OPEN": f"open_{port}"}[level])
    fixed = {port.lower(): {"VDD": supply, "VSS": 0.0}.get(ties.get(port.upper())) for port in ports}
    probes = sorted({f"v(xcell.{gate})" for _, _, gate in gates if gate not in fixed})
    with open(os.path.join(folder, f"{label}.sp"), "w") as out:
        out.write(f"* {name} at {corner_name}, {volts} V, {celsius} C, {rail} at 0 V, written by scripts/decap_leakage.py\n")
        out.write(f".include {os.path.join(os.path.abspath(args.models), f'7nm_{corner_name}.pm')}\n")
        out.write(text + "\n")
        out.write(f"Xcell {' '.join(nodes)} {cell}\n")
        out.write(f"Vsupply supply 0 {low + supply:g}\n")
        out.write(f"Vground ground 0 {low:g}\n")
        # Start every N gate high and every P gate low, since the cell also has a solution with both off.
        start = {gate: low + supply if kind == "n" else low for _, kind, gate in gates if gate not in fixed}
        if start:
            out.write(".nodeset " + " ".join(f"v(xcell.{gate})={level:g}" for gate, level in sorted(start.items())) + "\n")
        out.write(f".temp {celsius}\n")
        # Tighten the current tolerance from its default of 1 pA, which is more than a decoupling cell leaks.
        out.write(".options abstol=1e-16 vntol=1e-10 reltol=1e-5\n")
        out.write(f".control\nop\nprint {RAILS[rail][0]} {' '.join(probes)}\n.endc\n.end\n")
    try:
        run = subprocess.run([args.simulator, "-b", f"{label}.sp"], cwd=folder, capture_output=True,
                             text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{name} at {corner_name}: the simulator did not run ({error})")
    output = run.stdout + run.stderr
    with open(os.path.join(folder, f"{label}.log"), "w") as log:
        log.write(output)
    if run.returncode != 0:
        raise CheckError(f"{name} at {corner_name}: the simulator ended with status {run.returncode}, see {folder}/{label}.log")
    for line in output.splitlines():
        if re.match(r"\s*(Error|.*fatal)", line, re.IGNORECASE):
            raise CheckError(f"{name} at {corner_name}: {line.strip()}, see {folder}/{label}.log")
    values = {}
    for probe in [RAILS[rail][0]] + probes:
        found = re.findall(rf"^{re.escape(probe)}\s*=\s*(\S+)\s*$", output, re.MULTILINE | re.IGNORECASE)
        if len(found) != 1:
            raise CheckError(f"{name} at {corner_name}: no {probe} in {folder}/{label}.log")
        try:
            values[probe] = float(found[0])
        except ValueError:
            raise CheckError(f"{name} at {corner_name}: unreadable {probe} {found[0]} in {folder}/{label}.log")

    # Check that every N gate sits high and every P gate low, the state in which the cell is a capacitor.
    for device, kind, gate in gates:
        level = fixed[gate] if gate in fixed else values[f"v(xcell.{gate})"] - low
        if level is None:
            raise CheckError(f"{name}: the gate of {device} is the open pin {gate}")
        if (kind == "n") != (level > supply / 2):
            raise CheckError(f"{name} at {corner_name}: the gate of {device} sits {level:.3f} V above VSS, "
                             "not in the cell's working state")
    return values[RAILS[rail][0]] * RAILS[rail][1]


# Run the cell with each rail at 0 V, and take the mean of the current out of VSS and into VDD as its leakage.
def simulate(args, name, cell, text, ports, ties, corner, gates=()):
    corner_name, volts, _ = corner
    os.makedirs(os.path.join(args.work, corner_name), exist_ok=True)
    with open(os.path.join(args.work, corner_name, ".spiceinit"), "w") as init:
        init.write(f"osdi {os.path.abspath(args.osdi)}\n")
    out_of_ground = operating_point(args, name, cell, text, ports, ties, corner, gates, "VSS")
    into_supply = operating_point(args, name, cell, text, ports, ties, corner, gates, "VDD")
    if min(out_of_ground, into_supply) <= 0:
        raise CheckError(f"{name} at {corner_name}: no leakage, {into_supply:.4e} A into VDD and {out_of_ground:.4e} A out of VSS")
    if abs(out_of_ground - into_supply) > args.balance / 100 * max(out_of_ground, into_supply):
        raise CheckError(f"{name} at {corner_name}: {into_supply:.4e} A into VDD against {out_of_ground:.4e} A out of VSS, "
                         f"more than {args.balance:g}% apart")
    return (out_of_ground + into_supply) / 2 * float(volts) * 1e9


# reference cell against its Liberty leakage

def liberty_states(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w?)W"?', text)
    if not unit:
        raise CheckError(f"no leakage power unit in {path}")
    scale = {"": 1e9, "m": 1e6, "u": 1e3, "n": 1.0, "p": 1e-3}[unit.group(1)]
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise CheckError(f"no cell {cell} in {path}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    inputs = set()
    pins = list(re.finditer(r"pin \((\w+)\)\s*\{", body))
    for index, pin in enumerate(pins):
        group = body[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
        if re.search(r"direction\s*:\s*input\b", group):
            inputs.add(pin.group(1))
    if not inputs:
        raise CheckError(f"no input pin of {cell} in {path}")
    states = []
    for group in re.findall(r"leakage_power \(\) \{(.*?)\}", body, re.DOTALL):
        value = re.search(r"value\s*:\s*([-\d.eE+]+)", group)
        when = re.search(r'when\s*:\s*"([^"]*)"', group)
        pin = re.search(r"related_pg_pin\s*:\s*(\w+)", group)
        if not (value and when and pin) or pin.group(1) != "VDD":
            continue
        ties = {}
        for negated, name in re.findall(r"(!?)(\w+)", when.group(1)):
            if name in inputs:
                ties[name.upper()] = "VSS" if negated else "VDD"
        states.append((when.group(1), ties, float(value.group(1)) * scale))
    if not states:
        raise CheckError(f"no leakage states of {cell} in {path}")
    return states


def check_reference(args, subcircuits, corners):
    print(f"== reference cell {args.reference} against its Liberty leakage")
    libraries = dict(args.reference_liberty)
    text, ports, _ = cell_text(subcircuits, args.reference)
    rows = []
    for corner in corners:
        if corner[0] not in libraries:
            raise CheckError(f"no reference Liberty for corner {corner[0]}")
        for index, (when, ties, liberty) in enumerate(liberty_states(libraries[corner[0]], args.reference)):
            levels = {"VDD": "VDD", "VSS": "VSS"}
            levels.update(ties)
            for port in ports:
                levels.setdefault(port.upper(), "OPEN")
            simulated = simulate(args, f"{args.reference}_{index}", args.reference, text, ports, levels, corner)
            ratio = simulated / liberty if liberty > 0 else float("inf")
            verdict = "ok" if 1 / args.reference_factor <= ratio <= args.reference_factor else "off"
            print(f"{corner[0]} {when}: deck {simulated * 1e3:.1f} pW, Liberty {liberty * 1e3:.1f} pW, ratio {ratio:.2f}, {verdict}")
            rows.append((corner[0], when, simulated, liberty, ratio, verdict))
    off = [row for row in rows if row[5] != "ok"]
    if off:
        raise CheckError(f"{len(off)} states of {args.reference} differ from Liberty by more than a factor of {args.reference_factor:g}")
    return rows


# decoupling cells in the layout

def count_cells(path, cells):
    counts = {cell: 0 for cell in cells}
    declared = None
    seen = 0
    others = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                seen += 1
                master = match.group(2)
                if master in counts:
                    counts[master] += 1
                elif master.startswith("DECAP"):
                    others[master] = others.get(master, 0) + 1
    if declared is None:
        raise CheckError(f"no COMPONENTS section in {path}")
    if seen != declared:
        raise CheckError(f"read {seen} of the {declared} components in {path}")
    if others:
        raise CheckError(f"decoupling cells without a measured leakage in {path}: "
                         + ", ".join(f"{master} {count}" for master, count in sorted(others.items())))
    if sum(counts.values()) == 0:
        raise CheckError(f"no decoupling cells in {path}")
    print(f"read {declared} components, {sum(counts.values())} decoupling cells, in {path}")
    return counts


def main():
    args = parse_args()
    corners = args.corner
    os.makedirs(args.work, exist_ok=True)
    report = []
    try:
        subcircuits = read_subcircuits(args.netlists)
        reference = check_reference(args, subcircuits, corners)

        # Count before the cells' runs, so that a layout without decoupling cells fails early.
        counts = count_cells(args.layout, args.cells)

        print("== decoupling cells")
        leakage = {}
        for cell in args.cells:
            text, ports, gates = cell_text(subcircuits, cell)
            if sorted(port.upper() for port in ports) != ["VDD", "VSS"]:
                raise CheckError(f"{cell} has pins {' '.join(ports)}, not VDD and VSS alone")
            leakage[cell] = [simulate(args, cell, cell, text, ports, {"VDD": "VDD", "VSS": "VSS"}, corner, gates) for corner in corners]
            print(f"{cell}: " + ", ".join(f"{corner[0]} {value * 1e3:.2f} pW" for corner, value in zip(corners, leakage[cell])))
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # table and totals
    names = [corner[0] for corner in corners]
    report.append(f"Decoupling cell leakage of {args.layout}, written by scripts/decap_leakage.py")
    report.append("")
    report.append(f"reference {args.reference}")
    for corner, when, simulated, liberty, ratio, verdict in reference:
        report.append(f"  {corner} {when}: deck {simulated * 1e3:.1f} pW, Liberty {liberty * 1e3:.1f} pW, ratio {ratio:.2f}")
    report.append("")
    report.append(f"{'cell':24} {'count':>7} " + " ".join(f"{name + ' pW':>10} {name + ' uW':>9}" for name in names))
    totals = [0.0] * len(corners)
    for cell in args.cells:
        row = f"{cell:24} {counts[cell]:7d} "
        parts = []
        for index, value in enumerate(leakage[cell]):
            totals[index] += value * counts[cell]
            parts.append(f"{value * 1e3:10.2f} {value * counts[cell] / 1e3:9.3f}")
        report.append(row + " ".join(parts))
    report.append(f"{'total':24} {sum(counts.values()):7d} " + " ".join(f"{'':10} {total / 1e3:9.3f}" for total in totals))
    report.append("")
    for corner, total in zip(corners, totals):
        report.append(f"total at {corner[0]} ({corner[1]} V, {corner[2]} C): {total / 1e3:.3f} uW")
    # Share the first corner's total, since the release's power figure is at TT.
    typical = totals[0] / 1e6
    report.append(f"share at {names[0]}: {100 * typical / args.block_power:.2g}% of the block's {args.block_power:g} mW, "
                  f"{100 * typical / args.block_leakage:.2g}% of its {args.block_leakage:g} mW of leakage")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"PASS: decoupling cell leakage of {sum(counts.values())} cells, {typical * 1e3:.3f} uW at {names[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
