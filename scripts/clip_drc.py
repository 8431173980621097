#!/usr/bin/env python3
# Clip DRC of the nets that an ECO touched

import argparse
import collections
import concurrent.futures
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the ECO's routed DEF")
    parser.add_argument("--base-def", help="the base's routed DEF, whose wires of the touched nets the ECO removed")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--deck", required=True, help="the kit's DRC deck")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("--margin", type=float, default=1.5, help="context around each window in um")
    parser.add_argument("--halo", type=float, default=0.2, help="reach of a net's shapes into a neighbouring window in um")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds for one run of the deck")
    parser.add_argument("--klayout", default="klayout")
    return parser.parse_args()


def statements(lines):
    """Token lists of the statements of a DEF section, each ending at its ';'."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise CheckError(f"unterminated statement: {' '.join(tokens[:8])}")


# DEF orientation as a KLayout rotation or mirror
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


def unescape(name):
    return name.replace("\\", "")


def read_lef(path, macros, vias):
    """Macro sizes and pin shapes, and via extents, in um."""
    stack = []
    pending = []
    try:
        file = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with file:
        for raw in file:
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            if pending:
                pending += words
                if pending[-1] != ";":
                    continue
                words, pending = pending, []
            kind = stack[-1][0] if stack else None
            name = stack[-1][1] if stack else None

            # skip blocks that hold no pin or via geometry
            if kind == "skip":
                if words == ["END", name]:
                    stack.pop()
                continue
            if words[0] in ("RECT", "POLYGON") and words[-1] != ";":
                pending = words
                continue
            if kind is None:
                if words[0] == "MACRO":
                    macros[words[1]] = {"size": None, "origin": (0.0, 0.0), "pins": collections.defaultdict(list)}
                    stack.append(("macro", words[1]))
                elif words[0] == "VIA" and words[-1] != ";":
                    vias[words[1]] = db.DBox()
                    stack.append(("via", words[1]))
                elif words == ["END", "LIBRARY"]:
                    break
                elif words[-1] != ";":
                    stack.append(("skip", words[1] if len(words) > 1 else words[0]))
                continue

            # pin and via shapes
            numbers = [float(word) for word in words[1:-1] if re.fullmatch(r"-?[0-9.]+(e-?\d+)?", word)]
            if kind in ("port", "via") and words[0] in ("RECT", "POLYGON"):
                if words[1] == "MASK":
                    numbers = numbers[1:]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise CheckError(f"{path}: cannot read {' '.join(words)}")
                box = db.DBox()
                for k in range(0, len(numbers), 2):
                    box += db.DPoint(numbers[k], numbers[k + 1])
                if kind == "via":
                    vias[name] = vias[name] + box
                else:
                    macro, pin = stack[-3][1], stack[-2][1]
                    macros[macro]["pins"][pin].append(box)
            elif words[0] == "END":
                if len(words) == 1 and kind in ("port", "obs"):
                    stack.pop()
                elif len(words) == 2 and words[1] == name:
                    stack.pop()
                elif len(words) == 1:
                    raise CheckError(f"{path}: END without a name in {kind} {name}")
            elif kind == "macro":
                if words[0] == "SIZE":
                    macros[name]["size"] = (numbers[0], numbers[1])
                elif words[0] == "ORIGIN":
                    macros[name]["origin"] = (numbers[0], numbers[1])
                elif words[0] == "PIN":
                    stack.append(("pin", words[1]))
                elif words[0] == "OBS":
                    stack.append(("obs", None))
            elif kind == "pin" and words[0] == "PORT":
                stack.append(("port", None))
    if stack and stack[-1][0] != "skip":
        raise CheckError(f"{path}: {stack[-1][0]} {stack[-1][1]} has no END")


def via_extent(tokens):
    """Extent of a DEF via definition, in DEF units around its origin."""
    box = db.Box()
    values = {}
    k = 0
    while k < len(tokens):
        if tokens[k] == "+" and k + 1 < len(tokens):
            key = tokens[k + 1]
            if key == "RECT":
                numbers = [int(t) for t in tokens[k + 3:k + 11] if re.fullmatch(r"-?\d+", t)]
                if len(numbers) != 4:
                    raise CheckError(f"cannot read the via rectangle {' '.join(tokens[k:k + 11])}")
                box += db.Box(*numbers)
                k += 11
                continue
            if key == "POLYGON":
                k += 3
                while k < len(tokens) and tokens[k] != "+":
                    if tokens[k] == "(":
                        box += db.Point(int(tokens[k + 1]), int(tokens[k + 2]))
                        k += 4
                    else:
                        k += 1
                continue
            numbers = []
            k += 2
            while k < len(tokens) and tokens[k] != "+":
                if re.fullmatch(r"-?\d+", tokens[k]):
                    numbers.append(int(tokens[k]))
                k += 1
            values[key] = numbers
            continue
        k += 1
    if "CUTSIZE" in values:
        cut_x, cut_y = values["CUTSIZE"]
        space_x, space_y = values.get("CUTSPACING", [0, 0])
        rows, columns = values.get("ROWCOL", [1, 1])
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        enclosure = values.get("ENCLOSURE", [0, 0, 0, 0])
        reach_x = max(enclosure[0], enclosure[2])
        reach_y = max(enclosure[1], enclosure[3])
        origin = values.get("ORIGIN", [0, 0])
        box += db.Box(-width // 2 - reach_x, -height // 2 - reach_y, width // 2 + reach_x, height // 2 + reach_y)
        box = box.moved(origin[0], origin[1])
    return box


def read_def(path, touched, macros, lef_vias, optional=False):
    """Die area and the shapes of the touched nets (wires, vias, pins), in um. With optional, a net that the DEF
    lacks or leaves without wires is passed over."""
    try:
        file = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    units = None
    die = None
    def_vias = {}
    components = {}
    io_pins = collections.defaultdict(list)
    shapes = collections.defaultdict(list)
    found = set()
    section = None
    lines = []
    skipping = False
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue

            # sections, read whole
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = db.Box()
                    for k in range(0, len(numbers), 2):
                        die += db.Point(numbers[k], numbers[k + 1])
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    lines = []
                continue
            if words[:2] != ["END", section]:
                if section != "NETS":
                    lines.append(line)
                    continue

                # Nets are read one statement at a time, and those not touched are only skipped.
                if ";" in words[:-1]:
                    raise CheckError(f"{path}: a statement that ends inside the line '{line.strip()[:80]}'")
                if skipping:
                    skipping = words[-1] != ";"
                    continue
                if not lines and words[0] == "-" and unescape(words[1]) not in touched:
                    skipping = words[-1] != ";"
                    continue
                lines.append(line)
                if words[-1] == ";":
                    read_nets(lines, touched, shapes, found)
                    lines = []
                continue

            # end of a section
            if section == "VIAS":
                for tokens in statements(lines):
                    if tokens and tokens[0] == "-":
                        def_vias[tokens[1]] = via_extent(tokens[2:])
            elif section == "COMPONENTS":
                for tokens in statements(lines):
                    if not tokens or tokens[0] != "-":
                        continue
                    for k, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "COVER"):
                            components[tokens[1]] = (tokens[2], int(tokens[k + 2]), int(tokens[k + 3]), tokens[k + 5])
                            break
            elif section == "PINS":
                for tokens in statements(lines):
                    read_pin(tokens, io_pins)
            elif section == "NETS" and lines:
                read_nets(lines, touched, shapes, found)
            section = None
    if units is None or die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    missing = sorted(set(touched) - found)
    if missing and not optional:
        raise CheckError(f"{len(missing)} touched nets are not in {path}: {', '.join(missing[:10])}")

    # wires, vias and pins in um
    scale = 1.0 / units
    result = {}
    for net in touched:
        boxes = []
        wires = 0
        for kind, box, extra in shapes[net]:
            if kind == "wire":
                boxes.append(box)
                wires += 1
            elif kind == "via":
                extent = def_vias.get(extra)
                if extent is not None:
                    boxes.append(extent.moved(box.left, box.bottom))
                elif extra in lef_vias:
                    lef = lef_vias[extra]
                    boxes.append(db.Box(box.left + round(lef.left * units), box.bottom + round(lef.bottom * units),
                                        box.left + round(lef.right * units), box.bottom + round(lef.top * units)))
                else:
                    raise CheckError(f"via {extra} of net {net} is defined neither in the DEF nor in a LEF")
            elif kind == "pin":
                instance, pin = extra
                if instance == "PIN":
                    if unescape(pin) not in io_pins:
                        raise CheckError(f"block pin {pin} of net {net} is not in the DEF's PINS")
                    boxes += io_pins[unescape(pin)]
                    continue
                if instance not in components:
                    raise CheckError(f"instance {instance} of net {net} is not placed in the DEF")
                macro_name, x, y, orientation = components[instance]
                macro = macros.get(macro_name)
                if macro is None or macro["size"] is None:
                    raise CheckError(f"cell {macro_name} of {instance} is in no LEF")
                if pin not in macro["pins"]:
                    raise CheckError(f"cell {macro_name} has no pin {pin} in the LEFs")
                trans = db.DTrans(ORIENTATIONS[orientation], 0, 0)
                outline = trans * db.DBox(0, 0, macro["size"][0], macro["size"][1])
                place = db.DTrans(db.DVector(x * scale - outline.left, y * scale - outline.bottom)) * trans
                origin = db.DVector(*macro["origin"])
                for pin_box in macro["pins"][pin]:
                    moved = place * pin_box.moved(origin)
                    boxes.append(db.Box(round(moved.left * units), round(moved.bottom * units),
                                        round(moved.right * units), round(moved.top * units)))
        if wires == 0:
            if optional:
                continue
            raise CheckError(f"touched net {net} has no wire in {path}")
        result[net] = [box.to_dtype(scale) for box in boxes]
    return die.to_dtype(scale), result


def read_pin(tokens, io_pins):
    """Shapes of one block pin, placed, in DEF units."""
    if not tokens or tokens[0] != "-":
        return
    name = unescape(tokens[1])
    pending = []
    k = 2
    while k < len(tokens):
        if tokens[k] == "LAYER":
            numbers = []
            k += 2
            while k < len(tokens) and len(numbers) < 4:
                if re.fullmatch(r"-?\d+", tokens[k]):
                    numbers.append(int(tokens[k]))
                k += 1
            pending.append(db.Box(*numbers))
            continue
        if tokens[k] == "POLYGON":
            box = db.Box()
            k += 2
            while k < len(tokens) and tokens[k] != "+":
                if tokens[k] == "(":
                    box += db.Point(int(tokens[k + 1]), int(tokens[k + 2]))
                    k += 4
                else:
                    k += 1
            pending.append(box)
            continue
        if tokens[k] in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(tokens[k + 2]), int(tokens[k + 3]), tokens[k + 5]
            trans = db.Trans(ORIENTATIONS[orientation], x, y)
            io_pins[name] += [trans * box for box in pending]
            pending = []
            k += 6
            continue
        k += 1


def read_nets(lines, touched, shapes, found):
    """Wires, vias and pin connections of the touched nets among the given lines of the NETS section."""
    for tokens in statements(lines):
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = unescape(tokens[1])
        if net not in touched:
            continue
        found.add(net)
        connections = True
        routing = False
        last = None
        k = 2
        while k < len(tokens):
            token = tokens[k]
            if token == "(" and connections:
                shapes[net].append(("pin", None, (tokens[k + 1], tokens[k + 2])))
                k = tokens.index(")", k) + 1
                continue
            if token == "+":
                connections = False
                routing = k + 1 < len(tokens) and tokens[k + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                last = None
                k += 3 if routing else 2
                continue
            if not routing:
                k += 1
                continue
            if token == "NEW":
                last = None
                k += 2
                continue
            if token == "(":
                end = tokens.index(")", k)
                values = tokens[k + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                if last is not None:
                    segment = db.Box(min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))
                    shapes[net].append(("wire", segment, None))
                else:
                    shapes[net].append(("wire", db.Box(x, y, x, y), None))
                last = point
                k = end + 1
                continue
            if token == "RECT":
                end = tokens.index(")", k)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[k + 2:end])
                shapes[net].append(("wire", db.Box(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), None))
                k = end + 1
                continue
            if token in ("MASK", "STYLE", "TAPERRULE"):
                k += 2
                continue
            if token == "TAPER":
                k += 1
                continue
            if token == "VIRTUAL":
                end = tokens.index(")", k)
                values = tokens[k + 2:end]
                last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                k = end + 1
                continue
            if last is None:
                raise CheckError(f"net {net}: {token} before any point")
            if token in ORIENTATIONS and shapes[net] and shapes[net][-1][0] == "via":
                k += 1
                continue
            shapes[net].append(("via", db.Box(last[0], last[1], last[0], last[1]), token))
            k += 1


class Grid:
    """The die split into equal windows, as many in each direction as whole or part windows of the nominal size."""

    # Sign-off's windows divide the die evenly (9.831 x 9.975 um in dru) rather than step 10 um from its corner.

    def __init__(self, die, size):
        self.die = die
        self.columns = max(1, math.ceil(die.width() / size - 1e-9))
        self.rows = max(1, math.ceil(die.height() / size - 1e-9))
        self.width = die.width() / self.columns
        self.height = die.height() / self.rows

    def box(self, column, row):
        return db.DBox(self.die.left + column * self.width, self.die.bottom + row * self.height,
                       self.die.left + (column + 1) * self.width, self.die.bottom + (row + 1) * self.height)

    def windows(self, box):
        first_column = max(0, math.floor((box.left - self.die.left) / self.width))
        last_column = min(self.columns - 1, math.floor((box.right - self.die.left) / self.width))
        first_row = max(0, math.floor((box.bottom - self.die.bottom) / self.height))
        last_row = min(self.rows - 1, math.floor((box.top - self.die.bottom) / self.height))
        return [(column, row) for column in range(first_column, last_column + 1) for row in range(first_row, last_row + 1)]

    def owns(self, window, point):
        """Whether the point lies in the window, each point of the die in exactly one window."""
        column, row = window
        x = (point.x - self.die.left) / self.width
        y = (point.y - self.die.bottom) / self.height
        if not (0 <= x <= self.columns and 0 <= y <= self.rows):
            return False
        return min(math.floor(x), self.columns - 1) == column and min(math.floor(y), self.rows - 1) == row


def clip_deck(deck, work):
    """A copy of the kit's deck for small flat clips, with every rule as it is."""
    try:
        with open(deck, newline="") as file:
            text = file.read()
    except OSError as error:
        raise CheckError(f"cannot read the deck {deck}: {error}")

    # Run on one thread, so that the jobs alone set the CPU count.
    text, count = re.subn(r"^threads\(\d+\)", "threads(1)", text, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"the deck {deck} sets the thread count {count} times, expected once")

    # Run flat: on a flat clip the hierarchical mode gives the same markers about a third slower.
    text, count = re.subn(r"^deep(?=\r?$)", "flat", text, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"the deck {deck} turns on the hierarchical mode {count} times, expected once")
    path = os.path.join(work, "deck" + os.path.splitext(deck)[1])
    with open(path, "w", newline="") as file:
        file.write(text)
    return path


