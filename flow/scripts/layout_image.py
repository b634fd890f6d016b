# Layout picture

import colorsys
import pya

palette = {
    "die": (0xffffff, 0x000000, 1, 1),
    "core": (0xffffff, 0x808080, 1, 1),
    "blockage": (0xff6060, 0xff0000, 2, 1),
    "soft_blockage": (0xffb0b0, 0xff8080, 9, 1),
    "tap": (0xc8c8c8, 0xc8c8c8, 0, 0),
    "macro": (0xf0e0b0, 0x806020, 0, 2),
    "power_met1": (0x8090ff, 0x8090ff, 0, 0),
    "power_met4": (0xe0a000, 0xe0a000, 0, 0),
    "power_met5": (0xa050ff, 0xa050ff, 0, 0),
    "pin": (0xff0000, 0xff0000, 0, 1),
    "wire": (0x208020, 0x208020, 0, 0),
}

# Give each module group its own hue
def group_style(name, index, count):
    red, green, blue = colorsys.hsv_to_rgb((index * 0.618) % 1.0, 0.55, 0.85)
    color = (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)
    return (color, color, 0, 0)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {}
groups = []

# Read the shapes that OpenROAD listed
records = []
with open(shapes) as listing:
    for line in listing:
        fields = line.split()
        records.append((fields[0], pya.DBox(*(float(value) for value in fields[1:5]))))
die = records[0][1]

# Cut a long layout into bands stacked west on top
band_count = int(bands)
band_width = die.width() / band_count
band_step = die.height() * 1.08
for kind, box in records:
    if kind not in layers:
        layers[kind] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, kind))
        if kind.startswith("cell:"):
            groups.append(kind)
    for band in range(band_count):
        window = pya.DBox(die.left + band * band_width, die.bottom, die.left + (band + 1) * band_width, die.top)
        if kind == "die":
            piece = window
        else:
            piece = box & window
        if piece.empty():
            continue
        shift = pya.DTrans(-band * band_width, -band * band_step)
        top.shapes(layers[kind]).insert(shift * piece)

# Add a legend of the module groups under the layout
legend_layer = layout.layer(pya.LayerInfo(len(layers) + 1, 0, "legend"))
layers["legend"] = legend_layer
extent = top.dbbox()
size = max(extent.height(), extent.width()) * 0.012
for index, group in enumerate(sorted(groups)):
    x = extent.left + (index % 4) * extent.width() / 4
    y = extent.bottom - size * (2.5 + 2 * (index // 4))
    top.shapes(layers[group]).insert(pya.DBox(x, y, x + size, y + size))
    text = pya.DText(group.split(":", 1)[1], pya.DTrans(x + size * 1.5, y))
    text.size = size
    top.shapes(legend_layer).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "1")
view.set_config("text-color", "#000000")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "layout"

# Draw module groups under macros, pins and the grid
order = ["die", "core", "tap"] + sorted(groups) + ["soft_blockage", "blockage", "macro", "wire",
                                                  "power_met1", "power_met4", "power_met5", "pin", "legend"]
shown = view.active_cellview().layout()
for kind in order:
    if kind not in layers:
        continue
    if kind.startswith("cell:"):
        fill, frame, stipple, width = group_style(kind, sorted(groups).index(kind), len(groups))
    elif kind == "legend":
        fill, frame, stipple, width = (0x000000, 0x000000, 0, 1)
    else:
        fill, frame, stipple, width = palette[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (list(layers).index(kind) + 1)
    properties.name = kind
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = stipple
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
picture_width = int(width_pixels) if "width_pixels" in globals() else 3000
picture_height = max(300, int(picture_width * box.height() / box.width()) + 40)
view.save_image(png, picture_width, picture_height)
print("picture written:", png, "with", len(groups), "module groups")
