# Deliberate test bug: a 2 um TopMetal2 strap drawn 4 um beside a wide supply bus over 60 um, in a GDS
# rewritten in place ($PYTHON_EXE tests/faults/tm2_close_strap.py GDS MAP). TM2.bR wants 5 um there.
import sys
from pathlib import Path

import klayout.db as kdb

gds, layer_map = sys.argv[1], sys.argv[2]

number = datatype = None
for line in Path(layer_map).read_text().splitlines():
    fields = line.split()
    if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
        number, datatype = int(fields[2]), int(fields[3])
if number is None:
    sys.exit(f"tm2_close_strap: {layer_map} gives no drawing layer for TopMetal2")

layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
layer = layout.layer(number, datatype)
metal = kdb.Region(top.begin_shapes_rec(layer))
metal.merge()
to_dbu = lambda um: int(round(um / layout.dbu))

wide = metal.sized(-to_dbu(2.5)).sized(to_dbu(2.5))


def fits(clear, edge):
    return (kdb.Region(clear) & metal).is_empty() and (kdb.Region(edge) - wide).is_empty()


# Beside the first wide bus with a straight edge over 60 um and room on that side
strap = None
for polygon in wide.each():
    box = polygon.bbox()
    for x in range(box.left + to_dbu(10), box.right - to_dbu(70), to_dbu(20)):
        for edge_y, sign in ((box.bottom, -1), (box.top, 1)):
            near = edge_y + sign * to_dbu(4)
            far = near + sign * to_dbu(2)
            candidate = kdb.Box(x, min(near, far), x + to_dbu(60), max(near, far))
            beyond = far + sign * to_dbu(3)
            clear = kdb.Box(x - to_dbu(3), min(edge_y, beyond), x + to_dbu(63), max(edge_y, beyond))
            inside = edge_y - sign * to_dbu(1)
            edge = kdb.Box(x, min(edge_y, inside), x + to_dbu(60), max(edge_y, inside))
            if fits(clear, edge):
                strap = candidate
                break
        if strap is not None:
            break
    if strap is not None:
        break
if strap is None:
    sys.exit(f"tm2_close_strap: no wide TopMetal2 bus in {gds} with room beside it")

top.shapes(layer).insert(strap)
layout.write(gds)
print(f"tm2_close_strap: strap at ({strap.left * layout.dbu:.2f}, {strap.bottom * layout.dbu:.2f}), 60 um long, 4 um from a bus in {gds}")
