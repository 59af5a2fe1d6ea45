# Picture of a layout, rendered by KLayout from the DEF and the kit's LEF views
import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech = os.path.join(kit, "libs.tech", "klayout", "tech")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(tech, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, "")
view.load_layer_props(os.path.join(tech, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
scale = 1200 / max(box.width(), box.height())
view.save_image(image, round(box.width() * scale), round(box.height() * scale))
