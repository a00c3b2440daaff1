# -----------------------------------------------------------------------------
# picture.py
# Layout picture from a DEF
# -----------------------------------------------------------------------------
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
# The caller may set the width in pixels; the height follows the die.
pixels = int(globals().get("width", 1600))
box = view.active_cellview().cell.dbbox()
view.save_image(png_file, pixels, int(pixels * box.height() / box.width()) + 1)