def read_gds(path, die):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, expected one")
    extent = tops[0].dbbox()
    if any(abs(a - b) > 0.002 for a, b in zip((extent.left, extent.bottom, extent.right, extent.top),
                                                 (die.left, die.bottom, die.right, die.top))):
        raise CheckError(f"{path} spans {extent}, not the DEF's die {die}")
    return layout, tops[0]


def write_clip(layout, top, box, path, skip_digest=None):
    """Write the flat clip unless its shapes have the given digest; the digest of its shapes."""
    clip = layout.clip(top.cell_index(), box)
    cell = layout.cell(clip)
    cell.flatten(True)
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        shapes = sorted(shape.to_s() for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{layout.get_info(index)}\n".encode())
            digest.update("\n".join(shapes).encode())
    digest = digest.hexdigest()
    if digest != skip_digest:
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        layout.write(path, options)
    layout.delete_cell(clip)
    return digest


def run_deck(args, deck, gds, report):
    """Run the deck on one clip; the time in seconds."""
    if os.path.exists(report):
        os.remove(report)
    log = os.path.splitext(report)[0] + ".log"
    start = time.time()
    with open(log, "w") as output:
        try:
            run = subprocess.run([args.klayout, "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                 stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the deck ran over {args.timeout:.0f} s on {gds}, see {log}")
        except OSError as error:
            raise CheckError(f"cannot start {args.klayout}: {error}")
    with open(log, errors="replace") as file:
        text = file.read()
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if run.returncode != 0 or errors:
        detail = "\n".join(errors[:3]) or text[-600:]
        raise CheckError(f"the deck ended with status {run.returncode} on {gds}, see {log}:\n{detail}")
    if not os.path.isfile(report):
        raise CheckError(f"the deck wrote no report for {gds}, see {log}")
    return time.time() - start


def rule_name(category):
    name = category.name().split(" :")[0].strip()
    if not name:
        name = category.description.split(" :")[0].strip()
    return name or f"category {category.rdb_id()}"


def read_markers(report, grid, window):
    """Markers of each rule whose centre lies in the window, as a count of each marker box."""
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        raise CheckError(f"cannot read the rule report {report}: {error}")
    cells = list(database.each_cell())
    if len(cells) > 1:
        raise CheckError(f"{report} holds markers in {len(cells)} cells, expected the flat clip alone")
    names = {}
    for category in database.each_category():
        names[category.rdb_id()] = rule_name(category)
    markers = {name: collections.Counter() for name in names.values()}
    for item in database.each_item():
        if item.category_id() not in names:
            raise CheckError(f"{report}: a marker of an unknown rule")
        box = db.DBox()
        for value in item.each_value():
            if value.is_box():
                box += value.box()
            elif value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_path():
                box += value.path().bbox()
        if box.empty():
            raise CheckError(f"{report}: a marker of {names[item.category_id()]} with no shape")
        if grid.owns(window, box.center()):
            key = tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top))
            markers[names[item.category_id()]][key] += 1
    if not markers:
        raise CheckError(f"{report} has no rule")
    return markers


