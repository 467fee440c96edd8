# Pin order of one edge of the final top, for the neighbour on that edge
# Run as: openroad -python flow/handoff/pin_order.py ODB EDGE OUT --ports PATTERN... [--groups INSTANCE...] [--title TEXT]
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("edge", choices=["south", "north", "west", "east"])
parser.add_argument("out")
parser.add_argument("--ports", nargs="+", required=True, help="every port that must lie on this edge, as glob patterns")
parser.add_argument("--groups", nargs="*", default=[], help="instances above group 0, 1, ... of each bus")
parser.add_argument("--title", default="")
args = parser.parse_args()
failures = []

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
die = block.getDieArea()
along_x = args.edge in ("south", "north")


def edge_of(box):
    touching = [side for side, hit in (("south", box.yMin() <= die.yMin()), ("north", box.yMax() >= die.yMax()),
                                       ("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax())) if hit]
    return touching[0] if len(touching) == 1 else None


def wanted(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.ports)


# Pins of the edge
rows = []
bus_bits = defaultdict(int)
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    name = port.getName()
    bus_bits[re.sub(r"\[\d+\]$", "", name)] += 1
    pins = port.getBPins()
    if not pins:
        if wanted(name):
            failures.append(f"{name} has no pin shape")
        continue
    for pin in pins:
        shape = pin.getBoxes()[0]
        side = edge_of(shape)
        if side != args.edge:
            if wanted(name):
                failures.append(f"{name} lies on the {side or 'no single'} edge")
            continue
        if not wanted(name):
            failures.append(f"{name} lies on the {args.edge} edge, which is kept for {' '.join(args.ports)}")
        low, high = (shape.xMin(), shape.xMax()) if along_x else (shape.yMin(), shape.yMax())
        depth = shape.yMax() - shape.yMin() if along_x else shape.xMax() - shape.xMin()
        rows.append({"name": name, "direction": port.getIoType().lower(), "layer": shape.getTechLayer().getName(),
                     "position": (low + high) / 2 / microns, "width": (high - low) / microns, "depth": depth / microns})

# Groups
# Bit i of a bus of width w belongs to group i // (w / groups), and its pin must lie within
# the span of that group's instance.
spans = []
for name in args.groups:
    instance = block.findInst(name)
    if instance is None:
        failures.append(f"no instance {name} for group {len(spans)}")
        spans.append(None)
        continue
    box = instance.getBBox()
    spans.append(((box.xMin() if along_x else box.yMin()) / microns, (box.xMax() if along_x else box.yMax()) / microns))
for row in rows:
    row["group"] = "-"
    if not spans:
        continue
    match = re.fullmatch(r"(.*)\[(\d+)\]", row["name"])
    width = bus_bits[match.group(1)] if match else 1
    if width % len(spans):
        failures.append(f"{row['name']}: a bus of {width} bits does not split into {len(spans)} groups")
        continue
    group = int(match.group(2)) // (width // len(spans)) if match else 0
    row["group"] = str(group)
    span = spans[group]
    if span and not span[0] <= row["position"] <= span[1]:
        failures.append(f"{row['name']} at {row['position']:.3f} um lies outside group {group}, "
                        f"{args.groups[group]} from {span[0]:.3f} to {span[1]:.3f} um")

expected = sorted(port.getName() for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND") and wanted(port.getName()))
if not expected:
    failures.append(f"no port matches {' '.join(args.ports)}")

if failures:
    for failure in failures:
        print(f"FAIL pin order {args.edge}: {failure}")
    sys.exit(1)

# File
width = (die.xMax() - die.xMin()) / microns
height = (die.yMax() - die.yMin()) / microns
origin = "west" if along_x else "south"
with open(args.out, "w") as stream:
    stream.write(f"# {block.getName()} pins on the {args.edge} edge{', ' + args.title if args.title else ''}\n")
    stream.write(f"# Written by flow/handoff/pin_order.py from {args.odb.split('/')[-1]}\n")
    stream.write(f"# Die {width:.3f} by {height:.3f} um. Position is the pin's centre in um from the {origin} edge,\n")
    stream.write("# width its size along the edge and depth its size into the die.\n")
    for group, name in enumerate(args.groups):
        stream.write(f"# Group {group} lies within {name}, from {spans[group][0]:.3f} to {spans[group][1]:.3f} um\n")
    stream.write(f"# {'pin':<20} {'direction':<9} {'layer':<9} {'position':>10} {'width':>7} {'depth':>7}  group\n")
    for row in sorted(rows, key=lambda row: (row["position"], row["name"])):
        stream.write(f"{row['name']:<22} {row['direction']:<9} {row['layer']:<9} {row['position']:>10.3f} "
                     f"{row['width']:>7.3f} {row['depth']:>7.3f}  {row['group']}\n")
print(f"PASS pin order {args.edge}: {len(rows)} pins of {' '.join(args.ports)} written to {args.out}")
