"""Fan-in cones of the registers and ports that a functional ECO changes.

Reads the netlist synthesized from the changed RTL and writes a Tcl patch for flow/eco/apply.tcl: the
combinational cells of each cone, new registers, registers and output ports with a new driver. A cone
stops at the outputs of registers, latches, clock gates, macros and hardened blocks, and at input
ports, which the database holds under the same names.

    python3 cone.py NETLIST TARGETS OUT LIBERTY...
"""

import re
import sys


def liberty_cells(paths):
    """Pin directions of each cell, and whether it holds state."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                opening = text.find("{", position)
                closing = text.find("}", position)
                if opening != -1 and opening < closing:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = closing + 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
                pins[pin.group(1)] = pin.group(2)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
                pins[bus.group(1)] = bus.group(2)
            state = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "state": state or "memory" in body}
    return cells


def strip(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def expand(expression, widths):
    """Bits of a connection: a net, a bit, a slice or a concatenation."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits += expand(part, widths)
        return bits
    if re.match(r"^\d+'[bh]", expression):
        width, value = expression.split("'")
        number = int(value[1:], 2 if value[0] == "b" else 16)
        return [f"const:{(number >> i) & 1}" for i in reversed(range(int(width)))]
    match = re.match(r"^(\\\S+|[\w$.]+)\s*(\[(\d+)(:(\d+))?\])?$", expression)
    if not match:
        raise ValueError(f"connection not understood: {expression}")
    base = strip(match.group(1))
    if match.group(2) is None:
        if base in widths:
            high, low = widths[base]
            step = -1 if high >= low else 1
            return [f"{base}[{i}]" for i in range(high, low + step, step)]
        return [base]
    high = int(match.group(3))
    low = int(match.group(5)) if match.group(5) is not None else high
    step = -1 if high >= low else 1
    return [f"{base}[{i}]" for i in range(high, low + step, step)]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def read_netlist(path, top):
    text = open(path).read()
    start = text.index(f"module {top}(")
    text = text[start:text.index("endmodule", start)]
    widths = {}
    ports = {}
    for match in re.finditer(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$.]+)\s*;", text, re.M):
        name = strip(match.group(5))
        if match.group(2):
            widths[name] = (int(match.group(3)), int(match.group(4)))
        if match.group(1) != "wire":
            ports[name] = match.group(1)
    alias = {}
    for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        for left, right in zip(expand(match.group(1), widths), expand(match.group(2), widths)):
            alias[left] = right
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$.]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.group(1), strip(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin.group(1)] = expand(pin.group(2), widths)
        instances[name] = (master, pins)
    port_bits = {}
    for name, direction in ports.items():
        for bit in expand(name, widths):
            port_bits[bit] = direction
    return instances, port_bits, alias


