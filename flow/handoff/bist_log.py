"""Excerpt of the memory BIST runs on the final netlists, one line per macro."""

import argparse
import hashlib
import re
import subprocess
import sys
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="output folder of check-bist-netlist")
parser.add_argument("--fault", required=True, help="output folder of check-bist-netlist-fault")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--part-netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
root = Path(__file__).resolve().parents[2]

# BIST index of each macro, as the interface specification numbers them
MACROS = [f"u_linebuf{p}.u_macro" for p in range(4)] + [
    f"u_part{p}/{name}.u_macro" for p in range(4) for name in ("u_acc_mem0", "u_acc_mem1", "u_coef_mem0", "u_coef_mem1")]


def give_up(message):
    print(f"FAIL bist log: {message}")
    sys.exit(1)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def need(path):
    if not Path(path).is_file():
        give_up(f"no file {path}; run check-bist-netlist and check-bist-netlist-fault on the final netlists first")
    return Path(path).read_text()


def failing(bits):
    return [index for index in range(len(MACROS)) if int(bits, 16) >> index & 1]


# The benches copy each netlist through checks/netlist_names.py, so the copies are compared with a fresh one.
with tempfile.TemporaryDirectory() as scratch:
    for source, copies in ((args.top_netlist, [Path(args.run) / "cdec_top.v", Path(args.fault) / "cdec_top.v"]),
                           (args.part_netlist, [Path(args.run) / "cdec_part.v"])):
        need(source)
        fresh = Path(scratch) / Path(source).name
        subprocess.run([sys.executable, str(root / "checks" / "netlist_names.py"), source, str(fresh)], check=True,
                       stdout=subprocess.DEVNULL)
        for copy in copies:
            need(copy)
            if digest(copy) != digest(fresh):
                give_up(f"{copy} is not {source}; run the BIST checks on the final netlists")

clean = need(Path(args.run) / "bist.log")
fault = need(Path(args.fault) / "bist.log")
lines = ["Memory BIST on the final netlists of both levels",
         f"Netlists: {args.top_netlist} (sha256 {digest(args.top_netlist)[:16]})",
         f"          {args.part_netlist} (sha256 {digest(args.part_netlist)[:16]})",
         f"Runs: {args.run} (check-bist-netlist) and {args.fault} (check-bist-netlist-fault)", ""]

verdict = re.search(r"^BIST PASS: all (\d+) macros pass, macro (\d+) fails alone when injected$", clean, re.M)
run = re.search(r"^clean run: mbist_done after (\d+) cycles, mbist_fail (\d), macros failing (\w+)$", clean, re.M)
injected = re.search(r"^macro (\d+) injected: mbist_done after (\d+) cycles, mbist_fail (\d), macros failing (\w+)$", clean, re.M)
if not verdict or not run or not injected or "BIST FAIL" in clean or int(verdict.group(1)) != len(MACROS):
    give_up(f"{args.run}/bist.log holds no pass of all {len(MACROS)} macros")
if failing(run.group(3)) or run.group(2) != "0":
    give_up(f"{args.run}/bist.log: the clean run shows macros {failing(run.group(3))} failing, mbist_fail {run.group(2)}")
if failing(injected.group(4)) != [int(injected.group(1))]:
    give_up(f"{args.run}/bist.log: macro {injected.group(1)} injected, macros {failing(injected.group(4))} seen failing")
lines.append(run.group(0))
lines += [f"  macro {index:2d}  {name:<28}  {'FAIL' if index in failing(run.group(3)) else 'pass'}"
          for index, name in enumerate(MACROS)]
lines.append(injected.group(0))
lines += [f"  macro {index:2d}  {MACROS[index]:<28}  fail seen" for index in failing(injected.group(4))]
lines += [verdict.group(0), ""]

damaged = re.search(r"^clean run: mbist_done after (\d+) cycles, mbist_fail (\d), macros failing (\w+)$", fault, re.M)
if not damaged or "BIST FAIL" not in fault or not failing(damaged.group(3)):
    give_up(f"{args.fault}/bist.log shows no failing macro")
lines.append("One A_DOUT bit of coefficient memory 1 left open in the partition netlist:")
lines.append(damaged.group(0))
lines += [f"  macro {index:2d}  {MACROS[index]:<28}  fail seen" for index in failing(damaged.group(3))]
lines += [line for line in fault.splitlines() if line.startswith("BIST FAIL")]
lines.append("")

Path(args.out).write_text("\n".join(lines))
print(f"PASS bist log: {len(MACROS)} macros pass, the injected fail and the open bit are seen, written to {args.out}")
