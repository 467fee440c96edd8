# Run as: openroad -python checks/physical/em.py ODB IR_DIR TECH_LEF --power INSTANCES_TSV [--nets VDD VSS] [--scale 1.25] [--share 0.6]
import argparse
import bisect
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

import odb

# DC limits of the technology LEF as the specification states them, mA/um or mA per cut
SPECIFIED = {"Metal1": 1.0, "Metal2": 2.0, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0,
             "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4,
             "TopVia1": 1.4, "TopMetal1": 15.0, "TopVia2": 10.0, "TopMetal2": 16.0}
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE = 5.0

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("ir")
parser.add_argument("lef")
parser.add_argument("--power", required=True, help="per-instance power of the run that fed the IR solver (instances.tsv)")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--share", type=float, default=0.6)
parser.add_argument("--level", default="")
args = parser.parse_args()
label = f"em {args.level}".strip()
failures = 0


def item(passed, name, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failures += not passed


def give_up(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


for path in (args.odb, args.lef, args.power):
    if not os.path.isfile(path):
        give_up(f"no file {path}")

# LEF limits against the specification
lef_limits = {}
layer_name = None
for line in open(args.lef):
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer_name = words[1]
    elif words[:1] == ["END"]:
        layer_name = None
    elif layer_name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
        lef_limits[layer_name] = float(words[2].rstrip(";"))
for name, value in SPECIFIED.items():
    found = lef_limits.get(name)
    item(found == value, f"{label} lef {name}",
         f"DCCURRENTDENSITY {found if found is None else format(found, 'g')} in the LEF, {value:g} in the specification, "
         f"limit {args.share * (found or value):.3g} at {args.share:.0%}")
limits = {name: args.share * value for name, value in lef_limits.items() if name in SPECIFIED}

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
tech = database.getTech()
microns = block.getDbUnitsPerMicron()
cut_between = {}
for layer in tech.getLayers():
    if layer.getType() == "CUT" and layer.getLowerLayer() is not None and layer.getUpperLayer() is not None:
        cut_between[frozenset((layer.getLowerLayer().getName(), layer.getUpperLayer().getName()))] = layer.getName()


def tiles(box):
    step = TILE * microns
    for i in range(int(box[0] // step), int(box[2] // step) + 1):
        for j in range(int(box[1] // step), int(box[3] // step) + 1):
            yield i, j


def inside(point, box, slack=1):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


class Shapes:
    """Wires and vias of one supply net, indexed by tile."""

    def __init__(self, net):
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.rails = defaultdict(list)
        self.via_count = 0
        for swire in net.getSWires():
            for box in swire.getWires():
                corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                    if not cuts:
                        continue
                    entry = [cuts[0].getTechLayer().getName(), corners, len(cuts), 0.0, self.via_count]
                    self.via_count += 1
                    for key in tiles(corners):
                        self.vias[key].append(entry)

                    # The solver meshes the metal of a via stack like any wire.
                    x, y = box.getViaXY()
                    for shape in via.getBoxes():
                        if shape.getTechLayer().getType() != "CUT":
                            self.add_wire(shape.getTechLayer().getName(),
                                          (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y))
                else:
                    self.add_wire(box.getTechLayer().getName(), corners)
                    if str(box.getWireShapeType()) == "FOLLOWPIN":
                        for key in tiles(corners):
                            self.rails[box.getTechLayer().getName(), key].append(corners)
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    self.add_wire(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

        # Cell and macro supply pins are part of the solver's grid, so their shapes count as wires.
        for term in net.getITerms():
            transform = term.getInst().getTransform()
            for pin in term.getMTerm().getMPins():
                for geometry in pin.getGeometry():
                    if geometry.getTechLayer() is None:
                        continue
                    low, high = odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())
                    transform.apply(low)
                    transform.apply(high)
                    self.add_wire(geometry.getTechLayer().getName(), (min(low.x(), high.x()), min(low.y(), high.y()),
                                                                      max(low.x(), high.x()), max(low.y(), high.y())))

    def add_wire(self, layer, corners):
        for key in tiles(corners):
            self.wires[layer, key].append(corners)

    def holding(self, layer, point):
        key = next(tiles(point + point))
        return [box for box in self.wires.get((layer, key), []) if inside(point, box)]

    def width(self, layer, start, end):
        """Narrow side of the widest shape that holds the segment, or None."""
        # Take the narrow side even for a segment that crosses a strap, which would otherwise be given
        # the strap's length as its width.
        at_start = self.holding(layer, start)
        at_end = self.holding(layer, end)
        common = [box for box in at_start if box in at_end]
        if common:
            return max(map(narrow_side, common))

        # The solver also joins nodes of two overlapping shapes, such as the pin fingers of cells in
        # neighbouring rows, so the narrower of the two carries the current.
        joined = [min(narrow_side(first), narrow_side(second)) for first in at_start for second in at_end
                  if touching(first, second)]
        return max(joined) if joined else None

    def rail(self, layer, point):
        """Row rail (a follow-pin wire of the net) that holds the point, or None."""
        key = next(tiles(point + point))
        held = [box for box in self.rails.get((layer, key), []) if inside(point, box)]
        return held[0] if held else None

    def rail_join(self, layer, start, end):
        """The rail of a segment that lies on one row rail, or joins a rail to a pin shape touching it."""
        first, second = self.rail(layer, start), self.rail(layer, end)
        if first is not None and first == second:
            return first
        if (first is None) == (second is None):
            return None
        rail, other = (first, end) if first is not None else (second, start)
        return rail if any(touching(box, rail) for box in self.holding(layer, other)) else None

    def rail_through(self, layer, start, end):
        """The rail of a segment between two pin shapes that touch it, across the rail or along it, or None."""
        # The solver merges a rail with the pin shapes that touch it and puts each strip's node at the centre of
        # the merged strip, so beside a wide pin shape the rail's own current runs off the rail. It also joins
        # the fingers of cells in neighbouring rows straight across the rail that they share.
        held = self.holding(layer, start)
        seen = []
        for box in held:
            for key in tiles((box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1)):
                for rail in self.rails.get((layer, key), []):
                    if rail in seen:
                        continue
                    seen.append(rail)
                    across = 1 if rail[2] - rail[0] >= rail[3] - rail[1] else 0
                    along = abs(end[across] - start[across]) < abs(end[1 - across] - start[1 - across])
                    if not (along or crosses(start, end, rail)):
                        continue
                    if any(touching(shape, rail) for shape in held) \
                            and any(touching(shape, rail) for shape in self.holding(layer, end)):
                        return rail
        return None

    def via(self, cut, start, end):
        """Via of the cut between the two nodes, preferring one that holds a node, or None."""
        low = (min(start[0], end[0]), min(start[1], end[1]))
        high = (max(start[0], end[0]), max(start[1], end[1]))
        middle = ((low[0] + high[0]) / 2, (low[1] + high[1]) / 2)
        best = None
        for key in tiles(low + high):
            for entry in self.vias.get(key, []):
                if entry[0] != cut or not touching(entry[1], low + high):
                    continue
                corners = entry[1]
                rank = (not inside(start, corners), not inside(end, corners),
                        math.dist(middle, ((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)))
                if best is None or rank < best[0]:
                    best = rank, entry
        return best and best[1]


def narrow_side(box):
    return min(box[2] - box[0], box[3] - box[1])


def touching(first, second, slack=1):
    return (first[0] - slack <= second[2] and second[0] - slack <= first[2]
            and first[1] - slack <= second[3] and second[1] - slack <= first[3])


def crosses(start, end, box, slack=1):
    """Whether the straight path from start to end passes over the box."""
    low, high = 0.0, 1.0
    for axis in (0, 1):
        step = end[axis] - start[axis]
        near, far = box[axis] - slack - start[axis], box[axis + 2] + slack - start[axis]
        if step == 0:
            if near > 0 or far < 0:
                return False
            continue
        first, second = sorted((near / step, far / step))
        low, high = max(low, first), min(high, second)
        if low > high:
            return False
    return True


def judge_net(name):
    path = os.path.join(args.ir, re.sub(r"[^\w.!-]", "_", name) + ".current.csv")
    if not os.path.isfile(path):
        item(False, f"{label} {name}", f"no currents at {path}")
        return
    net = block.findNet(name)
    if net is None:
        item(False, f"{label} {name}", f"no net {name} in {args.odb}")
        return
    shapes = Shapes(net)
    with open(path) as stream:
        reader = csv.reader(stream)
        header = [column.strip() for column in next(reader, [])]
        if any(column not in header for column in COLUMNS):
            item(False, f"{label} {name}", f"{path} has columns {header}, expected {COLUMNS}")
            return
        where = [header.index(column) for column in COLUMNS]
        worst = {}
        over = defaultdict(int)
        counted = defaultdict(int)
        lost = []
        rows = 0
        bands = defaultdict(list)
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                lower, x0, y0, upper, x1, y1, amperes = (row[i].strip() for i in where)
                start = (float(x0) * microns, float(y0) * microns)
                end = (float(x1) * microns, float(y1) * microns)
                milliamperes = abs(float(amperes)) * 1e3 * args.scale
            except (ValueError, IndexError):
                item(False, f"{label} {name}", f"{path} line {number} is not a segment: {row}")
                return
            if not all(map(math.isfinite, start + end + (milliamperes,))):
                item(False, f"{label} {name}", f"{path} line {number} is not a number: {row}")
                return
            rows += 1
            if lower == upper:
                rail = shapes.rail_join(lower, start, end) or shapes.rail_through(lower, start, end)
                if rail is not None:
                    bands[lower, rail].append((min(start[0], end[0]), max(start[0], end[0]), milliamperes, start))
                    continue
                width = shapes.width(lower, start, end)
                if width is None:
                    lost.append(f"{lower} ({x0}, {y0})-({x1}, {y1})")
                    continue
                judged = lower, milliamperes / (width / microns), "mA/um", start
                record(judged, worst, over, counted)
            else:
                cut = cut_between.get(frozenset((lower, upper)))
                entry = shapes.via(cut, start, end) if cut else None
                if entry is None or not shapes.holding(lower, start) or not shapes.holding(upper, end):
                    lost.append(f"{lower}-{upper} ({x0}, {y0})-({x1}, {y1})")
                    continue
                # A via array can be split into several parallel segments, so its current is summed first.
                entry[3] += milliamperes
        for (layer, rail), segments in bands.items():
            for judged in rail_current(layer, rail, segments):
                record(judged, worst, over, counted)
        seen = set()
        for entries in shapes.vias.values():
            for cut, corners, cuts, total, serial in entries:
                if total <= 0 or serial in seen:
                    continue
                seen.add(serial)
                record((cut, total / cuts, "mA/cut", ((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)), worst, over, counted)
    if rows == 0:
        item(False, f"{label} {name}", f"{path} holds no segment")
        return
    item(not lost, f"{label} {name} segments", f"{rows} rows, {len(lost)} not on a wire or via of the net"
         + (f", first {lost[0]}" if lost else ""))
    for layer in sorted(worst, key=lambda layer: tech.findLayer(layer).getNumber()):
        value, unit, point = worst[layer]
        limit = limits.get(layer)
        if limit is None:
            item(False, f"{label} {name} {layer}", f"no DC limit in the LEF")
            continue
        item(over[layer] == 0, f"{label} {name} {layer}",
             f"worst {value:.4g} {unit} ({value / lef_limits[layer]:.0%} of the LEF's DC limit {lef_limits[layer]:.3g}) "
             f"at ({point[0] / microns:.2f}, {point[1] / microns:.2f}), "
             f"{over[layer]} of {counted[layer]} over")


def rail_current(layer, rail, segments):
    """Each segment of one rail's band, judged by all the current that crosses the rail where it lies.

    The solver slices a rail and the supply-pin shapes that touch it into strips, puts a node at each strip's
    centre, and joins all pin shapes of one cell through an ideal terminal node. So rail current can leave the
    rail through a pin finger and come back through another pin of the same cell, and a segment from the rail
    into a finger then carries rail current, which in the metal stays in the rail. Every segment that lies on
    the rail, joins it to a touching pin shape, or runs between two such shapes across the rail or along it is
    therefore counted as rail current: at the segment's middle, the currents of all such segments that span
    that point are added (parallel paths add), and the sum is judged at the rail's width."""
    width = narrow_side(rail) / microns
    spans = [(low, high, current) for low, high, current, _ in segments if high > low]
    starts = sorted((low, current) for low, high, current in spans)
    ends = sorted((high, current) for low, high, current in spans)
    start_keys = [low for low, _ in starts]
    end_keys = [high for high, _ in ends]
    start_sums = [0.0]
    for _, current in starts:
        start_sums.append(start_sums[-1] + current)
    end_sums = [0.0]
    for _, current in ends:
        end_sums.append(end_sums[-1] + current)
    for low, high, current, point in segments:
        middle = (low + high) / 2
        # Spans that hold the middle strictly: begun before it and not ended at or before it
        crossing = start_sums[bisect.bisect_left(start_keys, middle)] - end_sums[bisect.bisect_right(end_keys, middle)]
        if high == low:
            crossing += current
        yield layer, crossing / width, "mA/um", point


def record(judged, worst, over, counted):
    layer, value, unit, point = judged
    counted[layer] += 1
    if value > limits.get(layer, 0.0):
        over[layer] += 1
    if layer not in worst or value > worst[layer][0]:
        worst[layer] = (value, unit, point)


def supply_volts():
    """The supply that the IR runs converted power to current at, from the solver's logs."""
    volts = []
    for path in sorted(glob.glob(os.path.join(args.ir, "*.log"))):
        for line in open(path):
            match = re.match(r"Supply voltage\s*:\s*([-+\d.eE]+)\s*V\s*$", line)
            if match:
                volts.append(float(match.group(1)))
    return max(volts, default=0.0)


def read_power():
    """Total power of every instance in watts, keyed by name without escapes."""
    power = {}
    with open(args.power) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, [])
        if header[:1] != ["instance"] or "total_w" not in header:
            give_up(f"{args.power} has columns {header}, expected instance ... total_w")
        column = header.index("total_w")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row[column])
            except (ValueError, IndexError):
                give_up(f"{args.power} line {number} has no power: {row}")
            if not math.isfinite(watts):
                give_up(f"{args.power} line {number} has power {row[column]}")
            # Antenna diodes come out slightly negative, from their internal power tables.
            power[row[0]] = abs(watts)
    if not power:
        give_up(f"{args.power} holds no instance")
    return power


def narrowest_metal1(mterm):
    sides = [narrow_side((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
             for pin in mterm.getMPins() for shape in pin.getGeometry()
             if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "Metal1"]
    return min(sides, default=None)


def judge_fingers(name, power, volts):
    """A cell's own supply current, all of it in its narrowest Metal1 supply-pin shape on the net.

    The rail rule judges the solver's finger segments at the rail's width. A cell's own current enters through
    its own pin shapes, so all of it in the narrowest one bounds the density in any of them."""
    net = block.findNet(name)
    if net is None or "Metal1" not in limits:
        item(False, f"{label} {name} cell fingers", f"no net {name} or no Metal1 limit")
        return
    widths = {}
    worst = None
    over = judged = 0
    largest = narrowest = None
    unknown = []
    for term in net.getITerms():
        mterm = term.getMTerm()
        key = mterm.getMaster().getName(), mterm.getName()
        if key not in widths:
            widths[key] = narrowest_metal1(mterm)
        width = widths[key]
        if width is None:
            continue
        instance = term.getInst()
        instance_name = instance.getName().replace("\\", "")
        if instance_name not in power:
            unknown.append(instance_name)
            continue
        milliamperes = power[instance_name] / volts * 1e3 * args.scale
        density = milliamperes / (width / microns)
        judged += 1
        over += density > limits["Metal1"]
        if worst is None or density > worst[0]:
            worst = density, milliamperes, width, instance_name, key[0]
        if largest is None or milliamperes > largest[0]:
            largest = milliamperes, instance_name, key[0]
        if narrowest is None or width < narrowest[0]:
            narrowest = width, key[0]
    if unknown:
        item(False, f"{label} {name} cell fingers", f"{len(unknown)} cells have no power in {args.power}, first {unknown[0]}")
        return
    if worst is None:
        item(False, f"{label} {name} cell fingers", "no cell has a Metal1 supply pin on the net")
        return
    density, milliamperes, width, instance_name, master = worst
    item(over == 0, f"{label} {name} cell fingers",
         f"worst {instance_name} ({master}) {milliamperes * 1e3:.1f} uA in a {width / microns:.2f} um Metal1 pin shape, "
         f"{density:.4g} mA/um ({density / lef_limits['Metal1']:.0%} of the LEF's DC limit "
         f"{lef_limits['Metal1']:.3g}), {over} of {judged} over; largest current {largest[0] * 1e3:.1f} uA "
         f"({largest[1]}, {largest[2]}), narrowest shape {narrowest[0] / microns:.2f} um ({narrowest[1]})")


for net_name in args.nets:
    judge_net(net_name)

# Each cell's own current in its pin shapes
cell_power = read_power()
volts = supply_volts()
if volts <= 0:
    item(False, f"{label} cell fingers", f"no supply voltage in the solver logs of {args.ir}")
else:
    named = {instance.getName().replace("\\", "") for instance in block.getInsts()}
    strays = [instance_name for instance_name in cell_power if instance_name not in named]
    item(not strays, f"{label} cell power", f"{len(cell_power)} instances in {args.power} at {volts:g} V, "
         f"{len(strays)} not in the database" + (f", first {strays[0]}" if strays else ""))
    for net_name in args.nets:
        judge_fingers(net_name, cell_power, volts)

print(f"{'FAIL' if failures else 'PASS'} {label}: nets {' '.join(args.nets)} at {args.scale:g} times the current, "
      f"limit {args.share:.0%} of the LEF's DC density, {failures} failing")
sys.exit(1 if failures else 0)
