"""Asynchronous clears in a synthesized netlist: the coefficient memories' inputs, and every register by domain."""

import argparse
import json
import re
import sys
from collections import defaultdict
from itertools import product

CLOCKS = ["clk", "ring_clk"]
RESETS = {"rst_n": "clk", "ring_rst_n": "ring_clk"}
STATIC = ["test_mode", "scan_en"]
FUNCTIONAL = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"]
BIST_REASON = ("the macro ignores them while A_BIST_EN is 0, A_BIST_EN's register clears to 0, and a BIST run "
               "cut by a reset leaves the contents undefined (interface specification, section Resets)")


class CheckError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}: cannot read the text at offset {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() and "\n" in token:
            tokens.append("\n")
        elif not (token[0].isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token)
    if position != len(text):
        raise CheckError(f"{path}: cannot read the text at offset {position}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_body(tokens, i, group, path):
    while i < len(tokens):
        name = tokens[i]
        if name in ("\n", ";"):
            i += 1
            continue
        if name == "}":
            return i + 1
        i += 1
        while i < len(tokens) and tokens[i] == "\n":
            i += 1
        if i >= len(tokens):
            break
        # A simple attribute ends at a semicolon or, in some libraries, at the end of its line
        if tokens[i] == ":":
            j = i + 1
            while j < len(tokens) and tokens[j] not in (";", "\n", "}", ":"):
                j += 1
            if j >= len(tokens) or tokens[j] == ":" or j == i + 1:
                raise CheckError(f"{path}: attribute {name} has no end")
            group.attrs[name] = " ".join(unquote(t) for t in tokens[i + 1:j])
            i = j + 1 if tokens[j] in (";", "\n") else j
        elif tokens[i] == "(":
            j = tokens.index(")", i)
            args = [unquote(t) for t in tokens[i + 1:j] if t not in (",", "\n")]
            i = j + 1
            while i < len(tokens) and tokens[i] == "\n" and i + 1 < len(tokens) and tokens[i + 1] == "{":
                i += 1
            if i < len(tokens) and tokens[i] == "{":
                child = Group(name, args)
                group.groups.append(child)
                i = parse_body(tokens, i + 1, child, path)
            else:
                group.attrs.setdefault(name, args)
                if i < len(tokens) and tokens[i] == ";":
                    i += 1
        else:
            raise CheckError(f"{path}: unexpected {tokens[i]!r} after {name}")
    if group.kind != "file":
        raise CheckError(f"{path}: group {group.kind} {group.args} is not closed")
    return i


def read_liberty(path):
    root = Group("file", [])
    parse_body(liberty_tokens(path), 0, root, path)
    return [g for library in root.groups if library.kind == "library" for g in library.groups if g.kind == "cell"]


# Liberty's Boolean expressions, kept as nested tuples and evaluated with None for an unknown value

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot parse the function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    state = {"i": 0}

    def peek():
        return tokens[state["i"]]

    def take():
        token = tokens[state["i"]]
        state["i"] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot parse the function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        nodes = [primary()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            nodes.append(primary())
        return nodes[0] if len(nodes) == 1 else ("and", nodes)

    def exclusive():
        nodes = [both()]
        while peek() == "^":
            take()
            nodes.append(both())
        return nodes[0] if len(nodes) == 1 else ("xor", nodes)

    def either():
        nodes = [exclusive()]
        while peek() in ("+", "|"):
            take()
            nodes.append(exclusive())
        return nodes[0] if len(nodes) == 1 else ("or", nodes)

    node = either()
    if peek() is not None:
        raise CheckError(f"cannot parse the function {text!r}")
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(n) for n in node[1]))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values.get(node[1])
    if kind == "const":
        return node[1]
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    results = [evaluate(n, values) for n in node[1]]
    if kind == "and":
        return 0 if 0 in results else (None if None in results else 1)
    if kind == "or":
        return 1 if 1 in results else (None if None in results else 0)
    if None in results:
        return None
    return sum(results) % 2


# Cell kinds

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "passive"
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.clock = []
        self.data = []
        self.clear = None
        self.preset = None
        self.state = {}
        self.gate_clock = None
        self.gate_enables = []


def cell_models(paths):
    models = {}
    for path in paths:
        for group in read_liberty(path):
            cell = Cell(group.args[0])
            pins = [g for g in group.groups if g.kind == "pin"]
            for bus in (g for g in group.groups if g.kind == "bus"):
                cell.directions[bus.args[0]] = bus.attrs.get("direction")
                if bus.attrs.get("clock") == "true":
                    cell.clock_pins.add(bus.args[0])
            for pin in pins:
                for name in pin.args:
                    cell.directions[name] = pin.attrs.get("direction")
                    if pin.attrs.get("clock") == "true":
                        cell.clock_pins.add(name)
                    if "function" in pin.attrs:
                        cell.functions[name] = parse_expression(pin.attrs["function"])
                    if pin.attrs.get("clock_gate_clock_pin") == "true":
                        cell.gate_clock = name
                    if pin.attrs.get("clock_gate_enable_pin") == "true" or pin.attrs.get("clock_gate_test_pin") == "true":
                        cell.gate_enables.append(name)
            sequential = [g for g in group.groups if g.kind in ("ff", "latch")]
            scan_pins = [name for test in group.groups if test.kind == "test_cell" for pin in test.groups
                         if pin.kind == "pin" and pin.attrs.get("signal_type") in ("test_scan_in", "test_scan_enable")
                         for name in pin.args]
            # Three-state outputs and state tables other than clock gates are not modelled
            if any("three_state" in pin.attrs for pin in pins):
                cell.kind = "unknown"
            elif "clock_gating_integrated_cell" in group.attrs:
                cell.kind = "gate"
                if not cell.gate_clock or not cell.gate_enables:
                    raise CheckError(f"{path}: clock gate {cell.name} has no clock or enable pin")
            elif sequential:
                storage = sequential[0]
                cell.kind = "register"
                clock = storage.attrs["clocked_on" if storage.kind == "ff" else "enable"]
                data = storage.attrs["next_state" if storage.kind == "ff" else "data_in"]
                cell.clock = sorted(variables(parse_expression(clock)))
                cell.data = sorted(variables(parse_expression(data)) - set(scan_pins))
                if "clear" in storage.attrs:
                    cell.clear = parse_expression(storage.attrs["clear"])
                if "preset" in storage.attrs:
                    cell.preset = parse_expression(storage.attrs["preset"])
                for name, function in list(cell.functions.items()):
                    if function == ("var", storage.args[0]):
                        cell.state[name] = "q"
                    elif len(storage.args) > 1 and function == ("var", storage.args[1]):
                        cell.state[name] = "qn"
                    else:
                        raise CheckError(f"{path}: output {name} of {cell.name} is not its state")
            elif any(g.kind == "statetable" for g in group.groups):
                cell.kind = "unknown"
            elif cell.functions:
                cell.kind = "logic"
            elif any(d == "output" for d in cell.directions.values()):
                cell.kind = "macro"
            models[cell.name] = cell
    return models


# Netlist

class Netlist:
    def __init__(self, path, top, models, hold):
        design = json.load(open(path))
        if top not in design["modules"]:
            raise CheckError(f"{path} holds no module {top}")
        module = design["modules"][top]
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.readers = defaultdict(list)
        self.value = {}
        self.names = {}
        for name, port in module["ports"].items():
            self.ports[name] = port
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.set_driver(bit, ("port", name, index))
        public = set()
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in public and (bit not in self.names or not net.get("hide_name")):
                    self.names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name
                    if not net.get("hide_name"):
                        public.add(bit)
        for name, cell in module["cells"].items():
            model = models.get(cell["type"])
            if model is None:
                if not cell.get("port_directions"):
                    raise CheckError(f"cell {name} of type {cell['type']} has no model and no port directions")
                model = Cell(cell["type"])
                model.kind = "box"
                model.directions = dict(cell["port_directions"])
                models[cell["type"]] = model
            if model.kind == "unknown":
                raise CheckError(f"cell {name} of type {cell['type']} cannot be judged")
            self.cells[name] = (model, cell["connections"])
            for pin, bits in cell["connections"].items():
                direction = model.directions.get(pin)
                if direction is None:
                    raise CheckError(f"cell {name} of type {cell['type']} has no pin {pin}")
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.set_driver(bit, ("cell", name, pin, index))
                    elif direction == "input" and isinstance(bit, int):
                        self.readers[bit].append(name)
                    elif direction not in ("input", "output"):
                        raise CheckError(f"pin {pin} of {name} is {direction}")
        for port, value in hold.items():
            if port not in self.ports or self.ports[port]["direction"] != "input":
                raise CheckError(f"no input {port} to hold")
            for bit in self.ports[port]["bits"]:
                self.value[bit] = value
        self.propagate()

