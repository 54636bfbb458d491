import os
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# Metal2, Metal3 and the TopMetal1 supply straps
shown = {"10/0", "30/0", "126/0"}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    source = f"{props.source_layer}/{props.source_datatype}"
    props.visible = source in shown
    props.width = 0
    props.frame_color = props.fill_color
    props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()

# Aspect of the die, not of the window
top = view.cellview(index).layout().top_cell().dbbox()
height = int(width * top.height() / top.width())
view.zoom_box(top)
view.save_image(png, width, height)
print(f"{png}: {width} x {height}")
