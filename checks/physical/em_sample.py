# Small current files for the EM check's own test, one segment a layer on real straps and vias.
# Run as: openroad -python checks/physical/em_sample.py ODB OUT_DIR [--load 0.9] [--over LAYER] [--power INSTANCES_TSV]
import argparse
import bisect
import csv
import os

import odb

# 60% of the technology LEF's DC density, mA/um or mA per cut, as the specification gives it
LIMITS = {"Metal1": 0.6, "Metal2": 1.2, "Metal3": 1.2, "Metal4": 1.2, "Metal5": 1.2,
          "Via1": 0.24, "Via2": 0.24, "Via3": 0.24, "Via4": 0.24,
          "TopVia1": 0.84, "TopMetal1": 9.0, "TopVia2": 6.0, "TopMetal2": 9.6}
SCALE = 1.25

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("out")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--load", type=float, default=0.9, help="share of the limit on every segment")
parser.add_argument("--over", default="", help="layer loaded to 110% of its limit")
parser.add_argument("--join", type=float, default=0.0,
                    help="add a Metal1 segment from a row rail into a touching cell pin finger, at this share of the "
                         "limit at the rail's width")
parser.add_argument("--parallel", action="store_true",
                    help="with --join, add a rail segment at the same current that spans the join's middle")
parser.add_argument("--cross", type=float, default=0.0,
                    help="add a Metal1 segment across a row rail between the pin shapes of two cells in neighbouring "
                         "rows that touch it, at this share of the limit at the rail's width")
parser.add_argument("--along", type=float, default=0.0,
                    help="add a Metal1 segment along a row rail inside a touching cell pin shape, off the rail, at this "
                         "share of the limit at the rail's width")
parser.add_argument("--volts", type=float, default=1.2, help="supply written into the solver logs that stand beside the currents")
parser.add_argument("--power", default="", help="per-instance power file copied into OUT_DIR")
parser.add_argument("--power-scale", type=float, default=1.0, help="factor on every power figure of the copy")
parser.add_argument("--hot", type=float, default=0.0,
                    help="give one cell the power whose current fills its narrowest Metal1 supply-pin shape to this "
                         "share of the limit")
args = parser.parse_args()
if args.hot and not args.power:
    parser.error("--hot needs --power")

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
os.makedirs(args.out, exist_ok=True)


def amperes(layer, size):
    share = 1.1 if layer == args.over else args.load
    return share * LIMITS[layer] * size / SCALE / 1e3


def pin_shapes(net):
    """Metal1 supply-pin shapes of the net's cells, in die coordinates."""
    for term in net.getITerms():
        transform = term.getInst().getTransform()
        for pin in term.getMTerm().getMPins():
            for geometry in pin.getGeometry():
                if geometry.getTechLayer() is None or geometry.getTechLayer().getName() != "Metal1":
                    continue
                low, high = odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())
                transform.apply(low)
                transform.apply(high)
                yield min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y())


def rail_and_finger(net):
    """A follow-pin rail of the net, and a supply-pin shape of a cell that touches it and reaches beyond it."""
    rails = [box for swire in net.getSWires() for box in swire.getWires()
             if not box.isVia() and str(box.getWireShapeType()) == "FOLLOWPIN"]
    for box in pin_shapes(net):
        for rail in rails:
            if (rail.xMin() < box[0] and box[2] < rail.xMax() and box[1] <= rail.yMax() and rail.yMin() <= box[3]
                    and (box[3] > rail.yMax() + microns or box[1] < rail.yMin() - microns)):
                return rail, box
    raise SystemExit(f"em_sample: no cell pin finger on a rail of {net.getName()}")


