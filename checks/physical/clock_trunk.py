# Run as: openroad -python checks/physical/clock_trunk.py TOP_ODB PART_ODB [--clocks clk ring_clk]
import argparse
import os
import sys

import odb

# The detailed router draws a trunk at the default width inside a box of three tracks around
# each pin's access point, on the pin's layer and the one above. On the routed top such pieces
# lay on Metal2 only, were at most 3.56 um long and reached at most 2.1 um beyond the box of
# the pin that they access.
TAPER_UM = 2.1

parser = argparse.ArgumentParser()
parser.add_argument("top_odb")
parser.add_argument("part_odb")
parser.add_argument("--master", default="cdec_part")
parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
parser.add_argument("--layers", nargs="+", default=["Metal2", "Metal3", "Metal4", "Metal5"])
parser.add_argument("--scale", type=float, default=2.0)
parser.add_argument("--taper", type=float, default=TAPER_UM,
                    help="how far (um) a default-width piece may reach beyond the pin that it accesses")
parser.add_argument("--taper-layers", nargs="+", default=["Metal1", "Metal2"])
parser.add_argument("--nets", nargs="+", default=[], help="judge only these trunk nets")
args = parser.parse_args()

failures = 0
taper_reach = []


def item(passed, name, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failures += not passed


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL trunk: no database at {path}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def passes_clock(inst):
    """Buffers and inverters carry the trunk on; anything else ends it."""
    master = inst.getMaster()
    if master.isBlock():
        return None
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1:
        return outputs[0]
    return None


def trunk_nets(block, clock):
    """{partition instance: [nets from the clock port to its clock pin]} at the top."""
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        return None
    found = {}
    reached = set()
    queue = [(port.getNet(), [port.getNet()])]
    while queue:
        net, path = queue.pop(0)
        if net.getId() in reached:
            continue
        reached.add(net.getId())
        for term in net.getITerms():
            inst = term.getInst()
            if not term.isInputSignal():
                continue
            if inst.getMaster().getName() == args.master and term.getMTerm().getName() == clock:
                found[inst.getName()] = path
                continue
            output = passes_clock(inst)
            if output is not None and output.getNet() is not None:
                queue.append((output.getNet(), path + [output.getNet()]))
    return found


def rule_words(net, tech):
    """None when the net carries a rule of at least twice the default width and spacing, else what is wrong."""
    rule = net.getNonDefaultRule()
    if rule is None:
        return "no non-default rule"
    wrong = []
    for name in args.layers:
        layer = tech.findLayer(name)
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is None:
            wrong.append(f"{name} not in rule {rule.getName()}")
            continue
        if layer_rule.getWidth() < args.scale * layer.getWidth():
            wrong.append(f"{name} width {layer_rule.getWidth() / 1000:.3f} um")
        if layer_rule.getSpacing() < args.scale * layer.getSpacing():
            wrong.append(f"{name} spacing {layer_rule.getSpacing() / 1000:.3f} um")
    return ", ".join(wrong) or None


def pin_boxes(net):
    """Boxes of the net's instance and block pins."""
    boxes = [term.getBBox() for term in net.getITerms()]
    for term in net.getBTerms():
        for pin in term.getBPins():
            boxes.extend(pin.getBoxes())
    return boxes


def reach(box, pin):
    """How far the segment box reaches beyond the pin box, along x or y, whichever is more."""
    dx = max(box.xMax() - pin.xMax(), pin.xMin() - box.xMin(), 0)
    dy = max(box.yMax() - pin.yMax(), pin.yMin() - box.yMin(), 0)
    return max(dx, dy)


def wire_words(net, tech):
    """(passed, words) for the routed width of every segment of the net.

    A segment under the trunk width passes only as pin access: on a taper layer and within
    the taper bound of one of the net's pins."""
    wire = net.getWire()
    if wire is None:
        return False, "not routed, width not measured"
    narrow = []
    tapers = []
    segments = 0
    pins = pin_boxes(net)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer()
            width = min(box.getDX(), box.getDY())
            # Patches and via landings are shorter than two track pitches; only wire segments count.
            if max(box.getDX(), box.getDY()) < 2 * layer.getPitch():
                continue
            segments += 1
            if width >= args.scale * layer.getWidth():
                continue
            beyond = min((reach(box, pin) for pin in pins), default=None)
            where = f"{layer.getName()} {width / 1000:.3f} um wide, {max(box.getDX(), box.getDY()) / 1000:.2f} um long at ({box.xMin() / 1000:.2f}, {box.yMin() / 1000:.2f})"
            if layer.getName() in args.taper_layers and beyond is not None and beyond <= args.taper * 1000:
                tapers.append((beyond, where))
            else:
                reach_words = "no pin" if beyond is None else f"{beyond / 1000:.2f} um beyond its nearest pin"
                narrow.append(f"{where}, {reach_words}")
    if segments == 0:
        return False, "no routed segment"
    taper_reach.extend(t[0] for t in tapers)
    taper_words = ""
    if tapers:
        taper_words = f", {len(tapers)} pin-access tapers reaching up to {max(t[0] for t in tapers) / 1000:.2f} um"
    if narrow:
        return False, (f"{len(narrow)} of {segments} segments under {args.scale:g} times the default width "
                       f"beyond the pin-access bound of {args.taper:g} um, first {narrow[0]}{taper_words}")
    return True, f"{segments} segments at {args.scale:g} times the default width or more{taper_words}"


judged_count = 0


def judge(label, net, tech):
    global judged_count
    judged_count += 1
    problem = rule_words(net, tech)
    rule = net.getNonDefaultRule()
    item(problem is None, f"{label} rule", f"net {net.getName()}, " + (f"rule {rule.getName()}" if problem is None else problem))
    routed, words = wire_words(net, tech)
    item(routed, f"{label} wires", f"net {net.getName()}, {words}")


top = load(args.top_odb)
part = load(args.part_odb)

partitions = sorted(inst.getName() for inst in top.getInsts() if inst.getMaster().getName() == args.master)
if not partitions:
    item(False, "trunk", f"no instance of {args.master} in {args.top_odb}")
for clock in args.clocks:
    # Top: pin to each partition's clock pin
    found = trunk_nets(top, clock)
    if found is None:
        item(False, f"trunk {clock}", f"no port {clock} with a net at the top")
        continue
    for name in partitions:
        if name not in found:
            item(False, f"trunk {clock} {name}", f"no path of buffers from port {clock} to {name}/{clock}")
    judged = {}
    for name in sorted(found):
        for net in found[name]:
            judged[net.getName()] = net
    if args.nets:
        judged = {name: net for name, net in judged.items() if name in args.nets}
    for net_name in sorted(judged):
        judge(f"trunk {clock} top", judged[net_name], top.getTech())


    # Partition: its clock pin to the first buffer
    port = part.findBTerm(clock)
    if args.nets and (port is None or port.getNet() is None or port.getNet().getName() not in args.nets):
        continue
    if port is None or port.getNet() is None:
        item(False, f"trunk {clock} {args.master}", f"no port {clock} with a net in the partition")
    else:
        judge(f"trunk {clock} {args.master}", port.getNet(), part.getTech())

if judged_count == 0:
    item(False, "trunk", "no trunk net judged")
if taper_reach:
    print(f"trunk tapers: {len(taper_reach)} pin-access pieces at the default width, reaching up to "
          f"{max(taper_reach) / 1000:.2f} um beyond their pins, bound {args.taper:g} um")
print(f"{'FAIL' if failures else 'PASS'} trunk: clocks {' '.join(args.clocks)}, {len(partitions)} partitions, {failures} failing")
sys.exit(1 if failures else 0)
