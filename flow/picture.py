# ------------------------------------------------------------------------------
# picture.py    Small PNG of the chip's layout
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r flow/picture.py -rd input=F.gds -rd output=F.png
#   -rd width=PIXELS -rd layers=KIT.lyp

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(input, True)
view.load_layer_props(layers)

# Metal fill and the cells' inner layers hide the wiring at this scale.
shown = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
for node in view.each_layer():
    base = node.name.split(".")[0] if node.name else ""
    node.visible = base in shown and node.source_datatype == 0

view.max_hier()
view.zoom_fit()
pixels = int(width)
view.save_image(output, pixels, pixels)
print(f"picture: {output}")
