#!/usr/bin/env python3
"""Spare cell map of a layout, from the layout figures"""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--figures", required=True)
parser.add_argument("--kinds", required=True, help="kind and cell pairs of SPARE_KINDS")
parser.add_argument("--tie", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# read the cluster corners
clusters = []
used = {}
with open(args.figures) as figures:
    for line in figures:
        words = line.split()
        if len(words) == 4 and words[0] == "spare_cluster":
            clusters.append((words[1], float(words[2]), float(words[3])))
        elif len(words) == 4 and words[0] == "spare_used":
            used.setdefault(words[1], []).append(words[2])
        elif len(words) == 2 and words[0] == "spare_clusters":
            expected = int(words[1])
if not clusters:
    print(f"FAIL: no spare cluster in {args.figures}")
    sys.exit(1)
unknown = sorted(set(used) - {name for name, x, y in clusters})
if unknown:
    print(f"FAIL: used spares in clusters without a corner: {', '.join(unknown)}")
    sys.exit(1)
if len(clusters) != expected:
    print(f"FAIL: {len(clusters)} cluster corners in {args.figures}, against {expected} clusters")
    sys.exit(1)

# write the map
pairs = args.kinds.split()
cells = " ".join(f"{pairs[i]}={pairs[i + 1]}" for i in range(0, len(pairs), 2))
with open(args.output, "w") as output:
    output.write("# Spare cell clusters of a routed layout, written by scripts/spare_map.py from its layout figures\n")
    output.write(f"# each cluster: {cells}, tie={args.tie}\n")
    output.write("# instance spare_REGION_N_KIND, tie net spare_REGION_N_low; lower-left corner in um\n")
    output.write("# kinds used by an ECO, or none\n")
    output.write("# cluster region x y used\n")
    for name, x, y in sorted(clusters, key=lambda c: (c[0].split("_")[1], int(c[0].split("_")[2]))):
        kinds = ",".join(sorted(used.get(name, []))) or "none"
        output.write(f"{name} {name.split('_')[1]} {x:.3f} {y:.3f} {kinds}\n")
print(f"wrote {len(clusters)} clusters, {sum(len(kinds) for kinds in used.values())} spares used, to {args.output}")