def main():
    args = parse_args()
    args.work = os.path.abspath(args.work)
    started = time.time()

    # read the touched nets
    try:
        with open(args.nets) as file:
            touched = {unescape(line.strip()) for line in file if line.strip() and not line.startswith("#")}
    except OSError as error:
        raise CheckError(f"cannot read the net list {args.nets}: {error}")
    if not touched:
        raise CheckError(f"no net in {args.nets}")
    print(f"{len(touched)} touched nets in {args.nets}", flush=True)

    # find their shapes in the DEF, with the pins from the LEFs
    macros, lef_vias = {}, {}
    for lef in args.lef:
        read_lef(lef, macros, lef_vias)
    die, net_shapes = read_def(args.layout, touched, macros, lef_vias)
    grid = Grid(die, args.window)
    print(f"read {args.layout} in {time.time() - started:.0f} s: die {die.width():.3f} x {die.height():.3f} um "
          f"in {grid.columns} x {grid.rows} windows of {grid.width:.3f} x {grid.height:.3f} um", flush=True)

    # The windows where the base layout had wires of the touched nets are checked too, since the ECO removed them.
    if args.base_def:
        base_die, base_shapes = read_def(args.base_def, touched, macros, lef_vias, optional=True)
        if (base_die.left, base_die.bottom, base_die.right, base_die.top) != (die.left, die.bottom, die.right, die.top):
            raise CheckError(f"the die of {args.base_def} differs from the ECO's")
        for net, boxes in base_shapes.items():
            net_shapes.setdefault(net, []).extend(boxes)
        print(f"read the touched nets' base wires from {args.base_def}", flush=True)

    # find the windows that the nets cross
    windows = {}
    for net in sorted(net_shapes):
        for box in net_shapes[net]:
            for window in grid.windows(box.enlarged(db.DVector(args.halo, args.halo))):
                windows.setdefault(window, set()).add(net)
    if not windows:
        raise CheckError("the touched nets cross no window")
    order = sorted(windows, key=lambda window: (window[1], window[0]))
    print(f"{len(order)} windows crossed by the touched nets: "
          f"{' '.join(f'{column},{row}' for column, row in order)}", flush=True)

    # clip each window with its margin from both layouts
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    deck = clip_deck(args.deck, args.work)
    margin = db.DVector(args.margin, args.margin)
    tasks = []
    digests = {}
    identical = set()
    for side, path in (("base", args.base_gds), ("eco", args.eco_gds)):
        layout, top = read_gds(path, die)
        for window in order:
            folder = os.path.join(args.work, f"window_{window[0]}_{window[1]}")
            os.makedirs(folder, exist_ok=True)
            gds = os.path.join(folder, f"{side}.gds")

            # Skip the run on an ECO clip whose shapes are exactly the base clip's, since the deck gives the same markers.
            digests[(window, side)] = write_clip(layout, top, grid.box(*window).enlarged(margin), gds,
                                                 digests.get((window, "base")))
            if side == "eco" and digests[(window, side)] == digests[(window, "base")]:
                identical.add(window)
                continue
            tasks.append((window, side, gds, os.path.join(folder, f"{side}.lyrdb")))
        del layout
        print(f"clipped {len(order)} windows of {path} with a margin of {args.margin} um "
              f"({time.time() - started:.0f} s)", flush=True)
    print(f"{len(identical)} ECO clips have exactly the shapes of their base clip, and take its markers", flush=True)

    # run the deck on every clip
    times = {}
    markers = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {pool.submit(run_deck, args, deck, gds, report): (window, side, gds, report)
                   for window, side, gds, report in tasks}
        failed = None
        for future in concurrent.futures.as_completed(running):
            window, side, gds, report = running[future]
            if future.cancelled():
                continue
            try:
                times[(window, side)] = future.result()
                markers[(window, side)] = read_markers(report, grid, window)
            except CheckError as error:
                if failed is None:
                    failed = error
                    for other in running:
                        other.cancel()
                continue
            os.remove(gds)
            total = sum(sum(counts.values()) for counts in markers[(window, side)].values())
            print(f"window {window[0]},{window[1]} {side}: {total} markers in the window, "
                  f"{times[(window, side)]:.0f} s ({len(times)} of {len(tasks)} runs)", flush=True)
        if failed is not None:
            raise failed
    for window in identical:
        markers[(window, "eco")] = markers[(window, "base")]

    # check that every run reported the same rules
    rules = None
    for key, found in markers.items():
        if rules is None:
            rules = sorted(found)
        elif sorted(found) != rules:
            raise CheckError(f"the deck reported other rules on window {key[0][0]},{key[0][1]} {key[1]}")

    # compare the markers of each window and rule
    new_total = 0
    new_windows = 0
    new_rules = set()
    lines = [f"clip DRC of {len(touched)} touched nets, {len(order)} windows of {grid.width:.3f} x {grid.height:.3f} um, "
             f"margin {args.margin} um",
             f"base {args.base_gds}", f"ECO {args.eco_gds}", "",
             f"{'window':<8} {'rule':<28} {'base':>6} {'ECO':>6} {'new':>6}"]
    print("")
    for window in order:
        base, eco = markers[(window, "base")], markers[(window, "eco")]
        box = grid.box(*window)
        label = f"{window[0]},{window[1]}"
        base_count = sum(sum(counts.values()) for counts in base.values())
        eco_count = sum(sum(counts.values()) for counts in eco.values())
        new_here = 0
        for rule in rules:
            new = eco[rule] - base[rule]
            count = sum(new.values())
            base_rule, eco_rule = sum(base[rule].values()), sum(eco[rule].values())
            if base_rule or eco_rule:
                lines.append(f"{label:<8} {rule:<28} {base_rule:>6} {eco_rule:>6} {count:>6}")
            if count:
                new_here += count
                new_rules.add(rule)
                print(f"window {window[0]},{window[1]} rule {rule}: base {base_rule}, ECO {eco_rule}, {count} new")
                for marker in sorted(new.elements())[:5]:
                    print(f"  new {rule} marker at {marker[0]:.4f},{marker[1]:.4f};{marker[2]:.4f},{marker[3]:.4f}")
        nets = ", ".join(sorted(windows[window])[:4]) + (" ..." if len(windows[window]) > 4 else "")
        eco_time = "same shapes" if window in identical else f"{times[(window, 'eco')]:.0f} s"
        print(f"window {window[0]},{window[1]} ({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f}): "
              f"base {base_count}, ECO {eco_count} markers, {new_here} new; "
              f"deck {times[(window, 'base')]:.0f} s, ECO {eco_time}; nets {nets}")
        new_total += new_here
        new_windows += 1 if new_here else 0
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")

    runs = list(times.values())
    print(f"\n{len(runs)} runs of the deck, {sum(runs) / len(runs):.0f} s each on average, {max(runs):.0f} s at most; "
          f"{time.time() - started:.0f} s in all with {args.jobs} jobs; table in {args.report}")
    if new_total:
        print(f"FAIL: the ECO GDS has {new_total} markers in {new_windows} windows that the base GDS does not have "
              f"({', '.join(sorted(new_rules))})")
        return 1
    print(f"PASS: clip DRC of {len(order)} windows with {len(rules)} rules, "
          f"no marker in the ECO GDS that the base GDS does not have")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
