import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_files = [os.path.join(platform, "sg13g2.map")]
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.startswith("RM_IHPSG13_2P_")]
config.macro_resolution_mode = 1
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1500, 1000)
