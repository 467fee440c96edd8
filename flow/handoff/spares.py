# Spare cells of a final database with their places, for a later metal-only ECO
# Run as: openroad -python flow/handoff/spares.py ODB OUT
import sys
from collections import Counter

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
microns = block.getDbUnitsPerMicron()

rows = []
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    x, y = inst.getLocation()
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    used = any(iterm.getNet() is not None and any(load.isInputSignal() for load in iterm.getNet().getITerms())
               for iterm in outputs)
    if inst.getMaster().getName().startswith("sg13g2_tie"):
        state = "tie"
    elif name.endswith(("_clock", "_reset")):
        state = "branch"
    else:
        state = "used" if used else "free"
    rows.append((name, inst.getMaster().getName(), x / microns, y / microns, inst.getOrient(), state))
if not rows:
    sys.exit(f"spares: no spare cell in {sys.argv[1]}")

kinds = Counter(row[1] for row in rows)
with open(sys.argv[2], "w") as out:
    out.write(f"# Spare cells of {block.getName()}: {len(rows)} cells in "
              f"{len({row[0].split('_')[1] for row in rows})} clusters. Place is the cell's lower left corner in um.\n"
              "# State: free, used by a change, tie (ties the free inputs) or branch (clock or reset buffer of the\n"
              "# cluster's flops).\n")
    for master, count in sorted(kinds.items()):
        out.write(f"# {count:5d} {master}\n")
    out.write(f"{'cell':28s} {'master':22s} {'x_um':>10s} {'y_um':>10s} orient state\n")
    for row in sorted(rows):
        out.write(f"{row[0]:28s} {row[1]:22s} {row[2]:10.2f} {row[3]:10.2f} {row[4]:6s} {row[5]}\n")
print(f"spares: {len(rows)} spare cells of {block.getName()} in {sys.argv[2]}")
