# Picture of the placed design

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


# Statements of the named DEF sections, and the UNITS and DIEAREA lines
def statements(path, sections):
    section = None
    text = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA" or words[0] == "UNITS":
                    text += line
                    if ";" in line:
                        yield words[0], text
                        text = ""
                elif words[0] in sections:
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            text += line
            if line.rstrip().endswith(";"):
                yield section, text
                text = ""


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


# Read the sizes and classes of every master
platform = os.environ["PLATFORM_DIR"]
lef_files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
if not lef_files:
    fail(f"no LEF files in {platform}/lef")
masters = {}
for path in lef_files:
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"] and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None

# Read the die, the macros, the pins and the blockages
placed_def = os.environ["PLACED_DEF"]
dbu = 1000
die_points = []
macros = []
cells = []
spare_prefix = os.environ.get("SPARE_PREFIX", "")
spares = {}
used_names = set()
if os.environ.get("SPARES_USED"):
    with open(os.environ["SPARES_USED"]) as handle:
        used_names = {line.split(",")[0] for line in handle if line.startswith(spare_prefix or "spare")}
    if not used_names:
        fail(f"no spare names in {os.environ['SPARES_USED']}")
used = []
pins = []
blockages = []
unknown = set()
for section, text in statements(placed_def, ("COMPONENTS", "PINS", "BLOCKAGES")):
    if section == "UNITS":
        dbu = int(text.split()[3])
    elif section == "DIEAREA":
        die_points = points(text)
    elif section == "COMPONENTS":
        words = text.split()
        placement = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        if placement is None:
            continue
        master = masters.get(words[2])
        if master is None or master["size"] is None:
            unknown.add(words[2])
            continue
        width, height = (round(size * dbu) for size in master["size"])
        if placement.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(placement.group(2)), int(placement.group(3))
        box = db.Box(x, y, x + width, y + height)
        if master["class"].startswith("BLOCK"):
            macros.append((words[1].replace("\\", ""), words[2], box))
        elif master["class"] not in ("CORE SPACER", "CORE WELLTAP"):
            cells.append(box)
            name = words[1].replace("\\", "")
            if spare_prefix and name.startswith(spare_prefix):
                cluster = name[len(spare_prefix):].split("_")[0]
                spares.setdefault(cluster, db.Box())
                spares[cluster] += box
                if name in used_names:
                    used.append(box)
    elif section == "PINS":
        words = text.split()
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
            continue
        placement = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if placement:
            pins.append((words[1].replace("\\", ""), db.Point(int(placement.group(2)), int(placement.group(3)))))
    elif section == "BLOCKAGES" and "PLACEMENT" in text:
        corners = points(text)
        if len(corners) == 2:
            blockages.append(db.Box(db.Point(*corners[0]), db.Point(*corners[1])))

if unknown:
    fail(f"masters without a size in the LEF files: {' '.join(sorted(unknown)[:5])}")
if not macros:
    fail(f"no macros (LEF class BLOCK) in {placed_def}")
if not pins:
    fail(f"no placed pins in {placed_def}")
if len(die_points) < 2:
    fail(f"no DIEAREA in {placed_def}")
print(f"Picture: {len(macros)} macros, {len(pins)} pins, {len(cells)} cells")
if spare_prefix and not spares:
    fail(f"no cells named {spare_prefix}* in {placed_def}")
if len(used) != len(used_names):
    fail(f"{len(used_names)} spares listed as used, {len(used)} of them found in {placed_def}")

# Take the die polygon where the DEF gives one, else the rectangle less the
# placement blockage in its top right corner, which the floorplan puts on the notch
if len(die_points) > 2:
    die = db.Polygon([db.Point(*point) for point in die_points])
    notch = None
    print("Picture: die from the DIEAREA polygon")
else:
    die_box = db.Box(db.Point(*die_points[0]), db.Point(*die_points[1]))
    corner = [box for box in blockages if box.right == die_box.right and box.top == die_box.top]
    if not corner:
        fail("the die is a rectangle and no placement blockage marks the notch at its top right")
    notch = corner[0]
    die = next((db.Region(die_box) - db.Region(notch)).merged().each())
    print(f"Picture: die rectangle less the notch obstruction from ({notch.left / dbu:.2f}, {notch.bottom / dbu:.2f}) um")
outline = die.bbox()

