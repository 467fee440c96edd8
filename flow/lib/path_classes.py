#!/usr/bin/env python3
"""Failing and near-failing setup paths grouped by class: start, end, depth, cell against wire delay, place."""

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("prefix", help="the .rpt and .places written by path_classes.tcl")
parser.add_argument("--tsv", help="one line a path")
args = parser.parse_args()

places = {}
for line in open(args.prefix + ".places"):
    name, x, y = line.rstrip("\n").split("\t")
    places[name.replace("\\", "")] = (float(x), float(y))

POINT = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)*?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def group_name(name):
    """An instance or port name with its bit and generate indices and synthesis suffixes taken out."""
    name = re.sub(r"\$\S*$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"_\d+_$", "_N_", name)
    return name


paths = []
text = open(args.prefix + ".rpt").read()
for block in text.split("Startpoint: ")[1:]:
    slack_match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
    if not slack_match or not end_match:
        sys.exit(f"path_classes: unparsed path block starting {block[:80]!r}")
    data = block.split("data arrival time")[0]
    points = []
    for line in data.splitlines():
        match = POINT.match(line)
        if match:
            delay, time, pin, kind = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
            points.append((delay, time, pin, kind))
    if not points:
        sys.exit(f"path_classes: no points in path to {end_match.group(1)}")
    # The data path starts after the launching clock pin, or at the input port
    start = 0
    for index, (delay, time, pin, kind) in enumerate(points):
        if kind == "in" and index + 1 < len(points) and not points[index + 1][3].startswith("sg13g2_buf_16"):
            start = index
        if pin.endswith("/CLK") or pin.endswith("/A_CLK") or pin.endswith("/B_CLK"):
            start = index
    # Depth counts the gates after the launching register or port
    depth = 0
    cell = wire = 0.0
    for delay, time, pin, kind in points[start + 1:]:
        if kind in ("out", "in"):
            wire += delay
        elif pin.split("/")[-1] in ("X", "Y", "Q", "GCLK") or "DOUT" in pin:
            cell += delay
            depth += 1
        else:
            wire += delay
    if points[start][2].endswith("CLK"):
        depth -= 1
    start_pin = points[start][2]
    end_pin = points[-1][2]
    start_place = places.get(owner(start_pin).replace("\\", ""), (float("nan"),) * 2)
    end_place = places.get(owner(end_pin).replace("\\", ""), (float("nan"),) * 2)
    paths.append(dict(slack=float(slack_match.group(1)), start=start_pin, end=end_pin, depth=depth, cell=cell,
                      wire=wire, start_place=start_place, end_place=end_place))

if args.tsv:
    with open(args.tsv, "w") as out:
        out.write("slack_ns\tstart\tend\tdepth\tcell_ns\twire_ns\tstart_x\tstart_y\tend_x\tend_y\n")
        for path in paths:
            out.write(f"{path['slack']:.4f}\t{path['start']}\t{path['end']}\t{path['depth']}\t{path['cell']:.3f}\t"
                      f"{path['wire']:.3f}\t{path['start_place'][0]:.0f}\t{path['start_place'][1]:.0f}\t"
                      f"{path['end_place'][0]:.0f}\t{path['end_place'][1]:.0f}\n")

classes = defaultdict(list)
for path in paths:
    classes[(group_name(owner(path["start"])), group_name(owner(path["end"])))].append(path)

print(f"{len(paths)} endpoints, {sum(p['slack'] < 0 for p in paths)} failing")
print("worst_ns\tfailing\tendpoints\tdepth\tcell_ns\twire_ns\tstart (x, y)\tend (x, y)\tstart\tend")
for key, members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
    worst = min(members, key=lambda p: p["slack"])
    xs = [p["end_place"][0] for p in members]
    print(f"{worst['slack']:.3f}\t{sum(p['slack'] < 0 for p in members)}\t{len(members)}\t{worst['depth']}\t"
          f"{worst['cell']:.2f}\t{worst['wire']:.2f}\t({worst['start_place'][0]:.0f}, {worst['start_place'][1]:.0f})\t"
          f"({worst['end_place'][0]:.0f}, {worst['end_place'][1]:.0f}) x {min(xs):.0f}-{max(xs):.0f}\t{key[0]}\t{key[1]}")
