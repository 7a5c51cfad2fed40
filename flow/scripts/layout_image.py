"""Layout picture from a box list."""

import pya

# Colours of the kinds of box, drawn in this order
STYLE = {
    "core": (0x505050, False),
    "logic": (0x6b8fb5, True),
    "tap": (0x404040, True),
    "cutter": (0xe04040, True),
    "macro": (0xc8c8c8, True),
    "region": (0xffd040, False),
    "pin": (0xffffff, True),
    "marker": (0xff00ff, True),
}
FLOP_COLOURS = [0x60c060, 0xd080ff, 0xffa040, 0x40d0d0, 0xf0f060, 0xff70b0, 0xa0a0ff, 0x90e090, 0xe0b080]

# Read the boxes into one layer a kind
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("malawi_tso")
numbers = {}
die = None
with open(boxes) as stream:
    for line in stream:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        if kind == "die":
            die = (x0, y0, x1, y1)
            continue
        if kind not in numbers:
            numbers[kind] = len(numbers) + 1
        top.shapes(layout.layer(numbers[kind], 0)).insert(pya.Box(x0, y0, x1, y1))

# Style the layers
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
flops = sorted(kind for kind in numbers if kind.startswith("flop:"))
order = [kind for kind in ["core", "logic", "tap"] + flops + ["cutter", "macro", "region", "pin", "marker"] if kind in numbers]
for kind in order:
    if kind in STYLE:
        colour, filled = STYLE[kind]
    else:
        colour, filled = FLOP_COLOURS[flops.index(kind) % len(FLOP_COLOURS)], True
    properties = pya.LayerPropertiesNode()
    properties.source = f"{numbers[kind]}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.name = kind.replace("flop:", "flops ")
    view.insert_layer(view.end_layers(), properties)

# Save the picture
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
x0, y0, x1, y1 = die
view.zoom_box(pya.DBox(x0 * 0.001, y0 * 0.001, x1 * 0.001, y1 * 0.001))
size = int(width)
view.save_image(image, size, int(size * (y1 - y0) / (x1 - x0)) + 8)
print(f"Layout picture: {image}, layers {', '.join(order)}")
