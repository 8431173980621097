#!/usr/bin/env python3
# Probe of DRC markers of one rule: which neighbouring cell instances a marker needs
#
# For each site, the GDS is clipped to a small area around it and the rule alone is run on the clip, first as laid out,
# then with the decoupling cells of the clip replaced by plain filler of the same width, then with each cell instance
# that touches the site taken out in turn. The rule and the layers it reads are taken from the kit's deck when the
# probe runs, so that no line of the deck is kept in the project. A site whose marker does not reproduce on the clip
# fails the probe.

import argparse
import html
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--deck", required=True, help="the kit's DRC deck")
parser.add_argument("--rule", required=True)
parser.add_argument("--site", action="append", required=True, help="x0,y0,x1,y1 of a marker in um")
parser.add_argument("--decap-prefix", default="DECAP")
parser.add_argument("--filler", default="FILLER_ASAP7_75t_R")
parser.add_argument("--filler-width", type=float, default=0.108)
parser.add_argument("--margin", type=float, default=3.0)
args = parser.parse_args()

# the rule's line and the definitions of the layers it reads, from the deck
with open(args.deck) as file:
    deck = html.unescape(file.read()).splitlines()
rule_lines = [line for line in deck if f'output("{args.rule}"' in line]
if len(rule_lines) != 1:
    sys.exit(f"FAIL: {len(rule_lines)} lines of the deck output {args.rule}")
definitions = {}
for line in deck:
    match = re.match(r"\s*([a-z_][a-z0-9_]*)\s*=\s*(.+)$", line)
    if match and ("input(" in match.group(2) or re.search(r"[-&|+]", match.group(2))):
        definitions.setdefault(match.group(1), line.strip())
needed, order = [], []
pending = re.findall(r"\b([a-z_][a-z0-9_]*)\b", rule_lines[0])
while pending:
    name = pending.pop(0)
    if name in definitions and name not in needed:
        needed.append(name)
        pending += re.findall(r"\b([a-z_][a-z0-9_]*)\b", definitions[name].split("=", 1)[1])
work = tempfile.mkdtemp(prefix="drc_probe_")
script = os.path.join(work, "rule.drc")
with open(script, "w") as file:
    file.write("source($input)\nreport(\"probe\", $report)\n")
    for name in reversed(needed):
        file.write(definitions[name] + "\n")
    file.write(rule_lines[0].strip() + "\n")


def count(layout, site, instances, edit=None):
    """Markers of the rule that touch the site, on a cell of the given instances after edit, clipped to the area."""
    chosen = edit(layout, instances) if edit is not None else instances
    cell = layout.create_cell("PROBE")
    for index, trans in chosen:
        cell.insert(db.DCellInstArray(index, trans))
    clip = layout.clip(cell.cell_index(), site.enlarged(db.DVector(args.margin, args.margin)))
    layout.cell(clip).flatten(True)
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    gds = os.path.join(work, "clip.gds")
    report = os.path.join(work, "clip.lyrdb")
    layout.write(gds, options)
    layout.delete_cell(clip)
    layout.delete_cell(cell.cell_index())
    run = subprocess.run(["klayout", "-b", "-r", script, "-rd", f"input={gds}", "-rd", f"report={report}"],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(report):
        sys.exit(f"FAIL: the rule run ended with status {run.returncode}: {run.stderr[-400:]}")
    database = rdb.ReportDatabase("")
    database.load(report)
    os.remove(report)
    touching = site.enlarged(db.DVector(0.01, 0.01))
    found = 0
    for item in database.each_item():
        for value in item.each_value():
            box = None
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            if box is not None and box.overlaps(touching):
                found += 1
                break
    return found


def place(layout, index, trans):
    return (layout.cell(index).name, round(trans.disp.x, 3), round(trans.disp.y, 3))


def without(key):
    def edit(layout, instances):
        kept = [(index, trans) for index, trans in instances if place(layout, index, trans) != key]
        if len(kept) != len(instances) - 1:
            sys.exit(f"FAIL: no single instance {key}")
        return kept
    return edit


def decaps_as_filler(layout, instances):
    filler = layout.cell(args.filler)
    if filler is None:
        sys.exit(f"FAIL: no cell {args.filler} in the GDS")
    result = []
    for index, trans in instances:
        cell = layout.cell(index)
        if not cell.name.startswith(args.decap_prefix):
            result.append((index, trans))
            continue
        sites = int(round(cell.dbbox().width() / args.filler_width))
        for k in range(sites):
            result.append((filler.cell_index(), db.DCplxTrans(1, trans.angle, trans.is_mirror(),
                                                              trans.disp.x + args.filler_width * k, trans.disp.y)))
    return result


layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
failures = 0
for text in args.site:
    x0, y0, x1, y1 = map(float, text.split(","))
    site = db.DBox(x0, y0, x1, y1)
    area = site.enlarged(db.DVector(args.margin + 1, args.margin + 1))
    instances = [(inst.cell_index, inst.dcplx_trans) for inst in top.each_inst()
                 if not inst.is_regular_array() and inst.dbbox().overlaps(area)]
    instances += [(inst.cell_index, inst.dcplx_trans * db.DCplxTrans(a * inst.da + b * inst.db))
                  for inst in top.each_inst() if inst.is_regular_array() and inst.dbbox().overlaps(area)
                  for a in range(inst.na) for b in range(inst.nb)]
    base = count(layout, site, instances)
    print(f"site {text}: {base} markers of {args.rule} on the clip as laid out")
    if base == 0:
        print(f"FAIL: the marker at {text} does not reproduce on the clip")
        failures += 1
        continue
    print(f"  decoupling cells replaced by {args.filler}: {count(layout, site, instances, decaps_as_filler)}")
    touching = site.enlarged(db.DVector(0.15, 0.15))
    near = sorted({place(layout, index, trans) for index, trans in instances
                   if (layout.cell(index).dbbox().transformed(trans)).overlaps(touching)
                   and not layout.cell(index).name.startswith("VIA")})
    for key in near:
        print(f"  without {key[0]} at {key[1]}, {key[2]}: {count(layout, site, instances, without(key))}")
if failures:
    sys.exit(1)
print(f"PASS: every site of {args.rule} reproduced on its clip")
