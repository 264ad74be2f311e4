#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
import traceback
from collections import defaultdict, deque

SHOWN_NAMES = 8


class CheckError(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="utf-8", errors="replace") as handle:
                return handle.read()
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except (OSError, EOFError) as error:
        raise CheckError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def display(name):
    return name[1:] if name.startswith("\\") else name


def listing(names):
    names = sorted(display(name) for name in names)
    shown = ", ".join(names[:SHOWN_NAMES])
    if len(names) > SHOWN_NAMES:
        shown += f" and {len(names) - SHOWN_NAMES} more"
    return shown


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


# liberty

LIBERTY_TOKEN = re.compile(
    r"""(?P<skip>(?:\s+|/\*.*?\*/|//[^\n]*|\\\r?\n)+)
      | (?P<string>"(?:[^"\\]|\\.)*")
      | (?P<punct>[(){}:;,])
      | (?P<word>[^\s(){}:;,"\\]+)""",
    re.S | re.X,
)
LIBERTY_BRACE = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|[{}]', re.S)
KEPT_GROUPS = {
    None: {"library"},
    "library": {"cell"},
    "cell": {"pin", "bus", "bundle", "ff", "latch", "ff_bank", "latch_bank", "statetable", "test_cell"},
    "bus": {"pin"},
    "bundle": {"pin"},
    "test_cell": {"pin"},
}
SCAN_SIGNALS = {"test_scan_in", "test_scan_in_inverted", "test_scan_enable", "test_scan_enable_inverted"}
EXPRESSION_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []


def parse_liberty(path):
    text = read_text(path)
    end = len(text)
    position = 0
    stack = []
    cells = []

    def fail(message, at):
        raise CheckError(f"{path}:{line_of(text, at)}: {message}")

    def token():
        nonlocal position
        while position < end:
            match = LIBERTY_TOKEN.match(text, position)
            if not match:
                fail("unreadable Liberty text", position)
            position = match.end()
            if match.lastgroup != "skip":
                return match.lastgroup, match.group(), match.start()
        return None, None, end

    def skip_group():
        nonlocal position
        depth = 1
        for match in LIBERTY_BRACE.finditer(text, position):
            if match.group() == "{":
                depth += 1
            elif match.group() == "}":
                depth -= 1
                if depth == 0:
                    position = match.end()
                    return
        fail("group not closed", position)

    while True:
        kind, value, start = token()
        if kind is None:
            break
        if value == "}":
            if not stack:
                fail("unmatched '}'", start)
            group = stack.pop()
            if stack:
                stack[-1].children.append(group)
            if group.kind == "cell":
                cells.append(group)
            continue
        if kind not in ("word", "string"):
            fail(f"unexpected '{value}'", start)
        name = value
        kind, value, start = token()
        if value == ":":
            kind, value, start = token()
            if kind not in ("word", "string"):
                fail(f"attribute {name} has no value", start)
            if stack:
                stack[-1].attributes[name] = value.strip('"')
            saved = position
            if token()[1] != ";":
                position = saved
            continue
        if value != "(":
            fail(f"statement {name} is neither an attribute nor a group", start)
        arguments, current = [], ""
        while True:
            kind, value, start = token()
            if kind is None:
                fail(f"arguments of {name} not closed", start)
            if value == ")":
                break
            if value == ",":
                arguments.append(current)
                current = ""
            else:
                current += value.strip('"')
        if current or arguments:
            arguments.append(current)
        saved = position
        kind, value, start = token()
        if value == "{":
            parent = stack[-1].kind if stack else None
            if name in KEPT_GROUPS.get(parent, ()):
                stack.append(Group(name, arguments))
            else:
                skip_group()
        elif value != ";":
            position = saved
    if stack:
        fail(f"group {stack[-1].kind} not closed", end)
    if not cells:
        raise CheckError(f"{path}: no cell described")
    return cells


def expression_names(expression):
    return set(EXPRESSION_NAME.findall(expression or ""))


