# Routed layout picture: klayout -zz -rd gds=GDS -rd lyp=LYP -rd png=PNG -r routed_picture.py
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(png, 2400, 640)
