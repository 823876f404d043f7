# Routed layout picture from the GDS:
#   klayout -zz -r flow/routed_image.py -rd gds=X.gds -rd image=X.png
# Only the routing layers M2 to M7 are drawn, solid, so that the picture shows the wiring and where it is dense;
# the cells' own layers and the supply straps on M8 and M9 are hidden.
import os
import pya

width = 1100
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp"))
view.max_hier()
# one strong colour a layer, since the kit's pale ones wash out at this scale
shown = {"M2": 0x1F77B4, "M3": 0xD62728, "M4": 0x2CA02C, "M5": 0xFF7F0E, "M6": 0x9467BD, "M7": 0x17BECF}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    # names read "20 / 0 M2 drawing"
    words = properties.name.split()
    properties.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    if properties.visible:
        properties.dither_pattern = 0
        properties.fill_color = shown[words[3]]
        properties.frame_color = shown[words[3]]
    view.set_layer_properties(node, properties)
    node.next()
view.set_config("background-color", "#ffffff")
box = view.active_cellview().layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, width, height)
print(f"routed_image: {image}, {width} x {height}")