def crossing_pair(net, avoid):
    """A follow-pin rail of the net other than avoid, and the closest pair of pin shapes that touch it, one reaching
    above it and one below."""
    rails = [box for swire in net.getSWires() for box in swire.getWires()
             if not box.isVia() and str(box.getWireShapeType()) == "FOLLOWPIN"
             and (box.xMin(), box.yMin(), box.xMax(), box.yMax()) != avoid]
    rows = sorted({(rail.yMin(), rail.yMax()) for rail in rails})
    tops = [high for low, high in rows]
    sides = {}
    for box in pin_shapes(net):
        for low, high in rows[bisect.bisect_left(tops, box[1]):]:
            if low > box[3]:
                break
            if box[3] > high + microns // 2 and box[1] >= low:
                sides.setdefault((low, high, "above"), []).append(box)
            elif box[1] < low - microns // 2 and box[3] <= high:
                sides.setdefault((low, high, "below"), []).append(box)
    best = None
    for low, high in rows:
        for top in sides.get((low, high, "above"), []):
            for bottom in sides.get((low, high, "below"), []):
                distance = abs((top[0] + top[2]) - (bottom[0] + bottom[2])) / 2
                if best is not None and distance >= best[0]:
                    continue
                for rail in rails:
                    if (rail.yMin(), rail.yMax()) == (low, high) and rail.xMin() < min(top[0], bottom[0]) \
                            and max(top[2], bottom[2]) < rail.xMax():
                        best = distance, rail, top, bottom
                        break
    if best is None:
        raise SystemExit(f"em_sample: no pair of cell pin shapes across a rail of {net.getName()}")
    return best[1:]


for name in args.nets:
    wires, vias = {}, {}
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                layer = cuts[0].getTechLayer()
                vias.setdefault(layer.getName(), (box, layer, len(cuts)))
            else:
                wires.setdefault(box.getTechLayer().getName(), box)
    with open(os.path.join(args.out, f"{name}.current.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["Node0 Layer", "Node0 X location", "Node0 Y location",
                         "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"])
        for layer, box in sorted(wires.items()):
            if box.getDX() >= box.getDY():
                y = (box.yMin() + box.yMax()) / 2 / microns
                x0 = box.xMin() / microns + 0.1 * box.getDX() / microns
                points, width = (x0, y, x0 + 0.1 * box.getDX() / microns, y), box.getDY()
            else:
                x = (box.xMin() + box.xMax()) / 2 / microns
                y0 = box.yMin() / microns + 0.1 * box.getDY() / microns
                points, width = (x, y0, x, y0 + 0.1 * box.getDY() / microns), box.getDX()
            writer.writerow([layer, f"{points[0]:.3f}", f"{points[1]:.3f}", layer, f"{points[2]:.3f}", f"{points[3]:.3f}",
                             f"{amperes(layer, width / microns):.6e}"])
        for cut, (box, layer, count) in sorted(vias.items()):
            x = (box.xMin() + box.xMax()) / 2 / microns
            y = (box.yMin() + box.yMax()) / 2 / microns
            writer.writerow([layer.getLowerLayer().getName(), f"{x:.3f}", f"{y:.3f}",
                             layer.getUpperLayer().getName(), f"{x:.3f}", f"{y:.3f}", f"{amperes(cut, count):.6e}"])
        if args.join:
            rail, finger = rail_and_finger(block.findNet(name))
            y = (rail.yMin() + rail.yMax()) / 2 / microns
            x = (finger[0] + finger[2]) / 2 / microns
            outside = finger[3] if finger[3] > rail.yMax() else finger[1]
            y_finger = (outside + (rail.yMax() if outside > rail.yMax() else rail.yMin())) / 2 / microns
            current = args.join * LIMITS["Metal1"] * rail.getDY() / microns / SCALE / 1e3
            writer.writerow(["Metal1", f"{x + 0.1:.3f}", f"{y:.3f}", "Metal1", f"{x:.3f}", f"{y_finger:.3f}", f"{current:.6e}"])
            if args.parallel:
                writer.writerow(["Metal1", f"{x - 1.0:.3f}", f"{y:.3f}", "Metal1", f"{x + 1.0:.3f}", f"{y:.3f}", f"{current:.6e}"])
        if args.cross:
            sample = wires.get("Metal1")
            avoid = sample and (sample.xMin(), sample.yMin(), sample.xMax(), sample.yMax())
            rail, top, bottom = crossing_pair(block.findNet(name), avoid)
            current = args.cross * LIMITS["Metal1"] * rail.getDY() / microns / SCALE / 1e3
            points = ((top[0] + top[2]) / 2, (top[3] + rail.yMax()) / 2, (bottom[0] + bottom[2]) / 2, (bottom[1] + rail.yMin()) / 2)
            writer.writerow(["Metal1", f"{points[0] / microns:.3f}", f"{points[1] / microns:.3f}",
                             "Metal1", f"{points[2] / microns:.3f}", f"{points[3] / microns:.3f}", f"{current:.6e}"])
        if args.along:
            rail, finger = rail_and_finger(block.findNet(name))
            outside = finger[3] if finger[3] > rail.yMax() else finger[1]
            y_finger = (outside + (rail.yMax() if outside > rail.yMax() else rail.yMin())) / 2 / microns
            quarter = (finger[2] - finger[0]) / 4 / microns
            x = (finger[0] + finger[2]) / 2 / microns
            current = args.along * LIMITS["Metal1"] * rail.getDY() / microns / SCALE / 1e3
            writer.writerow(["Metal1", f"{x - quarter:.3f}", f"{y_finger:.3f}", "Metal1", f"{x + quarter:.3f}", f"{y_finger:.3f}", f"{current:.6e}"])
    with open(os.path.join(args.out, f"{name}.log"), "w") as stream:
        volts = args.volts if block.findNet(name).getSigType() == "POWER" else 0.0
        stream.write(f"Net              : {name}\nSupply voltage   : {volts:.2e} V\n")
    print(f"{name}: {len(wires)} wire layers, {len(vias)} via layers" + (f", {args.over} over its limit" if args.over else ""))


