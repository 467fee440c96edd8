# klayout -zz -r flow/lib/picture.py -rd def=DEF -rd lefs="LEF ..." -rd out=PNG
import re

import pya

def_path = globals()["def"]
lef_paths = lefs.split()

# Cell sizes from the LEFs, placements from the DEF
sizes = {}
for path in lef_paths:
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
def_text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", def_text, re.S).group(1)
placements = re.findall(
    r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
    components)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_paths
options.lefdef_config = config
view = pya.LayoutView()
index = view.load_layout(def_path, options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# Cell classes on layers of their own
classes = {
    "macro": (900, 0xb0b0b0, 0),
    "logic": (901, 0x90d090, 0),
    "flop": (902, 0x208020, 0),
    "fixed flop": (903, 0x1040ff, 0),
    "lockup": (904, 0xff0000, 0),
    "decap": (905, 0xf0e0a0, 0),
    "spare": (906, 0xe000e0, 0),
}
targets = {name: layout.layer(number, 0) for name, (number, _, _) in classes.items()}
for name, master, status, x, y, orient in placements:
    if master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    if not master.startswith("sg13g2_"):
        kind = "macro"
    elif name.startswith("spare_"):
        kind = "spare"
    elif master.startswith("sg13g2_decap"):
        kind = "decap"
    elif "dllrq" in master:
        kind = "lockup"
    elif re.match(r"sg13g2_s?df", master):
        kind = "fixed flop" if status == "FIXED" else "flop"
    else:
        kind = "logic"
    box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + cell_width, int(y) / units + cell_height)
    top.shapes(targets[kind]).insert(box)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()

def add_layer(number, datatype, colour, dither, transparent):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.transparent = transparent
    view.insert_layer(view.end_layers(), node)

for name, (number, colour, dither) in classes.items():
    add_layer(number, 0, colour, dither, False)
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.name == "Metal5":
        add_layer(info.layer, info.datatype, 0xa040c0, 1, True)
    elif info.name == "TopMetal1":
        add_layer(info.layer, info.datatype, 0x008080, 1, True)
    elif info.name == "TopMetal2":
        add_layer(info.layer, info.datatype, 0xe08000, 1, True)
    elif info.name.endswith(".PIN"):
        add_layer(info.layer, info.datatype, 0xd00000, 0, False)

box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.005, box.width() * 0.005))
pixels = int(globals().get("pixels", 2400))
view.save_image(out, pixels, int(pixels * box.height() / box.width()) + 1)
