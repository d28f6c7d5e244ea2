# usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE [-rd lefs="A B"] [-rd width=800]
import os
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

view = pya.LayoutView()
cell_view_index = view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
width = int(globals().get("width", "800"))
box = view.cellview(cell_view_index).cell.dbbox()
height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(globals()["png"], width, height)
