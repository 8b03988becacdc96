# Floorplan picture for the README

import os
import re
import sys

import pya

layout_def = os.environ["PICTURE_DEF"]
used_path = os.environ["PICTURE_USED"]
output = os.environ["PICTURE_PNG"]
lef_files = os.environ["PICTURE_LEFS"].split()


def stop(message):
    print(f"layout picture: {message}", file=sys.stderr)
    sys.exit(1)


# Yield the DEF's statements, with their section, up to the nets
def statements(path, sections):
    section = None
    text = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("SPECIALNETS", "NETS"):
                    return
                if words[0] in sections:
                    section = words[0]
                    continue
                yield None, line
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            text += line
            if line.rstrip().endswith(";"):
                yield section, text
                text = ""


# Read the used spares list
if not os.path.isfile(used_path):
    stop(f"no used spares list {used_path}")
used = []
with open(used_path) as file:
    for line in file:
        line = line.split("#", 1)[0].strip()
        if line:
            used.append(line)

# Read site and cell sizes and classes from the LEF views
sizes = {}
classes = {}
for path in lef_files:
    master = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                master = words[1]
            elif master and words[:1] == ["CLASS"]:
                classes[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
print(f"layout picture: {len(sizes)} cell views from {len(lef_files)} LEF files")

# Read the outline, rows, components and placement blockages
if not os.path.isfile(layout_def):
    stop(f"no layout {layout_def}")
dbu = 1000.0
die = None
rows = pya.Region()
components = []
placement_blockages = []
component_pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
coordinate = r"(-?\d+)"
box_pattern = re.compile(rf"\(\s*{coordinate}\s+{coordinate}\s*\)\s*\(\s*{coordinate}\s+{coordinate}\s*\)")
for section, text in statements(layout_def, ("COMPONENTS", "BLOCKAGES")):
    words = text.split()
    if section is None:
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = pya.Box(*map(int, box_pattern.search(text).groups()))
        elif words[0] == "ROW":
            if words[2] not in sizes:
                stop(f"no LEF view of site {words[2]}")
            site_width, site_height = sizes[words[2]]
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            row_height = round(site_height * dbu)
            rows.insert(pya.Box(x, y, x + round(site_width * dbu) * count_x, y + row_height * count_y))
    elif section == "COMPONENTS":
        match = component_pattern.match(text.strip())
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        placement_blockages.append(pya.Box(*map(int, box_pattern.search(text).groups())))
if die is None or rows.is_empty():
    stop(f"no DIEAREA or no rows in {layout_def}")
missing = sorted({master for _, master, *_ in components if master not in sizes})
if missing:
    stop(f"no LEF view of {', '.join(missing[:5])}")
print(f"layout picture: {len(components)} placed components and {rows.count()} rows in {layout_def}")


# Return a component's box from its view's size
def footprint(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + round(width * dbu), y + round(height * dbu))


# Cut the notch, the placement blockage at the die's upper right corner, from die and core
notch = [box for box in placement_blockages if box.right == die.right and box.top == die.top]
if not notch:
    stop("no placement blockage at the die's upper right corner")
die_outline = pya.Region(die) - pya.Region(notch[0])
core_outline = pya.Region(rows.bbox()) - pya.Region(notch[0])
print(f"layout picture: notch from ({notch[0].left / dbu:.2f}, {notch[0].bottom / dbu:.2f}) um")

# Sort the components into macros, spare clusters and other cells
spare_pattern = re.compile(r"spare_c(\d+)_[a-z0-9]+_\d+$")
macros = []
clusters = {}
spare_boxes = {}
cells = []
for name, master, x, y, orient in components:
    box = footprint(master, x, y, orient)
    kind = classes.get(master, "")
    spare = spare_pattern.match(name)
    if kind.startswith("BLOCK"):
        macros.append((name, master, box))
    elif spare:
        cluster = int(spare.group(1))
        clusters[cluster] = clusters.get(cluster, pya.Box()) + box
        spare_boxes[name] = (cluster, box)
        cells.append(box)
    elif kind not in ("CORE SPACER", "CORE WELLTAP"):
        cells.append(box)
unknown = [name for name in used if name not in spare_boxes]
if unknown:
    stop(f"{used_path} names cells that are no spares in the layout: {' '.join(unknown)}")
print(f"layout picture: {len(macros)} macros, {len(cells)} cells, {len(clusters)} spare clusters, "
      f"{len(used)} used spares")

# Set the scale and the canvas, with the legend below the die
width_px = 800
margin = 4.0
legend_height = 30.0
scale = width_px / (die.width() / dbu + 2 * margin)
canvas = pya.DBox(die.left / dbu - margin, die.bottom / dbu - legend_height,
                  die.right / dbu + margin, die.top / dbu + margin)
height_px = round(canvas.height() * scale)

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
styles = []


def layer(fill, frame=None, width=1, pattern=0):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, fill, frame if frame is not None else fill, width, pattern))
    return top.shapes(index)


# Fill the block under the cell density
layer(0xf7f8fa).insert(die_outline)

# Sum the cell area in bins of four rows, then average each bin with its neighbours
bin_size = 4 * row_height
filled = {}
for box in cells:
    row = (box.center().y - die.bottom) // bin_size
    column = (box.left - die.left) // bin_size
    while column * bin_size + die.left < box.right:
        left = max(box.left, die.left + column * bin_size)
        right = min(box.right, die.left + (column + 1) * bin_size)
        filled[(row, column)] = filled.get((row, column), 0) + (right - left) * box.height()
        column += 1
smoothed = {}
for (row, column), area in filled.items():
    for near_row in (row - 1, row, row + 1):
        for near_column in (column - 1, column, column + 1):
            key = (near_row, near_column)
            smoothed[key] = smoothed.get(key, 0) + area / 9

