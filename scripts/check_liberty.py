#!/usr/bin/env python3
# Timing model check against the port budgets

import argparse
import fnmatch
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
parser.add_argument("--slew", type=float, required=True, help="clock and data transition at the ports, in ps")
args = parser.parse_args()

failures = 0


def check(ok, text):
    global failures
    print(("PASS: " if ok else "FAIL: ") + text)
    if not ok:
        failures += 1


# read the sign-off configuration with its limits
def read_config(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        other = read_config(name)
        for key, value in other.items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                for inner, items in value.items():
                    config[key].setdefault(inner, [])
                    if isinstance(items, list):
                        config[key][inner] = items + config[key][inner]
            else:
                config.setdefault(key, value)
    return config


config = read_config(args.config)
clocks = config["timing"]["clock"]
ports = config["timing"]["port"]


def in_mode(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


# The first clock entry that matches binds, and every port entry that matches can only tighten.
def clock_limits(name, mode):
    for entry in clocks:
        if fnmatch.fnmatchcase(name, entry["name"]) and in_mode(entry, mode):
            hold, setup = entry["uncertainty_ns"]
            return entry["period_ns"] * 1000, setup * 1000, hold * 1000
    return None


def port_budget(name, mode, key):
    found = [entry[key] for entry in ports
             if key in entry and in_mode(entry, mode) and fnmatch.fnmatchcase(name, entry["name"])]
    if not found:
        return None
    return min(low for low, _ in found) * 1000, max(high for _, high in found) * 1000


# Parse Liberty into nested groups of (kind, arguments, attributes, children).
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]]+|[(){}:;,]')


def parse_liberty(path):
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        attributes = {}
        children = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
                continue
            position += 1
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                children.append((name, values, *group()))
                position += 1
            else:
                if tokens[position] == ";":
                    position += 1
                attributes.setdefault(name, values)
        return attributes, children

    tokens.append("}")
    attributes, children = group()
    return children[0]


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


# Look a table up at the given transition and load, between its points.
def lookup(table, templates, slew, load=None):
    kind, template, attributes, _ = table
    if template[0] == "scalar":
        return numbers(attributes["values"])[0]
    axes_group = templates[template[0]]
    axes = []
    for number in (1, 2):
        if f"variable_{number}" not in axes_group:
            break
        variable = axes_group[f"variable_{number}"]
        index = numbers(attributes.get(f"index_{number}", axes_group[f"index_{number}"]))
        axes.append((index, load if "capacitance" in variable else slew))
    values = numbers(attributes["values"])

    def weights(index, at):
        if len(index) == 1:
            return [(0, 1.0)]
        step = max(i for i in range(len(index) - 1) if i == 0 or index[i] <= at)
        share = (at - index[step]) / (index[step + 1] - index[step])
        return [(step, 1 - share), (step + 1, share)]

    if len(axes) == 1:
        return sum(values[i] * w for i, w in weights(*axes[0]))
    columns = len(axes[1][0])
    return sum(values[i * columns + j] * wi * wj for i, wi in weights(*axes[0]) for j, wj in weights(*axes[1]))


