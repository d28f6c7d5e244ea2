# usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE [-rd lefs="A B"] [-rd width=800]
#        [-rd placement=1]
# With placement=1 the picture shows the cells by their threshold-voltage
# implants, the macros and partitions by their obstructions, and the
# blockages, without fill, taps, decaps, wires or the grid.
import os
import re
import tempfile

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x64.lef"),
    os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
]
lef_files += [path for path in globals().get("lefs", "").split() if path]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

def_file = globals()["def"]
placement = globals().get("placement", "0") == "1"
if placement:
    # the filler, tap and decap cells cover every free site
    physical = re.compile(r"^\s*-\s+\S+\s+(FILLER|TAPCELL|DECAP)\S*_ASAP7")
    handle, def_file = tempfile.mkstemp(suffix=".def")
    with open(globals()["def"]) as source, os.fdopen(handle, "w") as target:
        for line in source:
            if not physical.match(line):
                target.write(line)

view = pya.LayoutView()
cell_view_index = view.load_layout(def_file, options, True)
view.max_hier()
if placement:
    shown = {"PLACEMENT_BLK", "M4.OBS", "M6.OBS"}
    shown |= {vt + side + ".OBS" for vt in ("LVT", "RVT", "SLVT") for side in ("N", "P")}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = node.source_name in shown or node.name in shown or \
            any(node.source.startswith(name + " ") for name in shown)
        layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
width = int(globals().get("width", "800"))
box = view.cellview(cell_view_index).cell.dbbox()
height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(globals()["png"], width, height)
if placement:
    os.remove(def_file)
