"""IR drop and EM report of one level at 1.25 times peak power, from signoff's run and the project's checks.

Exits 0 when every figure is within its limit, 3 when the report is written and something fails, and
otherwise when the report cannot be written.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--signoff", required=True, help="the level's signoff folder, with report.json and ir/")
parser.add_argument("--em", required=True, help="output of checks/physical/em.py for this level")
parser.add_argument("--ir-sum", required=True, help="output of checks/physical/ir_sum.py")
parser.add_argument("--lef", required=True, help="the level's LEF, whose supply pins are the solver's sources")
parser.add_argument("--taps", nargs=2, metavar=("LAYER", "COUNT"), help="supply pins each rail must have on LAYER")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--out", required=True)
args = parser.parse_args()
signoff = Path(args.signoff)
failing = []


def give_up(message):
    print(f"FAIL ir-em {args.level}: {message}")
    sys.exit(2)


def need(path):
    if not Path(path).is_file():
        give_up(f"no file {path}")
    return Path(path).read_text()


record = json.loads(need(signoff / "report.json"))
figures = record.get("figures", {})
checks = record.get("checks", {})

# Peak window and its power
for key in ("bench_peak_from_ns", "bench_peak_to_ns", "power_mw"):
    if key not in figures:
        give_up(f"{signoff}/report.json has no figure {key}")
start, end, power = figures["bench_peak_from_ns"], figures["bench_peak_to_ns"], figures["power_mw"]
power_items = {entry["name"]: entry for entry in checks.get("power", {}).get("items", [])}
run = power_items.get("total", {}).get("text", "")
window = None
for note in checks.get("power", {}).get("notes", []):
    match = re.search(r"activity is counted from (\S+) to (\S+) ns", note)
    if match:
        window = tuple(map(float, match.groups()))
if window is None:
    give_up(f"{signoff}/report.json gives no activity window for its power")
# The note rounds to six digits, so the window agrees to within 10 ns.
if abs(window[0] - start) > 10 or abs(window[1] - end) > 10:
    failing.append("power window")

# The ground net's log gives 0 V.
volts = 0.0
for net in args.nets:
    match = re.search(r"Supply voltage\s*:\s*(\S+) V", need(signoff / "ir" / f"{net}.log"))
    if match:
        volts = max(volts, float(match.group(1)))
if not volts:
    give_up(f"no supply voltage in {signoff}/ir/*.log")
amperes = power / volts

# IR drop
drops = {}
for entry in checks.get("ir", {}).get("items", []):
    match = re.fullmatch(r"drop/(\S+)", entry.get("name", ""))
    detail = re.match(r"\s*(\S+) % \(at most (\S+)\), (\S+) mV at (.*)", entry.get("text", ""))
    if match and detail:
        drops[match.group(1)] = (entry["status"], *map(float, detail.groups()[:3]), detail.group(4))
for net in args.nets:
    if net not in drops:
        give_up(f"{signoff}/report.json has no drop/{net}")
    if drops[net][0] != "pass":
        failing.append(f"ir {net}")
ir_sum = need(args.ir_sum)
sums = {net: re.search(rf"^(PASS|FAIL) ir-sum {net}: (\S+) % over (\d+) levels \(at most (\S+) %\)$", ir_sum, re.M)
        for net in args.nets}
for net, match in sums.items():
    if not match:
        give_up(f"{args.ir_sum} has no ir-sum line for {net}")
    if match.group(1) != "PASS":
        failing.append(f"ir-sum {net}")

# EM, as checks/physical/em.py judged it
em = need(args.em)
prefix = f"em {args.level}"
summary = None
rules, results, segments, others = {}, {}, {}, []
for line in em.splitlines():
    match = re.match(rf"^(PASS|FAIL) {re.escape(prefix)}(:| )(.*)$", line)
    if not match:
        continue
    verdict, rest = match.group(1), match.group(3)
    rule = re.fullmatch(r"lef (\S+): DCCURRENTDENSITY (\S+) in the LEF, (\S+) in the specification, limit (\S+) at (\d+)%", rest)
    result = re.fullmatch(r"(\S+) (\S+): worst (\S+) (\S+) \((\d+)% of the LEF's DC limit (\S+)\) at \(([^)]*)\), "
                          r"(\d+) of (\d+) over", rest)
    segment = re.fullmatch(r"(\S+) segments: (.*)", rest)
    if match.group(2) == ":":
        summary = (verdict, rest.strip())
    elif rule:
        rules[rule.group(1)] = (verdict, *rule.groups()[1:])
    elif result:
        results[result.group(1), result.group(2)] = (verdict, *result.groups()[2:])
    elif segment:
        segments[segment.group(1)] = (verdict, segment.group(2))
    else:
        others.append((verdict, rest))
    if verdict != "PASS" and match.group(2) != ":":
        failing.append(f"em {rest.split(':')[0]}")
if summary is None:
    give_up(f"{args.em} has no summary line for {prefix}")
if not rules:
    give_up(f"{args.em} gives no LEF limit")
if summary[0] != "PASS" and not any(name.startswith("em") for name in failing):
    failing.append("em")

# Supply pins
lef = need(args.lef)
macro = re.search(rf"^\s*MACRO\s+{re.escape(args.level)}\s*$(.*?)^\s*END\s+{re.escape(args.level)}\s*$", lef, re.S | re.M)
if not macro:
    give_up(f"{args.lef} holds no MACRO {args.level}")
pins = defaultdict(list)
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
    if name not in args.nets:
        continue
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            pins[name].append((layer, *map(float, words[1:5])))

# The solver holds every node on a pin at the supply, so a pin's current is what flows on the
# segments that leave it.
pin_currents = {}
for net in args.nets:
    shapes = pins.get(net, [])
    if not shapes:
        give_up(f"{args.lef} has no pin {net}")
    if args.taps and (len(shapes) != int(args.taps[1]) or any(shape[0] != args.taps[0] for shape in shapes)):
        failing.append(f"taps {net}")
    flows = [0.0] * len(shapes)

    def holder(layer, x, y):
        for index, (pin_layer, x0, y0, x1, y1) in enumerate(shapes):
            if layer == pin_layer and x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3:
                return index
        return None

    path = signoff / "ir" / f"{net}.current.csv"
    need(path)
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                first = holder(row["Node0 Layer"].strip(), float(row["Node0 X location"]), float(row["Node0 Y location"]))
                second = holder(row["Node1 Layer"].strip(), float(row["Node1 X location"]), float(row["Node1 Y location"]))
                current = abs(float(row["Current"]))
            except (KeyError, ValueError):
                give_up(f"{path} has a row that is not a segment: {row}")
            if (first is None) != (second is None):
                flows[first if first is not None else second] += current * 1e3
    pin_currents[net] = flows
    if abs(sum(flows) - amperes) > 0.01 * amperes:
        failing.append(f"pins {net}")

# Report
lines = []


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append("")


title = f"{args.level} static IR drop and supply EM at {args.scale:g} times peak power"
lines += [title, "=" * len(title), ""]
lines.append(f"Written by flow/handoff/ir_em.py from signoff's run of {args.level} ({signoff}: report.json, ir/), "
             f"the output of checks/physical/em.py and checks/physical/ir_sum.py, and the supply pins of {Path(args.lef).name}. "
             f"Signoff solves the grid at peak power, and every figure here is scaled by {args.scale:g}, "
             "which a static solution allows.")
lines.append("")
lines.append(f"Verdict: {'FAIL, ' + ', '.join(failing) if failing else 'PASS'}")
lines.append("")

lines += ["Peak window", "-----------", ""]
table(["figure", "at peak", f"at {args.scale:g} times"], [
    ["window (workload run, last sweep)", f"{start:.3f} to {end:.3f} ns ({end - start:.3f} ns)", ""],
    ["power counted by signoff", f"{window[0]:.6g} to {window[1]:.6g} ns", ""],
    ["power", f"{power:.2f} mW", f"{power * args.scale:.2f} mW"],
    [f"current per rail at {volts:g} V", f"{amperes:.2f} mA", f"{amperes * args.scale:.2f} mA"],
])
lines.append(f"Power run: {run or 'not given in report.json'}.")
if "power window" in failing:
    lines.append("FAIL: signoff's power window is not the workload's peak window.")
lines.append("")

lines += ["IR drop", "-------", ""]
table(["rail", "at peak", f"at {args.scale:g} times", "level budget at peak", "signoff", "worst at"],
      [[net, f"{drops[net][1]:.4g} % ({drops[net][3]:.3g} mV)",
        f"{drops[net][1] * args.scale:.4g} % ({drops[net][3] * args.scale:.3g} mV)",
        f"{drops[net][2]:g} %", drops[net][0].upper(), drops[net][4]] for net in args.nets])
table(["rail", f"both levels at {args.scale:g} times", "limit", "verdict"],
      [[net, f"{sums[net].group(2)} %", f"{sums[net].group(4)} %", sums[net].group(1)] for net in args.nets])

lines += ["Electromigration", "----------------", ""]
share = next(iter(rules.values()))[4]
lines.append(f"Rule: at {args.scale:g} times the peak currents, every wire segment and via of the supply grid stays under "
             f"{share}% of the DC limit of the technology LEF. Wires are judged per um of width, vias per cut.")
lines.append("")
table(["layer", "LEF DC limit", "specification", f"limit at {share}%", "verdict"],
      [[layer, rule[1], rule[2], rule[3], rule[0]] for layer, rule in rules.items()])
rows = []
for net in args.nets:
    for layer in rules:
        found = results.get((net, layer))
        if found:
            verdict, worst, unit, percent, limit, point, over, counted = found
            rows.append([net, layer, f"{worst} {unit}", f"{percent} %", f"{limit} {unit}", f"({point})", f"{over} of {counted}", verdict])
        else:
            rows.append([net, layer, "no current", "", "", "", "", "not on this level's grid"])
table(["rail", "layer", "worst", "of the LEF's DC limit", "LEF DC limit", "at", f"over {share}%", "verdict"], rows)
for net, (verdict, detail) in segments.items():
    lines.append(f"{verdict} {net} segments: {detail}")
for verdict, detail in others:
    lines.append(f"{verdict} {detail}")
lines.append(f"{summary[0]} {prefix}: {summary[1]}")
lines.append("")

lines += ["Supply pins", "-----------", ""]
rows = []
for net in args.nets:
    shapes, flows = pins[net], pin_currents[net]
    if len(shapes) <= 12:
        for (layer, x0, y0, x1, y1), flow in sorted(zip(shapes, flows)):
            width = min(x1 - x0, y1 - y0)
            rows.append([net, layer, f"({x0:.2f}, {y0:.2f}) ({x1:.2f}, {y1:.2f})", f"{flow:.2f} mA", f"{flow * args.scale:.2f} mA",
                         f"{flow * args.scale / width:.3g} mA/um"])
    else:
        worst = max(range(len(flows)), key=flows.__getitem__)
        layer, x0, y0, x1, y1 = shapes[worst]
        width = min(x1 - x0, y1 - y0)
        layers = " ".join(sorted({shape[0] for shape in shapes}))
        rows.append([net, layers, f"{len(shapes)} pins, worst at ({x0:.2f}, {y0:.2f}) ({x1:.2f}, {y1:.2f})",
                     f"{flows[worst]:.3f} mA", f"{flows[worst] * args.scale:.3f} mA", f"{flows[worst] * args.scale / width:.3g} mA/um"])
table(["rail", "layer", "pin", "current at peak", f"at {args.scale:g} times", f"per um of width at {args.scale:g} times"], rows)
for net in args.nets:
    lines.append(f"{'FAIL' if f'pins {net}' in failing else 'PASS'} {net}: the pins carry {sum(pin_currents[net]):.2f} mA "
                 f"of the {amperes:.2f} mA that the power gives at {volts:g} V")
if args.taps:
    for net in args.nets:
        lines.append(f"{'FAIL' if f'taps {net}' in failing else 'PASS'} {net}: {len(pins[net])} pins, "
                     f"{args.taps[1]} wanted on {args.taps[0]}")
lines.append("")

Path(args.out).write_text("\n".join(lines))
print(f"{'FAIL' if failing else 'PASS'} ir-em {args.level}: report written to {args.out}"
      + (f", failing {', '.join(failing)}" if failing else ""))
sys.exit(3 if failing else 0)