# Build the drawing in a layout of its own, one layer a style, listed in the
# order of drawing
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("place")
styles = []


def layer(fill, frame, dither=0, width=1):
    styles.append((fill, frame, dither, width))
    return layout.layer(len(styles), 0)


# Pick a color for each interface, by the pin names' first word
palette = [0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf]
other = 0x505050
counts = {}
for name, point in pins:
    prefix = re.split(r"[_\[]", name)[0]
    counts[prefix] = counts.get(prefix, 0) + 1
interfaces = sorted((prefix for prefix in counts if counts[prefix] >= 16), key=lambda prefix: -counts[prefix])[:len(palette)]
colors = {prefix: palette[index] for index, prefix in enumerate(interfaces)}

die_layer = layer(0xf4f4f4, 0x404040, 0, 2)
shades = [0xebebeb, 0xe0e0e0, 0xd4d4d4, 0xc8c8c8]
shade_layers = [layer(shade, shade) for shade in shades]
notch_layer = layer(0x909090, 0x909090, 5)
paper_layer = layer(0xffffff, 0xffffff)
pin_layers = {prefix: layer(color, color) for prefix, color in list(colors.items()) + [("other", other)]}
macro_layer = layer(0xa8c8f0, 0x1f4e8c, 0, 2)
spare_layer = layer(0x000000, 0x000000)
used_layer = layer(0xd02020, 0xd02020)
text_layer = layer(0x202020, 0x202020)


def label(text, height, x, y, vertical=False, anchor="center"):
    shape = db.Text(text, db.Trans(db.Trans.R90 if vertical else db.Trans.R0, round(x), round(y)))
    shape.size = round(height * dbu)
    shape.halign = db.Text.HAlignCenter if anchor == "center" else db.Text.HAlignLeft
    shape.valign = db.Text.VAlignCenter
    top.shapes(text_layer).insert(shape)


