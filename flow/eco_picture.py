import re
import sys

import klayout.db as db
import klayout.lay as lay

# Draws the placement of the ECO database: base cells grey, cells that the ECO added red,
# its new flops yellow, macros blue. Arguments: DEF, change list, image, LEF files.
def_file, changes_file, image_file = sys.argv[1:4]
lef_files = sys.argv[4:]

# SIZES
sizes = {}
for path in lef_files:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("eco_picture.py: no cell sizes in the LEF files")

macros = {name for name, (width, height) in sizes.items() if width * height > 50}

# CHANGES
kinds = {}
for line in open(changes_file):
    words = line.rstrip("\n").split("\t")
    kinds[words[1]] = words[0]

# PLACEMENT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "base", "added", "added_flop", "macro"])}
units = 1000
in_components = False
statement = ""
drawn = {"base": 0, "added": 0, "added_flop": 0, "macro": 0}
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(n) for n in re.findall(r"-?\d+", line)]
        top.shapes(layers["die"]).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        if not match or words[2] not in sizes or words[2].startswith(("FILLER", "TAPCELL")):
            continue
        x, y = int(match.group(1)), int(match.group(2))
        width, height = sizes[words[2]]
        if match.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = kinds.get(words[1], "macro" if words[2] in macros else "base")
        if kind == "removed":
            continue
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        top.shapes(layers[kind]).insert(box)
        drawn[kind] += 1
if not drawn["added"] or not drawn["added_flop"]:
    sys.exit("eco_picture.py: no ECO cell was found in the DEF")

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = {"die": 0x000000, "base": 0xc8c8c8, "added": 0xe02020, "added_flop": 0xf0b000, "macro": 0x5080d0}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 600, 1080)
print(f"ECO picture: {drawn['added']} added cells, {drawn['added_flop']} new flops, {drawn['base']} base cells")