    def set_driver(self, bit, driver):
        if not isinstance(bit, int):
            return
        if bit in self.driver:
            raise CheckError(f"net {self.names.get(bit, bit)} has two drivers")
        self.driver[bit] = driver

    def bit_value(self, bit):
        if isinstance(bit, int):
            return self.value.get(bit)
        return {"0": 0, "1": 1}.get(bit)

    def propagate(self):
        queue = [name for name, (model, _) in self.cells.items() if model.kind == "logic"]
        queued = set(queue)
        while queue:
            name = queue.pop()
            queued.discard(name)
            model, connections = self.cells[name]
            values = {pin: self.bit_value(bits[0]) for pin, bits in connections.items()
                      if model.directions.get(pin) == "input"}
            for pin, function in model.functions.items():
                bit = connections[pin][0]
                result = evaluate(function, values)
                if result is not None and isinstance(bit, int) and bit not in self.value:
                    self.value[bit] = result
                    for reader in self.readers[bit]:
                        if self.cells[reader][0].kind == "logic" and reader not in queued:
                            queue.append(reader)
                            queued.add(reader)

    def net(self, bit):
        return self.names.get(bit, str(bit)) if isinstance(bit, int) else f"constant {bit}"


RELEVANT = {}


def relevant_inputs(model, pin, known):
    """Inputs on which the output can still depend, given the constant ones."""
    key = (model.name, pin, tuple(sorted(known.items())))
    if key not in RELEVANT:
        function = model.functions[pin]
        free = sorted(variables(function) - set(known))
        relevant = []
        for name in free:
            others = [n for n in free if n != name]
            for values in product((0, 1), repeat=len(others)):
                assignment = dict(known, **dict(zip(others, values)))
                if evaluate(function, dict(assignment, **{name: 0})) != evaluate(function, dict(assignment, **{name: 1})):
                    relevant.append(name)
                    break
        RELEVANT[key] = relevant
    return RELEVANT[key]


def fanin(netlist, cell, pin):
    model, connections = netlist.cells[cell]
    inputs = variables(model.functions[pin])
    known = {name: netlist.bit_value(connections[name][0]) for name in inputs
             if netlist.bit_value(connections[name][0]) is not None}
    return [connections[name][0] for name in relevant_inputs(model, pin, known)]


class Cones:
    """Sources of a net back through logic: registers, ports, macros, boxes and clock gates."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def sources(self, bit):
        netlist = self.netlist
        if netlist.bit_value(bit) is not None:
            return frozenset()
        if not isinstance(bit, int):
            return frozenset({("undriven", bit)})
        if bit in self.memo:
            if self.memo[bit] is None:
                raise CheckError(f"combinational loop through {netlist.net(bit)}")
            return self.memo[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo and self.memo[current] is not None:
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.memo[current] = frozenset({("undriven", current)})
                continue
            if driver[0] == "port":
                self.memo[current] = frozenset({driver})
                continue
            _, cell, pin, index = driver
            model = netlist.cells[cell][0]
            if model.kind != "logic":
                self.memo[current] = frozenset({(model.kind, cell, pin, index)})
                continue
            inputs = [b for b in fanin(netlist, cell, pin) if netlist.bit_value(b) is None]
            if expanded:
                result = set()
                for b in inputs:
                    result |= self.memo[b] if isinstance(b, int) else {("undriven", b)}
                self.memo[current] = frozenset(result)
                continue
            if current in self.memo:
                raise CheckError(f"combinational loop through {netlist.net(current)}")
            self.memo[current] = None
            stack.append((current, True))
            for b in inputs:
                if isinstance(b, int) and b not in self.memo:
                    stack.append((b, False))
                elif isinstance(b, int) and self.memo[b] is None:
                    raise CheckError(f"combinational loop through {netlist.net(b)}")
        return self.memo[bit]


def clock_trace(netlist, bit):
    """Clock ports behind a clock pin, the clock gates on the way and their enables, and anything else found."""
    ports, gates, enables, other = set(), set(), set(), set()
    stack = [bit]
    seen = set()
    while stack:
        current = stack.pop()
        if netlist.bit_value(current) is not None or current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current) if isinstance(current, int) else None
        if driver is None:
            other.add(("undriven", current))
        elif driver[0] == "port":
            ports.add(driver[1])
        else:
            _, cell, pin, index = driver
            model, connections = netlist.cells[cell]
            if model.kind == "logic":
                stack.extend(fanin(netlist, cell, pin))
            elif model.kind == "gate":
                stack.append(connections[model.gate_clock][0])
                gates.add(cell)
                enables.update(connections[p][0] for p in model.gate_enables)
            else:
                other.add((model.kind, cell, pin, index))
    return ports, gates, enables, other


# Names

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(netlist, cell):
    if not cell.startswith("$"):
        return SUFFIX.sub("", cell)
    model, connections = netlist.cells[cell]
    outputs = [p for p in model.state if p in connections]
    return netlist.net(connections[outputs[0]][0]) if outputs else cell


def compress(names):
    """u_x.a[0], u_x.a[1], u_x.a[2] as u_x.a[0..2]"""
    buses = defaultdict(set)
    single = set()
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].add(int(match.group(2)))
        else:
            single.add(name)
    result = sorted(single)
    for base, indices in buses.items():
        indices = sorted(indices)
        runs = []
        start = previous = indices[0]
        for i in indices[1:] + [None]:
            if i is not None and i == previous + 1:
                previous = i
                continue
            runs.append(f"{start}" if start == previous else f"{start}..{previous}")
            if i is not None:
                start = previous = i
        result.append(f"{base}[{','.join(runs)}]")
    return sorted(result)


def source_name(netlist, source):
    kind = source[0]
    if kind == "port":
        return source[1] if len(netlist.ports[source[1]]["bits"]) == 1 else f"{source[1]}[{source[2]}]"
    if kind == "register":
        return register_name(netlist, source[1])
    if kind == "undriven":
        return f"undriven {netlist.net(source[1])}"
    if kind == "held active":
        return "its own clear, held active"
    return f"{source[1]}/{source[2]}[{source[3]}]" if kind in ("macro", "box") else f"{source[1]}/{source[2]}"


# Clears of registers

class Clears:
    def __init__(self, netlist, cones):
        self.netlist = netlist
        self.cones = cones
        self.memo = {}

    def live(self, cell, expression):
        """Whether a clear or preset can act, that is, is not held inactive by constants."""
        connections = self.netlist.cells[cell][1]
        if expression is None:
            return False
        return evaluate(expression, {p: self.netlist.bit_value(connections[p][0]) for p in variables(expression)}) != 0

    def pins(self, cell):
        """The live clear and preset pins of a register; a pin held at its inactive level is left out."""
        model, connections = self.netlist.cells[cell]
        live = []
        for expression in (model.clear, model.preset):
            if expression is None:
                continue
            values = {p: self.netlist.bit_value(connections[p][0]) for p in variables(expression)}
            if evaluate(expression, values) == 0:
                continue
            live.extend(connections[p][0] for p in variables(expression) if values[p] is None)
            if evaluate(expression, values) == 1:
                live.append(("held", cell))
        return live

    def reach(self, cell, path=()):
        """Reset ports that can clear a register, each with the register it comes through, and what else can."""
        if cell in self.memo:
            return self.memo[cell]
        if cell in path:
            return {}, set()
        ports, other = {}, set()
        for bit in self.pins(cell):
            if isinstance(bit, tuple):
                other.add(("held active", cell))
                continue
            for source in self.cones.sources(bit):
                if source[0] == "port" and source[1] in RESETS:
                    ports.setdefault(source[1], set()).add(None)
                elif source[0] == "port" and source[1] in STATIC:
                    continue
                elif source[0] == "register":
                    inner, inner_other = self.reach(source[1], path + (cell,))
                    for port in inner:
                        ports.setdefault(port, set()).add(source[1])
                    other |= {s for s in inner_other if s[0] != "through"}
                    other.add(("through", source[1]))
                else:
                    other.add(source)
        self.memo[cell] = (ports, other)
        return ports, other


def clear_text(netlist, ports):
    parts = []
    for port, vias in sorted(ports.items()):
        ways = ["directly"] if None in vias else []
        ways += [f"through {name}" for name in compress(register_name(netlist, v) for v in vias if v is not None)]
        parts.append(f"{port} {' and '.join(ways)}")
    return "; ".join(parts)


def load(args):
    models = cell_models(args.liberty)
    hold = {}
    for item in args.hold:
        port, value = item.split("=")
        hold[port] = int(value)
    netlist = Netlist(args.json, args.top, models, hold)
    return netlist, Cones(netlist)


# Coefficient memories

def check_memories(args, out):
    netlist, cones = load(args)
    clears = Clears(netlist, cones)
    memories = sorted(name for name, (model, _) in netlist.cells.items() if model.name == args.memory)
    failures = []
    errors = []
    if not memories:
        errors.append(f"no instance of {args.memory} in {args.top}")
    out.append(f"Coefficient memories of {args.top}: {len(memories)} instances of {args.memory}")
    out.append(f"Held: {', '.join(args.hold) or 'nothing'}")
    for memory in memories:
        model, connections = netlist.cells[memory]
        out.append("")
        out.append(f"{memory}")
        for pin in FUNCTIONAL + ["A_BIST_EN", "A_DLY"]:
            if pin not in connections:
                errors.append(f"{memory} has no pin {pin}")
        for pin in sorted(connections):
            if model.directions.get(pin) != "input":
                continue
            bits = connections[pin]
            label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1}:0]"
            if pin in model.clock_pins:
                ports, gates, _, other = clock_trace(netlist, bits[0])
                through = f" through {', '.join(sorted(gates))}" if gates else ""
                found = sorted(ports) + sorted(source_name(netlist, o) for o in other)
                out.append(f"  {label:<18} left out, a clock: {', '.join(found) or 'nothing'}{through}")
                continue
            if pin == "A_DLY":
                values = {netlist.bit_value(b) for b in bits}
                if None in values:
                    errors.append(f"{memory} {pin} is not tied")
                out.append(f"  {label:<18} left out, tied to {','.join(str(v) for v in sorted(values, key=str))}")
                continue
            if pin in FUNCTIONAL:
                kind = "functional"
            elif pin.startswith("A_BIST_"):
                kind = "BIST"
            else:
                errors.append(f"{memory} has an input {pin} of no known class")
                continue
            registers, cleared, others = set(), {}, set()
            constant = 0
            for bit in bits:
                sources = cones.sources(bit)
                if not sources:
                    constant += 1
                for source in sources:
                    if source[0] == "register":
                        registers.add(source[1])
                        if clears.pins(source[1]):
                            cleared[source[1]] = clear_text(netlist, clears.reach(source[1])[0]) or "a live pin"
                    else:
                        others.add(source_name(netlist, source))
            plain = compress(register_name(netlist, r) for r in registers if r not in cleared)
            by_clear = defaultdict(list)
            for register, text in cleared.items():
                by_clear[text].append(register_name(netlist, register))
            described = []
            if plain:
                described.append(f"{' '.join(plain)} (no clear)")
            for text, names in sorted(by_clear.items()):
                described.append(f"{' '.join(compress(names))} (cleared by {text})")
            if others:
                described.append(f"{' '.join(compress(others))} (not a register)")
            if constant:
                described.append(f"{constant} bits constant")
            out.append(f"  {label:<18} {kind if kind == 'functional' else 'BIST, allowed'}: {'; '.join(described)}")
            if kind == "functional":
                for text, names in sorted(by_clear.items()):
                    failures.append(f"{memory} {label}: {' '.join(compress(names))} cleared by {text}")
                if others:
                    failures.append(f"{memory} {label}: driven by {' '.join(compress(others))}, which this level "
                                    f"cannot judge")
            if pin == "A_BIST_EN":
                verdict = bist_enable(netlist, clears, bits[0])
                out.append(f"  {'':<18} {verdict[1]}")
                if not verdict[0]:
                    failures.append(f"{memory} A_BIST_EN: {verdict[1]}")
        out.append(f"  BIST pins may come from registers with a clear, since {BIST_REASON}.")
    out.append("")
    out.append(f"Failing inputs: {len(failures)}")
    out.extend(f"  {line}" for line in failures)
    return memories, failures, errors


def bist_enable(netlist, clears, bit):
    """Whether A_BIST_EN comes from one register, through buffers and inverters, that clears it to 0."""
    inverted = 0
    for _ in range(64):
        driver = netlist.driver.get(bit) if isinstance(bit, int) else None
        if driver is None or driver[0] == "port":
            return False, f"A_BIST_EN is driven by {netlist.net(bit)}, not by a register"
        _, cell, pin, _ = driver
        model, connections = netlist.cells[cell]
        if model.kind == "logic":
            inputs = fanin(netlist, cell, pin)
            if len(inputs) != 1:
                return False, f"A_BIST_EN comes through {cell}, which has {len(inputs)} live inputs"
            known = {p: netlist.bit_value(connections[p][0]) for p in variables(model.functions[pin])
                     if netlist.bit_value(connections[p][0]) is not None}
            name = [p for p in variables(model.functions[pin]) if connections[p][0] == inputs[0]][0]
            if evaluate(model.functions[pin], dict(known, **{name: 0})) == 1:
                inverted ^= 1
            bit = inputs[0]
            continue
        if model.kind != "register":
            return False, f"A_BIST_EN is driven by {cell}, a {model.kind}"
        name = register_name(netlist, cell)
        if clears.live(cell, model.preset):
            return False, f"{name} has a live preset"
        if not clears.live(cell, model.clear):
            return False, f"{name} has no live clear"
        value = (0 if model.state[pin] == "q" else 1) ^ inverted
        if value != 0:
            return False, f"{name} clears A_BIST_EN to 1"
        ports = clear_text(netlist, clears.reach(cell)[0])
        return True, f"A_BIST_EN comes from {name} alone, and its clear ({ports}) makes it 0"
    return False, "A_BIST_EN comes through more than 64 buffers"


# Reset domains

def check_domains(args, out):
    netlist, cones = load(args)
    clears = Clears(netlist, cones)
    registers = sorted(name for name, (model, _) in netlist.cells.items() if model.kind == "register")
    errors = []
    domain = {}
    enables = {}
    for cell in registers:
        model, connections = netlist.cells[cell]
        ports, gate_enables, other = set(), set(), set()
        for pin in model.clock:
            found = clock_trace(netlist, connections[pin][0])
            ports |= found[0]
            gate_enables |= found[2]
            other |= found[3]
        clocks = sorted(ports & set(CLOCKS))
        if len(clocks) != 1 or other:
            errors.append(f"{register_name(netlist, cell)} has no single clock domain: clocks "
                          f"{', '.join(clocks) or 'none'}{', also ' + ', '.join(source_name(netlist, o) for o in other) if other else ''}")
            continue
        domain[cell] = clocks[0]
        enables[cell] = gate_enables

    # Clears that come from the other domain
    crossing = {}
    counts = defaultdict(int)
    for cell in domain:
        ports, other = clears.reach(cell)
        for source in other:
            if source[0] == "through":
                if source[1] in domain and domain[source[1]] != domain[cell]:
                    crossing.setdefault(cell, []).append(
                        f"cleared through {register_name(netlist, source[1])} of {domain[source[1]]}")
            elif source[0] in ("port", "macro", "box", "gate", "undriven", "held active"):
                errors.append(f"{register_name(netlist, cell)} is cleared by {source_name(netlist, source)}")
        foreign = {p: v for p, v in ports.items() if RESETS[p] != domain[cell]}
        if foreign:
            crossing.setdefault(cell, []).insert(0, f"cleared by {clear_text(netlist, foreign)}")
        label = "+".join(sorted(ports)) or "no clear"
        counts[(domain[cell], label)] += 1

    # Registers whose data or clock enable can come from such a register
    fed = {}
    for cell in domain:
        model, connections = netlist.cells[cell]
        sources = set()
        for pin in model.data:
            sources |= cones.sources(connections[pin][0])
        for bit in enables[cell]:
            sources |= cones.sources(bit)
        bad = sorted({s[1] for s in sources if s[0] == "register" and s[1] in crossing})
        if bad and cell not in crossing:
            fed[cell] = bad
        for source in sources:
            if source[0] == "undriven":
                errors.append(f"{register_name(netlist, cell)} reads {source_name(netlist, source)}")

    # Clock and reset pins of the boxes must come from the same ports
    boxes = sorted(name for name, (model, _) in netlist.cells.items() if model.kind == "box")
    box_lines = []
    for box in boxes:
        model, connections = netlist.cells[box]
        for pin in sorted(set(CLOCKS) | set(RESETS)):
            if model.directions.get(pin) != "input":
                continue
            bit = connections[pin][0]
            if pin in CLOCKS:
                found = clock_trace(netlist, bit)[0]
            else:
                found = {s[1] if s[0] == "port" else source_name(netlist, s) for s in cones.sources(bit)} - set(STATIC)
            if found != {pin}:
                errors.append(f"{box}/{pin} comes from {', '.join(sorted(found)) or 'nothing'}, not from {pin}")
            box_lines.append(f"  {box}/{pin} from {', '.join(sorted(found))}")

    # Report
    out.append(f"Reset domains of {args.top}: {len(registers)} registers, {len(boxes)} boxes")
    held = dict(h.split("=") for h in args.hold)
    free = [p for p in STATIC if p in netlist.ports and p not in held]
    out.append(f"Held by case analysis: {', '.join(args.hold) or 'nothing'}. Left free, so that paths for both of "
               f"their values count: {', '.join(free) or 'nothing'}")
    out.append("")
    out.append("Registers by clock and the reset ports that can clear them")
    for (clock, label), count in sorted(counts.items()):
        out.append(f"  {clock:<9} {label:<18} {count}")
    if box_lines:
        out.append("")
        out.append("Clock and reset pins of the boxes")
        out.extend(box_lines)
    cleared_lines = group_lines(netlist, domain, crossing)
    fed_lines = group_lines(netlist, domain, {c: ["from " + " ".join(compress(register_name(netlist, b) for b in bad))]
                                              for c, bad in fed.items()})
    out.append("")
    out.append(f"(a) Cleared from the other domain: {len(crossing)} registers")
    out.extend(f"  {line}" for line in cleared_lines)
    out.append("")
    out.append(f"(b) Not in (a), with data or a clock enable from a register of (a): {len(fed)} registers")
    out.extend(f"  {line}" for line in fed_lines)
    return registers, domain, crossing, fed, cleared_lines, fed_lines, errors


def group_lines(netlist, domain, reasons):
    grouped = defaultdict(list)
    for cell, texts in reasons.items():
        grouped[(domain[cell], "; ".join(texts))].append(register_name(netlist, cell))
    return sorted(f"{' '.join(compress(names))} ({clock}): {text}" for (clock, text), names in grouped.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["memories", "domains"])
    parser.add_argument("--json", required=True, help="the netlist as Yosys writes it with write_json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--memory", default="RM_IHPSG13_1P_256x64_c2_bm_bist")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held by case analysis")
    parser.add_argument("--report", required=True)
    parser.add_argument("--shown", type=int, default=12, help="failing lines printed")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)
    out = []
    name = f"reset-{args.check} {args.top}"
    try:
        if args.check == "memories":
            memories, failures, errors = check_memories(args, out)
            summary = (f"{len(failures)} failing inputs of {len(memories)} memories" if failures else
                       f"{len(memories)} memories, no functional input from a register with an asynchronous clear, "
                       f"A_BIST_EN cleared to 0")
            shown = failures
        else:
            registers, domain, crossing, fed, cleared_lines, fed_lines, errors = check_domains(args, out)
            failures = list(crossing) + list(fed)
            per_clock = defaultdict(int)
            for clock in domain.values():
                per_clock[clock] += 1
            spread = ", ".join(f"{per_clock[c]} in {c}" for c in CLOCKS)
            summary = (f"{len(crossing)} registers cleared from the other domain, {len(fed)} fed by them "
                       f"({len(registers)} registers, {spread})" if failures else
                       f"{len(registers)} registers, {spread}, none cleared from the other domain or fed by such")
            shown = [f"(a) {line}" for line in cleared_lines] + [f"(b) {line}" for line in fed_lines]
    except Exception as error:
        out.append(f"ERROR {error}")
        open(args.report, "w").write("\n".join(out) + "\n")
        print(f"FAIL {name}: cannot run, {error}")
        sys.exit(1)
    out.append("")
    for error in errors:
        out.append(f"ERROR {error}")
    verdict = "FAIL" if failures or errors else "PASS"
    if errors:
        summary = f"{len(errors)} error{'s' if len(errors) > 1 else ''}, " + summary
    out.append(f"{verdict} {name}: {summary}")
    open(args.report, "w").write("\n".join(out) + "\n")
    for line in (shown + [f"ERROR {e}" for e in errors])[:args.shown]:
        print(f"  {line}")
    if len(shown) + len(errors) > args.shown:
        print(f"  ... {len(shown) + len(errors) - args.shown} more in {args.report}")
    print(f"{verdict} {name}: {summary}")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