class Cell:
    def __init__(self, name, kind, directions, data=(), asynchronous=()):
        self.name = name
        self.kind = kind
        self.directions = directions
        self.data = set(data)
        self.asynchronous = set(asynchronous)

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        bits = {direction for name, direction in self.directions.items() if name.startswith(pin + "[")}
        if len(bits) == 1:
            return bits.pop()
        return None


def describe_cell(group):
    name = group.arguments[0] if group.arguments else ""
    pins = {}
    storage = []
    state_table = False
    scan = set()
    for child in group.children:
        if child.kind == "pin":
            for pin in child.arguments:
                pins[pin] = child.attributes
        elif child.kind in ("bus", "bundle"):
            for bus in child.arguments:
                pins[bus] = child.attributes
            for member in child.children:
                for pin in member.arguments:
                    pins[pin] = {**child.attributes, **member.attributes}
        elif child.kind in ("ff", "ff_bank", "latch", "latch_bank"):
            storage.append(child)
        elif child.kind == "statetable":
            state_table = True
        elif child.kind == "test_cell":
            for member in child.children:
                if member.attributes.get("signal_type") in SCAN_SIGNALS:
                    scan.update(member.arguments)

    directions = {pin: attributes.get("direction") for pin, attributes in pins.items()}
    directions = {pin: direction for pin, direction in directions.items() if direction != "internal"}
    inputs = {pin for pin, direction in directions.items() if direction in ("input", "inout")}
    outputs = {pin for pin, direction in directions.items() if direction in ("output", "inout")}
    scan.update(pin for pin, attributes in pins.items() if attributes.get("signal_type") in SCAN_SIGNALS)

    if storage:
        # ASAP7 marks no scan pins, so SI and SE go by name there.
        if not scan:
            scan = {"SI", "SE"} & inputs
        clocks, data, asynchronous = set(), set(), set()
        for element in storage:
            attributes = element.attributes
            if element.kind.startswith("ff"):
                clocks |= expression_names(attributes.get("clocked_on"))
                clocks |= expression_names(attributes.get("clocked_on_also"))
                data |= expression_names(attributes.get("next_state"))
            else:
                clocks |= expression_names(attributes.get("enable"))
                clocks |= expression_names(attributes.get("enable_also"))
                data |= expression_names(attributes.get("data_in"))
            asynchronous |= expression_names(attributes.get("clear"))
            asynchronous |= expression_names(attributes.get("preset"))
        data = (data & inputs) - clocks - asynchronous - scan
        return Cell(name, "storage", directions, data, asynchronous & inputs)

    if state_table:
        enables = {pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"}
        if not enables:
            raise CheckError(f"cell {name} has a state table but no clock gate enable pin")
        return Cell(name, "storage", directions, enables)

    if outputs and all(pins[pin].get("function") for pin in outputs):
        return Cell(name, "logic", directions)
    return Cell(name, "box", directions)


def read_liberty(paths):
    cells = {}
    for path in paths:
        for group in parse_liberty(path):
            cell = describe_cell(group)
            cells.setdefault(cell.name, cell)
    return cells


# box pins from module headers

DIRECTIONS = ("input", "output", "inout")


def balanced(text, start, opening, closing):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    return -1


def split_top_level(text):
    items, depth, current = [], 0, ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += character
    items.append(current)
    return items


def header_names(item):
    item = re.sub(r"\[[^\]]*\]", " ", item)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", item)


def read_port_files(paths):
    modules = {}
    for path in paths:
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", text):
            name = match.group(1)
            position = match.end()
            while True:
                rest = text[position:].lstrip()
                position = len(text) - len(rest)
                if rest.startswith("import"):
                    position = text.index(";", position) + 1
                elif rest.startswith("#"):
                    opening = text.index("(", position)
                    position = balanced(text, opening, "(", ")") + 1
                else:
                    break
            if not text.startswith("(", position):
                continue
            closing = balanced(text, position, "(", ")")
            if closing < 0:
                raise CheckError(f"{path}: port list of module {name} not closed")
            body_end = text.find("endmodule", closing)
            body = text[closing:body_end if body_end >= 0 else len(text)]
            ports, order, direction = {}, [], None
            for item in split_top_level(text[position + 1:closing]):
                words = header_names(item)
                if not words:
                    continue
                if words[0] in DIRECTIONS:
                    direction = words[0]
                order.append(words[-1])
                if direction:
                    ports[words[-1]] = direction
            if len(ports) < len(order):
                for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                    for word in header_names(declaration.group(2)):
                        if word in order:
                            ports[word] = declaration.group(1)
            missing = [port for port in order if port not in ports]
            if missing:
                raise CheckError(f"{path}: module {name} gives no direction for {listing(missing)}")
            modules.setdefault(name, ports)
    return modules


# netlist

NETLIST_TOKEN = re.compile(
    r"""(?P<skip>(?:\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))+)
      | (?P<escaped>\\\S+)
      | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<punct>[()\[\]{},;.:=#])""",
    re.S | re.X,
)
NET_KEYWORDS = {"wire", "reg", "logic", "signed", "unsigned", "tri", "wand", "wor"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Instance:
    def __init__(self, cell, name, connections, line):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.line = line


def tokenize_netlist(path, text):
    tokens = []
    position, end = 0, len(text)
    while position < end:
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line_of(text, position)}: unparsed netlist text at {text[position:position + 20]!r}")
        if match.lastgroup != "skip":
            tokens.append((match.lastgroup, match.group().strip() if match.lastgroup != "number" else re.sub(r"\s", "", match.group()), position))
        position = match.end()
    return tokens


def constant_bits(number):
    if "'" not in number:
        return [None] * 32
    size, _, rest = number.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if size:
        width = int(size)
    elif bits_per_digit:
        width = bits_per_digit * len(digits)
    else:
        width = 32
    return [None] * width


class NetlistParser:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.tokens = tokenize_netlist(path, self.text)
        self.index = 0

    def fail(self, message, token=None):
        if token is None:
            token = self.tokens[min(self.index, len(self.tokens) - 1)] if self.tokens else (None, "", 0)
        raise CheckError(f"{self.path}:{line_of(self.text, token[2])}: {message}")

    def statement(self):
        start = self.index
        depth = 0
        while self.index < len(self.tokens):
            kind, value, _ = self.tokens[self.index]
            self.index += 1
            if value in "([{" and kind == "punct":
                depth += 1
            elif value in ")]}" and kind == "punct":
                depth -= 1
            elif value == ";" and kind == "punct" and depth == 0:
                return self.tokens[start:self.index - 1]
            elif kind == "name" and value in ("endmodule", "module") and depth == 0:
                break
        self.fail("statement not closed by ';'", self.tokens[start])

    def parse(self):
        modules = {}
        while self.index < len(self.tokens):
            kind, value, _ = self.tokens[self.index]
            if value != "module":
                self.fail(f"unparsed netlist statement at '{value}'")
            self.index += 1
            module = self.parse_module()
            if module.name in modules:
                self.fail(f"module {module.name} defined twice")
            modules[module.name] = module
        if not modules:
            raise CheckError(f"{self.path}: no module")
        return modules

    def parse_module(self):
        header = self.statement()
        if not header or header[0][0] not in ("name", "escaped"):
            self.fail("module without a name")
        module = Module(header[0][1])
        rest = header[1:]
        if rest:
            if rest[0][1] != "(" or rest[-1][1] != ")":
                self.fail(f"unparsed header of module {module.name}", header[0])
            for item in self.split(rest[1:-1], ","):
                if not item:
                    continue
                if item[0][1] in DIRECTIONS:
                    self.declare(module, item, header[0])
                elif len(item) == 1 and item[0][0] in ("name", "escaped"):
                    module.ports.append(item[0][1])
                else:
                    self.fail(f"unparsed port of module {module.name}", item[0])
        while True:
            if self.index >= len(self.tokens):
                self.fail(f"module {module.name} has no endmodule")
            kind, value, _ = self.tokens[self.index]
            if kind == "name" and value == "endmodule":
                self.index += 1
                break
            tokens = self.statement()
            if not tokens:
                continue
            first = tokens[0][1]
            if first in DIRECTIONS or first in NET_KEYWORDS:
                self.declare(module, tokens, tokens[0])
            elif first == "assign":
                for pair in self.split(tokens[1:], ","):
                    sides = self.split(pair, "=")
                    if len(sides) != 2:
                        self.fail("unparsed assign", tokens[0])
                    module.assigns.append((sides[0], sides[1], tokens[0]))
            elif tokens[0][0] in ("name", "escaped"):
                module.instances.append(self.instance(tokens))
            else:
                self.fail(f"unparsed netlist statement at '{first}'", tokens[0])
        for port in module.ports:
            if port not in module.directions:
                self.fail(f"port {port} of module {module.name} has no direction")
        return module

    def split(self, tokens, separator):
        items, depth, current = [], 0, []
        for token in tokens:
            kind, value, _ = token
            if kind == "punct" and value in "([{":
                depth += 1
            elif kind == "punct" and value in ")]}":
                depth -= 1
            if kind == "punct" and value == separator and depth == 0:
                items.append(current)
                current = []
            else:
                current.append(token)
        items.append(current)
        return items

    def declare(self, module, tokens, where):
        direction = tokens[0][1] if tokens[0][1] in DIRECTIONS else None
        position = 1 if direction else 0
        while position < len(tokens) and tokens[position][1] in NET_KEYWORDS:
            position += 1
        bounds = None
        if position < len(tokens) and tokens[position][1] == "[":
            values = [token[1] for token in tokens[position:position + 5]]
            if len(values) < 5 or values[2] != ":" or values[4] != "]" or not (values[1].isdigit() and values[3].isdigit()):
                self.fail("unparsed range", where)
            bounds = (int(values[1]), int(values[3]))
            position += 5
        for item in self.split(tokens[position:], ","):
            if len(item) != 1 or item[0][0] not in ("name", "escaped"):
                self.fail("unparsed declaration", where)
            name = item[0][1]
            if bounds is not None or name not in module.ranges:
                module.ranges[name] = bounds
            if direction:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)

    def instance(self, tokens):
        cell = tokens[0][1]
        position = 1
        if position < len(tokens) and tokens[position][1] == "#":
            if tokens[position + 1][1] != "(":
                self.fail(f"unparsed parameters of {cell}", tokens[0])
            depth = 0
            for offset in range(position + 1, len(tokens)):
                if tokens[offset][1] == "(":
                    depth += 1
                elif tokens[offset][1] == ")":
                    depth -= 1
                    if depth == 0:
                        position = offset + 1
                        break
        if (position + 2 >= len(tokens) or tokens[position][0] not in ("name", "escaped")
                or tokens[position + 1][1] != "(" or tokens[-1][1] != ")"):
            self.fail(f"unparsed netlist statement at '{cell}'", tokens[0])
        name = tokens[position][1]
        connections = []
        for item in self.split(tokens[position + 2:-1], ","):
            if not item:
                continue
            if (len(item) < 4 or item[0][1] != "." or item[1][0] not in ("name", "escaped")
                    or item[2][1] != "(" or item[-1][1] != ")"):
                self.fail(f"unparsed connection of {display(name)}", item[0])
            connections.append((item[1][1], item[3:-1]))
        return Instance(cell, name, connections, tokens[0])


