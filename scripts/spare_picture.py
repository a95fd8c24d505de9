import argparse
import collections
import json
import math
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("geometry")
parser.add_argument("out")
parser.add_argument("--inset", help="cluster shown in the inset (default the band cluster nearest the die centre)")
parser.add_argument("--width", type=int, default=3000)
args = parser.parse_args()

with open(args.geometry) as file:
    geometry = json.load(file)
die = geometry["die"]
spares = geometry["spares"]

# cell kinds, in legend order
kinds = [
    ("nand", "#d62728"),
    ("nor", "#ff7f0e"),
    ("inv", "#bcbd22"),
    ("mux", "#2ca02c"),
    ("buf", "#17becf"),
    ("flop", "#1f3fd4"),
    ("tie", "#9467bd"),
]
kind_colour = dict(kinds)


def kind_of(cell):
    return cell.rstrip("0123456789")


clusters = collections.defaultdict(list)
for spare in spares:
    if kind_of(spare["cell"]) not in kind_colour:
        sys.exit(f"spare picture: {spare['name']} is of no known kind")
    clusters[spare["cluster"]].append(spare)


def centre(cells):
    x = sum(cell["box"][0] + cell["box"][2] for cell in cells) / (2 * len(cells))
    y = sum(cell["box"][1] + cell["box"][3] for cell in cells) / (2 * len(cells))
    return x, y


centres = {name: centre(cells) for name, cells in clusters.items()}
band = sorted(name for name in clusters if name.startswith("band"))
modules = sorted(name for name in clusters if not name.startswith("band"))

die_x = (die[0] + die[2]) / 2
die_y = (die[1] + die[3]) / 2
inset = args.inset
if inset is None:
    if not band:
        sys.exit("spare picture: no band cluster for the inset")
    inset = min(band, key=lambda name: math.hypot(centres[name][0] - die_x, centres[name][1] - die_y))
if inset not in clusters:
    sys.exit(f"spare picture: no cluster {inset}")

# picture layout, in micrometres of the die
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("spare_picture")


def layer(number):
    return layout.layer(number, 0)


background = layer(1)
die_layer = layer(2)
macro_layer = layer(3)
logic_layer = layer(4)
tap_layer = layer(5)
band_marker = layer(6)
module_marker = layer(7)
frame_layer = layer(8)
text_layer = layer(9)
inset_back = layer(10)
kind_layers = {kind: layer(20 + index) for index, (kind, _) in enumerate(kinds)}


def rect(target, x1, y1, x2, y2):
    top.shapes(target).insert(db.DBox(x1, y1, x2, y2))


def outline(target, x1, y1, x2, y2, width):
    points = [db.DPoint(x1, y1), db.DPoint(x1, y2), db.DPoint(x2, y2), db.DPoint(x2, y1), db.DPoint(x1, y1)]
    top.shapes(target).insert(db.DPath(points, width))


def line(target, x1, y1, x2, y2, width):
    top.shapes(target).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], width))


def circle(target, x, y, radius):
    points = [db.DPoint(x + radius * math.cos(2 * math.pi * step / 48), y + radius * math.sin(2 * math.pi * step / 48))
              for step in range(48)]
    top.shapes(target).insert(db.DPolygon(points))


font = db.TextGenerator.default_generator()


def text(string, x, y, height, anchor="left"):
    # the font's capitals are 0.7 um high at mag 1. A bias thickens the strokes, which are too thin to
    # read once the picture is scaled down.
    mag = height / 0.7
    region = font.text(string, layout.dbu, mag, False, 0.02 * mag)
    box = region.bbox()
    dx = x / layout.dbu - {"left": box.left, "centre": box.center().x, "right": box.right}[anchor]
    top.shapes(text_layer).insert(region.moved(round(dx), round(y / layout.dbu - box.bottom)))


# die
die_width = die[2] - die[0]
die_height = die[3] - die[1]
unit = die_height / 100
rect(background, die[0], die[1], die[2], die[3])
outline(die_layer, die[0], die[1], die[2], die[3], 0.3 * unit)
for macro in geometry["macros"]:
    x1, y1, x2, y2 = macro["box"]
    rect(macro_layer, x1, y1, x2, y2)
    text(macro["name"].replace("/macro", ""), (x1 + x2) / 2, (y1 + y2) / 2, 1.6 * unit, "centre")
for kind, x1, y1, x2, y2 in geometry["cells"]:
    if kind == "logic":
        rect(logic_layer, x1, y1, x2, y2)
for spare in spares:
    x1, y1, x2, y2 = spare["box"]
    rect(kind_layers[kind_of(spare["cell"])], x1, y1, x2, y2)

# cluster markers
radius = 0.9 * unit
for name in band:
    circle(band_marker, *centres[name], radius)
for name in modules:
    circle(module_marker, *centres[name], radius)

# module clusters come in pairs at one centroid, so each module is named once beside its pair
module_names = collections.defaultdict(list)
for name in modules:
    module_names[name.rstrip("0123456789")].append(centres[name])
for module, points in module_names.items():
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    text(module, x + 1.4 * unit, y - 2.4 * unit, 1.4 * unit)

# inset window, square about the cluster
cells = clusters[inset]
inset_x, inset_y = centres[inset]
half = max(max(abs(cell["box"][0] - inset_x), abs(cell["box"][2] - inset_x),
               abs(cell["box"][1] - inset_y), abs(cell["box"][3] - inset_y)) for cell in cells) + 6
half = math.ceil(half / 5) * 5
window = (inset_x - half, inset_y - half, inset_x + half, inset_y + half)
outline(frame_layer, *window, 0.35 * unit)
text(inset, window[0], window[3] + 0.8 * unit, 1.6 * unit)

