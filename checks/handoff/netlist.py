"""A level's hand-off netlists against the netlist that signoff simulated and timed."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True, help="without physical cells")
parser.add_argument("--physical", required=True, help="with physical cells")
parser.add_argument("--signoff", required=True, help="signoff's layout/final.v")
parser.add_argument("--cell-lef", required=True, help="the kit's cell LEF, which classes the physical cells")
args = parser.parse_args()
label = f"netlist {args.level}"
failures = 0


def item(passed, name, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failures += not passed


def give_up(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def read(path):
    """(ports, instances, assigns) of the level's module; instances map a name to (master, connections)."""
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(args.level)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        give_up(f"{path} holds no module {args.level}")
    ports, instances, assigns = {}, {}, Counter()
    body = module.group(1)
    body = body[body.index(";") + 1:]
    # Escaped names end at white space and may hold any other character, so they are taken whole.
    tokens = re.findall(r"\\\S+|[\w$]+|\[[^\]]*\]|[^\s\w]", body)
    statement = []
    for token in tokens + [";"]:
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            ports[statement[-1].lstrip("\\")] = (head, "".join(statement[1:-1]))
        elif head == "assign":
            assigns["".join(statement[1:])] += 1
        elif head not in ("wire", "reg", "supply0", "supply1"):
            name = statement[1].lstrip("\\")
            connections = {}
            text = " ".join(statement[3:-1])
            for pin, net in re.findall(r"\.\s*(\\\S+|[\w$]+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", text):
                connections[pin.lstrip("\\")] = re.sub(r"\s+", "", net)
            if name in instances:
                give_up(f"{path} has two instances {name}")
            instances[name] = (head, connections)
        statement = []
    return ports, instances, assigns


for path in (args.netlist, args.physical, args.signoff, args.cell_lef):
    if not Path(path).is_file():
        give_up(f"no file {path}")

physical_masters = set()
master = None
for line in Path(args.cell_lef).read_text().splitlines():
    words = line.split()
    if words[:1] == ["MACRO"]:
        master = words[1]
    elif master and words[:2] == ["CLASS", "CORE"] and len(words) > 2 and words[2].rstrip(";") in ("SPACER", "ANTENNACELL", "WELLTAP"):
        physical_masters.add(master)
    elif master and words[:1] == ["CLASS"] and words[1] == "ENDCAP":
        physical_masters.add(master)
if not physical_masters:
    give_up(f"no spacer, antenna, tap or end-cap cell in {args.cell_lef}")

logical = read(args.netlist)
physical = read(args.physical)
signoff = read(args.signoff)


def against(name, ours, theirs, theirs_name):
    """ours may lack only physical cells of theirs, and must hold nothing else."""
    ports, instances, assigns = ours
    their_ports, their_instances, their_assigns = theirs
    problems = []
    if ports != their_ports:
        differ = sorted(set(ports.items()) ^ set(their_ports.items()))
        problems.append(f"ports differ, first {differ[0][0]}")
    if assigns != their_assigns:
        problems.append(f"{sum((assigns - their_assigns).values()) + sum((their_assigns - assigns).values())} assigns differ")
    extra = sorted(set(instances) - set(their_instances))
    if extra:
        problems.append(f"{len(extra)} instances not in {theirs_name}, first {extra[0]} ({instances[extra[0]][0]})")
    missing = sorted(set(their_instances) - set(instances))
    missing_logic = [one for one in missing if their_instances[one][0] not in physical_masters]
    if missing_logic:
        problems.append(f"{len(missing_logic)} cells of {theirs_name} missing, first {missing_logic[0]} ({their_instances[missing_logic[0]][0]})")
    changed = sorted(one for one in set(instances) & set(their_instances) if instances[one] != their_instances[one])
    if changed:
        first = changed[0]
        pins = sorted(set(instances[first][1].items()) ^ set(their_instances[first][1].items()))
        problems.append(f"{len(changed)} instances differ, first {first}" + (f" on pin {pins[0][0]}" if pins else " in master"))
    left_out = Counter(their_instances[one][0] for one in missing)
    item(not problems, name, "; ".join(problems) if problems else
         f"{len(instances)} instances, ports and connections as in {theirs_name}"
         + (", less " + ", ".join(f"{count} {master}" for master, count in sorted(left_out.items())) if left_out else ""))
    return left_out


left_out = against(f"{label} {Path(args.netlist).name}", logical, signoff, "signoff's netlist")
inside = [name for name, (master, _) in logical[1].items() if master in physical_masters]
item(not inside, f"{label} {Path(args.netlist).name} physical cells",
     f"{len(inside)} left in, first {inside[0]} ({logical[1][inside[0]][0]})" if inside else "none left in")
against(f"{label} {Path(args.physical).name}", logical, physical, Path(args.physical).name)
kinds = Counter(master for master, _ in physical[1].values() if master in physical_masters)
item(bool(kinds), f"{label} {Path(args.physical).name} physical cells",
     ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())) or "none")

print(f"{'FAIL' if failures else 'PASS'} {label}: {Path(args.netlist).name} and {Path(args.physical).name} "
      f"against {args.signoff}, {failures} failing")
sys.exit(1 if failures else 0)
