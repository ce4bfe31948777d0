# Layout picture of a GDS

import os

import pya

# Read the stream, picture and size from the environment (run under klayout -zz -r)
gds = os.environ["GDS"]
out = os.environ["OUT"]
width = int(os.environ.get("W", "1600"))
height = int(os.environ.get("H", "700"))

# Draw every level of the hierarchy on a black background
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(out, width, height)
print(f"layout_picture: wrote {out}")
