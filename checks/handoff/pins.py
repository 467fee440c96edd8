"""Pins of a level's LEF, Liberty and pin-order files against the ports of its netlist."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--taps", nargs=2, metavar=("LAYER", "COUNT"), help="supply pins each rail must have on LAYER")
parser.add_argument("--pins", nargs="*", default=[], metavar="EDGE:FILE", help="pin-order files to hold against the LEF")
args = parser.parse_args()
label = f"pins {args.level}"
failures = 0


def item(passed, name, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failures += not passed


def give_up(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def expand(name, bits):
    if not bits:
        return [name]
    high, low = map(int, bits.split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def compare(source, found, ports, supply=()):
    """found and ports map bit names to directions; pins named in supply may be extra."""
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports) - set(supply))
    carried = sorted(set(found) & set(supply) - set(ports))
    turned = sorted(name for name in set(found) & set(ports) if found[name] != ports[name])
    problems = ([f"{len(missing)} ports missing (first {missing[0]})"] if missing else []) \
        + ([f"{len(extra)} pins not in the netlist (first {extra[0]})"] if extra else []) \
        + ([f"{len(turned)} with another direction (first {turned[0]} {found[turned[0]]}, netlist {ports[turned[0]]})"]
           if turned else [])
    note = f", and the supply pins {' '.join(carried)} as {'/'.join(sorted({found[name] for name in carried}))}" if carried else ""
    item(not problems, f"{label} {source}", "; ".join(problems) if problems else
         f"{len(found) - len(carried)} signal pins, names and directions as in the netlist{note}")


for path in [args.netlist, args.lef] + args.libs:
    if not Path(path).is_file():
        give_up(f"no file {path}")

# Netlist ports
text = Path(args.netlist).read_text()
module = re.search(rf"^module\s+{re.escape(args.level)}\b(.*?)^endmodule", text, re.S | re.M)
if not module:
    give_up(f"{args.netlist} holds no module {args.level}")
ports = {}
for direction, bits, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s*)?(\\\S+|[\w$]+)\s*;", module.group(1), re.M):
    for bit in expand(name.lstrip("\\"), bits):
        ports[bit] = direction
if not ports:
    give_up(f"no ports in module {args.level} of {args.netlist}")

# LEF
lef = Path(args.lef).read_text()
macro = re.search(rf"^\s*MACRO\s+{re.escape(args.level)}\s*$(.*?)^\s*END\s+{re.escape(args.level)}\s*$", lef, re.S | re.M)
if not macro:
    give_up(f"{args.lef} holds no MACRO {args.level}")
signals = {}
supplies = defaultdict(list)
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
    use = re.search(r"\bUSE\s+(\w+)", body)
    use = use.group(1) if use else "SIGNAL"
    direction = re.search(r"\bDIRECTION\s+(\w+)", body)
    direction = direction.group(1).lower() if direction else "none"
    if use in ("POWER", "GROUND"):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                supplies[use, name].append(layer)
        continue
    signals[name] = direction
compare("lef", signals, ports)

rails = {use for use, name in supplies}
item({"POWER", "GROUND"} <= rails, f"{label} lef supply",
     ", ".join(f"{name} ({use.lower()}) {len(layers)} shapes on {' '.join(sorted(set(layers)))}"
               for (use, name), layers in sorted(supplies.items())) or "no supply pins")
if args.taps:
    layer, count = args.taps[0], int(args.taps[1])
    for (use, name), layers in sorted(supplies.items()):
        item(layers.count(layer) == count and len(layers) == count, f"{label} lef taps {name}",
             f"{layers.count(layer)} shapes on {layer} of {len(layers)}, {count} wanted")
obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.S | re.M)
obstructed = re.findall(r"\bLAYER\s+(\S+)", obstructions.group(1)) if obstructions else []
item(bool(obstructed), f"{label} lef obstructions", f"on {' '.join(obstructed)}" if obstructed else "none")

# Liberty
# The timing model has no pg_pin and writes the supply pins as plain pins, so the LEF's
# supply pins are accepted there and named in the result.
for path in args.libs:
    text = Path(path).read_text()
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(args.level)}"?\s*\)', text)
    if not cell:
        item(False, f"{label} {Path(path).name}", f"no cell {args.level}")
        continue
    found = {}
    for name, direction in re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text[cell.end():]):
        found[name] = direction
    compare(Path(path).name, found, ports, [name for use, name in supplies])

# Pin-order files against the LEF's own rectangles
rectangles = {}
size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
    layer = re.search(r"\bLAYER\s+(\S+)", body)
    box = re.search(r"\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
    if layer and box:
        rectangles[name] = (layer.group(1), *map(float, box.groups()))
for entry in args.pins:
    edge, path = entry.split(":", 1)
    name = f"{label} {Path(path).name}"
    if not Path(path).is_file() or not size:
        item(False, name, f"no file {path}" if size else f"no SIZE in {args.lef}")
        continue
    width, height = map(float, size.groups())
    on_edge = {pin for pin, (layer, x0, y0, x1, y1) in rectangles.items() if pin in signals and
               {"south": y0 <= 0, "north": y1 >= height, "west": x0 <= 0, "east": x1 >= width}[edge]}
    listed = set()
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            pin, direction, layer, position, along, depth = words[0], words[1], words[2], *map(float, words[3:6])
        except (ValueError, IndexError):
            problems.append(f"line {number} is not a pin: {line.strip()}")
            continue
        listed.add(pin)
        if pin not in rectangles:
            problems.append(f"{pin} is no pin of the LEF")
            continue
        lef_layer, x0, y0, x1, y1 = rectangles[pin]
        if edge in ("south", "north"):
            expected = ((x0 + x1) / 2, x1 - x0, y1 - y0)
        else:
            expected = ((y0 + y1) / 2, y1 - y0, x1 - x0)
        if layer != lef_layer or any(abs(a - b) > 0.0015 for a, b in zip((position, along, depth), expected)):
            problems.append(f"{pin} at {position:.3f} um, {along:.3f} by {depth:.3f} on {layer}, the LEF has "
                            f"{expected[0]:.3f} um, {expected[1]:.3f} by {expected[2]:.3f} on {lef_layer}")
        if direction != signals.get(pin):
            problems.append(f"{pin} is {direction}, the LEF has {signals.get(pin)}")
    unlisted = sorted(on_edge - listed)
    if unlisted:
        problems.append(f"{len(unlisted)} pins of the LEF's {edge} edge are not listed (first {unlisted[0]})")
    item(not problems and bool(listed), name, "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "")
         if problems else f"{len(listed)} pins, every pin of the LEF's {edge} edge, positions, widths and layers as in the LEF")

print(f"{'FAIL' if failures else 'PASS'} {label}: {len(ports)} netlist ports against {Path(args.lef).name}, "
      f"{len(args.libs)} Liberty files and {len(args.pins)} pin-order files, {failures} failing")
sys.exit(1 if failures else 0)
