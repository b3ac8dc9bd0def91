import os
import klayout.db as db
import klayout.lay as lay

# The routed layout from its GDS, with the kit's layer colours, small enough for the README.
view = lay.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 480, 300)
