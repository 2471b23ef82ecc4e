# Routed layout picture: klayout -zz -rd gds=GDS -rd lyp=LYP -rd png=PNG -r routed_picture.py
import pya

# signal layers M2 to M7 only, so the wiring shows through the supply straps and cells
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 2400, 640)