def main():
    netlist, targets_file, out, *liberties = sys.argv[1:]
    cells = liberty_cells(liberties)
    targets = [line.split() for line in open(targets_file) if line.strip() and not line.startswith("#")]
    top = next(words[1] for words in targets if words[0] == "top")
    instances, port_bits, alias = read_netlist(netlist, top)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    # Drivers and loads of every net
    driver = {}
    loads = {}
    for name, (master, pins) in instances.items():
        directions = cells[master]["pins"] if master in cells else None
        for pin, bits in pins.items():
            if directions is None or pin not in directions:
                raise SystemExit(f"cone: no direction for {master}/{pin}")
            for index, bit in enumerate(bits):
                bit = resolve(bit)
                if directions[pin] == "output":
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    driver[bit] = (name, pin_name)
                else:
                    loads.setdefault(bit, []).append((name, pin))
    for bit, direction in port_bits.items():
        if direction == "input":
            driver[bit] = ("<port>", bit)

    def combinational(master):
        return master.startswith("sg13g2_") and not cells[master]["state"] and not master.startswith("sg13g2_tie")

    def register(pattern):
        # '*' is the only wildcard, so that bus bits keep their brackets
        matcher = re.compile(re.escape(pattern).replace(r"\*", ".*") + r"(\$.*)?$")
        found = sorted(name for name, (master, _) in instances.items()
                       if master in cells and cells[master]["state"] and matcher.match(name))
        if not found:
            raise SystemExit(f"cone: no register matches {pattern}")
        return found

    new_cells = {}
    cell_names = {}
    lines = ["# Generated by flow/eco/cone.py from " + netlist.split("/build/")[-1] + "; do not edit"]

    def reference(net):
        """A name for the net in the database, copying its cone where it is combinational."""
        net = resolve(net)
        if net in ("1'b0", "const:0"):
            return "const:0"
        if net in ("1'b1", "const:1"):
            return "const:1"
        if net not in driver:
            raise SystemExit(f"cone: net {net} has no driver")
        name, pin = driver[net]
        if name == "<port>":
            return f"in:{pin}"
        master, pins = instances[name]
        if master.startswith("sg13g2_tie"):
            return "const:1" if "tiehi" in master else "const:0"
        if not combinational(master):
            return f"pin:{name}/{pin}"
        if name not in cell_names:
            cell_names[name] = f"eco_cell_{len(cell_names)}"
            connections = {}
            for input_pin, bits in pins.items():
                if cells[master]["pins"][input_pin] != "output":
                    connections[input_pin] = reference(bits[0])
            for output_pin, bits in pins.items():
                if cells[master]["pins"][output_pin] == "output":
                    connections[output_pin] = f"net:eco_net_{cell_names[name]}_{output_pin}"
            new_cells[name] = (cell_names[name], master, connections)
        return f"net:eco_net_{cell_names[name]}_{pin}"

    creations = []
    body = []
    for words in targets:
        kind = words[0]
        if kind == "top":
            continue
        if kind in ("register", "new_register"):
            for name in register(words[1]):
                master, pins = instances[name]
                data = reference(pins["D"][0])
                if kind == "register":
                    body.append(f"eco::redrive {{{name}}} D {{{data}}}")
                    continue
                # Clock and reset come from a register of the same nets that the database holds
                clock = resolve(pins["CLK"][0])
                reset = resolve(pins["RESET_B"][0]) if "RESET_B" in pins else None
                module = name.rsplit(".", 1)[0] + "."
                peers = [other for other, (other_master, other_pins) in instances.items()
                         if other != name and "CLK" in other_pins and resolve(other_pins["CLK"][0]) == clock
                         and (reset is None or ("RESET_B" in other_pins and resolve(other_pins["RESET_B"][0]) == reset))
                         and cells.get(other_master, {}).get("state")]
                new_names = {n for w in targets if w[0] == "new_register" for n in register(w[1])}
                peers = [peer for peer in peers if peer not in new_names]
                peers.sort(key=lambda peer: (not peer.startswith(module), peer))
                if not peers:
                    raise SystemExit(f"cone: no register shares the clock and reset of {name}")
                listed = " ".join(f"{{{peer}}}" for peer in peers[:300])
                creations.append(f"eco::add_register {{{name}}} {master} {{{listed}}}")
                body.append(f"eco::redrive {{{name}}} D {{{data}}}")
        elif kind == "port":
            body.append(f"eco::redrive_port {{{words[1]}}} {{{reference(words[1])}}}")
        else:
            raise SystemExit(f"cone: unknown target kind {kind}")

    lines += creations
    for name, (new_name, master, connections) in new_cells.items():
        pins = " ".join(f"{pin} {{{ref}}}" for pin, ref in sorted(connections.items()))
        lines.append(f"eco::add_cell {new_name} {master} {{{pins}}} ;# {name}")
    lines += body
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"cone: {len(new_cells)} cells in the cones, {len(body)} registers and ports redriven or added")


if __name__ == "__main__":
    main()