# Find the ports that a mode's constraints take out of the port budgets.
def exceptions(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    free = {"setup": set(), "hold": set()}
    for line in text.splitlines():
        command = line.split()[0] if line.split() else ""
        if command not in ("set_false_path", "set_max_delay"):
            continue
        named = set(re.findall(r"get_ports \{([^}]+)\}", line)) | set(re.findall(r"get_ports ([^\s{}\[\]]+)", line))
        if command == "set_max_delay" or ("-setup" not in line and "-hold" not in line):
            free["setup"] |= named
            free["hold"] |= named
        else:
            free["setup" if "-setup" in line else "hold"] |= named
    return free


late_outputs = {}
for mode in args.modes:
    for corner in args.corners:
        free = exceptions(os.path.join(args.views, f"{args.top}_{mode}_{corner}.sdc"))
        path = os.path.join(args.views, f"{args.top}_{mode}_{corner}.lib")
        print(f"reading {path}")
        library = parse_liberty(path)
        templates = {values[0]: attributes for kind, values, attributes, _ in library[3]
                     if kind.endswith("_template")}
        cells = [child for child in library[3] if child[0] == "cell"]
        check(len(cells) == 1 and cells[0][1] == [args.top], f"{mode} {corner}: one cell {args.top}")
        arrival = {}
        with open(os.path.join(args.views, "model", f"{mode}_{corner}.arrival")) as file:
            for line in file:
                name, value = line.split()
                arrival[name] = float(value)

        compared = 0
        worst = None
        faults = []
        pins = [child for child in cells[0][3] if child[0] == "pin"]
        pins += [child for bus in cells[0][3] if bus[0] == "bus" for child in bus[3] if child[0] == "pin"]
        for kind, values, attributes, groups in pins:
            name = values[0]
            direction = attributes.get("direction")
            for timing in (group for group in groups if group[0] == "timing"):
                clock = timing[2].get("related_pin")
                kind_of_arc = timing[2].get("timing_type")
                if (direction, kind_of_arc) not in (("input", "setup_rising"), ("input", "hold_rising"),
                                                    ("output", "rising_edge")):
                    continue
                limits = clock_limits(clock, mode)
                if limits is None or clock not in arrival:
                    faults.append(f"{name} is timed to {clock}, which has no clock limits or mean arrival")
                    continue
                period, setup_margin, hold_margin = limits
                latency = arrival[clock]
                tables = {table[0]: table for table in timing[3]}
                if direction == "input":
                    budget = port_budget(name, mode, "input_ns")
                    check_kind = "setup" if kind_of_arc == "setup_rising" else "hold"
                    if budget is None or name in free[check_kind]:
                        continue
                    value = max(lookup(tables[edge], templates, args.slew)
                                for edge in ("rise_constraint", "fall_constraint") if edge in tables)
                    if check_kind == "setup":
                        limit = period - setup_margin - budget[1] - latency
                    else:
                        limit = latency + budget[0] - hold_margin
                    margin = limit - value
                    label = f"{name} {check_kind} {value:.1f} ps, at most {limit:.1f} ps"
                else:
                    budget = port_budget(name, mode, "output_ns")
                    early = "sdf_cond" in timing[2]
                    check_kind = "hold" if early else "setup"
                    if budget is None or name in free[check_kind]:
                        continue
                    load = [entry["load_ff"] for entry in ports
                            if in_mode(entry, mode) and fnmatch.fnmatchcase(name, entry["name"]) and "load_ff" in entry]
                    delays = [lookup(tables[edge], templates, args.slew, max(load))
                              for edge in ("cell_rise", "cell_fall") if edge in tables]
                    if early:
                        value = min(delays)
                        limit = latency - budget[0] + hold_margin
                        margin = value - limit
                        label = f"{name} early clock-to-output {value:.1f} ps, at least {limit:.1f} ps"
                    else:
                        value = max(delays)
                        limit = period - setup_margin - budget[1] + latency
                        margin = limit - value
                        late_outputs.setdefault(mode, {}).setdefault(corner, {})[name] = value
                        label = f"{name} late clock-to-output {value:.1f} ps, at most {limit:.1f} ps"
                compared += 1
                if margin < 0:
                    faults.append(label)
                if worst is None or margin < worst[0]:
                    worst = (margin, label)
        summary = f"{mode} {corner}: {compared} port checks against the budgets, mean arrival " + \
            ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(arrival.items()))
        if worst:
            summary += f", least margin {worst[0]:.1f} ps ({worst[1]})"
        check(compared > 0 and not faults, summary)
        for fault in faults[:10]:
            print(f"FAIL: {mode} {corner}: {fault}")

# The fast model must be faster than the slow one at every output, which it is not if a session loaded both corners.
for mode, corners in late_outputs.items():
    slow, fast = args.corners[0], args.corners[-1]
    if slow == fast or slow not in corners or fast not in corners:
        continue
    slower = [name for name in corners[fast] if corners[fast][name] >= corners[slow].get(name, float("inf"))]
    check(not slower, f"{mode}: every late clock-to-output lower at {fast} than at {slow}"
          + (f", not {', '.join(sorted(slower)[:6])}" if slower else ""))

if failures:
    print(f"{failures} timing model checks failed")
    sys.exit(1)
print("PASS: timing models within the port budgets")
