import math
import os
import re
import klayout.db as db
import klayout.lay as lay

units = ["u_tone_in", "u_train", "u_tbuf", "u_qr", "u_rf", "u_lane[0]", "u_lane[1]", "u_lane[2]",
         "u_rsqrt", "u_seq", "u_track", "u_det", "u_llr_out", "u_ring", "u_cfg", "u_reset"]
colours = [0x1f77b4, 0x9ecae1, 0x9467bd, 0xc5b0d5, 0xd62728, 0x2ca02c, 0x98df8a, 0x637939,
           0xff7f0e, 0xffbb78, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0xc49c94, 0x393b79]
memory_names = {"u_qr": "QR", "u_tbuf": "TB"}
edge_names = {"west": "tones", "east": "LLRs", "north": "ring, clocks, scan"}

# cell sizes
sizes = {}
classes = {}
master = None
for path in os.environ["PICTURE_LEFS"].split():
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"]:
            sizes[master] = float(words[1]), float(words[3])
        elif words[:1] == ["CLASS"]:
            classes[master] = " ".join(words[1:-1])

# placement
# the nets are most of a routed DEF, so reading stops where they begin.
component = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")
point = re.compile(r"\( (-?\d+) (-?\d+) \)")
cells = []
pins = []
regions = {}
section = None
with open(os.environ["PICTURE_DEF"]) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            um = int(words[3])
        elif words[0] == "DIEAREA":
            die = db.Box(*[int(value) for corner in point.findall(line) for value in corner])
        elif words[0] in ("REGIONS", "COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] in ("SPECIALNETS", "NETS"):
            break
        elif words[0] == "END":
            section = None
        elif section == "REGIONS" and words[0] == "-":
            corners = [int(value) for corner in point.findall(line) for value in corner]
            regions[words[1]] = [db.Box(*corners[i:i + 4]) for i in range(0, len(corners), 4)]
        elif section == "COMPONENTS":
            match = component.match(line.strip())
            if not match:
                raise SystemExit(f"unplaced or unparsed component: {line.strip()}")
            cells.append(match.groups())
        elif section == "PINS" and words[0] == "-":
            signal = "USE SIGNAL" in line
        elif section == "PINS" and signal and words[:2] in (["+", "PLACED"], ["+", "FIXED"]):
            pins.append(db.Point(int(words[3]), int(words[4])))

# picture frame
# text is drawn in the viewer's own font at a fixed size in pixels, so the legend and the margins
# are laid out in pixels.
width_pixels = int(os.environ.get("PICTURE_WIDTH", "800"))
height_pixels = int(os.environ.get("PICTURE_HEIGHT", "620"))
columns = 6
rows = math.ceil((len(units) + 1) / columns)
pixel = (die.height() + 12 * um) / (height_pixels - 30 - rows * 18)
frame = db.Box(die.left, die.bottom - round((30 + rows * 18) * pixel), die.right, die.top + 12 * um)
frame = frame.enlarged(round((width_pixels * pixel - frame.width()) / 2), 0)

layout = db.Layout()
layout.dbu = 1.0 / um
top = layout.create_cell("mudet")
layers = {}
styles = []


def layer(name, colour=None, outline=None, fill=True, width=1):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{len(layers)}/0"
        node.fill_color = colour
        node.frame_color = colour if outline is None else outline
        node.dither_pattern = 0 if fill else 1
        node.width = width
        styles.append(node)
    return top.shapes(layers[name])


def label(text, x, y, align=1):
    text = db.Text(text, db.Trans(db.Vector(int(x), int(y))))
    text.halign = align
    text.valign = 1
    layer("text", 0x000000).insert(text)


layer("other cells", 0xb0b0b0)
for unit, colour in zip(units, colours):
    layer(unit, colour)
layer("SRAM", 0xf2f2f2, outline=0x404040)
layer("regions", 0x000000, fill=False, width=2)
layer("die", 0x808080, fill=False)
layer("pins", 0x000000)
layer("backing", 0xffffff)

# cells by unit
# the unit is the first level of the flattened instance name (u_seq/..., u_lane[1].u_lane/...).
# fill and tap cells are left out, and cells outside every unit are grey.
memories = []
for name, master, x, y, orientation in cells:
    width, height = (round(size * um) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    name = name.replace("\\", "")
    unit = re.match(r"u_\w+(\[\d+\])?", name)
    if classes[master] == "BLOCK":
        memories.append((name, box))
    elif classes[master] in ("CORE SPACER", "CORE WELLTAP"):
        continue
    elif not unit:
        layer("other cells").insert(box)
    elif unit.group() in layers:
        layer(unit.group()).insert(box)
    else:
        raise SystemExit(f"no colour for unit {unit.group()}")

# SRAM macros
for name, box in memories:
    unit, index = re.match(r"(u_\w+)/g_macro\[(\d+)\]", name).groups()
    layer("SRAM").insert(box)
    label(memory_names[unit] + index, box.center().x, box.center().y)

# placement regions
for name, boxes in regions.items():
    name = name.removesuffix("_region")
    for box in boxes:
        layer("regions").insert(box)
    x = boxes[0].center().x
    y = boxes[0].bottom + 12 * pixel
    layer("backing").insert(db.Box(x, y, x, y).enlarged(len(name) * 4 * pixel + 3 * pixel, 7 * pixel))
    label(name, x, y)

# pins
layer("die").insert(die)
tick = 5 * pixel
half = pixel // 2
edges = {"west": [], "east": [], "north": [], "south": []}
for pin in pins:
    distances = {"west": pin.x - die.left, "east": die.right - pin.x,
                 "south": pin.y - die.bottom, "north": die.top - pin.y}
    edge = min(distances, key=distances.get)
    edges[edge].append(pin)
    if edge == "west":
        layer("pins").insert(db.Box(die.left - tick, pin.y - half, die.left, pin.y + half))
    elif edge == "east":
        layer("pins").insert(db.Box(die.right, pin.y - half, die.right + tick, pin.y + half))
    elif edge == "north":
        layer("pins").insert(db.Box(pin.x - half, die.top, pin.x + half, die.top + tick))
    else:
        layer("pins").insert(db.Box(pin.x - half, die.bottom - tick, pin.x + half, die.bottom))

for edge, name in edge_names.items():
    points = edges[edge]
    if not points:
        continue
    x = sum(pin.x for pin in points) // len(points)
    y = sum(pin.y for pin in points) // len(points)
    if edge == "west":
        label(name, die.left - tick - 3 * pixel, y, 2)
    elif edge == "east":
        label(name, die.right + tick + 3 * pixel, y, 0)
    else:
        label(name, x, die.top + tick + 9 * pixel)

# legend
pitch = die.width() // columns
for number, entry in enumerate(units + ["other cells"]):
    x = die.left + (number % columns) * pitch
    y = die.bottom - (24 + number // columns * 18) * pixel
    layer(entry).insert(db.Box(x, y - 5 * pixel, x + 10 * pixel, y + 5 * pixel))
    label(entry, x + 15 * pixel, y, 0)

# image
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for node in styles:
    view.insert_layer(view.end_layers(), node)
view.max_hier()
settings = {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "true", "text-font": "0",
            "default-font-size": "1", "text-color": "#000000"}
for key, value in settings.items():
    view.set_config(key, value)
view.save_image_with_options(os.environ["PICTURE_PNG"], width_pixels, height_pixels, 0, 3, 0,
                             frame.to_dtype(layout.dbu), False)