# Shade the bins in five steps up to 80% of their area
density_colours = [0xe6e9ee, 0xd8dce3, 0xc8ced7, 0xb8bfca, 0xa7afbc]
density_layers = [layer(colour) for colour in density_colours]
density_bins = [pya.Region() for _ in density_colours]
for (row, column), area in smoothed.items():
    share = area / (bin_size * bin_size)
    if share < 0.05:
        continue
    level = min(int(share * len(density_colours) / 0.8), len(density_colours) - 1)
    left = die.left + column * bin_size
    bottom = die.bottom + row * bin_size
    density_bins[level].insert(pya.Box(left, bottom, left + bin_size, bottom + bin_size))
for shapes, region in zip(density_layers, density_bins):
    shapes.insert((region & die_outline).merged())

# Mark the notch and draw the outline
notch_shapes = layer(0xeeeeee, 0xeeeeee, 1, 5)
notch_shapes.insert(pya.Region(notch[0]))
outline_shapes = layer(0x333333, 0x333333, 3, 1)
outline_shapes.insert(core_outline)
outline_shapes.insert(die_outline)

# Draw the macros
macro_styles = {
    "fakeram_256x128": ((0xcfe0f1, 0x2b5f8f), "CONN {}"),
    "fakeregfile_128x64": ((0xf5dcae, 0x9a6410), "{}"),
}
macro_layers = {master: layer(fill, frame, 2) for master, ((fill, frame), _) in macro_styles.items()}
for name, master, box in macros:
    macro_layers[master].insert(box)

# Mark the spare clusters and the used spares
grow = round(1.0 * dbu)
cluster_shapes = layer(0x2e9e5b, 0x1b6b3b, 1)
for box in clusters.values():
    cluster_shapes.insert(box.enlarged(grow, grow))
used_shapes = layer(0xd62728, 0x9b1b1c, 1)
ring_shapes = layer(0xd62728, 0xd62728, 2, 1)
used_clusters = {}
for name in used:
    cluster, box = spare_boxes[name]
    marker = clusters[cluster].enlarged(grow, grow)
    used_shapes.insert(pya.Box(box.left - grow // 2, marker.bottom, box.right + grow // 2, marker.top))
    used_clusters[cluster] = marker
for marker in used_clusters.values():
    ring_shapes.insert(marker.enlarged(2 * grow, 2 * grow))

# Write the labels as polygons, since the view's own text font is too small at this scale
generator = pya.TextGenerator.default_generator()
text_layers = {}


def label(text, x, y, height_px, colour, align="centre"):
    if colour not in text_layers:
        text_layers[colour] = layer(colour, colour, 0)
    glyphs = generator.text(text.upper(), layout.dbu, height_px / scale / generator.dheight())
    bounds = glyphs.bbox()
    anchor = {"left": bounds.left, "centre": bounds.center().x, "right": bounds.right}[align]
    text_layers[colour].insert(glyphs.moved(round(x * dbu - anchor), round(y * dbu - bounds.center().y)))
    return bounds.width() / dbu


# Name the macros by their index, and the notch by its owner
for name, master, box in macros:
    index = re.findall(r"\[(\d+)\]", name)[-1]
    words = macro_styles[master][1].format(index).split()
    colour = macro_styles[master][0][1]
    centre = box.center()
    for line, word in enumerate(words):
        label(word, centre.x / dbu, centre.y / dbu + 4.5 * (len(words) - 1 - 2 * line), 13, colour)
label("primitive setup", notch[0].center().x / dbu, notch[0].center().y / dbu, 11, 0x9a9a9a)

# Name the clusters that hold used spares above their rings
for cluster, marker in used_clusters.items():
    ring = marker.enlarged(2 * grow, 2 * grow)
    label(f"c{cluster:02d}", ring.center().x / dbu, ring.top / dbu + 2.5, 10, 0xb01c1d)

# Draw the legend in two rows under the die
swatch = 12 / scale
gap = 18 / scale


def swatch_box(x, y, width, height):
    return pya.DBox(x, y - height / 2, x + width, y + height / 2).to_itype(layout.dbu)


def legend_entry(x, y, shapes, text, height=swatch):
    shapes.insert(swatch_box(x, y, swatch * 1.6, height))
    return x + swatch * 2.4 + label(text, x + swatch * 2.4, y, 10, 0x222222, "left") + gap


first_row = die.bottom / dbu - 9.0
x = die.left / dbu
x = legend_entry(x, first_row, macro_layers["fakeram_256x128"], "connectivity buffer")
x = legend_entry(x, first_row, macro_layers["fakeregfile_128x64"], "position bank")
x = legend_entry(x, first_row, cluster_shapes, f"spare cluster ({len(clusters)})", swatch / 2)
legend_entry(x, first_row, used_shapes, f"used spare ({len(used)})", swatch / 2)
ring_shapes.insert(swatch_box(x - 3 / scale, first_row, swatch * 1.6 + 6 / scale, swatch / 2 + 6 / scale))

second_row = die.bottom / dbu - 21.0
x = die.left / dbu
for shapes in density_layers:
    shapes.insert(swatch_box(x, second_row, swatch, swatch))
    x += swatch
label("cell density", x + swatch * 0.5, second_row, 10, 0x222222, "left")

# Put a 50 um scale bar at the lower right
bar_right = die.right / dbu
outline_shapes.insert(swatch_box(bar_right - 50.0, second_row, 50.0, 0.8))
label("50 um", bar_right - 52.0, second_row, 10, 0x222222, "right")

# Render the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, fill, frame, width, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.save_image_with_options(output, width_px, height_px, 0, 2, 0, canvas, False)
print(f"layout picture: wrote {output}, {width_px} x {height_px} pixels, {os.path.getsize(output)} bytes")
