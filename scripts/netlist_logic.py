# Gate-level netlist reader and bit-parallel simulator

import gzip
import random
import re
import sys

WORD_BITS = 256
MASK = (1 << WORD_BITS) - 1


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty: each cell's output functions, its inputs, and whether it stores state
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            cell = {"outputs": {}, "inputs": [], "state": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["state"] = True
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_end = pin_start
                while depth and pin_end < len(body):
                    if body[pin_end] == "{":
                        depth += 1
                    elif body[pin_end] == "}":
                        depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            if any(function is None for function in cell["outputs"].values()):
                cell["state"] = True
            cells.setdefault(name, cell)
    if not cells:
        fail("no cell found in the Liberty files")
    return cells


def compile_function(expression, inputs):
    # Liberty operators: ! and ' for not, * & and juxtaposition for and, + | for or, ^ for xor
    text = expression.replace("'", " NOTSUFFIX ")
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", text)
    output = []
    previous = None
    for token in tokens:
        if previous is not None and (previous not in "!*&+|^(" ) and (token not in "*&+|^)"):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token in ("(", ")"):
            output.append(token)
        elif token == "0":
            output.append("0")
        elif token == "1":
            output.append("MASK")
        elif token == "NOTSUFFIX":
            fail(f"postfix negation in '{expression}' is not handled")
        else:
            if token not in inputs:
                fail(f"function '{expression}' names {token}, which is no input")
            output.append(f"v['{token}']")
        previous = token if token not in ("!",) else "!"
    source = "lambda v: (" + " ".join(output) + ") & MASK"
    return eval(source, {"MASK": MASK})


# Verilog: a flat module of cell instances with named connections
def read_netlist(path, cells):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    assigns = {}
    for match in re.finditer(r"\bassign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);", body):
        assigns[normal(match.group(1))] = normal(match.group(2))
    instances = {}
    pattern = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", re.S)
    for match in pattern.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            connection = pin.group(2)
            if not connection:
                continue
            if connection.startswith("{"):
                # a bus pin, most significant bit first
                bits = [normal(item) for item in connection.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin.group(1)] = normal(connection)
        instances[name] = (master, pins)
    if not instances:
        fail(f"no instance in {path}")
    return Netlist(ports, assigns, instances, cells)


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    net = re.sub(r"\s+", "", net)
    return net


class Netlist:
    def __init__(self, ports, assigns, instances, cells):
        self.ports = ports
        self.assigns = assigns
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.functions = {}
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell and re.sub(r"\[\d+\]$", "", pin) in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            expression = cell["outputs"].get(pin)
            self.functions[key] = compile_function(expression, cell["inputs"]) if expression else None
        return self.functions[key]

    def leaf_key(self, net):
        # a net's name as a leaf that both netlists share: a port, or a state cell's output by instance
        if net in ("1'b0", "1'h0"):
            return ("constant", 0)
        if net in ("1'b1", "1'h1"):
            return ("constant", 1)
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net in self.driver:
            instance, pin = self.driver[net]
            master = self.instances[instance][0]
            cell = self.cells.get(master)
            if cell is None or cell["state"] or self.function(master, pin) is None:
                return ("cell", instance, pin)
            return None
        if net in self.assigns:
            return None
        return ("undriven", net)

    def evaluate(self, nets, leaf_value, pin_override=None):
        # values of the given nets, each leaf from leaf_value(key); pin_override maps (instance, pin) to a
        # function of the value that the pin would see and of the values so far, and the nets that it reads
        values = {}
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net in self.assigns:
                source = self.assigns[net]
                if source not in values:
                    stack.append(source)
                    continue
                value = values[source]
            else:
                key = self.leaf_key(net)
                if key is not None:
                    if key[0] == "constant":
                        value = MASK if key[1] else 0
                    else:
                        value = leaf_value(key)
                else:
                    instance, pin = self.driver[net]
                    master, pins = self.instances[instance]
                    cell = self.cells[master]
                    needed = [pins[name] for name in cell["inputs"] if name in pins]
                    for name in cell["inputs"]:
                        if pin_override and (instance, name) in pin_override:
                            needed.extend(pin_override[(instance, name)][1])
                    missing = [item for item in needed if item not in values]
                    if missing:
                        stack.extend(missing)
                        continue
                    inputs = {name: values[pins[name]] if name in pins else 0 for name in cell["inputs"]}
                    if pin_override:
                        for name in cell["inputs"]:
                            if (instance, name) in pin_override:
                                inputs[name] = pin_override[(instance, name)][0](inputs[name], values)
                    value = self.function(master, pin)(inputs)
            values[net] = value
            stack.pop()
        return values

    def cone(self, net):
        # the combinational nets behind a net, up to state cells and ports
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.assigns:
                stack.append(self.assigns[current])
                continue
            if self.leaf_key(current) is not None:
                continue
            instance, pin = self.driver[current]
            master, pins = self.instances[instance]
            for name in self.cells[master]["inputs"]:
                if name in pins:
                    stack.append(pins[name])
        return seen


def leaf_values(seed):
    cache = {}

    def value(key):
        if key not in cache:
            cache[key] = random.Random(f"{seed}:{key}").getrandbits(WORD_BITS)
        return cache[key]
    return value