def hot_cell():
    """The first cell on VDD whose Metal1 supply-pin shape is the narrowest of any, and that shape's narrow side."""
    narrowest = {}
    best = None
    for term in block.findNet("VDD").getITerms():
        instance = term.getInst()
        master = instance.getMaster().getName()
        if master not in narrowest:
            narrowest[master] = min((min(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
                                     for supply in instance.getITerms()
                                     if supply.getMTerm().getSigType() in ("POWER", "GROUND")
                                     for pin in supply.getMTerm().getMPins() for shape in pin.getGeometry()
                                     if shape.getTechLayer() is not None
                                     and shape.getTechLayer().getName() == "Metal1"), default=None)
        if narrowest[master] is not None and (best is None or narrowest[master] < best[1]):
            best = instance.getName().replace("\\", ""), narrowest[master]
    if best is None:
        raise SystemExit("em_sample: no cell with a Metal1 VDD pin")
    return best[0], best[1] / microns


# Power file
if args.power:
    hot, hot_watts, hot_found = None, 0.0, False
    if args.hot:
        hot, width = hot_cell()
        hot_watts = args.hot * LIMITS["Metal1"] * width / SCALE * args.volts / 1e3
    with open(args.power) as source, open(os.path.join(args.out, "instances.tsv"), "w", newline="") as target:
        reader = csv.reader(source, delimiter="\t")
        writer = csv.writer(target, delimiter="\t", lineterminator="\n")
        header = next(reader)
        writer.writerow(header)
        power_columns = [index for index, column in enumerate(header) if column.endswith("_w")]
        for row in reader:
            for index in power_columns:
                row[index] = repr(float(row[index]) * args.power_scale)
            if row[0] == hot:
                row[header.index("total_w")] = repr(hot_watts)
                hot_found = True
            writer.writerow(row)
    if hot and not hot_found:
        raise SystemExit(f"em_sample: {hot} is not in {args.power}")
    print(f"power: {args.power} times {args.power_scale:g}" + (f", {hot} at {hot_watts * 1e6:.2f} uW" if hot else ""))