# inset, drawn beside the die
gap = 6 * unit
size = 0.62 * die_height
scale = size / (2 * half)
inset_left = die[2] + gap
inset_bottom = die[3] - size


def place(x, y):
    return inset_left + (x - window[0]) * scale, inset_bottom + (y - window[1]) * scale


def clipped(x1, y1, x2, y2):
    x1, x2 = max(x1, window[0]), min(x2, window[2])
    y1, y2 = max(y1, window[1]), min(y2, window[3])
    if x1 >= x2 or y1 >= y2:
        return None
    return (*place(x1, y1), *place(x2, y2))


rect(inset_back, inset_left, inset_bottom, inset_left + size, inset_bottom + size)
cell_edge = 0.05 * scale
for kind, x1, y1, x2, y2 in geometry["cells"]:
    shape = clipped(x1, y1, x2, y2)
    if shape:
        target = logic_layer if kind == "logic" else tap_layer
        rect(target, *shape)
        outline(frame_layer, *shape, cell_edge)
for spare in cells:
    shape = clipped(*spare["box"])
    rect(kind_layers[kind_of(spare["cell"])], *shape)
    outline(frame_layer, *shape, cell_edge)
    x1, y1, x2, y2 = shape
    if x2 - x1 > 3.5 * unit:
        text(spare["cell"], (x1 + x2) / 2, (y1 + y2) / 2 - 0.6 * unit, 1.2 * unit, "centre")
outline(frame_layer, inset_left, inset_bottom, inset_left + size, inset_bottom + size, 0.35 * unit)

# leader lines from the window to the inset
line(frame_layer, window[2], window[3], inset_left, inset_bottom + size, 0.15 * unit)
line(frame_layer, window[2], window[1], inset_left, inset_bottom, 0.15 * unit)

# scale bar, 10 um of the die
bar_x, bar_y = inset_left + 2 * unit, inset_bottom + 2 * unit
rect(text_layer, bar_x, bar_y, bar_x + 10 * scale, bar_y + 0.5 * unit)
text("10 um", bar_x + 5 * scale, bar_y + 1.4 * unit, 1.6 * unit, "centre")

# legend, under the inset
line_height = 3.2 * unit
legend_y = inset_bottom - 4 * unit
counts = collections.Counter(kind_of(spare["cell"]) for spare in spares)
masters = {kind_of(spare["cell"]): spare["master"].replace("sky130_fd_sc_hd__", "") for spare in spares}
rows = [
    (band_marker, f"band cluster ({len(band)}), centre of its cells", True),
    (module_marker, f"module cluster ({len(modules)}), centre of its cells", True),
]
for kind, _ in kinds:
    rows.append((kind_layers[kind], f"{masters.get(kind, 'none')} spare ({counts[kind]})", False))
rows.append((logic_layer, "other cells", False))
rows.append((tap_layer, "taps and antenna diodes (inset only)", False))
for number, (target, label, round_mark) in enumerate(rows):
    y = legend_y - number * line_height
    if round_mark:
        circle(target, inset_left + 1.2 * unit, y + 0.8 * unit, 0.9 * unit)
    else:
        rect(target, inset_left + 0.3 * unit, y, inset_left + 2.1 * unit, y + 1.6 * unit)
    text(label, inset_left + 3.5 * unit, y, 1.6 * unit)

# title and caption
title_y = die[3] + 3 * unit
sizes = sorted({len(cells) for cells in clusters.values()})
size_note = f" of {sizes[0]}" if len(sizes) == 1 else ""
text(f"{geometry['block']}: {len(spares)} spare cells in {len(clusters)} clusters{size_note}, "
     f"{geometry['odb'].split('/')[-1]}", die[0], title_y + 3.5 * unit, 2.4 * unit)
text(f"Markers ({2 * radius:.0f} um across) stand at the centre of each cluster's cells. "
     f"Inset: {inset} at ({inset_x:.0f}, {inset_y:.0f}) um, a {2 * half:.0f} um square drawn at {scale:.0f} times.",
     die[0], title_y, 1.6 * unit)

# render
picture = top.dbbox().enlarged(3 * unit, 3 * unit)
gds = args.out.rsplit(".", 1)[0] + ".gds"
layout.write(gds)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()

styles = {
    background: ("#f4f4f4", "#f4f4f4"),
    inset_back: ("#ffffff", "#ffffff"),
    die_layer: ("#404040", "#404040"),
    macro_layer: ("#c8c8c8", "#909090"),
    logic_layer: ("#cfd8e3", "#cfd8e3"),
    tap_layer: ("#a8a8a8", "#a8a8a8"),
    frame_layer: ("#202020", "#202020"),
    text_layer: ("#000000", "#000000"),
    band_marker: ("#e0007a", "#000000"),
    module_marker: ("#ffb000", "#000000"),
}
for kind, colour in kinds:
    styles[kind_layers[kind]] = (colour, colour)

# the view draws the last entry of its layer list on top, so the list runs from the background up to text
order = [background, inset_back, die_layer, macro_layer, logic_layer, tap_layer] + \
    [kind_layers[kind] for kind, _ in kinds] + [frame_layer, band_marker, module_marker, text_layer]
view.clear_layers()
for target in order:
    info = layout.get_info(target)
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    fill, frame = styles[target]
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1 if target in (band_marker, module_marker) else 0
    view.insert_layer(view.end_layers(), properties)

height = round(args.width * picture.height() / picture.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, picture, False)
print(f"spare picture: {len(spares)} spare cells in {len(clusters)} clusters ({len(band)} band, {len(modules)} module), "
      f"inset {inset}, {args.width} by {height} pixels in {args.out}")