# Shade the die by the cell area in bins of 2 um, in four steps
die_region = db.Region(die)
top.shapes(die_layer).insert(die)
step = 2 * dbu
bins = {}
for box in cells:
    key = ((box.center().x - outline.left) // step, (box.center().y - outline.bottom) // step)
    bins[key] = bins.get(key, 0) + box.area()
for (column, row), area in bins.items():
    level = min(int(4 * area / (step * step)), 3)
    box = db.Box(outline.left + column * step, outline.bottom + row * step,
                 outline.left + (column + 1) * step, outline.bottom + (row + 1) * step)
    top.shapes(shade_layers[level]).insert(db.Region(box) & die_region)

# Hatch the notch obstruction
if notch is not None:
    top.shapes(notch_layer).insert(notch)

# Draw each pin as a tick into the die from the nearest edge
tick = 4 * dbu
half = max(1, dbu // 5)
edges = list(die.each_edge())
for name, point in pins:
    prefix = re.split(r"[_\[]", name)[0]
    edge = min(edges, key=lambda edge: edge.distance_abs(point))
    if edge.distance_abs(point) > 2 * dbu:
        fail(f"pin {name} is not on the die's edge")
    if edge.dx() == 0:
        inward = 1 if die.inside(db.Point(edge.p1.x + dbu, (edge.p1.y + edge.p2.y) // 2)) else -1
        x = edge.p1.x
        box = db.Box(min(x, x + inward * tick), point.y - half, max(x, x + inward * tick), point.y + half)
    else:
        inward = 1 if die.inside(db.Point((edge.p1.x + edge.p2.x) // 2, edge.p1.y + dbu)) else -1
        y = edge.p1.y
        box = db.Box(point.x - half, min(y, y + inward * tick), point.x + half, max(y, y + inward * tick))
    top.shapes(pin_layers[prefix if prefix in colors else "other"]).insert(box)

# Outline each macro with its own name inside, and write its group's name
# above or below the group, one level a line, where it clears the pins and
# the names already written
groups = {}
for name, master, box in macros:
    top.shapes(macro_layer).insert(box)
    parts = name.split(".")
    if parts[-1] == "u_macro":
        parts = parts[:-1]
    height = min(4.0, 0.6 * box.width() / dbu, 0.9 * box.height() / dbu / (0.95 * len(parts[-1])))
    label(parts[-1], height, box.center().x, box.center().y, vertical=box.height() > box.width())
    group = ".".join(parts[:-1])
    groups[group] = groups.get(group, db.Box()) + box
text_height = 4.0
line_height = round(1.5 * text_height * dbu)
inner = die_region.sized(-tick - dbu)
taken = [box for name, master, box in macros]
for group, box in groups.items():
    if not group:
        continue
    lines = group.split(".")
    half_width = round(0.5 * 0.95 * text_height * dbu * max(len(line) for line in lines))
    block = len(lines) * line_height
    x = min(max(box.center().x, inner.bbox().left + half_width), inner.bbox().right - half_width)
    for y in (box.top + dbu, box.bottom - dbu - block, box.top + dbu):
        space = db.Box(x - half_width, y, x + half_width, y + block)
        if (db.Region(space) - inner).is_empty() and not any(space.overlaps(other) for other in taken):
            break
    taken.append(space)
    for index, line in enumerate(lines):
        label(line, text_height, x, y + block - (index + 0.5) * line_height)

# Mark each cluster of spare cells with a frame around it
frame = 2 * dbu
for box in spares.values():
    ring = db.Region(box.enlarged(frame, frame)) - db.Region(box.enlarged(frame - dbu // 2, frame - dbu // 2))
    top.shapes(spare_layer).insert(ring)

# Mark the spares that a change uses with a dot on each
for box in used:
    top.shapes(used_layer).insert(db.Box(box.center().x - dbu, box.center().y - dbu, box.center().x + dbu, box.center().y + dbu))

# Key of the pin colors, in the empty corner of the notch
entries = [(prefix, counts[prefix]) for prefix in interfaces]
rest = sum(count for prefix, count in counts.items() if prefix not in colors)
if rest:
    entries.append(("other", rest))
corner = max((db.Region(outline) - die_region).each(), key=lambda polygon: polygon.area(), default=db.Polygon(outline)).bbox()
key_x = corner.left + 12 * dbu
key_y = corner.top - (3 if used else 7 if spares else 10) * dbu
masters_used = sorted(set(master for name, master, box in macros))
key_width = round(0.95 * text_height * dbu * max(len(", ".join(masters_used)) + 5, 16))
top.shapes(paper_layer).insert(db.Box(key_x - 3 * dbu, key_y - round((len(entries) + (2.1 if spares else 0.7) + (1 if used else 0)) * 6 * dbu), key_x + 12 * dbu + key_width, key_y + 4 * dbu))
top.shapes(macro_layer).insert(db.Box(key_x, key_y - 2 * dbu, key_x + 6 * dbu, key_y + 2 * dbu))
label(f"{', '.join(masters_used)} ({len(macros)})", text_height, key_x + 9 * dbu, key_y, anchor="left")
for index, (prefix, count) in enumerate(entries, 1):
    y = key_y - index * 6 * dbu
    top.shapes(pin_layers[prefix]).insert(db.Box(key_x, y - dbu, key_x + 6 * dbu, y + dbu))
    label(f"{prefix} ({count} pins)", text_height, key_x + 9 * dbu, y, anchor="left")
if spares:
    y = key_y - (len(entries) + 1) * 6 * dbu
    top.shapes(spare_layer).insert(db.Region(db.Box(key_x, y - 2 * dbu, key_x + 6 * dbu, y + 2 * dbu))
                                   - db.Region(db.Box(key_x + dbu // 2, y - 2 * dbu + dbu // 2, key_x + 6 * dbu - dbu // 2, y + 2 * dbu - dbu // 2)))
    label(f"spares ({len(spares)} clusters)", text_height, key_x + 9 * dbu, y, anchor="left")
if used:
    y = key_y - (len(entries) + 2) * 6 * dbu
    top.shapes(used_layer).insert(db.Box(key_x + 2 * dbu, y - dbu, key_x + 4 * dbu, y + dbu))
    label(f"spares in use ({len(used)})", text_height, key_x + 9 * dbu, y, anchor="left")

# Render at the die's aspect, with a small margin
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#202020")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
view.show_layout(layout, False)
view.clear_layers()
for number, (fill, frame, dither, width) in enumerate(styles, 1):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
area = outline.to_dtype(layout.dbu).enlarged(3, 3)
width = int(os.environ.get("PICTURE_WIDTH", "480"))
height = round(width * area.height() / area.width())
view.zoom_box(area)
view.save_image(os.environ["PICTURE"], width, height)
print(f"Picture: wrote {os.environ['PICTURE']}, {width} by {height} px")
