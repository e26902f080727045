# Mallorca-DUC layout picture

import pya

# Show every layer and level with the platform's colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Draw the signal layers in solid colours and the M8 and M9 straps as outlines, so that the wires
# stand out from the cells below them
colours = {20: 0x3060c0, 30: 0x40a040, 40: 0xd04040, 50: 0xe09020, 60: 0x9050c0, 70: 0x20a0a0,
           80: 0x808080, 90: 0x404040, 235: 0x000000}
for layer in view.each_layer():
    colour = colours.get(layer.source_layer) if layer.source_datatype == 0 else None
    layer.visible = colour is not None
    if colour is not None:
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0 if layer.source_layer < 80 else 1
        layer.transparent = False

# Save a small picture of the die at its own aspect
die = view.active_cellview().layout().top_cell().dbbox()
width = int(width)
height = round(width * die.height() / die.width())
view.save_image_with_options(out, width, height, 0, 0, 0, die, False)
print(f"layout_image: wrote {out}, {width} x {height} pixels", flush=True)
