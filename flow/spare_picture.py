import re
import sys

import klayout.db as db
import klayout.lay as lay

# Draws release 2.1's placement: base cells grey, macros blue, and each spare group as a
# red box, drawn 1 um wider on every side than its cells so that it shows at this scale.
# Arguments: DEF, spare map, image, LEF files.
def_file, map_file, image_file = sys.argv[1:4]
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
    sys.exit("spare_picture.py: no cell sizes in the LEF files")
macros = {name for name, (width, height) in sizes.items() if width * height > 50}

# SPARE MAP
group_of = {}
for line in open(map_file):
    if line.startswith("#") or not line.strip():
        continue
    words = line.rstrip("\n").split("\t")
    if len(words) != 7:
        sys.exit(f"spare_picture.py: unparsed line in {map_file}: {line!r}")
    group_of[words[1]] = words[0]
if not group_of:
    sys.exit("spare_picture.py: the spare map is empty")

# PLACEMENT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "base", "macro", "spare"])}
units = 1000
in_components = False
statement = ""
groups = {}
drawn = 0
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
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if words[1] in group_of:
            groups[group_of[words[1]]] = groups.get(group_of[words[1]], db.Box()) + box
            continue
        top.shapes(layers["macro" if words[2] in macros else "base"]).insert(box)
        drawn += 1
missing = set(group_of.values()) - set(groups)
if missing:
    sys.exit(f"spare_picture.py: groups {sorted(missing)} of the map are not in the DEF")
for box in groups.values():
    top.shapes(layers["spare"]).insert(box.enlarged(units, units))

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = {"die": 0x000000, "base": 0xc8c8c8, "macro": 0x5080d0, "spare": 0xe02020}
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
print(f"spare picture: {len(groups)} spare groups, {drawn} base cells and macros")
