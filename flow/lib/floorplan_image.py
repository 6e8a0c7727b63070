# ============================================================================
# floorplan_image.py
# PNG floorplan picture from a geometry dump
# ============================================================================

import re

import pya

width = int(globals().get("width", "800"))

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

die = None
blocks = []
cells = []
tree = []
with open(in_dump) as dump:
    for line in dump:
        kind, *fields = line.split()
        if kind == "die":
            die = pya.DBox(*map(float, fields))
        elif kind == "block":
            blocks.append((fields[0], fields[1], fields[2], pya.DBox(*map(float, fields[3:]))))
        elif kind == "cell":
            cells.append(pya.DBox(*map(float, fields)))
        elif kind == "wire":
            tree.append(pya.DEdge(*map(float, fields[2:])))
        elif kind == "link":
            # Driver to load, across then along
            x_driver, y_driver, x_load, y_load = map(float, fields[1:])
            tree.append(pya.DEdge(x_driver, y_driver, x_load, y_driver))
            tree.append(pya.DEdge(x_load, y_driver, x_load, y_load))
        else:
            raise ValueError(f"floorplan_image: unparsed line: {line.strip()}")
if die is None:
    raise ValueError(f"floorplan_image: no die in {in_dump}")

macros = [block for block in blocks if re.match(r"fake(ram|regfile)", block[1])]
partitions = [block for block in blocks if block not in macros]

# A level with partitions is a top, whose own cells take the top colour and
# whose H-tree is drawn bold. A block's cells take the block colour.
is_top = bool(partitions)


# Short macro names from the instance path: the first module and the
# generate indices (u_window/g_macro[1].u_sram/u_macro gives window1), with
# the second module added where two would share a name.
def short_name(path, depth):
    path = path.replace("\\", "")
    parts = [re.sub(r"^[ug]_|\[.*", "", part) for part in re.split(r"[/.]", path)]
    return " ".join(parts[:depth]) + "".join(re.findall(r"\[(\d+)\]", path))


first = [short_name(name, 1) for name, *_ in macros]
labels = {name: short_name(name, 1 if first.count(label) == 1 else 2) for (name, *_), label in zip(macros, first)}
for name, master, orient, box in partitions:
    labels[name] = f"{re.sub(r'^u_', '', name)} {orient}"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
picture = layout.create_cell("picture")

# Drawing order is bottom to top.
styles = {
    "partition": dict(fill=0xcfe0f3, frame=0x2a5a8c, width=2),
    "cells":     dict(fill=0xe08a2c if is_top else 0x4a7fb8, frame=0xe08a2c if is_top else 0x4a7fb8, width=1),
    "macro":     dict(fill=0xdadada, frame=0x303030, width=2),
    "die":       dict(fill=None, frame=0x202020, width=1),
    "tree":      dict(fill=None, frame=0xc01818 if is_top else 0xe9a8a8, width=3 if is_top else 1),
    "text":      dict(fill=0x101010, frame=0x101010, width=1),
}
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(styles)}


def shapes(name):
    return picture.shapes(layers[name])


shapes("die").insert(die)
for box in cells:
    shapes("cells").insert(box)
for edge in tree:
    shapes("tree").insert(edge)
for name, master, orient, box in macros:
    shapes("macro").insert(box)
for name, master, orient, box in partitions:
    shapes("partition").insert(box)

# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

# Text is drawn as glyph polygons, sized in microns so that it comes out at
# a fixed height in pixels. The title and key go in a band above the die.
scale = width / die.width() * 0.96
text_height = 11 / scale
band = 3.4 * text_height
frame = pya.DBox(die.left, die.bottom, die.right, die.top + band).enlarged(0.02 * die.width())
font = pya.TextGenerator.default_generator()


# Glyphs of a label, lines centred, with their box centred on the origin
def glyphs(lines, height, upright=False):
    region = pya.Region()
    for number, line in enumerate(lines):
        row = font.text(line, layout.dbu, height / font.dheight())
        row.move(-row.bbox().center().x, -round(number * 1.4 * height / layout.dbu))
        region += row
    centre = region.bbox().center()
    region.move(-centre.x, -centre.y)
    return region.transformed(pya.Trans(1 if upright else 0, False, 0, 0))


def write(region, x, y):
    shapes("text").insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))


# Each label takes the first of its forms (one line, upright, split at its
# spaces, split and upright) that fits in its block, on the first of five
# spots (the centre, then above, below, left and right of it) where it
# crosses no tree line and no other label.
placed = []
for name, master, orient, box in macros + partitions:
    label = labels[name]
    middle = pya.DVector(box.center())
    spots = [pya.DVector(0, 0), pya.DVector(0, 0.25 * box.height()), pya.DVector(0, -0.25 * box.height()),
             pya.DVector(-0.25 * box.width(), 0), pya.DVector(0.25 * box.width(), 0)]
    choices = []
    for lines, upright in (([label], False), ([label], True), (label.split(), False), (label.split(), True)):
        region = glyphs(lines, text_height, upright)
        extent = region.bbox().to_dtype(layout.dbu).enlarged(0.3 * text_height)
        if extent.width() < box.width() and extent.height() < box.height():
            choices += [(region, extent, middle + spot) for spot in spots]
    if not choices:
        choices = [(region, extent, middle)]
    for region, extent, centre in choices:
        area = extent.moved(centre)
        if not any(edge.bbox().touches(area) for edge in tree) and not any(other.touches(area) for other in placed):
            break
    else:
        region, extent, centre = choices[0]
    placed.append(extent.moved(centre))
    write(region, centre.x, centre.y)

# Title and key
title_glyphs = glyphs([title], 1.2 * text_height)
write(title_glyphs, die.left + title_glyphs.bbox().width() * layout.dbu / 2, die.top + 2.5 * text_height)

key = [("cells", "top cells" if is_top else "cells")]
if is_top:
    key.append(("partition", "lane"))
key.append(("macro", "SRAM"))
if tree:
    key.append(("tree", "H-tree" if is_top else "clock tree"))
x = die.left
y = die.top + 0.9 * text_height
for style, caption in key:
    swatch = pya.DBox(x, y - 0.4 * text_height, x + 1.2 * text_height, y + 0.4 * text_height)
    if style == "tree":
        shapes(style).insert(pya.DEdge(swatch.left, y, swatch.right, y))
    else:
        shapes(style).insert(swatch)
    caption_glyphs = glyphs([caption], 0.9 * text_height)
    caption_width = caption_glyphs.bbox().width() * layout.dbu
    write(caption_glyphs, swatch.right + 0.5 * text_height + caption_width / 2, y)
    x = swatch.right + caption_width + 1.8 * text_height

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number, name in enumerate(styles):
    style = styles[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.dither_pattern = 1 if style["fill"] is None else 0
    properties.fill_color = style["fill"] or 0
    properties.frame_color = style["frame"]
    properties.width = style["width"]
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

height = round(width * frame.height() / frame.width())
view.save_image_with_options(out_png, width, height, 0, 2, 0, frame, False)
print(f"floorplan_image: {out_png} {width}x{height}")
