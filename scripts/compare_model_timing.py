#!/usr/bin/env python3
# Timing models against flat timing in the parent

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True, help="folder of the MODE_CORNER.model and .flat session results")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="ps that a model may be more optimistic than flat")
parser.add_argument("--latency-free-ports", nargs="*", default=[],
                    help="inputs whose setup is bounded only by a maximum delay that ignores clock latency")
args = parser.parse_args()

failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL: {text}")


# read one session's results: {port: (direction, {"setup": slack or None, "hold": ...})} and its other lines
def read_session(path, view, mode, corner):
    ports = {}
    other = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split() != ["session", view, mode, corner]:
        raise ValueError(f"{path} is not the {view} session of {mode} at {corner}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if fields[:1] == ["port"] and len(fields) == 3 and fields[2] == "clock":
            ports[fields[1]] = ("clock", {})
        elif fields[:1] == ["port"] and len(fields) == 7 and fields[3] == "setup" and fields[5] == "hold":
            slacks = {check: None if value == "-" else float(value)
                      for check, value in (("setup", fields[4]), ("hold", fields[6]))}
            ports[fields[1]] = (fields[2], slacks)
        elif fields[:1] in (["internal_hold"], ["hold"]) and len(fields) == 3:
            other[" ".join(fields[:2])] = float(fields[2])
        elif fields[:1] == ["seconds"] and len(fields) == 2:
            other["seconds"] = float(fields[1])
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if "seconds" not in other:
        raise ValueError(f"{path} has no seconds line, so the session did not end")
    return ports, other


def bus_of(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def text(value):
    return "-" if value is None else f"{value:.1f}"


worst_by_scene = []
for mode in args.modes:
    for corner in args.corners:
        scene = f"{mode} {corner}"
        sessions = {}
        try:
            for view in ("model", "flat"):
                path = os.path.join(args.results, f"{mode}_{corner}.{view}")
                print(f"reading {path}")
                sessions[view] = read_session(path, view, mode, corner)
        except (OSError, ValueError) as error:
            fail(f"{scene}: {error}")
            continue
        (model, _), (flat, flat_other) = sessions["model"], sessions["flat"]

        for port in sorted(set(model) ^ set(flat)):
            fail(f"{scene}: port {port} is in the {'model' if port in model else 'flat'} session alone")

        # compare each bit, and gather the worst of each bus
        latency_free_seen = set()
        groups = {}
        compared = 0
        worst = {"setup": None, "hold": None}
        for port in sorted(set(model) & set(flat)):
            direction, model_slacks = model[port]
            flat_direction, flat_slacks = flat[port]
            if direction != flat_direction:
                fail(f"{scene}: port {port} is {direction} in the model session and {flat_direction} flat")
                continue
            group = groups.setdefault(bus_of(port), {"bits": 0, "direction": direction})
            group["bits"] += 1
            for check in ("setup", "hold"):
                ours, theirs = model_slacks.get(check), flat_slacks.get(check)
                if (ours is None) != (theirs is None):
                    shown = ["untimed" if value is None else f"{value:.1f} ps" for value in (ours, theirs)]
                    fail(f"{scene}: {port} {check} is timed {'by the model alone' if theirs is None else 'flat alone'}"
                         f" (model {shown[0]}, flat {shown[1]})")
                    continue
                if ours is None:
                    continue

                # A model arc counts the block's clock insertion, which a latency-free bound leaves out, so only the flat bound is judged.
                if check == "setup" and port in args.latency_free_ports:
                    print(f"{scene}: {port} setup not compared, bounded without clock latency: "
                          f"model {ours:.1f} ps, flat {theirs:.1f} ps")
                    latency_free_seen.add(port)
                    if theirs < 0:
                        fail(f"{scene}: {port} misses its latency-free bound flat by {-theirs:.1f} ps")
                    continue
                compared += 1
                difference = ours - theirs
                for key, value, pick in ((f"{check} model", ours, min), (f"{check} flat", theirs, min),
                                         (f"{check} difference", difference, max)):
                    group[key] = value if group.get(key) is None else pick(group[key], value)
                if worst[check] is None or difference > worst[check][0]:
                    worst[check] = (difference, port)
                if difference > args.tolerance:
                    fail(f"{scene}: {port} {check}: model {ours:.1f} ps, flat {theirs:.1f} ps, "
                         f"model optimistic by {difference:.1f} ps")

        # table of the ports, buses grouped at their worst bit
        print(f"{scene}: slack in ps, model and flat, and the largest model minus flat of any bit")
        header = f"  {'port':<18} {'bits':>4}  {'setup model':>11} {'flat':>9} {'diff':>6}  {'hold model':>10} {'flat':>9} {'diff':>6}"
        print(header)
        for name, group in groups.items():
            if group["direction"] == "clock":
                print(f"  {name:<18} {group['bits']:>4}  clock")
                continue
            print(f"  {name:<18} {group['bits']:>4}  {text(group.get('setup model')):>11} {text(group.get('setup flat')):>9}"
                  f" {text(group.get('setup difference')):>6}  {text(group.get('hold model')):>10}"
                  f" {text(group.get('hold flat')):>9} {text(group.get('hold difference')):>6}")
        seconds = ", ".join(f"{view} {sessions[view][1]['seconds']:.1f} s" for view in ("model", "flat"))
        print(f"{scene}: {compared} port checks compared; sessions {seconds}")
        if "internal_hold parent" in flat_other:
            print(f"{scene}: hold between registers {flat_other['internal_hold parent']:.1f} ps in the parent, "
                  f"{flat_other.get('internal_hold block', float('nan')):.1f} ps in the block alone "
                  f"(worst hold of the block alone {flat_other.get('hold block', float('nan')):.1f} ps), for information")
        for port in sorted(set(args.latency_free_ports) - latency_free_seen):
            fail(f"{scene}: latency-free port {port} has no setup slack in both sessions")
        if compared == 0:
            fail(f"{scene}: no port is timed in either session")
            continue
        worst_by_scene.append(f"{scene} setup {worst['setup'][0]:+.1f} ps ({worst['setup'][1]}), "
                              f"hold {worst['hold'][0]:+.1f} ps ({worst['hold'][1]})"
                              if worst["setup"] and worst["hold"] else f"{scene} {worst}")

if failures:
    print(f"{failures} model timing checks failed")
    sys.exit(1)
print(f"PASS: timing models within {args.tolerance:g} ps of flat timing in the parent; worst model minus flat: "
      + "; ".join(worst_by_scene))
