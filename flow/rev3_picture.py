import re
import sys

import klayout.db as db
import klayout.lay as lay

# Draws revision 3's placement as release 2.1's picture does (base cells grey, macros
# blue, each group of free spares as a red box 1 um wider than its cells), with the used
# spares in green and the wiring of the changed nets in orange over it. A second panel
# to the east shows the used spares at a larger scale, with every cell at its size.
# Arguments: DEF, spare map, changed nets, image, LEF files.
def_file, map_file, changed_file, image_file = sys.argv[1:5]
lef_files = sys.argv[5:]
DETAIL_REGION = "register_block"  # te_regs, shown when no spare is used
DETAIL_MARGIN = 4.0  # um around the used spares
CHIP_WIRE = 0.5  # um, so that a wire shows at the scale of the whole block
DETAIL_WIRE = 0.04  # um
IMAGE_HEIGHT = 1080


def fail(text):
    sys.exit(f"rev3_picture.py: {text}")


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
    fail("no cell sizes in the LEF files")
macros = {name for name, (width, height) in sizes.items() if width * height > 50}

# SPARE MAP AND CHANGED NETS
group_of = {}
used = set()
for line in open(map_file):
    if line.startswith("#") or not line.strip():
        continue
    words = line.rstrip("\n").split("\t")
    if len(words) != 9 or words[7] not in ("free", "used"):
        fail(f"unparsed line in {map_file}: {line!r}")
    group_of[words[1]] = words[0]
    if words[7] == "used":
        used.add(words[1])
if not group_of:
    fail("the spare map is empty")
changed = {line.strip() for line in open(changed_file) if line.strip() and not line.startswith("#")}
if not changed:
    fail(f"{changed_file} names no net")

# DEF
units = 1000
die = None
region = None
cells = []
wiring = {}
section = None
statement = ""
for line in open(def_file):
    if section is None:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith(("REGIONS", "COMPONENTS", "NETS")):
            section = line.split()[0]
        continue
    if line.startswith("END " + section):
        section = None
        continue
    statement += line
    if not line.rstrip().endswith(";"):
        continue
    words = statement.split()
    statement = ""
    if section == "REGIONS" and words[1] == DETAIL_REGION:
        region = db.Box(*[int(n) for n in re.findall(r"-?\d+", " ".join(words[2:]))][:4])
    elif section == "COMPONENTS":
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        if not match or words[2] not in sizes or words[2].startswith(("FILLER", "TAPCELL")):
            continue
        x, y = int(match.group(1)), int(match.group(2))
        width, height = sizes[words[2]]
        cells.append((words[1], words[2], db.Box(x, y, x + round(width * units), y + round(height * units))))
    elif section == "NETS" and words[1] in changed:
        wiring[words[1]] = words
if die is None or region is None:
    fail(f"{def_file} has no die area or no region {DETAIL_REGION}")
missing = sorted(set(group_of) - {name for name, _, _ in cells})
if missing:
    fail(f"spares {missing[:4]} of the map are not in the DEF")
missing = sorted(changed - set(wiring))
if missing:
    fail(f"changed nets {missing[:4]} are not in the DEF")


# ROUTED SEGMENTS
def segments(words):
    """Wire pieces of a net as (layer, points) paths and (layer, box) patches."""
    paths, patches = [], []
    routed = False
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            following = words[index + 1] if index + 1 < len(words) else ""
            if following in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routed = True
            elif following not in ("SHAPE", "MASK", "STYLE"):
                routed = False
            index += 1
            continue
        if not routed:
            index += 1
            continue
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, last = words[index + 1], None
            paths.append((layer, []))
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if words[index - 1] == "RECT":
                x, y = last
                dx0, dy0, dx1, dy1 = (int(v) for v in values)
                patches.append((layer, db.Box(x + dx0, y + dy0, x + dx1, y + dy1)))
            else:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                if words[index - 1] == "VIRTUAL":
                    paths.append((layer, []))
                paths[-1][1].append(last)
            index = close + 1
            continue
        index += 1
    return [(l, p) for l, p in paths if len(p) > 1], patches


wires = {}
for net, words in sorted(wiring.items()):
    wires[net] = segments(words)
unrouted = sorted(net for net, (paths, patches) in wires.items() if not paths and not patches)

# LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("rev3")
names = ["die", "base", "detail_base", "macro", "spare", "used", "wire", "frame"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names)}


def wire_region(width):
    shapes = db.Region()
    half = round(width * units / 2)
    for paths, patches in wires.values():
        for _, points in paths:
            shapes.insert(db.Path([db.Point(x, y) for x, y in points], 2 * half, half, half).polygon())
        for _, box in patches:
            shapes.insert(box)
    return shapes


# WHOLE BLOCK
groups = {}
drawn = 0
for name, master, box in cells:
    if name in used:
        top.shapes(layers["used"]).insert(box.enlarged(units, units))
    elif name in group_of:
        groups[group_of[name]] = groups.get(group_of[name], db.Box()) + box
    else:
        top.shapes(layers["macro" if master in macros else "base"]).insert(box)
        drawn += 1
for box in groups.values():
    top.shapes(layers["spare"]).insert(box.enlarged(units, units))
top.shapes(layers["wire"]).insert(wire_region(CHIP_WIRE))
top.shapes(layers["die"]).insert(die)

# DETAIL
window = db.Box()
for name, master, box in cells:
    if name in used:
        window += box
margin = round(DETAIL_MARGIN * units)
window = region if window.empty() else window.enlarged(margin, margin) & die
top.shapes(layers["frame"]).insert(db.Path([window.p1, db.Point(window.left, window.top), window.p2,
                                            db.Point(window.right, window.bottom), window.p1], units // 4).polygon())
scale = min(die.width() / window.width(), die.height() / window.height())
gap = 5 * units
shift = db.ICplxTrans(scale, 0, False, die.right + gap - round(window.left * scale),
                      die.bottom - round(window.bottom * scale))
for name, master, box in cells:
    part = box & window
    if part.empty():
        continue
    kind = "used" if name in used else "spare" if name in group_of else "macro" if master in macros else "detail_base"
    top.shapes(layers[kind]).insert(db.Region(part).transformed(shift))
top.shapes(layers["wire"]).insert((wire_region(DETAIL_WIRE) & db.Region(window)).transformed(shift))
top.shapes(layers["die"]).insert(window.transformed(shift))

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = {"die": 0x000000, "frame": 0x000000, "base": 0xc8c8c8, "detail_base": 0xc8c8c8, "macro": 0x5080d0,
           "spare": 0xe02020, "used": 0x00b000, "wire": 0xff8000}
for name in names:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0"
    properties.fill_color = colours[name]
    properties.frame_color = {"detail_base": 0x808080, "used": 0x006000}.get(name, colours[name])
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
bounds = top.bbox()
view.save_image(image_file, round(IMAGE_HEIGHT * bounds.width() / bounds.height()), IMAGE_HEIGHT)
print(f"rev3 picture: {len(used)} used spares, {len(groups)} groups with free spares, {drawn} base cells and macros, "
      f"{len(changed)} changed nets ({len(unrouted)} without wiring{': ' + ' '.join(unrouted) if unrouted else ''}), "
      f"detail of ({window.left / units:.1f}, {window.bottom / units:.1f}) to ({window.right / units:.1f}, "
      f"{window.top / units:.1f}) um at {scale:.1f} times")
