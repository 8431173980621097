# Put the wires of the ECO's nets from the routing session's DEF into the patched DEF

import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def nets_section(lines, path):
    # first and last line of the NETS section, and each net's lines by name
    start = next((index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            fail(f"{path} line {index + 1}: expected a net, got {lines[index].strip()!r}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        entries[name] = (first, index + 1)
        order.append(name)
        index += 1
    return start, end, entries, order


def connections(text):
    # the ( instance pin ) pairs ahead of the first property or wire
    head = re.split(r"\+ ", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        fail(f"{args.nets} lists no net")
    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    _, _, patched_entries, order = nets_section(patched, args.patched)
    _, _, routed_entries, _ = nets_section(routed, args.routed)

    replacement = {}
    for name in names:
        if name not in patched_entries:
            fail(f"net {name} is not in the patched DEF")
        if name not in routed_entries:
            fail(f"net {name} is not a routed net of the routing session's DEF")
        old_text = "".join(patched[slice(*patched_entries[name])])
        new_text = "".join(routed[slice(*routed_entries[name])])
        if connections(old_text) != connections(new_text):
            fail(f"net {name} connects other pins in the two DEFs")
        if "+ ROUTED" not in new_text:
            if len(connections(new_text)) > 1:
                fail(f"net {name} has no wires in the routing session's DEF")
        if "+ ROUTED" in old_text:
            fail(f"net {name} still has wires in the patched DEF")
        replacement[patched_entries[name][0]] = (patched_entries[name][1], new_text)

    output = []
    index = 0
    while index < len(patched):
        if index in replacement:
            end, text = replacement[index]
            output.append(text)
            index = end
        else:
            output.append(patched[index])
            index += 1
    with open(args.output, "w") as handle:
        handle.write("".join(output))
    print(f"PASS: wires of {len(names)} nets put into {args.output}")


if __name__ == "__main__":
    main()