def expand(module, tokens, parser):
    if not tokens:
        return []
    kind, value, _ = tokens[0]
    if kind == "number" and len(tokens) == 1:
        return constant_bits(value)
    if kind in ("name", "escaped"):
        bounds = module.ranges.get(value)
        if len(tokens) == 1:
            if bounds is None:
                return [value]
            step = -1 if bounds[0] >= bounds[1] else 1
            return [f"{value}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]
        values = [token[1] for token in tokens[1:]]
        if len(values) == 3 and values[0] == "[" and values[1].isdigit() and values[2] == "]":
            return [f"{value}[{values[1]}]"]
        if (len(values) == 5 and values[0] == "[" and values[2] == ":" and values[4] == "]"
                and values[1].isdigit() and values[3].isdigit()):
            high, low = int(values[1]), int(values[3])
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
    if value == "{" and tokens[-1][1] == "}":
        inner = tokens[1:-1]
        if len(inner) >= 3 and inner[0][0] == "number" and inner[1][1] == "{" and inner[-1][1] == "}":
            return expand(module, inner[1:], parser) * int(inner[0][1])
        bits = []
        for item in parser.split(inner, ","):
            bits.extend(expand(module, item, parser))
        return bits
    parser.fail("unparsed expression", tokens[0])


# connectivity

class Design:
    def __init__(self):
        self.next = defaultdict(list)
        self.data_sinks = defaultdict(list)
        self.async_sinks = defaultdict(list)
        self.box_sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.owner = {}
        self.driver = {}
        self.cells = {}
        self.storage = 0

    def cone(self, starts):
        seen = set(starts)
        queue = deque(seen)
        while queue:
            for following in self.next.get(queue.popleft(), ()):
                if following not in seen:
                    seen.add(following)
                    queue.append(following)
        return seen


def build_design(parser, modules, top, library, boxes, declared):
    module = modules[top]
    design = Design()
    for port in module.ports:
        for bit in expand(module, [("name", port, 0)], parser):
            if module.directions[port] in ("input", "inout"):
                design.driver[bit] = f"port {port}"

    for left, right, where in module.assigns:
        targets, sources = expand(module, left, parser), expand(module, right, parser)
        if len(targets) != len(sources):
            parser.fail(f"assign of {len(sources)} bits to {len(targets)}", where)
        for target, source in zip(targets, sources):
            if source is not None and target is not None:
                design.next[source].append(target)

    missing = set()
    for instance in module.instances:
        cell = library.get(instance.cell)
        if instance.cell in boxes:
            directions = cell.directions if cell else declared.get(instance.cell)
            if directions is None:
                raise CheckError(f"box {instance.cell} has no pin directions in the Liberty, the netlist or the port files")
            cell = Cell(instance.cell, "box", directions)
        elif cell is None:
            missing.add(instance.cell)
            continue
        design.cells[instance.name] = cell
        if cell.kind == "storage":
            design.storage += 1
        inputs, outputs = [], []
        for pin, tokens in instance.connections:
            direction = cell.direction(pin)
            if direction is None:
                parser.fail(f"cell {instance.cell} has no pin {pin} with a direction", instance.line)
            bits = [bit for bit in expand(module, tokens, parser) if bit is not None]
            if direction in ("input", "inout"):
                for bit in bits:
                    inputs.append(bit)
                    if cell.kind == "storage" and pin in cell.data:
                        design.data_sinks[bit].append(instance.name)
                    if cell.kind == "storage" and pin in cell.asynchronous:
                        design.async_sinks[bit].append(instance.name)
                    if cell.kind == "box":
                        design.box_sinks[bit].append((instance.name, pin))
            if direction in ("output", "inout"):
                for bit in bits:
                    outputs.append(bit)
                    design.driver[bit] = f"{pin} of {display(instance.name)}"
                    if cell.kind == "storage":
                        design.outputs[instance.name].append(bit)
                        design.owner[bit] = instance.name
        if cell.kind == "logic":
            for bit in inputs:
                design.next[bit].extend(outputs)
    if missing:
        raise CheckError(f"no Liberty description of {listing(sorted(missing))}")
    return design


# rules

def check(design, module, resets):
    asserted = {}
    sources = {}
    for port in resets:
        if port not in module.directions:
            raise CheckError(f"reset port {port} is not a port of module {module.name}")
        if module.directions[port] not in ("input", "inout"):
            raise CheckError(f"reset port {port} of module {module.name} is not an input")
        bounds = module.ranges.get(port)
        bits = [port] if bounds is None else [f"{port}[{bit}]" for bit in range(min(bounds), max(bounds) + 1)]
        queue = deque(bits)
        reached = set()
        while queue:
            net = queue.popleft()
            if net in reached:
                continue
            reached.add(net)
            for following in design.cone([net]):
                for instance in design.async_sinks.get(following, ()):
                    queue.extend(design.outputs[instance])
        sources[port] = reached
        for net in reached:
            asserted.setdefault(net, port)

    samplers = {}
    lines = []
    findings = 0
    for net in sorted(asserted):
        driver = design.driver.get(net, "no driver")
        reach = design.cone([net])
        sampling = sorted({name for bit in reach for name in design.data_sinks.get(bit, ())} - {design.owner.get(net)})
        samplers[net] = sampling
        if len(sampling) > 1:
            findings += 1
            lines.append(f"FINDING asynchronously asserted net {display(net)} ({driver}, from {asserted[net]}) "
                         f"is sampled by {counted(len(sampling), 'flip-flop')}: {listing(sampling)}")

    sampled = defaultdict(list)
    for net, sampling in samplers.items():
        for name in sampling:
            sampled[name].append(net)
    for name in sorted(sampled):
        reach = design.cone(design.outputs[name])
        # A flip-flop fed back from its own output only holds its value, so it is no second copy.
        flops = sorted({sink for bit in reach for sink in design.data_sinks.get(bit, ())} - {name})
        boxes = sorted({f"{display(box)}/{pin}" for bit in reach for box, pin in design.box_sinks.get(bit, ())})
        if len(flops) > 1 or boxes:
            findings += 1
            nets = ", ".join(f"{display(net)} ({design.driver.get(net, 'no driver')})" for net in sorted(sampled[name]))
            targets = [counted(len(flops), "flip-flop") + (f": {listing(flops)}" if flops else "")]
            if boxes:
                targets.append(counted(len(boxes), "partition or macro input") + f": {listing(boxes)}")
            lines.append(f"FINDING flip-flop {display(name)} samples asynchronously asserted net {nets} "
                         f"and drives the data inputs of {'; and '.join(targets)}")

    for port in resets:
        if not any(samplers.get(net) for net in sources[port]):
            raise CheckError(f"reset port {port} reaches no synchronizer: no flip-flop samples it "
                             f"or a net that it asserts asynchronously")

    counts = ", ".join(f"{len(sources[port])} from {port}" for port in resets)
    summary = (f"{counted(findings, 'finding')}; asynchronously asserted nets: {counts}; "
               f"{counted(len(sampled), 'sampling flip-flop')}; {design.storage} registers in {len(design.cells)} cells")
    return findings, lines, summary


def main():
    parser = argparse.ArgumentParser(
        description="Find asynchronously asserted resets that are sampled by more than one flip-flop, "
                    "or whose sampling flip-flop fans out.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="extend", nargs="+", default=[], required=True)
    parser.add_argument("--reset", action="append", required=True, help="asynchronous reset port of the top")
    parser.add_argument("--box", action="append", default=[], help="cell taken as a box whatever its Liberty says")
    parser.add_argument("--ports", action="append", default=[],
                        help="Verilog or SystemVerilog file whose module headers give a box's pin directions")
    parser.add_argument("--top", help="top module, by default the one that no other instantiates")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []
    status = 2
    try:
        library = read_liberty(arguments.liberty)
        netlist = NetlistParser(arguments.netlist)
        modules = netlist.parse()
        used = {instance.cell for module in modules.values() for instance in module.instances}
        if arguments.top:
            if arguments.top not in modules:
                raise CheckError(f"{arguments.netlist}: no module {arguments.top}")
            top = arguments.top
        else:
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise CheckError(f"{arguments.netlist}: {len(tops)} candidate tops ({listing(tops)}); name one with --top")
            top = tops[0]

        declared = read_port_files(arguments.ports)
        for name, module in modules.items():
            if name == top:
                continue
            if module.instances or module.assigns:
                raise CheckError(f"{arguments.netlist}: module {name} has contents; only a flat netlist is read")
            declared[name] = dict(module.directions)
        for box in arguments.box:
            if box not in used:
                raise CheckError(f"box {box} is not instantiated in {arguments.netlist}")

        design = build_design(netlist, modules, top, library, set(arguments.box), declared)
        findings, lines, summary = check(design, modules[top], arguments.reset)
        status = 1 if findings else 0
        lines.append(f"reset check {'FAIL' if findings else 'PASS'}: {summary}")
    except CheckError as error:
        lines.append(f"reset check ERROR: {error}")
    except Exception as error:
        traceback.print_exc()
        lines.append(f"reset check ERROR: the check itself failed: {error!r}")

    for line in lines:
        print(line)
    if arguments.report:
        try:
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"reset check ERROR: cannot write {arguments.report}: {error.strerror}")
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
