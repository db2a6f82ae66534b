# ----------------------------------------------------------------------
#  layout_image.py    small picture of the final GDS
# ----------------------------------------------------------------------

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 670)
