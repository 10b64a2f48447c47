# ----------------------------------------------------------------
# final_picture.py  Layout picture of the final GDS
# ----------------------------------------------------------------

import sys

import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Die outline is 2:1, so the picture is too
view.save_image(picture, 1000, 500)
