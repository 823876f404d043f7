# Placed layout picture: klayout -zz -r flow/layout_image.py -rd layout_def=X.def -rd image=X.png
import glob
import os
import re
import pya

# cell sizes from the kit's LEF, read in place
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_[RL]_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef") for name in ("fakeram7_128x64", "fakeram_256x64", "fakeram7_64x256")]
sizes = {}
for path in lefs:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

# We draw a plain picture of our own from the DEF: one box for each instance, by kind, with the feedthrough
# blockages and the M9 straps.
text = open(layout_def).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("ska")
kinds = ("die", "logic", "flop", "macro", "feedthrough", "M9")
layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(kinds)}
canvas.shapes(layers["die"]).insert(pya.DBox(*die))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M | re.S):
    width, height = sizes.get(master, (0, 0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "macro" if master.startswith("fakeram") else "flop" if master.startswith("SDFH") else "logic"
    left, bottom = float(x) / scale, float(y) / scale
    canvas.shapes(layers[kind]).insert(pya.DBox(left, bottom, left + width, bottom + height))

for layer, x1, y1, x2, y2 in re.findall(r"LAYER (M6|M7) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
    canvas.shapes(layers["feedthrough"]).insert(pya.DBox(*(float(value) / scale for value in (x1, y1, x2, y2))))
for width, x1, y1, x2, y2 in re.findall(r"(?:NEW )?M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", text):
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    half = float(width) / 2
    box = pya.DBox(float(x1) - half, float(y1), float(x2) + half, float(y2)) if x1 == x2 else \
        pya.DBox(float(x1), float(y1) - half, float(x2), float(y2) + half)
    canvas.shapes(layers["M9"]).insert(box * (1 / scale))

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
for name, colour, pattern in (
    ("macro", 0x27348b, 0),
    ("flop", 0x3a8d4a, 0),
    ("logic", 0xc9d4df, 0),
    ("M9", 0xb02020, 0),
    ("feedthrough", 0xe0a040, 1),
    ("die", 0x202020, 1),
):
    node = pya.LayerPropertiesNode()
    node.source = f"{kinds.index(name) + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(image, 1000, 640)
