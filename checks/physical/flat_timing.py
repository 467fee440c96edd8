"""Flat setup and hold across the hierarchy in OpenSTA, each mode and corner in a session of its own."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CELLS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MACROS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
MEMORIES = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--part-netlist", required=True)
parser.add_argument("--top-parasitics", default="", help="signoff's parasitics folder of the top")
parser.add_argument("--part-parasitics", default="", help="signoff's parasitics folder of the partition")
parser.add_argument("--sdc", required=True, help="the top's constraints")
parser.add_argument("--part-sdc", required=True, help="the partition's constraints, for the pins that it holds in each mode")
parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift", "capture"])
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"], choices=sorted(CELLS))
parser.add_argument("--instances", nargs="+", default=[f"u_part{p}" for p in range(4)])
parser.add_argument("--paths", type=int, default=5, help="worst endpoints listed for each mode, corner and side")
parser.add_argument("--ideal", action="store_true", help="ideal clocks and no parasitics, for netlists without a tree")
parser.add_argument("--out", required=True)
args = parser.parse_args()
failures = 0


def item(passed, name, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failures += not passed


def finish():
    print(f"{'FAIL' if failures else 'PASS'} flat-timing: modes {' '.join(args.modes)}, corners {' '.join(args.corners)}, "
          f"{'ideal clocks, no parasitics' if args.ideal else 'propagated clocks, parasitics of both levels'}, {failures} failing")
    sys.exit(1 if failures else 0)


missing = [path for path in (args.top_netlist, args.part_netlist, args.sdc, args.part_sdc) if not Path(path).is_file()]
if missing:
    item(False, "flat-timing", f"missing {' '.join(missing)}")
    finish()
if args.ideal == bool(args.top_parasitics or args.part_parasitics):
    item(False, "flat-timing", "give both levels' parasitics with propagated clocks, or neither with --ideal")
    finish()
if not args.ideal and not (args.top_parasitics and args.part_parasitics):
    item(False, "flat-timing", "parasitics given for one level only")
    finish()

script = Path(__file__).with_name("flat_timing.tcl")
platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
memories = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"


def session(mode, corner):
    """One sta session for a mode and a corner, judged as it ends."""
    name = f"flat-timing {mode} {corner}"
    out = Path(args.out) / mode / corner
    out.mkdir(parents=True, exist_ok=True)
    spefs = {}
    if not args.ideal:
        for level, folder in (("top", args.top_parasitics), ("part", args.part_parasitics)):
            spefs[level] = Path(folder) / f"{CELLS[corner]}.spef"
            if not spefs[level].is_file():
                item(False, name, f"no parasitics at {spefs[level]}")
                return
    libs = [platform / f"sg13g2_stdcell_{CELLS[corner]}.lib"] + [memories / f"{memory}_{MACROS[corner]}.lib" for memory in MEMORIES]
    absent = [str(lib) for lib in libs if not lib.is_file()]
    if absent:
        item(False, name, f"missing {' '.join(absent)}")
        return
    environment = dict(os.environ, LIBS=" ".join(map(str, libs)), MACROS=" ".join(MEMORIES),
                       PART_NETLIST=args.part_netlist, TOP_NETLIST=args.top_netlist, PART="cdec_part", TOP="cdec_top",
                       PART_SDC=args.part_sdc, SDC=args.sdc, TOP_SPEF=str(spefs.get("top", "")), PART_SPEF=str(spefs.get("part", "")),
                       INSTANCES=" ".join(args.instances), SIGNOFF_MODE=mode, SIGNOFF_CORNER=CELLS[corner], SIGNOFF_ROLE=corner,
                       PROPAGATED="0" if args.ideal else "1", PATHS=str(args.paths), OUT=str(out))
    log = out / "sta.log"
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    lines = [line.split("\t") for line in log.read_text().splitlines() if line.startswith("flat\t")]
    if code != 0 or ["flat", "end"] not in lines:
        item(False, name, f"sta gave {code} and {'a' if ['flat', 'end'] in lines else 'no'} complete result, see {log}")
        return

    unmatched = [line for line in log.read_text().splitlines() if re.match(r"Warning \d+: .* not found", line)]
    if unmatched:
        item(False, name, f"{len(unmatched)} names match nothing, first: {unmatched[0]}")
        return

    worst, paths, references, holds, annotation = {}, {"max": [], "min": []}, [], [], None
    for fields in lines:
        kind = fields[1]
        try:
            if kind == "end":
                continue
            elif kind == "hold":
                holds.append(f"{fields[2]}={fields[3]}")
            elif kind == "annotation":
                annotation = (int(fields[2]), int(fields[3]), fields[4])
            elif kind == "reference":
                references.append((fields[2], fields[3], fields[4], float(fields[5])))
            elif kind == "worst" and fields[2] in paths:
                worst[fields[2]] = (float(fields[3]), float(fields[4]), int(fields[5]))
            elif kind == "path" and fields[2] in paths:
                paths[fields[2]].append((float(fields[3]), fields[4], fields[5], fields[6], fields[7], fields[8]))
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            item(False, name, f"unread line in {log}: {' '.join(fields)}")
            return
    if set(worst) != {"max", "min"}:
        item(False, name, f"no worst slack for {' and '.join(sorted({'max', 'min'} - set(worst)))} in {log}")
        return

    if holds:
        print(f"  {mode} {corner}: partition pins held: {' '.join(holds)}")
    for clock, pin, place, latency in references:
        print(f"  {mode} {corner}: {clock} budgets count from {pin} (late clock arrival {latency:.3f} ns)")
        if place != "top":
            item(False, f"{name} budgets", f"reference pin {pin} is in a {place}, not among the top's own registers")
    if annotation is not None:
        listed, loaded, names = annotation
        item(loaded == 0, f"{name} parasitics", f"{loaded} loaded drivers without parasitics{': ' + names if loaded else ''} "
             f"({listed - loaded} unloaded ones left out)")
    for side, word in (("max", "setup"), ("min", "hold")):
        slack, total, failing = worst[side]
        detail = f"worst {slack:.3f} ns, TNS {total:.3f} ns, {failing} failing endpoints"
        if paths[side]:
            first = paths[side][0]
            detail += f", {first[4]} to {first[5]} ({first[1]}, {first[2]} to {first[3]})"
        if args.ideal and side == "min":
            print(f"  {name} {word}: {detail}, not judged, since ideal clocks leave out the skew that hold depends on")
        else:
            item(slack >= 0, f"{name} {word}", detail)
        for slack, role, launch, capture, start, end in paths[side]:
            print(f"    {word} {slack:8.3f} ns  {role:<10} {launch:>8} -> {capture:<8} {start} -> {end}")


for corner in args.corners:
    for mode in args.modes:
        session(mode, corner)
finish()
