import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
]
lef_files += [path for path in extra_lefs.split(",") if path] if "extra_lefs" in globals() else []

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# cell outlines and the upper metals only, so that macros, rows and straps read at a small size
for layer in view.each_layer():
    name = layer.source_name
    layer.visible = name.startswith(("M4", "M5", "M6", "M7", "M8", "M9")) or "OUTLINE" in name.upper() or "PLACEMENT" in name.upper()

view.save_image(png_file, int(width), int(height))
