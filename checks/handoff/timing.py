"""A level's hand-off SDC and SPEF read into the timer with its netlist, where any warning fails."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--sdc", nargs="*", default=[], metavar="MODE=FILE")
parser.add_argument("--signoff", default="", help="signoff's timing folder, whose MODE/CORNER/effective.sdc each SDC must equal")
parser.add_argument("--corner", default="slow_1p08V_125C", help="the corner of the libraries and of signoff's copy")
parser.add_argument("--spef", nargs="*", default=[], metavar="CORNER=FILE")
parser.add_argument("--out", required=True)
args = parser.parse_args()
label = f"timing {args.level}"
failures = 0
script = Path(__file__).with_name("timing.tcl")


def item(passed, name, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failures += not passed


def run(name, sdc="", spef="", readback=""):
    """The session's log, or None after a failed item."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / f"{name}.log"
    environment = dict(os.environ, LIBS=" ".join(args.libs), NETLIST=args.netlist, TOP=args.level, SDC=sdc, SPEF=spef,
                       READBACK=readback)
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    text = log.read_text()
    warnings = [line.strip() for line in text.splitlines() if re.search(r"\b(warning|error)\b", line, re.I)]
    finished = "handoff: linked" in text and (not sdc or "handoff: constraints read" in text) \
        and (not spef or "handoff: parasitics read" in text)
    if code != 0 or not finished:
        item(False, f"{label} {name}", f"sta gave {code} before the end, see {log}" + (f": {warnings[0]}" if warnings else ""))
        return None
    if warnings:
        item(False, f"{label} {name}", f"{len(warnings)} warning{'s' if len(warnings) > 1 else ''}, first: {warnings[0]}")
        return None
    return text


def lines(path):
    return [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]


for path in [args.netlist] + args.libs:
    if not Path(path).is_file():
        item(False, label, f"no file {path}")
if failures:
    print(f"FAIL {label}: inputs missing")
    sys.exit(1)

# Constraints of each mode
for entry in args.sdc:
    mode, path = entry.split("=", 1)
    name = f"sdc {mode}"
    if not Path(path).is_file():
        item(False, f"{label} {name}", f"no file {path}")
        continue
    readback = Path(args.out) / f"{mode}_readback.sdc"
    text = run(name, sdc=path, readback=str(readback) if args.signoff else "")
    if text is None:
        continue
    clocks = re.search(r"^handoff: constraints read, clocks (.*)$", text, re.M).group(1).split()
    if not clocks:
        item(False, f"{label} {name}", f"{Path(path).name} defines no clock")
        continue
    detail = f"{Path(path).name} reads with no warning, clocks {' '.join(clocks)}"
    if args.signoff:
        reference = Path(args.signoff) / mode / args.corner / "effective.sdc"
        if not reference.is_file() or not readback.is_file():
            item(False, f"{label} {name}", f"nothing to compare, no {reference if readback.is_file() else readback}")
            continue
        ours, theirs = lines(readback), lines(reference)
        differ = next((number for number, (one, other) in enumerate(zip(ours, theirs), start=1) if one != other),
                      None if len(ours) == len(theirs) else min(len(ours), len(theirs)) + 1)
        if differ is not None:
            item(False, f"{label} {name}", f"{Path(path).name} as the timer holds it differs from signoff's {mode} "
                 f"{args.corner} constraints at line {differ}: "
                 f"{ours[differ - 1] if differ <= len(ours) else 'end'} | {theirs[differ - 1] if differ <= len(theirs) else 'end'}")
            continue
        detail += f", and as the timer holds it equal to signoff's {mode} {args.corner} constraints, {len(ours)} lines"
    item(True, f"{label} {name}", detail)

# Parasitics of each corner
for entry in args.spef:
    corner, path = entry.split("=", 1)
    name = f"spef {corner}"
    if not Path(path).is_file():
        item(False, f"{label} {name}", f"no file {path}")
        continue
    text = run(name, spef=path)
    if text is None:
        continue
    drivers = re.search(r"Found (\d+) unannotated drivers", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not drivers or not partial:
        item(False, f"{label} {name}", "no annotation report")
        continue
    item(int(partial.group(1)) == 0, f"{label} {name}",
         f"{Path(path).name} reads with no warning, {partial.group(1)} drivers partly annotated, "
         f"{drivers.group(1)} without")

print(f"{'FAIL' if failures else 'PASS'} {label}: {len(args.sdc)} modes and {len(args.spef)} corners on "
      f"{Path(args.netlist).name}, {failures} failing")
sys.exit(1 if failures else 0)
